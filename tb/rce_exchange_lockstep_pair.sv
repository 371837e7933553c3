`include "rce_lockstep_cq_ports.svh"

module rce_exchange_lockstep_pair #(
  parameter int NUM_QP = 48,
  parameter bit FROZEN = 1'b0
) (
  input  logic                clk,
  input  logic                rst,

  `RCE_LOCKSTEP_CQ_TRAFFIC_INPUTS,
  input  logic                cfg_cq_we,
  input  logic [7:0]          cfg_cq_index,
  input  logic                cfg_cq_enable,
  input  logic [15:0]         cfg_cq_size,
  input  logic [7:0]          stat_index,
  input  logic [5:0]          key_accept_count,
  input  logic                key_valid,
  input  logic                key_ready,
  input  logic                cpl_credit,

  `RCE_LOCKSTEP_CQ_OUTPUT_DECLS,

  output logic [NUM_QP-1:0]   queue_staged,
  output logic                stage_any,
  output logic [NUM_QP-1:0]   drain_pick,
  output logic                credit_take_drain,
  output logic [127:0]        drain_entry,
  output logic [7:0]          stage_free_count,
  output logic [7:0]          stage_used,
  output logic [7:0]          ev_disabled_drop,

  output logic                cpl_valid,
  output logic [159:0]        cpl_data,
  output logic [7:0]          credits_avail,
  output logic                credit_any,
  output logic                credit_two
);

  // one completion path, either the frozen pair or the current one, with the
  // completion register that returns its credits
  `define RCE_EXCHANGE_STAGE_PORTS \
    .clk               (clk), \
    .rst               (rst), \
    .push_valid        (push_valid), \
    .push_queue_select (push_queue_select), \
    .push_entry        (push_entry), \
    .push_keyed        (push_keyed), \
    .push_key_seq      (push_key_seq), \
    .drop_disabled     (drop_disabled), \
    .flush_valid       (flush_valid), \
    .flush_queue       (flush_queue), \
    .queue_open        (queue_open), \
    .credit_any        (credit_any), \
    .key_accept_count  (key_accept_count), \
    .key_valid         (key_valid), \
    .key_ready         (key_ready), \
    .queue_staged      (queue_staged), \
    .stage_any         (stage_any), \
    .drain_pick        (drain_pick), \
    .credit_take_drain (credit_take_drain), \
    .drain_entry       (drain_entry), \
    .stage_free_count  (stage_free_count), \
    .stage_used        (stage_used), \
    .ev_disabled_drop  (ev_disabled_drop)

  if (FROZEN) begin : units
    rce_cq_frozen #(
      .NUM_QP (NUM_QP)
    ) u_cq (
      `RCE_LOCKSTEP_CQ_PORTS,
      .stat_index        (stat_index)
    );

    rce_stage_frozen #(
      .NUM_QP (NUM_QP)
    ) u_stage (
      `RCE_EXCHANGE_STAGE_PORTS
    );
  end else begin : units
    // the current unit takes the status select decoded, as rce_regs gives it
    logic [NUM_QP-1:0] stat_select;

    always_comb begin
      for (int q = 0; q < NUM_QP; q++) begin
        stat_select[q] = stat_index == 8'(q);
      end
    end

    rce_cq #(
      .NUM_QP (NUM_QP)
    ) u_cq (
      `RCE_LOCKSTEP_CQ_PORTS,
      .stat_select       (stat_select)
    );

    rce_stage #(
      .NUM_QP (NUM_QP)
    ) u_stage (
      `RCE_EXCHANGE_STAGE_PORTS
    );
  end

  rce_cpl_out u_cpl_out (
    .clk               (clk),
    .rst               (rst),
    .cpl_credit        (cpl_credit),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .credits_avail     (credits_avail),
    .credit_any        (credit_any),
    .credit_two        (credit_two),
    .credit_take_post  (credit_take_post),
    .credit_take_drain (credit_take_drain),
    .cpl_load          (cpl_load),
    .cpl_load_stage    (cpl_load_stage),
    .cpl_load_queue    (cpl_load_queue),
    .cpl_load_slot     (cpl_load_slot),
    .cpl_load_phase    (cpl_load_phase),
    .cpl_load_entry    (cpl_load_entry),
    .drain_entry       (drain_entry)
  );

  `undef RCE_EXCHANGE_STAGE_PORTS

endmodule
