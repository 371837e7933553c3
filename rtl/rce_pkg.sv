package rce_pkg;

  localparam int CMD_ENTRIES = 1024;
  localparam int KEY_ENTRIES = 1024;
  localparam int STAGE_ENTRIES = 128;
  localparam int CMD_BANKS = 8;
  localparam int KEY_BANKS = 4;
  localparam int RETIRE_DEPTH = 16;
  localparam int KEY_QUEUE_DEPTH = 16;
  localparam int ALLOC_DEPTH = 4;
  localparam int KEY_SEQ_W = 6;
  localparam int OUTSTANDING_W = 11;

  // DNR with SCT 7h, SC 01h, reported when an invalidate key fails its check
  localparam logic [14:0] KEY_FAIL_STATUS = 15'h4701;

  // command table word, bits 63:57 written as zero
  typedef struct packed {
    logic [6:0]  reserved;
    logic        key_present;
    logic [5:0]  generation;
    logic [9:0]  key_index;
    logic [15:0] swr_index;
    logic [7:0]  queue_pair;
    logic [15:0] host_tag;
  } cmd_entry_t;

  // alc_data bits 98:0
  typedef struct packed {
    logic        key_present;
    logic [31:0] remote_key;
    logic [9:0]  key_index;
    logic [15:0] swr_index;
    logic [7:0]  queue_pair;
    logic [15:0] host_tag;
    logic [5:0]  generation;
    logic [9:0]  cmd_index;
  } alloc_t;

  // rsp_data bits 160:0
  typedef struct packed {
    logic         key_present;
    logic [31:0]  key;
    logic [127:0] entry;
  } capsule_t;

endpackage
