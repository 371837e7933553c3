module rce_rsp_in
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [191:0] rsp_data,

  input  logic [7:0]   stage_free_count,
  input  logic [4:0]   retire_space,
  input  logic [4:0]   key_space,

  output logic         in_valid,
  output capsule_t     in_capsule
);

  logic [7:0] in_flight;
  logic [3:0] retire_need;
  logic [3:0] key_need;
  logic [3:0] stage_need;

  // r0: port register
  always_ff @(posedge clk) begin
    if (rsp_ready) begin
      in_capsule <= rsp_data[160:0];
    end
  end

  // responses in r0 to r7, which never stall
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[6:0], rsp_valid && rsp_ready};
    end
  end

  assign in_valid = in_flight[0];

  // each queue must take every response that has not yet pushed into it, plus the
  // one accepted on the coming edge and the one that the new ready admits
  // (retire pushes land at r3, freed keys at r6 and staged completions at r8)
  always_comb begin
    retire_need = 4'(rsp_ready) + 4'd1;
    key_need = 4'(rsp_ready) + 4'd1;
    stage_need = 4'(rsp_ready) + 4'd1;
    for (int i = 0; i < 8; i++) begin
      if (i < 3) begin
        retire_need = retire_need + 4'(in_flight[i]);
      end
      if (i < 6) begin
        key_need = key_need + 4'(in_flight[i]);
      end
      stage_need = stage_need + 4'(in_flight[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= retire_space >= 5'(retire_need) && key_space >= 5'(key_need) && stage_free_count >= 8'(stage_need);
    end
  end

endmodule
