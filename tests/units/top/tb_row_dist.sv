module tb_row_dist;

  localparam integer ROWS = 30;
  localparam integer FRAME_ROWS = 14;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          write_valid = 1'b0;
  reg  [127:0] write_data = 128'd0;
  reg  [7:0]   write_word = 8'd0;
  reg          write_first = 1'b0;
  reg          write_last = 1'b0;
  reg  [3:0]   pix_ready = 4'd0;

  wire         write_ready;
  wire [511:0] pix_data;
  wire [3:0]   pix_valid;
  wire [3:0]   pix_sof;
  wire [3:0]   pix_eol;

  always #1 clk = !clk;

  ofe_row_dist dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .write_word(write_word),
    .write_first(write_first),
    .write_last(write_last),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol)
  );

  integer errors = 0;

  function automatic [7:0] pixel(input integer row, input integer column, input integer lane);
    pixel = (row * 37 + column * 11 + lane * 151 + column / 256) % 256;
  endfunction

  function automatic [127:0] image_word(input integer row, input integer word);
    integer j;
    begin
      for (j = 0; j < 8; j = j + 1) begin
        image_word[8 * j +: 8] = pixel(row, 8 * word + j, 0);
        image_word[64 + 8 * j +: 8] = pixel(row, 8 * word + j, 1);
      end
    end
  endfunction

  function automatic [127:0] window_beat(input integer row, input integer copy, input integer beat);
    integer word;
    begin
      word = 60 * copy - 2 + beat;
      if (word < 0)
        window_beat = {{8{pixel(row, 0, 1)}}, {8{pixel(row, 0, 0)}}};
      else if (word > 239)
        window_beat = {{8{pixel(row, 1919, 1)}}, {8{pixel(row, 1919, 0)}}};
      else
        window_beat = image_word(row, word);
    end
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
      if (rst_n && pix_valid[k] && pix_ready[k]) begin
        if (read_row[k] >= ROWS) begin
          errors = errors + 1;
          $display("FAIL copy %0d: extra beat", k);
        end else begin
          if (pix_data[128 * k +: 128] !== window_beat(read_row[k], k, read_beat[k])) begin
            errors = errors + 1;
            $display("FAIL copy %0d row %0d beat %0d: %h, expected %h", k, read_row[k], read_beat[k], pix_data[128 * k +: 128], window_beat(read_row[k], k, read_beat[k]));
          end
          if (pix_sof[k] !== (read_row[k] % FRAME_ROWS == 0 && read_beat[k] == 0) || pix_eol[k] !== (read_beat[k] == 63)) begin
            errors = errors + 1;
            $display("FAIL copy %0d row %0d beat %0d: sof %b eol %b", k, read_row[k], read_beat[k], pix_sof[k], pix_eol[k]);
          end
        end
        read_beat[k] = read_beat[k] + 1;
        if (read_beat[k] == 64) begin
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
      pix_ready[k] = hold_low[k] == 0 && ($urandom % 100) < ready_rate[k];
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

    // fast copies while the first rows stream
    lead_start = $time;
    wait (read_row[0] >= 6 && read_row[1] >= 6 && read_row[2] >= 6 && read_row[3] >= 6);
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
    if (pix_valid != 4'd0) begin
      errors = errors + 1;
      $display("FAIL valid after the last row");
    end
    if (stall_cycles == 0) begin
      errors = errors + 1;
      $display("FAIL the writer never waited for a buffer");
    end
    if (errors != 0)
      $fatal(1, "tb_row_dist: %0d errors", errors);
    $display("tb_row_dist: PASS (%0d rows, first 6 rows in %0d cycles, writer waited %0d cycles)", ROWS, lead_cycles, stall_cycles);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_row_dist: timeout");
  end

endmodule
