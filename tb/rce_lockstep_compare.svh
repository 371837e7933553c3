  // Included after rce_lockstep.svh by the testbenches that build both sides
  // from one pair module.

  localparam bit frozen_is_frozen = 1'b1;
  localparam bit new_is_frozen = 1'b0;

  // compare
  int cycle_faults;

  task automatic fault(string name);
    cycle_faults++;
    if (mismatches < MISMATCHES_SHOWN && cycle_faults <= 4) begin
      $display("LOCKSTEP MISMATCH cycle %0d %s", cycles, name);
    end
  endtask

  `define RCE_LOCKSTEP_SAME(judge, name) \
    if ((judge) && frozen_``name !== new_``name) begin \
      fault(`"name`"); \
      if (mismatches < MISMATCHES_SHOWN) $display("  frozen %h new %h", frozen_``name, new_``name); \
    end

  // control outputs of the queue unit
  `define RCE_LOCKSTEP_SAME_CQ_CONTROL(judge) \
    `RCE_LOCKSTEP_SAME(judge, ev_db_error) \
    `RCE_LOCKSTEP_SAME(judge, push_valid) \
    `RCE_LOCKSTEP_SAME(judge, push_queue_select) \
    `RCE_LOCKSTEP_SAME(judge, push_keyed) \
    `RCE_LOCKSTEP_SAME(judge, drop_disabled) \
    `RCE_LOCKSTEP_SAME(judge, flush_valid) \
    `RCE_LOCKSTEP_SAME(judge, queue_open) \
    `RCE_LOCKSTEP_SAME(judge, credit_take_post) \
    `RCE_LOCKSTEP_SAME(judge, cpl_load) \
    `RCE_LOCKSTEP_SAME(judge, cpl_load_stage)
