module rce_cmd_table
  import rce_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       in_valid,
  input  capsule_t   in_capsule,

  input  logic       wr_valid,
  input  logic [9:0] wr_index,
  input  cmd_entry_t wr_entry,

  input  logic       wr_select,
  input  logic       wr_head_valid,
  input  logic [9:0] wr_head_index,
  input  logic       wr_port_valid,
  input  logic [9:0] wr_port_index,

  output logic        ret_valid,
  output logic [7:0]  ret_queue,
  output logic [15:0] ret_swr_index,

  output logic        hit_valid,
  output logic [15:0] hit_host_tag,
  output logic [7:0]  hit_queue,
  output logic        hit_key_present,
  output logic [9:0]  hit_key_index,
  output capsule_t    hit_capsule,
  output logic        ev_cmd_miss
);

  logic [9:0] in_index;
  logic [CMD_BANKS-1:0] bank_ren;
  logic [CMD_BANKS-1:0] bank_wen;
  logic [63:0] bank_rdata [CMD_BANKS];

  logic       r1_valid;
  capsule_t   r1_capsule;
  logic [9:0] r1_index;
  logic       last_wr_valid;
  logic [9:0] last_wr_index;
  cmd_entry_t last_wr_entry;
  cmd_entry_t read_entry;
  cmd_entry_t forward_entry;

  logic       r2_valid;
  capsule_t   r2_capsule;
  cmd_entry_t r2_entry;
  logic [9:0] r2_index;
  logic       r2_cmd_valid;
  logic       r2_clear;
  logic       generation_equal;
  logic       queue_pair_equal;
  logic       match;

  logic [15:0] head_upper;
  logic [7:0]  head_middle;
  logic [7:0]  head_lower;
  logic [15:0] port_upper;
  logic [7:0]  port_middle;
  logic [7:0]  port_lower;
  logic [15:0] set_upper;
  logic [7:0]  set_middle;
  logic [7:0]  set_lower;
  logic [63:0] set_offset;

  logic [CMD_ENTRIES-1:0] cmd_valid;
  logic [CMD_ENTRIES-1:0] cmd_set;

  // r1: read address to one bank
  assign in_index = in_capsule.entry[105:96];

  always_comb begin
    for (int b = 0; b < CMD_BANKS; b++) begin
      bank_ren[b] = in_valid && in_index[2:0] == 3'(b);
      bank_wen[b] = wr_valid && wr_index[2:0] == 3'(b);
    end
  end

  rce_sram_128x64 u_cmd_bank0 (
    .clk   (clk),
    .ren   (bank_ren[0]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[0]),
    .wen   (bank_wen[0]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  rce_sram_128x64 u_cmd_bank1 (
    .clk   (clk),
    .ren   (bank_ren[1]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[1]),
    .wen   (bank_wen[1]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  rce_sram_128x64 u_cmd_bank2 (
    .clk   (clk),
    .ren   (bank_ren[2]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[2]),
    .wen   (bank_wen[2]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  rce_sram_128x64 u_cmd_bank3 (
    .clk   (clk),
    .ren   (bank_ren[3]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[3]),
    .wen   (bank_wen[3]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  rce_sram_128x64 u_cmd_bank4 (
    .clk   (clk),
    .ren   (bank_ren[4]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[4]),
    .wen   (bank_wen[4]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  rce_sram_128x64 u_cmd_bank5 (
    .clk   (clk),
    .ren   (bank_ren[5]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[5]),
    .wen   (bank_wen[5]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  rce_sram_128x64 u_cmd_bank6 (
    .clk   (clk),
    .ren   (bank_ren[6]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[6]),
    .wen   (bank_wen[6]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  rce_sram_128x64 u_cmd_bank7 (
    .clk   (clk),
    .ren   (bank_ren[7]),
    .raddr (in_index[9:3]),
    .rdata (bank_rdata[7]),
    .wen   (bank_wen[7]),
    .waddr (wr_index[9:3]),
    .wdata (wr_entry),
    .wmask ('1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      last_wr_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
      last_wr_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      r1_capsule <= in_capsule;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      last_wr_index <= wr_index;
      last_wr_entry <= wr_entry;
    end
  end

  // r2: bank select and allocate forwarding
  assign r1_index = r1_capsule.entry[105:96];
  assign read_entry = bank_rdata[r1_index[2:0]];

  // take the entry from an allocate that writes on the read edge, where the macro
  // gives no data, or on the entry edge after it, so that r3 compares the entry
  // whose valid bit it reads
  always_comb begin
    if (wr_valid && wr_index == r1_index) begin
      forward_entry = wr_entry;
    end else if (last_wr_valid && last_wr_index == r1_index) begin
      forward_entry = last_wr_entry;
    end else begin
      forward_entry = read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_capsule <= r1_capsule;
      r2_entry <= forward_entry;
    end
  end

  // the valid bit is read a cycle early, with the clear by the response ahead
  // and an allocate set on the same edge applied to it, so the r3 match starts
  // from a flop rather than from a 1,024-way select
  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_cmd_valid <= (wr_valid && wr_index == r1_index) || (cmd_valid[r1_index] && !(r2_clear && r2_index == r1_index));
    end
  end

  // r3: match and retire
  assign r2_index = r2_capsule.entry[105:96];
  assign generation_equal = r2_entry.generation == r2_capsule.entry[111:106];
  assign queue_pair_equal = {8'd0, r2_entry.queue_pair} == r2_capsule.entry[95:80];
  assign r2_clear = r2_valid && generation_equal && queue_pair_equal;
  assign match = r2_clear && r2_cmd_valid;

  assign ret_valid = match;
  assign ret_queue = r2_entry.queue_pair;
  assign ret_swr_index = r2_entry.swr_index;

  // set predecode for the queue head and the port register
  // each enable is folded into its upper lines, which have the smallest fanout
  always_comb begin
    for (int u = 0; u < 16; u++) begin
      head_upper[u] = wr_head_valid && wr_head_index[9:6] == 4'(u);
      port_upper[u] = wr_port_valid && wr_port_index[9:6] == 4'(u);
    end
    for (int m = 0; m < 8; m++) begin
      head_middle[m] = wr_head_index[5:3] == 3'(m);
      port_middle[m] = wr_port_index[5:3] == 3'(m);
      head_lower[m] = wr_head_index[2:0] == 3'(m);
      port_lower[m] = wr_port_index[2:0] == 3'(m);
    end
  end

  // the allocate select acts on the 32 predecoded lines and stays out of the
  // final decode, whose sets equal the decode of wr_valid and wr_index
  assign set_upper = wr_select ? head_upper : port_upper;
  assign set_middle = wr_select ? head_middle : port_middle;
  assign set_lower = wr_select ? head_lower : port_lower;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      set_offset[j] = set_middle[j / 8] && set_lower[j % 8];
    end
    for (int i = 0; i < CMD_ENTRIES; i++) begin
      cmd_set[i] = set_upper[i / 64] && set_offset[i % 64];
    end
  end

  // the clear leaves out the valid bit itself, since clearing a clear bit is
  // harmless, and an allocate setting the same index on this edge wins
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= '0;
    end else begin
      for (int i = 0; i < CMD_ENTRIES; i++) begin
        if (cmd_set[i]) begin
          cmd_valid[i] <= 1'b1;
        end else if (r2_clear && r2_index == 10'(i)) begin
          cmd_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
      ev_cmd_miss <= 1'b0;
    end else begin
      hit_valid <= match;
      ev_cmd_miss <= r2_valid && !match;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      hit_host_tag <= r2_entry.host_tag;
      hit_queue <= r2_entry.queue_pair;
      hit_key_present <= r2_entry.key_present;
      hit_key_index <= r2_entry.key_index;
      hit_capsule <= r2_capsule;
    end
  end

endmodule
