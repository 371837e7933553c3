module rce_tb_dma #(
  parameter int SEED = 3
) (
  input  logic        clk,
  input  logic        active,
  input  logic        judge,
  input  logic        restart,
  input  int          cycle,
  input  int          buffer_size,
  input  int          delay_min,
  input  int          delay_extra,
  input  logic        hold,
  input  logic        return_valid,
  input  int          return_count,
  input  logic        cpl_fire,
  output logic        cpl_credit,
  output int          returned,
  output int          used,
  output logic        busy
);

  localparam int SLOTS = 256;

  int          release_at [SLOTS];
  int          head;
  int          tail;
  int          pending;
  int          last_release;
  int          to_return;
  int          forced;
  int          returned_1;
  int          returned_2;
  int          returned_3;
  int          returned_4;
  logic [31:0] random_state;

  initial begin
    for (int n = 0; n < SLOTS; n++) begin
      release_at[n] = 0;
    end
    head = 0;
    tail = 0;
    pending = 0;
    last_release = 0;
    to_return = 0;
    forced = 0;
    returned = 0;
    used = 0;
    returned_1 = 0;
    returned_2 = 0;
    returned_3 = 0;
    returned_4 = 0;
    random_state = SEED;
    cpl_credit = 1'b0;
    busy = 1'b0;
  end

  always @(posedge clk) begin
    int delay;

    // after a core reset the writer owns every credit and returns them all
    if (restart) begin
      head = 0;
      tail = 0;
      pending = 0;
      last_release = 0;
      to_return = buffer_size;
      forced = 0;
      returned = 0;
      used = 0;
      returned_1 = 0;
      returned_2 = 0;
      returned_3 = 0;
      returned_4 = 0;
    end

    // a completion seen at this edge may use credits driven four edges ago
    returned_4 = returned_3;
    returned_3 = returned_2;
    returned_2 = returned_1;
    returned_1 = returned;

    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);

    if (judge && cpl_fire) begin
      used = used + 1;
      if (used > returned_4) begin
        $display("BENCH FAIL dma: completion without a credit (%0d used, %0d returned) at %0t",
                 used, returned_4, $time);
        $finish;
      end
      delay = delay_min;
      if (delay_extra > 0) begin
        delay = delay + int'(random_state[15:0]) % (delay_extra + 1);
      end
      last_release = (cycle + delay > last_release) ? cycle + delay : last_release;
      release_at[tail] = last_release;
      tail = (tail + 1) % SLOTS;
      pending = pending + 1;
    end

    while (pending > 0 && release_at[head] <= cycle) begin
      head = (head + 1) % SLOTS;
      pending = pending - 1;
      to_return = to_return + 1;
    end

    if (return_valid) begin
      forced = forced + return_count;
    end

    cpl_credit <= 1'b0;
    if (active && to_return > 0 && (!hold || forced > 0)) begin
      cpl_credit <= 1'b1;
      to_return = to_return - 1;
      returned = returned + 1;
      if (forced > 0) begin
        forced = forced - 1;
      end
    end
    busy <= pending > 0 || forced > 0 || (!hold && to_return > 0);
  end

endmodule
