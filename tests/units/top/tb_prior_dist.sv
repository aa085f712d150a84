module tb_prior_dist;

  localparam integer ROWS = 13;
  localparam integer FRAME_ROWS = 5;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          write_valid = 1'b0;
  reg  [127:0] write_data = 128'd0;
  reg  [7:0]   write_word = 8'd0;
  reg          write_first = 1'b0;
  reg          write_last = 1'b0;
  reg  [3:0]   prior_ready = 4'd0;

  wire         write_ready;
  wire [511:0] prior_data;
  wire [3:0]   prior_valid;
  wire [3:0]   prior_sof;
  wire [3:0]   prior_eol;

  always #1 clk = !clk;

  ofe_prior_dist dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .write_word(write_word),
    .write_first(write_first),
    .write_last(write_last),
    .prior_data(prior_data),
    .prior_valid(prior_valid),
    .prior_ready(prior_ready),
    .prior_sof(prior_sof),
    .prior_eol(prior_eol)
  );

  integer errors = 0;

  function automatic [127:0] image_word(input integer row, input integer word);
    image_word = {row[15:0], word[15:0], 32'h5A5A0000 + row * 977 + word * 13, row[31:0] ^ 32'h0F0F0F0F, word[31:0]};
  endfunction

  // each copy walks its own 60 words twice
  function automatic [127:0] window_beat(input integer row, input integer copy, input integer beat);
    window_beat = image_word(row, 60 * copy + beat % 60);
  endfunction

  // writer
  integer write_row = 0;
  integer write_index = 0;
  integer write_rate = 90;
  integer stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && write_valid && write_ready) begin
      write_index = write_index + 1;
      if (write_index == 240) begin
        write_index = 0;
        write_row = write_row + 1;
      end
    end
    if (rst_n && write_valid && !write_ready)
      stall_cycles = stall_cycles + 1;
  end

  always @(negedge clk) begin
    write_valid = rst_n && write_row < ROWS && ($urandom % 100) < write_rate;
    write_data = image_word(write_row, write_index);
    write_word = write_index;
    write_first = write_row % FRAME_ROWS == 0;
    write_last = write_index == 239;
  end

  // copies
  integer read_row [0:3];
  integer read_beat [0:3];
  integer ready_rate [0:3];
  integer hold_low [0:3];
  integer k;

  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      read_row[k] = 0;
      read_beat[k] = 0;
      hold_low[k] = 0;
    end
    ready_rate[0] = 100;
    ready_rate[1] = 60;
    ready_rate[2] = 12;
    ready_rate[3] = 40;
  end

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (rst_n && prior_valid[k] && prior_ready[k]) begin
        if (read_row[k] >= ROWS) begin
          errors = errors + 1;
          $display("FAIL copy %0d: extra beat", k);
        end else begin
          if (prior_data[128 * k +: 128] !== window_beat(read_row[k], k, read_beat[k])) begin
            errors = errors + 1;
            $display("FAIL copy %0d row %0d beat %0d: %h, expected %h", k, read_row[k], read_beat[k], prior_data[128 * k +: 128], window_beat(read_row[k], k, read_beat[k]));
          end
          if (prior_sof[k] !== (read_row[k] % FRAME_ROWS == 0 && read_beat[k] == 0) || prior_eol[k] !== (read_beat[k] % 60 == 59)) begin
            errors = errors + 1;
            $display("FAIL copy %0d row %0d beat %0d: sof %b eol %b", k, read_row[k], read_beat[k], prior_sof[k], prior_eol[k]);
          end
        end
        read_beat[k] = read_beat[k] + 1;
        if (read_beat[k] == 120) begin
          read_beat[k] = 0;
          read_row[k] = read_row[k] + 1;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (hold_low[k] > 0)
        hold_low[k] = hold_low[k] - 1;
      prior_ready[k] = hold_low[k] == 0 && ($urandom % 100) < ready_rate[k];
    end
  end

  // the writer may run at most one row ahead of the slowest copy
  integer slowest;

  always @(posedge clk) begin
    slowest = read_row[0];
    for (k = 1; k < 4; k = k + 1)
      if (read_row[k] < slowest)
        slowest = read_row[k];
    if (write_row > slowest + 2) begin
      errors = errors + 1;
      $display("FAIL writer at row %0d with a copy at row %0d", write_row, slowest);
    end
  end

  integer guard;
  integer lead_start;
  integer lead_cycles;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    lead_start = $time;
    wait (read_row[0] >= 4 && read_row[1] >= 4 && read_row[2] >= 4 && read_row[3] >= 4);
    lead_cycles = ($time - lead_start) / 2;

    // one copy stops for a long time
    hold_low[1] = 3000;
    guard = 0;
    while (!(read_row[0] == ROWS && read_row[1] == ROWS && read_row[2] == ROWS && read_row[3] == ROWS) && guard < 400000) begin
      @(negedge clk);
      guard = guard + 1;
    end
    if (guard >= 400000) begin
      errors = errors + 1;
      $display("FAIL timeout, rows read %0d %0d %0d %0d", read_row[0], read_row[1], read_row[2], read_row[3]);
    end
    repeat (20) @(negedge clk);
    if (prior_valid != 4'd0) begin
      errors = errors + 1;
      $display("FAIL valid after the last row");
    end
    if (stall_cycles == 0) begin
      errors = errors + 1;
      $display("FAIL the writer never waited for a buffer");
    end
    if (errors != 0)
      $fatal(1, "tb_prior_dist: %0d errors", errors);
    $display("tb_prior_dist: PASS (%0d rows, first 4 rows in %0d cycles, writer waited %0d cycles)", ROWS, lead_cycles, stall_cycles);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_prior_dist: timeout");
  end

endmodule
