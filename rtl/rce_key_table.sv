module rce_key_table
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         hit_valid,
  input  logic [15:0]  hit_host_tag,
  input  logic [7:0]   hit_queue,
  input  logic         hit_key_present,
  input  logic [9:0]   hit_key_index,
  input  capsule_t     hit_capsule,

  input  logic         kwr_valid,
  input  logic [9:0]   kwr_index,
  input  logic [31:0]  kwr_key,
  input  logic         kwr_select,
  input  logic         kwr_head_valid,
  input  logic [9:0]   kwr_head_index,
  input  logic         kwr_port_valid,
  input  logic [9:0]   kwr_port_index,
  output logic         key_rd_valid,
  output logic [8:0]   key_rd_word,

  output logic         cq_in_valid,
  output logic [7:0]   cq_in_queue,
  output logic [127:0] cq_in_entry,
  output logic         cq_in_keyed,
  output logic [5:0]   cq_in_key_seq,
  output logic [5:0]   key_accept_count,

  output logic         key_valid,
  input  logic         key_ready,
  output logic [31:0]  key_data,
  output logic [4:0]   key_space,
  output logic         ev_key_mismatch
);

  logic [KEY_BANKS-1:0] bank_ren;
  logic [KEY_BANKS-1:0] bank_wen;
  logic [63:0] bank_rdata [KEY_BANKS];
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic        r4_valid;
  logic        r4_check;
  logic [9:0]  r4_key_index;
  logic [15:0] r4_host_tag;
  logic [7:0]  r4_queue;
  capsule_t    r4_capsule;
  logic [63:0] read_word;
  logic [31:0] read_record;
  logic [31:0] forward_record;

  logic        r5_valid;
  logic        r5_check;
  logic [9:0]  r5_key_index;
  logic [15:0] r5_host_tag;
  logic [7:0]  r5_queue;
  capsule_t    r5_capsule;
  logic [31:0] r5_record;
  logic        record_equal;
  logic        key_pass;
  logic        key_fail;
  logic [14:0] received_status;
  logic [14:0] status;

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

  logic [KEY_ENTRIES-1:0] record_valid;
  logic [KEY_ENTRIES-1:0] record_set;
  logic [KEY_SEQ_W-1:0]   key_seq;

  logic [31:0] queue_key [KEY_QUEUE_DEPTH];
  logic [4:0]  queue_wr_ptr;
  logic [4:0]  queue_rd_ptr;
  logic [4:0]  queue_count;
  logic        queue_empty;
  logic        advance;

  // r4: key index to one bank
  assign key_rd_valid = hit_valid && hit_key_present && hit_capsule.key_present;
  assign key_rd_word = hit_key_index[9:1];

  assign write_data = {kwr_key, kwr_key};
  assign write_mask = kwr_index[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

  always_comb begin
    for (int b = 0; b < KEY_BANKS; b++) begin
      bank_ren[b] = key_rd_valid && hit_key_index[2:1] == 2'(b);
      bank_wen[b] = kwr_valid && kwr_index[2:1] == 2'(b);
    end
  end

  rce_sram_128x64 u_key_bank0 (
    .clk   (clk),
    .ren   (bank_ren[0]),
    .raddr (hit_key_index[9:3]),
    .rdata (bank_rdata[0]),
    .wen   (bank_wen[0]),
    .waddr (kwr_index[9:3]),
    .wdata (write_data),
    .wmask (write_mask)
  );

  rce_sram_128x64 u_key_bank1 (
    .clk   (clk),
    .ren   (bank_ren[1]),
    .raddr (hit_key_index[9:3]),
    .rdata (bank_rdata[1]),
    .wen   (bank_wen[1]),
    .waddr (kwr_index[9:3]),
    .wdata (write_data),
    .wmask (write_mask)
  );

  rce_sram_128x64 u_key_bank2 (
    .clk   (clk),
    .ren   (bank_ren[2]),
    .raddr (hit_key_index[9:3]),
    .rdata (bank_rdata[2]),
    .wen   (bank_wen[2]),
    .waddr (kwr_index[9:3]),
    .wdata (write_data),
    .wmask (write_mask)
  );

  rce_sram_128x64 u_key_bank3 (
    .clk   (clk),
    .ren   (bank_ren[3]),
    .raddr (hit_key_index[9:3]),
    .rdata (bank_rdata[3]),
    .wen   (bank_wen[3]),
    .waddr (kwr_index[9:3]),
    .wdata (write_data),
    .wmask (write_mask)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
      r4_check <= 1'b0;
    end else begin
      r4_valid <= hit_valid;
      r4_check <= key_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      r4_key_index <= hit_key_index;
      r4_host_tag <= hit_host_tag;
      r4_queue <= hit_queue;
      r4_capsule <= hit_capsule;
    end
  end

  // r5: record select
  assign read_word = bank_rdata[r4_key_index[2:1]];
  assign read_record = r4_key_index[0] ? read_word[63:32] : read_word[31:0];

  // an allocate writing this record on the r5 edge also sets its valid bit
  // before the r6 check, so the record must come from the allocate too
  assign forward_record = (kwr_valid && kwr_index == r4_key_index) ? kwr_key : read_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
      r5_check <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r5_check <= r4_check;
    end
  end

  always_ff @(posedge clk) begin
    if (r4_valid) begin
      r5_key_index <= r4_key_index;
      r5_host_tag <= r4_host_tag;
      r5_queue <= r4_queue;
      r5_capsule <= r4_capsule;
    end
  end

  always_ff @(posedge clk) begin
    if (r4_check) begin
      r5_record <= forward_record;
    end
  end

  // r6: key compare and invalidate
  assign record_equal = r5_record == r5_capsule.key;
  assign key_pass = r5_check && record_valid[r5_key_index] && record_equal;
  assign key_fail = r5_valid && r5_capsule.key_present && !key_pass;

  // set predecode for both allocate candidates, selected on the lines as in the
  // command table, so that record_set equals the decode of kwr_valid and kwr_index
  always_comb begin
    for (int u = 0; u < 16; u++) begin
      head_upper[u] = kwr_head_valid && kwr_head_index[9:6] == 4'(u);
      port_upper[u] = kwr_port_valid && kwr_port_index[9:6] == 4'(u);
    end
    for (int m = 0; m < 8; m++) begin
      head_middle[m] = kwr_head_index[5:3] == 3'(m);
      port_middle[m] = kwr_port_index[5:3] == 3'(m);
      head_lower[m] = kwr_head_index[2:0] == 3'(m);
      port_lower[m] = kwr_port_index[2:0] == 3'(m);
    end
  end

  assign set_upper = kwr_select ? head_upper : port_upper;
  assign set_middle = kwr_select ? head_middle : port_middle;
  assign set_lower = kwr_select ? head_lower : port_lower;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      set_offset[j] = set_middle[j / 8] && set_lower[j % 8];
    end
    for (int i = 0; i < KEY_ENTRIES; i++) begin
      record_set[i] = set_upper[i / 64] && set_offset[i % 64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
    end else begin
      for (int i = 0; i < KEY_ENTRIES; i++) begin
        if (record_set[i]) begin
          record_valid[i] <= 1'b1;
        end else if (r5_check && record_equal && r5_key_index == 10'(i)) begin
          record_valid[i] <= 1'b0;
        end
      end
    end
  end

  // completion entry
  assign received_status = r5_capsule.entry[127:113];
  assign status = (key_fail && received_status == 15'd0) ? KEY_FAIL_STATUS : received_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_in_valid <= 1'b0;
      cq_in_keyed <= 1'b0;
      ev_key_mismatch <= 1'b0;
    end else begin
      cq_in_valid <= r5_valid;
      cq_in_keyed <= key_pass;
      ev_key_mismatch <= key_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (r5_valid) begin
      cq_in_queue <= r5_queue;
      cq_in_entry <= {status, r5_capsule.entry[112], r5_host_tag, r5_capsule.entry[95:0]};
      cq_in_key_seq <= key_seq;
    end
  end

  // freed-key queue
  assign queue_count = queue_wr_ptr - queue_rd_ptr;
  assign queue_empty = queue_wr_ptr == queue_rd_ptr;
  assign key_space = 5'(KEY_QUEUE_DEPTH) - queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_ptr <= '0;
      key_seq <= '0;
    end else if (key_pass) begin
      queue_wr_ptr <= queue_wr_ptr + 5'd1;
      key_seq <= key_seq + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (key_pass) begin
      queue_key[queue_wr_ptr[3:0]] <= r5_capsule.key;
    end
  end

  // output stage at the pins, advanced by key_ready without a register
  assign advance = !key_valid || key_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      queue_rd_ptr <= '0;
      key_accept_count <= '0;
    end else begin
      if (advance) begin
        key_valid <= !queue_empty;
      end
      if (advance && !queue_empty) begin
        queue_rd_ptr <= queue_rd_ptr + 5'd1;
      end
      if (key_valid && key_ready) begin
        key_accept_count <= key_accept_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !queue_empty) begin
      key_data <= queue_key[queue_rd_ptr[3:0]];
    end
  end

endmodule
