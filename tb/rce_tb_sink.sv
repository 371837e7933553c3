module rce_tb_sink #(
  parameter int    WIDTH = 32,
  parameter int    SEED = 1,
  parameter string NAME = "sink",
  // ready modes, from rce_tb_setup.svh; any other mode holds ready low
  parameter int    READY_HIGH,
  parameter int    READY_RANDOM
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
    if (mode == 2'(READY_HIGH)) begin
      ready <= 1'b1;
    end
    else if (mode == 2'(READY_RANDOM)) begin
      ready <= random_state[7:0] < high_chance;
    end
    else begin
      ready <= 1'b0;
    end
  end

endmodule
