module rce_cpl_out (
  input  logic          clk,
  input  logic          rst,

  input  logic          cpl_credit,
  output logic          cpl_valid,
  output logic [159:0]  cpl_data,
  output logic [7:0]    credits_avail,

  input  logic          credit_take_post,
  input  logic          credit_take_drain,
  input  logic          cpl_load,
  input  logic          cpl_load_stage,
  input  logic [7:0]    cpl_load_queue,
  input  logic [15:0]   cpl_load_slot,
  input  logic          cpl_load_phase,
  input  logic [127:0]  cpl_load_entry,
  input  logic [127:0]  drain_entry
);

  logic         credit_port;
  logic [127:0] entry;

  // credit port register and counter
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_port <= 1'b0;
      credits_avail <= '0;
    end else begin
      credit_port <= cpl_credit;
      credits_avail <= credits_avail + 8'(credit_port) - 8'(credit_take_post) - 8'(credit_take_drain);
    end
  end

  // completion register, with the host queue's phase in bit 112
  always_comb begin
    entry = cpl_load_stage ? drain_entry : cpl_load_entry;
    entry[112] = cpl_load_phase;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= cpl_load;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_load) begin
      cpl_data <= {8'd0, cpl_load_queue, cpl_load_slot, entry};
    end
  end

endmodule
