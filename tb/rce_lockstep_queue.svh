  // Included after rce_lockstep.svh by the testbenches that run the queue unit.
  // Each testbench draws the policy below in its own new_phase.

  // completion and doorbell inputs
  logic              cq_in_valid;
  logic [7:0]        cq_in_queue;
  logic [127:0]      cq_in_entry;
  logic              cq_in_keyed;
  logic [5:0]        cq_in_key_seq;
  logic              db_valid;
  logic [31:0]       db_data;

  // queue policy
  int db_chance;
  int cq_chance;
  int keyed_chance;
  int credit_chance;
  int size_mode;
  int head_mode;
  int queue_mode;
  int enable_chance;
  int focus [3];

  function automatic int pick_queue();
    case (queue_mode)
      0: return focus[$urandom_range(0, 2)];
      1: return $urandom_range(0, NUM_QP - 1);
      default: return chance(50) ? focus[$urandom_range(0, 2)] : $urandom_range(0, NUM_QP - 1);
    endcase
  endfunction

  task automatic draw_focus();
    for (int f = 0; f < 3; f++) begin
      focus[f] = $urandom_range(0, NUM_QP - 1);
    end
  endtask

  task automatic clear_queue_inputs();
    cq_in_valid = 1'b0;
    cq_in_queue = '0;
    cq_in_entry = '0;
    cq_in_keyed = 1'b0;
    cq_in_key_seq = '0;
    db_valid = 1'b0;
    db_data = '0;
  endtask
