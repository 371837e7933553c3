`ifndef RCE_LOCKSTEP_CQ_PORTS_SVH
`define RCE_LOCKSTEP_CQ_PORTS_SVH

// queue unit connections by port name, for the lockstep testbenches and pairs

`define RCE_LOCKSTEP_CQ_TRAFFIC_PORTS \
    .cq_in_valid       (cq_in_valid), \
    .cq_in_queue       (cq_in_queue), \
    .cq_in_entry       (cq_in_entry), \
    .cq_in_keyed       (cq_in_keyed), \
    .cq_in_key_seq     (cq_in_key_seq), \
    .db_valid          (db_valid), \
    .db_data           (db_data)

`define RCE_LOCKSTEP_CQ_INPUT_PORTS \
    .clk               (clk), \
    .rst               (rst), \
    `RCE_LOCKSTEP_CQ_TRAFFIC_PORTS, \
    .cfg_cq_we         (cfg_cq_we), \
    .cfg_cq_index      (cfg_cq_index), \
    .cfg_cq_enable     (cfg_cq_enable), \
    .cfg_cq_size       (cfg_cq_size)

// outputs, each to the signal of its own name behind the prefix
`define RCE_LOCKSTEP_CQ_OUTPUT_PORTS(prefix) \
    .stat_cq_enable    (prefix``stat_cq_enable), \
    .stat_cq_size      (prefix``stat_cq_size), \
    .stat_cq_tail      (prefix``stat_cq_tail), \
    .stat_cq_phase     (prefix``stat_cq_phase), \
    .stat_cq_head      (prefix``stat_cq_head), \
    .ev_db_error       (prefix``ev_db_error), \
    .push_valid        (prefix``push_valid), \
    .push_queue_select (prefix``push_queue_select), \
    .push_entry        (prefix``push_entry), \
    .push_keyed        (prefix``push_keyed), \
    .push_key_seq      (prefix``push_key_seq), \
    .drop_disabled     (prefix``drop_disabled), \
    .flush_valid       (prefix``flush_valid), \
    .flush_queue       (prefix``flush_queue), \
    .queue_open        (prefix``queue_open), \
    .credit_take_post  (prefix``credit_take_post), \
    .cpl_load          (prefix``cpl_load), \
    .cpl_load_stage    (prefix``cpl_load_stage), \
    .cpl_load_queue    (prefix``cpl_load_queue), \
    .cpl_load_slot     (prefix``cpl_load_slot), \
    .cpl_load_phase    (prefix``cpl_load_phase), \
    .cpl_load_entry    (prefix``cpl_load_entry)

`define RCE_LOCKSTEP_CQ_OUTPUTS(prefix) \
    logic              prefix``stat_cq_enable; \
    logic [15:0]       prefix``stat_cq_size; \
    logic [15:0]       prefix``stat_cq_tail; \
    logic              prefix``stat_cq_phase; \
    logic [15:0]       prefix``stat_cq_head; \
    logic              prefix``ev_db_error; \
    logic              prefix``push_valid; \
    logic [NUM_QP-1:0] prefix``push_queue_select; \
    logic [127:0]      prefix``push_entry; \
    logic              prefix``push_keyed; \
    logic [5:0]        prefix``push_key_seq; \
    logic              prefix``drop_disabled; \
    logic              prefix``flush_valid; \
    logic [7:0]        prefix``flush_queue; \
    logic [NUM_QP-1:0] prefix``queue_open; \
    logic              prefix``credit_take_post; \
    logic              prefix``cpl_load; \
    logic              prefix``cpl_load_stage; \
    logic [7:0]        prefix``cpl_load_queue; \
    logic [15:0]       prefix``cpl_load_slot; \
    logic              prefix``cpl_load_phase; \
    logic [127:0]      prefix``cpl_load_entry;

// every port of the unit but the status select, inside a pair
`define RCE_LOCKSTEP_CQ_PORTS \
    `RCE_LOCKSTEP_CQ_INPUT_PORTS, \
    .queue_staged      (queue_staged), \
    .stage_any         (stage_any), \
    .drain_pick        (drain_pick), \
    .credit_any        (credit_any), \
    .credit_two        (credit_two), \
    `RCE_LOCKSTEP_CQ_OUTPUT_PORTS()

// port declarations of a pair module

`define RCE_LOCKSTEP_CQ_TRAFFIC_INPUTS \
  input  logic                cq_in_valid, \
  input  logic [7:0]          cq_in_queue, \
  input  logic [127:0]        cq_in_entry, \
  input  logic                cq_in_keyed, \
  input  logic [5:0]          cq_in_key_seq, \
  input  logic                db_valid, \
  input  logic [31:0]         db_data

`define RCE_LOCKSTEP_CQ_OUTPUT_DECLS \
  output logic                stat_cq_enable, \
  output logic [15:0]         stat_cq_size, \
  output logic [15:0]         stat_cq_tail, \
  output logic                stat_cq_phase, \
  output logic [15:0]         stat_cq_head, \
  output logic                ev_db_error, \
  output logic                push_valid, \
  output logic [NUM_QP-1:0]   push_queue_select, \
  output logic [127:0]        push_entry, \
  output logic                push_keyed, \
  output logic [5:0]          push_key_seq, \
  output logic                drop_disabled, \
  output logic                flush_valid, \
  output logic [7:0]          flush_queue, \
  output logic [NUM_QP-1:0]   queue_open, \
  output logic                credit_take_post, \
  output logic                cpl_load, \
  output logic                cpl_load_stage, \
  output logic [7:0]          cpl_load_queue, \
  output logic [15:0]         cpl_load_slot, \
  output logic                cpl_load_phase, \
  output logic [127:0]        cpl_load_entry

`endif
