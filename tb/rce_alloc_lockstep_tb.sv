`timescale 1ns/1ps

module rce_alloc_lockstep_tb;

  import rce_pkg::*;

  localparam int NUM_QP = 48;
  localparam int OUT_W = 1 + 1 + 10 + 64 + 1 + 10 + 32 + 1 + 8 + 1;

  `include "rce_lockstep.svh"

  logic alc_valid;
  logic [127:0] alc_data;
  logic key_rd_valid;
  logic [8:0] key_rd_word;

  logic         frozen_alc_ready;
  logic         frozen_wr_valid;
  logic [9:0]   frozen_wr_index;
  cmd_entry_t   frozen_wr_entry;
  logic         frozen_kwr_valid;
  logic [9:0]   frozen_kwr_index;
  logic [31:0]  frozen_kwr_key;
  logic         frozen_inc_valid;
  logic [7:0]   frozen_inc_queue;
  logic         frozen_ev_alc_error;

  logic         new_alc_ready;
  logic         new_wr_valid;
  logic [9:0]   new_wr_index;
  cmd_entry_t   new_wr_entry;
  logic         new_kwr_valid;
  logic [9:0]   new_kwr_index;
  logic [31:0]  new_kwr_key;
  logic         new_inc_valid;
  logic [7:0]   new_inc_queue;
  logic         new_ev_alc_error;

  rce_alloc_frozen #(
    .NUM_QP (NUM_QP)
  ) u_frozen (
    .clk          (clk),
    .rst          (rst),
    .alc_valid    (alc_valid),
    .alc_ready    (frozen_alc_ready),
    .alc_data     (alc_data),
    .key_rd_valid (key_rd_valid),
    .key_rd_word  (key_rd_word),
    .wr_valid     (frozen_wr_valid),
    .wr_index     (frozen_wr_index),
    .wr_entry     (frozen_wr_entry),
    .kwr_valid    (frozen_kwr_valid),
    .kwr_index    (frozen_kwr_index),
    .kwr_key      (frozen_kwr_key),
    .inc_valid    (frozen_inc_valid),
    .inc_queue    (frozen_inc_queue),
    .ev_alc_error (frozen_ev_alc_error)
  );

  rce_alloc #(
    .NUM_QP (NUM_QP)
  ) u_new (
    .clk          (clk),
    .rst          (rst),
    .alc_valid    (alc_valid),
    .alc_ready    (new_alc_ready),
    .alc_data     (alc_data),
    .key_rd_valid (key_rd_valid),
    .key_rd_word  (key_rd_word),
    .wr_valid     (new_wr_valid),
    .wr_index     (new_wr_index),
    .wr_entry     (new_wr_entry),
    .kwr_valid    (new_kwr_valid),
    .kwr_index    (new_kwr_index),
    .kwr_key      (new_kwr_key),
    .inc_valid    (new_inc_valid),
    .inc_queue    (new_inc_queue),
    .ev_alc_error (new_ev_alc_error)
  );

  // outputs side by side
  logic [OUT_W-1:0] frozen_out;
  logic [OUT_W-1:0] new_out;
  logic [OUT_W-1:0] judged;

  assign frozen_out = {frozen_alc_ready, frozen_wr_valid, frozen_wr_index, frozen_wr_entry, frozen_kwr_valid,
                       frozen_kwr_index, frozen_kwr_key, frozen_inc_valid, frozen_inc_queue, frozen_ev_alc_error};
  assign new_out = {new_alc_ready, new_wr_valid, new_wr_index, new_wr_entry, new_kwr_valid,
                    new_kwr_index, new_kwr_key, new_inc_valid, new_inc_queue, new_ev_alc_error};

  // The port register and inc_queue are not reset, and each design starts from
  // its own random values. The table write fields are judged from the first
  // edge that loads the port register, inc_queue from its first load.
  logic port_loaded;
  logic queue_loaded;

  localparam logic [OUT_W-1:0] CONTROL_BITS = {1'b1, 1'b1, 10'd0, 64'd0, 1'b1, 10'd0, 32'd0, 1'b1, 8'd0, 1'b1};
  localparam logic [OUT_W-1:0] INC_QUEUE_BITS = {1'b0, 1'b0, 10'd0, 64'd0, 1'b0, 10'd0, 32'd0, 1'b0, 8'hff, 1'b0};

  assign judged = !reset_seen ? '0 :
                  CONTROL_BITS | (port_loaded ? ~(CONTROL_BITS | INC_QUEUE_BITS) : '0) | (queue_loaded ? INC_QUEUE_BITS : '0);

  // stimulus policy, drawn again for every phase
  int alc_chance;
  int key_chance;
  int meet_chance;
  int present_chance;
  int illegal_chance;

  // figures
  longint writes;
  longint key_writes;
  longint errors;
  longint holds;
  longint ready_low;
  longint full_cycles;

  function automatic logic [8:0] near_word();
    return 9'($urandom_range(0, 3));
  endfunction

  task automatic new_phase();
    alc_chance = $urandom_range(0, 4) * 25;
    key_chance = $urandom_range(0, 4) * 25;
    meet_chance = $urandom_range(0, 4) * 25;
    present_chance = $urandom_range(0, 2) * 50;
    illegal_chance = $urandom_range(0, 1) * 10;
    reset_chance = $urandom_range(0, 1) * 2;
  endtask

  function automatic logic [127:0] allocate();
    logic [127:0] data;
    alloc_t entry;
    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    entry = data[98:0];
    entry.key_present = chance(present_chance);
    entry.queue_pair = chance(illegal_chance) ? 8'($urandom_range(NUM_QP, 255)) : 8'($urandom_range(0, NUM_QP - 1));
    if (chance(meet_chance)) begin
      entry.key_index[9:1] = near_word();
    end
    data[98:0] = entry;
    return data;
  endfunction

  initial begin
    start_run();
    alc_valid = 1'b0;
    alc_data = '0;
    key_rd_valid = 1'b0;
    key_rd_word = '0;
    port_loaded = 1'b0;
    queue_loaded = 1'b0;
    writes = 0;
    key_writes = 0;
    errors = 0;
    holds = 0;
    ready_low = 0;
    full_cycles = 0;
    start_phase();
  end

  always @(posedge clk) begin
    // compare
    if (((frozen_out ^ new_out) & judged) != '0) begin
      if (count_mismatch()) begin
        $display("  frozen ready %b wr %b %h %h kwr %b %h %h inc %b %h error %b", frozen_alc_ready, frozen_wr_valid,
                 frozen_wr_index, frozen_wr_entry, frozen_kwr_valid, frozen_kwr_index, frozen_kwr_key,
                 frozen_inc_valid, frozen_inc_queue, frozen_ev_alc_error);
        $display("  new    ready %b wr %b %h %h kwr %b %h %h inc %b %h error %b", new_alc_ready, new_wr_valid,
                 new_wr_index, new_wr_entry, new_kwr_valid, new_kwr_index, new_kwr_key,
                 new_inc_valid, new_inc_queue, new_ev_alc_error);
      end
    end

    // judged fields
    // ready is judged only after a reset edge, so a load seen here is a load in both
    if (reset_seen && frozen_alc_ready) begin
      port_loaded = 1'b1;
    end
    if (reset_seen && frozen_wr_valid) begin
      queue_loaded = 1'b1;
    end
    count_edge();

    // figures
    if (reset_seen && !rst) begin
      writes += longint'(frozen_wr_valid);
      key_writes += longint'(frozen_kwr_valid);
      errors += longint'(frozen_ev_alc_error);
      holds += longint'(u_frozen.hold);
      ready_low += longint'(!frozen_alc_ready);
      full_cycles += longint'(u_frozen.fifo_count == 3'(ALLOC_DEPTH));
    end

    if (run_over()) begin
      report_run();
      $display("FIGURE writes %0d", writes);
      $display("FIGURE key_writes %0d", key_writes);
      $display("FIGURE dropped %0d", errors);
      $display("FIGURE holds %0d", holds);
      $display("FIGURE ready_low_cycles %0d", ready_low);
      $display("FIGURE four_waiting_cycles %0d", full_cycles);
      finish_run(1'b1, "");
    end

    // stimulus for the next cycle
    step_phase();
    drive_reset(1000, 0);
    alc_valid <= chance(alc_chance);
    alc_data <= allocate();
    key_rd_valid <= chance(key_chance);
    key_rd_word <= chance(meet_chance) ? near_word() : 9'($urandom());
  end

endmodule
