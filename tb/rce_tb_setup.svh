// Set-up shared by the benches of rce. The top module of tb/rce_tb.sv,
// tb/scan/rce_scan_tb.sv and tb/scan/rce_reset_tb.sv includes it, and the case
// generator (model/rce_cases.py) reads its localparams, so the stimulus and the
// benches take their clocks, resets, codes and sizes from this one place. The
// generator reads only lines of the form 'localparam int|real NAME = NUMBER;'.

  // clocks of design.json; the main bench takes the core period from +period_ns
  localparam real CORE_PERIOD_NS = 1.2047;
  localparam real RING_PERIOD_NS = 8.0;
  localparam real TEST_PERIOD_NS = 10.0;

  // the shortest resets that the interface allows, in edges of their own clock
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 4;

  // ring node of the engine under test, tied at the top of the NIC
  localparam int NODE_ID = 5;

  // the main bench's memories, which the stimulus of a case must fit
  localparam int MAX_ALC = 16384;
  localparam int MAX_RSP = 16384;
  localparam int MAX_SCRIPT = 16384;
  localparam int MAX_CPL = 16384;
  localparam int MAX_SR = 16384;
  localparam int MAX_KEY = 16384;
  localparam int MAX_RING = 2048;

  // script operations
  localparam int OP_END = 0;
  localparam int OP_WAIT = 1;
  localparam int OP_MARK = 2;
  localparam int OP_QUIET = 3;
  localparam int OP_POLICY = 4;
  localparam int OP_CORE_RESET = 5;
  localparam int OP_RING_RESET = 6;
  localparam int OP_HOST = 7;
  localparam int OP_HOST_QUEUE = 8;
  localparam int OP_DMA_RETURN = 9;
  localparam int OP_WAIT_RSP = 10;
  localparam int OP_WAIT_ALC = 11;
  localparam int OP_RING = 12;
  localparam int OP_WAIT_RING = 13;
  localparam int OP_WINDOW_START = 14;
  localparam int OP_WINDOW_END = 15;
  localparam int OP_SHIFT = 16;
  localparam int OP_DOORBELL = 17;
  localparam int OP_EXPECT_STALL = 18;
  localparam int OP_EXPECT_LEFT = 19;

  // policy knobs, the ready modes of the send-retire and freed-key sinks and the
  // host modes of a queue
  localparam int KNOB_RSP_GAP = 1;
  localparam int KNOB_ALC_GAP = 2;
  localparam int KNOB_SR_READY = 3;
  localparam int KNOB_KEY_READY = 4;
  localparam int KNOB_DMA_DELAY = 5;
  localparam int KNOB_DMA_HOLD = 6;
  localparam int KNOB_DB_SKIP = 8;
  localparam int KNOB_RING_FILL = 9;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int HOST_PROMPT = 0;
  localparam int HOST_HOLD = 1;
  localparam int HOST_CONSUME = 2;

  // window flags
  localparam int WINDOW_FLOOD_FIGURES = 1;
  localparam int WINDOW_LATENCY = 2;
  localparam int WINDOW_ALC_READY = 4;

  // ring item flags, and where a read's expected value comes from
  localparam int RING_NO_ANSWER = 1;
  localparam int RING_ABORTABLE = 4;
  localparam int RING_DOUBLE = 8;

  localparam int SOURCE_LITERAL = 0;
  localparam int SOURCE_STAGED = 1;
  localparam int SOURCE_CREDITS = 2;

  // a dependent item is offered this many cycles after the item it depends on
  localparam int RSP_AFTER_ALC = 10;
  localparam int ALC_AFTER_RSP = 8;

  // completions that the DMA writer buffers, one credit each
  localparam int DMA_BUFFER = 32;

  // the design, with a signal for each of its ports under the port's name
  logic         clk;
  logic         ring_clk;
  logic         test_clk0;
  logic         test_clk1;
  logic         test_clk2;
  logic         test_clk3;
  logic         rst_n;
  logic         ring_rst_n;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [191:0] rsp_data;
  logic         alc_valid;
  logic         alc_ready;
  logic [127:0] alc_data;
  logic         db_valid;
  logic [31:0]  db_data;
  logic         cpl_valid;
  logic [159:0] cpl_data;
  logic         cpl_credit;
  logic         sr_valid;
  logic         sr_ready;
  logic [31:0]  sr_data;
  logic         key_valid;
  logic         key_ready;
  logic [31:0]  key_data;
  logic         rng_in_valid;
  logic [63:0]  rng_in_data;
  logic         rng_out_valid;
  logic [63:0]  rng_out_data;
  logic [5:0]   rng_node_id;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rce dut (.*);
