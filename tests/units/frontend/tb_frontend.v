module tb_frontend;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  integer height;
  integer frames;
  integer stress;
  integer seed;

  reg [128:0] pix_memory [0:40000];
  reg [127:0] warp_memory [0:40000];
  reg [23:0]  gradient_memory [0:40000];
  reg [99:0]  tensor_memory [0:40000];

  // stimulus
  integer pix_index;
  integer warp_index;
  integer cycle;
  reg     pix_gate;
  reg     warp_gate;
  reg     kal_gate;
  reg     out_gate;

  wire         pix_ready;
  wire         warp_ready;
  wire [128:0] pix_beat = pix_memory[pix_index];
  wire         pix_valid = (pix_index < frames * (height + 6) * 64) & pix_gate;
  wire         warp_valid = (warp_index < frames * height * 64) & warp_gate;
  wire         ring_busy = cycle < 256;

  always @(posedge clk) begin
    if (!rst_n) begin
      pix_index <= 0;
      warp_index <= 0;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (pix_valid & pix_ready)
        pix_index <= pix_index + 1;
      if (warp_valid & warp_ready)
        warp_index <= warp_index + 1;
    end
    pix_gate <= (stress == 0) | ($random(seed) % 4 != 0);
    warp_gate <= (stress == 0) | ($random(seed) % 3 != 0);
    kal_gate <= (stress == 0) | ($random(seed) % 8 != 0);
    out_gate <= (stress == 0) | ($random(seed) % 8 != 0);
  end

  // front half as wired in the partition
  wire [127:0] beat_data;
  wire         beat_sof;
  wire         beat_valid;
  wire         beat_pop;

  ofe_input_buffer #(.WIDTH(129)) u_pix (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hold(ring_busy),
    .in_data(pix_beat),
    .in_valid(pix_valid),
    .in_ready(pix_ready),
    .out_data({beat_sof, beat_data}),
    .out_valid(beat_valid),
    .out_pop(beat_pop)
  );

  wire        row_write_valid;
  wire [3:0]  row_write_row;
  wire [5:0]  row_write_beat;
  wire [63:0] row_write_data;
  wire        row_write_ready;
  wire        fetch_ready;
  wire        fetch_take;
  wire        plan_open;
  wire        frame_start;
  wire [10:0] frame_height;
  wire        kal_claim;
  wire        out_claim;
  wire        token_valid;
  wire [8:0]  token_column;
  wire [7:0]  token_pixel;
  wire        token_access;
  wire        token_top_pixel;
  wire        token_bottom_pixel;
  wire        token_top_gradient;
  wire        token_bottom_gradient;
  wire        token_out_valid;
  wire [8:0]  token_out_column;
  wire        token_out_first;
  wire        token_out_last;
  wire        busy;
  wire        stall;

  ofe_strip_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_frame_height(height[10:0]),
    .ring_busy(ring_busy),
    .beat_data(beat_data),
    .beat_sof(beat_sof),
    .beat_valid(beat_valid),
    .beat_pop(beat_pop),
    .row_write_valid(row_write_valid),
    .row_write_row(row_write_row),
    .row_write_beat(row_write_beat),
    .row_write_data(row_write_data),
    .row_write_ready(row_write_ready),
    .fetch_ready(fetch_ready),
    .fetch_take(fetch_take),
    .plan_open(plan_open),
    .frame_start(frame_start),
    .frame_height(frame_height),
    .kal_avail(kal_gate),
    .kal_claim(kal_claim),
    .out_avail(out_gate),
    .out_claim(out_claim),
    .token_valid(token_valid),
    .token_column(token_column),
    .token_pixel(token_pixel),
    .token_access(token_access),
    .token_top_pixel(token_top_pixel),
    .token_bottom_pixel(token_bottom_pixel),
    .token_top_gradient(token_top_gradient),
    .token_bottom_gradient(token_bottom_gradient),
    .token_out_valid(token_out_valid),
    .token_out_column(token_out_column),
    .token_out_first(token_out_first),
    .token_out_last(token_out_last),
    .busy(busy),
    .stall(stall)
  );

  wire [7:0] sample_00;
  wire [7:0] sample_10;
  wire [7:0] sample_01;
  wire [7:0] sample_11;
  wire [5:0] sample_fx;
  wire [5:0] sample_fy;

  ofe_prevwin u_prevwin (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .frame_start(frame_start),
    .frame_height(frame_height),
    .row_write_valid(row_write_valid),
    .row_write_row(row_write_row),
    .row_write_beat(row_write_beat),
    .row_write_data(row_write_data),
    .row_write_ready(row_write_ready),
    .warp_data(warp_memory[warp_index]),
    .warp_valid(warp_valid),
    .warp_ready(warp_ready),
    .plan_open(plan_open),
    .fetch_ready(fetch_ready),
    .fetch_take(fetch_take),
    .sample_00(sample_00),
    .sample_10(sample_10),
    .sample_01(sample_01),
    .sample_11(sample_11),
    .sample_fx(sample_fx),
    .sample_fy(sample_fy)
  );

  wire [127:0] line_word;
  wire         line_write_valid;
  wire [8:0]   line_write_column;
  wire [127:0] line_write_word;

  ofe_linebuf u_linebuf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .read_valid(token_valid & token_access),
    .read_column(token_column),
    .read_word(line_word),
    .write_valid(line_write_valid),
    .write_column(line_write_column),
    .write_word(line_write_word)
  );

  wire [7:0]   gradient_pixel;
  wire [7:0]   temporal;
  wire         rows_valid;
  wire [119:0] rows;

  ofe_frontend u_frontend (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .token_valid(token_valid),
    .token_column(token_column),
    .token_pixel(token_pixel),
    .token_access(token_access),
    .token_top_pixel(token_top_pixel),
    .token_bottom_pixel(token_bottom_pixel),
    .token_top_gradient(token_top_gradient),
    .token_bottom_gradient(token_bottom_gradient),
    .line_word(line_word),
    .gradient_pixel(gradient_pixel),
    .temporal(temporal),
    .line_write_valid(line_write_valid),
    .line_write_column(line_write_column),
    .line_write_word(line_write_word),
    .rows_valid(rows_valid),
    .rows(rows)
  );

  ofe_bilinear u_bilinear (
    .clk(clk),
    .sample_00(sample_00),
    .sample_10(sample_10),
    .sample_01(sample_01),
    .sample_11(sample_11),
    .sample_fx(sample_fx),
    .sample_fy(sample_fy),
    .pixel(gradient_pixel),
    .temporal(temporal)
  );

  wire        tensor_valid;
  wire [19:0] tensor_sxx;
  wire [19:0] tensor_sxy;
  wire [19:0] tensor_syy;
  wire [19:0] tensor_sxt;
  wire [19:0] tensor_syt;
  wire [8:0]  tensor_x;
  wire        tensor_first;
  wire        tensor_last;

  ofe_tensor u_tensor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rows_valid(rows_valid),
    .rows(rows),
    .token_out_valid(token_out_valid),
    .token_out_column(token_out_column),
    .token_out_first(token_out_first),
    .token_out_last(token_out_last),
    .tensor_valid(tensor_valid),
    .tensor_sxx(tensor_sxx),
    .tensor_sxy(tensor_sxy),
    .tensor_syy(tensor_syy),
    .tensor_sxt(tensor_sxt),
    .tensor_syt(tensor_syt),
    .tensor_x(tensor_x),
    .tensor_first(tensor_first),
    .tensor_last(tensor_last)
  );

  // checks
  integer errors;
  integer write_count;
  integer write_frame;
  integer tensor_count;
  integer tensor_frame;
  integer gradient_checked;
  integer tensor_checked;
  integer pass_index;
  integer pass_start;
  integer pass_cycles;
  integer pass_total;
  integer pass_worst;
  integer pass_measured;
  integer index;
  integer pass;
  integer x;
  reg [99:0] expected;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_linebuf.read_valid & u_linebuf.held_valid & (u_linebuf.read_column[0] == u_linebuf.held_column[0])) begin
        $display("ERROR line buffer write held against a read of its memory at cycle %0d", cycle);
        errors = errors + 1;
      end

      if (line_write_valid) begin
        pass = write_count / 512;
        x = write_count % 512;
        if (line_write_column != x) begin
          $display("ERROR line buffer write of column %0d, expected %0d", line_write_column, x);
          errors = errors + 1;
        end
        if ((pass >= 2) && (pass < height + 2) && (x >= 4)) begin
          index = (write_frame * height + pass - 2) * 512 + x - 2;
          gradient_checked = gradient_checked + 1;
          if (line_write_word[127:104] !== gradient_memory[index]) begin
            if (errors < 20)
              $display("ERROR frame %0d gradient row %0d column %0d: It Iy Ix %h, expected %h",
                       write_frame, pass - 2, x - 2, line_write_word[127:104], gradient_memory[index]);
            errors = errors + 1;
          end
        end
        write_count = write_count + 1;
        if (write_count == (height + 4) * 512) begin
          write_count = 0;
          write_frame = write_frame + 1;
        end
      end

      if (tensor_valid) begin
        x = tensor_count % 512;
        if ((tensor_x != x) || (tensor_first != (tensor_count == 0)) || (tensor_last != (tensor_count == height * 512 - 1))) begin
          $display("ERROR tensor label x %0d first %0d last %0d at output %0d", tensor_x, tensor_first, tensor_last, tensor_count);
          errors = errors + 1;
        end
        if ((x >= 16) && (x <= 495)) begin
          index = tensor_frame * height * 512 + tensor_count;
          expected = tensor_memory[index];
          tensor_checked = tensor_checked + 1;
          if ({tensor_syt, tensor_sxt, tensor_syy, tensor_sxy, tensor_sxx} !== expected) begin
            if (errors < 20)
              $display("ERROR frame %0d tensor row %0d column %0d: %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d",
                       tensor_frame, tensor_count / 512, x,
                       $signed(tensor_sxx), $signed(tensor_sxy), $signed(tensor_syy), $signed(tensor_sxt), $signed(tensor_syt),
                       $signed(expected[19:0]), $signed(expected[39:20]), $signed(expected[59:40]),
                       $signed(expected[79:60]), $signed(expected[99:80]));
            errors = errors + 1;
          end
        end
        tensor_count = tensor_count + 1;
        if (tensor_count == height * 512) begin
          tensor_count = 0;
          tensor_frame = tensor_frame + 1;
        end
      end

      // row pass time, from column 0 of one pass to column 0 of the next, over the passes that fetch
      if (token_valid & (token_column == 9'd0)) begin
        if ((pass_index >= 3) && (pass_index <= height + 2)) begin
          pass_cycles = cycle - pass_start;
          pass_total = pass_total + pass_cycles;
          pass_measured = pass_measured + 1;
          if (pass_cycles > pass_worst)
            pass_worst = pass_cycles;
        end
        pass_start = cycle;
        pass_index = (pass_index == height + 4) ? 0 : pass_index + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("height=%d", height))
      height = 8;
    if (!$value$plusargs("frames=%d", frames))
      frames = 1;
    if (!$value$plusargs("stress=%d", stress))
      stress = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh("pix.hex", pix_memory);
    $readmemh("warp.hex", warp_memory);
    $readmemh("gradient.hex", gradient_memory);
    $readmemh("tensor.hex", tensor_memory);
    errors = 0;
    write_count = 0;
    write_frame = 0;
    tensor_count = 0;
    tensor_frame = 0;
    gradient_checked = 0;
    tensor_checked = 0;
    pass_index = 0;
    pass_start = 0;
    pass_total = 0;
    pass_worst = 0;
    pass_measured = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while ((tensor_frame < frames) && (cycle < 200000))
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (tensor_frame < frames) begin
      $display("ERROR timeout: %0d of %0d frames of tensor output", tensor_frame, frames);
      errors = errors + 1;
    end
    if (gradient_checked != frames * height * 508) begin
      $display("ERROR %0d gradient values checked, expected %0d", gradient_checked, frames * height * 508);
      errors = errors + 1;
    end
    if (tensor_checked != frames * height * 480) begin
      $display("ERROR %0d tensor values checked, expected %0d", tensor_checked, frames * height * 480);
      errors = errors + 1;
    end
    if (pass_measured > 0)
      $display("cycles per pass: mean %0d.%02d, worst %0d over %0d passes",
               pass_total / pass_measured, (100 * pass_total / pass_measured) % 100, pass_worst, pass_measured);
    $display("checked %0d gradient and %0d tensor values in %0d cycles", gradient_checked, tensor_checked, cycle);
    if (errors != 0)
      $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
