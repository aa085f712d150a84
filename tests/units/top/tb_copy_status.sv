module tb_copy_status;

  localparam integer WIDTH = 4;
  localparam integer LIMIT = (1 << WIDTH) - 1;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [3:0]   stat_busy = 4'd0;
  reg  [3:0]   stat_frame_done = 4'd0;
  reg  [3:0]   stat_stall = 4'd0;

  wire [3:0]   copy_busy;
  wire [3:0]   copy_done_event;
  wire [4*WIDTH-1:0] stall_counts;

  integer errors = 0;
  integer cycles = 0;

  always #1 clk = !clk;

  ofe_copy_status #(.COUNT_WIDTH(WIDTH)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .stat_busy(stat_busy),
    .stat_frame_done(stat_frame_done),
    .stat_stall(stat_stall),
    .copy_busy(copy_busy),
    .copy_done_event(copy_done_event),
    .stall_counts(stall_counts)
  );

  task automatic fail(input [8*64-1:0] what, input integer got, input integer want);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FAIL %0s: got %0d, expected %0d at %0t", what, got, want, $time);
    end
  endtask

  // expected outputs: pin registers, the done pulse held for two cycles,
  // and stall cycles counted up to the limit
  reg [3:0] busy_pin = 4'd0;
  reg [3:0] done_pin = 4'd0;
  reg [3:0] done_held = 4'd0;
  integer   stalls [0:3];
  integer   k;

  initial
    for (k = 0; k < 4; k = k + 1)
      stalls[k] = 0;

  always @(posedge clk) begin
    cycles = cycles + 1;
    if (!rst_n) begin
      busy_pin <= 4'd0;
      done_pin <= 4'd0;
      done_held <= 4'd0;
      for (k = 0; k < 4; k = k + 1)
        stalls[k] = 0;
    end else begin
      busy_pin <= stat_busy;
      done_pin <= stat_frame_done;
      done_held <= done_pin;
      for (k = 0; k < 4; k = k + 1)
        if (stat_stall[k] && stalls[k] < LIMIT)
          stalls[k] = stalls[k] + 1;
    end
  end

  // busy and done every cycle, after the first reset
  reg [WIDTH-1:0] count_before [0:3];
  integer         check_from = 4;

  always @(negedge clk) begin
    if (cycles > check_from) begin
      if (copy_done_event !== (done_pin | done_held))
        fail("copy_done_event", copy_done_event, done_pin | done_held);
      if (copy_busy !== (busy_pin | done_pin | done_held))
        fail("copy_busy", copy_busy, busy_pin | done_pin | done_held);
      for (k = 0; k < 4; k = k + 1) begin
        if (rst_n && stall_counts[WIDTH*k +: WIDTH] < count_before[k])
          fail("stall count went down", stall_counts[WIDTH*k +: WIDTH], count_before[k]);
        if (rst_n && stall_counts[WIDTH*k +: WIDTH] > count_before[k] + 1)
          fail("stall count rose by more than one", stall_counts[WIDTH*k +: WIDTH], count_before[k] + 1);
      end
    end
    for (k = 0; k < 4; k = k + 1)
      count_before[k] = stall_counts[WIDTH*k +: WIDTH];
  end

  // the counts once the stall inputs have been quiet for a few cycles
  task automatic check_counts(input [8*32-1:0] when);
    integer copy;
    begin
      stat_stall = 4'd0;
      repeat (4) @(negedge clk);
      for (copy = 0; copy < 4; copy = copy + 1)
        if (stall_counts[WIDTH*copy +: WIDTH] !== stalls[copy]) begin
          errors = errors + 1;
          $display("FAIL stall count of copy %0d %0s: got %0d, expected %0d at %0t",
                   copy, when, stall_counts[WIDTH*copy +: WIDTH], stalls[copy], $time);
        end
    end
  endtask

  task automatic stall_for(input [3:0] copies, input integer length);
    begin
      @(negedge clk);
      stat_stall = copies;
      repeat (length) @(negedge clk);
      stat_stall = 4'd0;
    end
  endtask

  // a copy's frame: busy, then the done pulse in the cycle busy falls
  task automatic finish_frame(input integer copy);
    begin
      @(negedge clk);
      stat_busy[copy] = 1'b0;
      stat_frame_done[copy] = 1'b1;
      @(negedge clk);
      stat_frame_done[copy] = 1'b0;
    end
  endtask

  integer step;
  integer length;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (copy_busy !== 4'd0 || copy_done_event !== 4'd0 || stall_counts !== {4*WIDTH{1'b0}})
      fail("outputs after reset", stall_counts, 0);

    // counts below, at and past the limit
    stall_for(4'b1111, 7);
    check_counts("after 7 stalls");
    stall_for(4'b1110, 8);
    check_counts("at the limit");
    stall_for(4'b1100, 1);
    check_counts("one past the limit");
    stall_for(4'b1001, 30);
    check_counts("held at the limit");
    if (stall_counts !== {WIDTH'(LIMIT), WIDTH'(LIMIT), WIDTH'(LIMIT), WIDTH'(LIMIT)})
      fail("saturated counts", stall_counts, {4{WIDTH'(LIMIT)}});

    // a core reset clears saturated counts, and counting starts again
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check_counts("after a reset");
    if (stall_counts !== {4*WIDTH{1'b0}})
      fail("counts after a reset", stall_counts, 0);
    stall_for(4'b0101, 3);
    check_counts("after a reset and 3 stalls");

    // frames end one copy at a time, two at once, and back to back
    stat_busy = 4'b1111;
    repeat (5) @(negedge clk);
    finish_frame(2);
    repeat (3) @(negedge clk);
    @(negedge clk);
    stat_busy[0] = 1'b0;
    stat_busy[3] = 1'b0;
    stat_frame_done = 4'b1001;
    @(negedge clk);
    stat_frame_done = 4'b0000;
    stat_busy[1] = 1'b0;
    repeat (6) @(negedge clk);
    stat_frame_done[1] = 1'b1;
    @(negedge clk);
    stat_frame_done[1] = 1'b0;
    stat_busy[1] = 1'b1;
    @(negedge clk);
    finish_frame(1);

    // random traffic with stalls; a done pulse in the last cycle of a reset
    for (step = 0; step < 3000; step = step + 1) begin
      @(negedge clk);
      stat_stall = $urandom;
      stat_frame_done = 4'd0;
      for (k = 0; k < 4; k = k + 1)
        if (stat_busy[k] && ($urandom % 50) == 0) begin
          stat_busy[k] = 1'b0;
          stat_frame_done[k] = 1'b1;
        end else if (!stat_busy[k] && ($urandom % 20) == 0) begin
          stat_busy[k] = 1'b1;
        end
      if (step == 1500 || step == 2400) begin
        rst_n = 1'b0;
        length = 1 + $urandom % 4;
        repeat (length) @(negedge clk);
        stat_frame_done = 4'b1111;
        @(negedge clk);
        stat_frame_done = 4'd0;
        rst_n = 1'b1;
      end
    end
    check_counts("after random traffic");

    if (errors != 0)
      $fatal(1, "tb_copy_status: %0d errors", errors);
    $display("tb_copy_status: PASS (%0d cycles, counts %h)", cycles, stall_counts);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_copy_status: timeout");
  end

endmodule
