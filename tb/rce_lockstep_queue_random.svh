  // Included after rce_lockstep_queue.svh by the testbenches that drive every
  // input of the queue unit at random, without the staging unit behind it.
  // RCE_LOCKSTEP_FROZEN_CQ names the frozen queue unit, whose state steers
  // the doorbell heads.

  // staging and credit inputs
  logic [NUM_QP-1:0] queue_staged;
  logic              stage_any;
  logic [NUM_QP-1:0] drain_pick;
  logic              credit_any;
  logic              credit_two;

  // random queue policy
  int pick_chance;
  int staged_chance;
  int illegal_chance;

  // a queue number outside the table, some of them equal to a real one in
  // their low byte
  function automatic logic [15:0] illegal_queue();
    case ($urandom_range(0, 2))
      0: return 16'($urandom_range(NUM_QP, 255));
      1: return 16'(pick_queue()) | 16'(1 << $urandom_range(8, 15));
      default: return 16'($urandom_range(NUM_QP, 65535));
    endcase
  endfunction

  function automatic logic [15:0] config_size();
    case (size_mode)
      0: return 16'($urandom_range(0, 4));
      1: return 16'($urandom_range(1, 40));
      default: begin
        case ($urandom_range(0, 3))
          0: return 16'hffff;
          1: return 16'h8000;
          2: return 16'($urandom_range(0, 2));
          default: return 16'($urandom());
        endcase
      end
    endcase
  endfunction

  // heads at, around and past the full point of the queue
  function automatic logic [15:0] doorbell_head(int queue);
    logic [15:0] size;
    size = `RCE_LOCKSTEP_FROZEN_CQ.size[queue];
    case (head_mode == 2 ? $urandom_range(0, 4) : head_mode)
      0: return 16'($urandom_range(0, int'(size) + 1));
      1: return chance(50) ? `RCE_LOCKSTEP_FROZEN_CQ.next_slot[queue] : `RCE_LOCKSTEP_FROZEN_CQ.after_slot[queue];
      2: return `RCE_LOCKSTEP_FROZEN_CQ.tail[queue];
      3: return size - 16'd1;
      default: return 16'($urandom());
    endcase
  endfunction

  // the policy after the doorbell chance
  task automatic draw_queue_phase();
    cq_chance = $urandom_range(0, 4) * 25;
    pick_chance = $urandom_range(0, 4) * 25;
    keyed_chance = $urandom_range(0, 2) * 25;
    credit_chance = 100 - $urandom_range(0, 2) * 25;
    staged_chance = $urandom_range(0, 2) * 10;
    reset_chance = $urandom_range(0, 1) * 2;
    size_mode = $urandom_range(0, 2);
    head_mode = $urandom_range(0, 2);
    queue_mode = $urandom_range(0, 2);
    illegal_chance = $urandom_range(0, 1) * 10;
    enable_chance = 50 + $urandom_range(0, 2) * 20;
    draw_focus();
  endtask

  task automatic clear_staging_inputs();
    queue_staged = '0;
    stage_any = 1'b0;
    drain_pick = '0;
    credit_any = 1'b0;
    credit_two = 1'b0;
  endtask

  task automatic drive_doorbell();
    int queue;
    queue = pick_queue();
    db_valid <= chance(db_chance);
    db_data <= {chance(illegal_chance) ? illegal_queue() : 16'(queue), doorbell_head(queue)};
  endtask

  // completions, drain picks and credits
  task automatic drive_completions();
    cq_in_valid <= chance(cq_chance);
    cq_in_queue <= chance(illegal_chance) ? 8'(illegal_queue()) : 8'(pick_queue());
    cq_in_entry <= {$urandom(), $urandom(), $urandom(), $urandom()};
    cq_in_keyed <= chance(keyed_chance);
    cq_in_key_seq <= 6'($urandom());

    drain_pick <= chance(pick_chance) ? NUM_QP'(1) << pick_queue() : '0;
    for (int q = 0; q < NUM_QP; q++) begin
      queue_staged[q] <= chance(staged_chance);
    end
    stage_any <= chance(staged_chance * 3);
    credit_any <= chance(credit_chance);
    credit_two <= chance(credit_chance - 10);
  endtask
