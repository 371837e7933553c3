module rce_cpl_out (
  input  logic          clk,
  input  logic          rst,

  input  logic          cpl_credit,
  output logic          cpl_valid,
  output logic [159:0]  cpl_data,
  output logic [7:0]    credits_avail,
  output logic          credit_any,
  output logic          credit_two,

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
  logic [7:0]   credits_up;
  logic [7:0]   credits_down;
  logic [7:0]   credits_down_two;
  logic [1:0]   credit_takes;
  logic [7:0]   credits_next;
  logic         credit_any_next;
  logic         credit_two_next;

  // credit port register and counter
  // the four possible next counts are formed from the flops, and the takes,
  // which are decided late in the cycle, only select one of them
  assign credits_up = credits_avail + 8'd1;
  assign credits_down = credits_avail - 8'd1;
  assign credits_down_two = credits_avail - 8'd2;
  assign credit_takes = 2'(credit_take_post) + 2'(credit_take_drain);

  always_comb begin
    if (credit_port) begin
      case (credit_takes)
        2'd0: credits_next = credits_up;
        2'd1: credits_next = credits_avail;
        default: credits_next = credits_down;
      endcase
    end else begin
      case (credit_takes)
        2'd0: credits_next = credits_avail;
        2'd1: credits_next = credits_down;
        default: credits_next = credits_down_two;
      endcase
    end
  end

  always_comb begin
    if (credit_port) begin
      case (credit_takes)
        2'd0: credit_any_next = credits_up != 8'd0;
        2'd1: credit_any_next = credits_avail != 8'd0;
        default: credit_any_next = credits_down != 8'd0;
      endcase
    end else begin
      case (credit_takes)
        2'd0: credit_any_next = credits_avail != 8'd0;
        2'd1: credit_any_next = credits_down != 8'd0;
        default: credit_any_next = credits_down_two != 8'd0;
      endcase
    end
  end

  always_comb begin
    if (credit_port) begin
      case (credit_takes)
        2'd0: credit_two_next = credits_up > 8'd1;
        2'd1: credit_two_next = credits_avail > 8'd1;
        default: credit_two_next = credits_down > 8'd1;
      endcase
    end else begin
      case (credit_takes)
        2'd0: credit_two_next = credits_avail > 8'd1;
        2'd1: credit_two_next = credits_down > 8'd1;
        default: credit_two_next = credits_down_two > 8'd1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_port <= 1'b0;
      credits_avail <= '0;
      credit_any <= 1'b0;
      credit_two <= 1'b0;
    end else begin
      credit_port <= cpl_credit;
      credits_avail <= credits_next;
      credit_any <= credit_any_next;
      credit_two <= credit_two_next;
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
