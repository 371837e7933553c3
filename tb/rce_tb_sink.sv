module rce_tb_sink #(
  parameter int    WIDTH = 32,
  parameter int    SEED = 1,
  parameter string NAME = "sink"
) (
  input  logic             clk,
  input  logic             judge,
  input  logic [1:0]       mode,
  input  logic [7:0]       high_chance,
  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] data,
  output logic             fire
);

  logic [31:0]      random_state;
  logic             waiting;
  logic [WIDTH-1:0] waiting_data;

  initial begin
    random_state = SEED;
    ready = 1'b0;
    waiting = 1'b0;
    waiting_data = '0;
  end

  assign fire = judge && valid && ready;

  always @(posedge clk) begin
    // an offered item holds until it is taken
    if (judge && waiting) begin
      if (!valid) begin
        $display("BENCH FAIL %s: valid fell before its transfer at %0t", NAME, $time);
        $finish;
      end
      if (data != waiting_data) begin
        $display("BENCH FAIL %s: data changed while waiting at %0t", NAME, $time);
        $finish;
      end
    end
    waiting <= judge && valid && !ready;
    waiting_data <= data;

    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    case (mode)
      2'd0: ready <= 1'b1;
      2'd1: ready <= random_state[7:0] < high_chance;
      default: ready <= 1'b0;
    endcase
  end

endmodule
