module ofe_prevwin (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              frame_start,
  input      [10:0]  frame_height,

  input              row_write_valid,
  input      [3:0]   row_write_row,
  input      [5:0]   row_write_beat,
  input      [63:0]  row_write_data,
  output             row_write_ready,

  input      [127:0] warp_data,
  input              warp_valid,
  output             warp_ready,
  input              plan_open,

  output             fetch_ready,
  input              fetch_take,

  output reg [7:0]   sample_00,
  output reg [7:0]   sample_10,
  output reg [7:0]   sample_01,
  output reg [7:0]   sample_11,
  output reg [5:0]   sample_fx,
  output reg [5:0]   sample_fy
);

  // row write buffer of two words, each half loaded through its clock gate
  reg [63:0] buffer_low0;
  reg [63:0] buffer_high0;
  reg [63:0] buffer_low1;
  reg [63:0] buffer_high1;
  reg [7:0]  buffer_address0;
  reg [7:0]  buffer_address1;
  reg        buffer_memory0;
  reg        buffer_memory1;
  reg [1:0]  buffer_full;
  reg [1:0]  buffer_sent;
  reg        fill_index;
  reg        drain_index;

  wire fill_full = fill_index ? buffer_full[1] : buffer_full[0];
  wire fill = row_write_valid & ~fill_full;
  wire drain_ready = drain_index ? (buffer_full[1] & ~buffer_sent[1]) : (buffer_full[0] & ~buffer_sent[0]);
  wire drain_memory = drain_index ? buffer_memory1 : buffer_memory0;
  wire [7:0] drain_address = drain_index ? buffer_address1 : buffer_address0;
  wire [1:0] write_take;

  assign row_write_ready = ~fill_full;
  assign write_take[0] = drain_ready & ~drain_memory;
  assign write_take[1] = drain_ready & drain_memory;

  wire [3:0] half_clock;
  wire [3:0] half_load = {fill & fill_index & row_write_beat[0], fill & fill_index & ~row_write_beat[0],
                          fill & ~fill_index & row_write_beat[0], fill & ~fill_index & ~row_write_beat[0]};

  genvar half;

  generate
    for (half = 0; half < 4; half = half + 1) begin : g_half
      ofe_clock_gate u_gate (
        .clk(clk),
        .enable(half_load[half]),
        .test_enable(scan_en),
        .gated_clk(half_clock[half])
      );
    end
  endgenerate

  always @(posedge half_clock[0]) begin
    buffer_low0 <= row_write_data;
    buffer_address0 <= {row_write_row[3:1], row_write_beat[5:1]};
    buffer_memory0 <= row_write_row[0];
  end

  always @(posedge half_clock[1]) begin
    buffer_high0 <= row_write_data;
  end

  always @(posedge half_clock[2]) begin
    buffer_low1 <= row_write_data;
    buffer_address1 <= {row_write_row[3:1], row_write_beat[5:1]};
    buffer_memory1 <= row_write_row[0];
  end

  always @(posedge half_clock[3]) begin
    buffer_high1 <= row_write_data;
  end

  // memory operations, registered in front of the ports
  reg [1:0] op_read;
  reg [1:0] op_write;
  reg [7:0] op_address0;
  reg [7:0] op_address1;
  reg [1:0] op_word;
  reg [1:0] op_slot0;
  reg [1:0] op_slot1;

  wire completed = fill & row_write_beat[0];

  // a word leaves the buffer at the memory edge that writes it
  wire release0 = (op_write[0] & ~op_word[0]) | (op_write[1] & ~op_word[1]);
  wire release1 = (op_write[0] & op_word[0]) | (op_write[1] & op_word[1]);

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      buffer_sent <= 2'b00;
      fill_index <= 1'b0;
      drain_index <= 1'b0;
    end else begin
      if (completed)
        fill_index <= ~fill_index;
      if (drain_ready)
        drain_index <= ~drain_index;
      buffer_full[0] <= (buffer_full[0] & ~release0) | (completed & ~fill_index);
      buffer_full[1] <= (buffer_full[1] & ~release1) | (completed & fill_index);
      buffer_sent[0] <= (buffer_sent[0] & ~release0) | (drain_ready & ~drain_index);
      buffer_sent[1] <= (buffer_sent[1] & ~release1) | (drain_ready & drain_index);
    end
  end

  // warp word input
  reg [127:0] warp_word;
  reg         warp_full;

  assign warp_ready = ~warp_full;

  // planner stage a, pixel counters
  reg        plan_active;
  reg [8:0]  plan_column;
  reg [10:0] plan_row;
  reg [1:0]  plan_credit;
  reg [95:0] motion;

  reg        b_valid;
  reg [8:0]  b_column;
  reg [10:0] b_row;
  reg        b_row_start;
  reg        c_valid;
  reg        d_valid;
  wire       d_done;

  wire d_ready = ~d_valid | d_done;
  wire c_ready = ~c_valid | d_ready;
  wire b_ready = ~b_valid | c_ready;

  wire group_start = plan_column[2:0] == 3'd0;
  wire row_start = plan_column == 9'd0;
  wire a_go = plan_active & b_ready & (~group_start | warp_full) & (~row_start | (plan_credit != 2'd0));
  wire word_take = a_go & group_start;

  // motion of a block, a hole reads as zero
  function [23:0] block_motion;
    input [31:0] block;
    begin
      block_motion = (block[31:24] == 8'hFF) ? 24'd0 : block[23:0];
    end
  endfunction

  wire warp_clock;
  wire motion_clock;

  ofe_clock_gate u_gate_warp (
    .clk(clk),
    .enable(warp_valid & ~warp_full),
    .test_enable(scan_en),
    .gated_clk(warp_clock)
  );

  ofe_clock_gate u_gate_motion (
    .clk(clk),
    .enable(word_take),
    .test_enable(scan_en),
    .gated_clk(motion_clock)
  );

  always @(posedge warp_clock) begin
    warp_word <= warp_data;
  end

  always @(posedge motion_clock) begin
    motion <= {block_motion(warp_word[127:96]), block_motion(warp_word[95:64]),
               block_motion(warp_word[63:32]), block_motion(warp_word[31:0])};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      warp_full <= 1'b0;
      plan_active <= 1'b0;
      plan_column <= 9'd0;
      plan_row <= 11'd0;
      plan_credit <= 2'd0;
      b_valid <= 1'b0;
    end else begin
      warp_full <= (warp_full & ~word_take) | (warp_valid & ~warp_full);
      plan_credit <= plan_credit + {1'b0, plan_open} - {1'b0, a_go & row_start};
      if (frame_start) begin
        plan_active <= 1'b1;
        plan_column <= 9'd0;
        plan_row <= 11'd0;
      end else if (a_go) begin
        plan_column <= plan_column + 9'd1;
        if (plan_column == 9'd511) begin
          plan_row <= plan_row + 11'd1;
          if (plan_row == frame_height - 11'd1)
            plan_active <= 1'b0;
        end
      end
      if (b_ready)
        b_valid <= a_go;
    end
  end

  always @(posedge clk) begin
    if (a_go) begin
      b_column <= plan_column;
      b_row <= plan_row;
      b_row_start <= row_start;
    end
  end

  // stage b, sample position
  wire [23:0] b_motion = motion[24 * b_column[2:1] +: 24];
  wire [17:0] b_xs = {3'b000, b_column, 6'd0} - {{6{b_motion[11]}}, b_motion[11:0]};
  wire [17:0] b_ys = {1'b0, b_row, 6'd0} - {{6{b_motion[23]}}, b_motion[23:12]};

  reg [11:0] c_x0;
  reg [5:0]  c_fx;
  reg [11:0] c_y0;
  reg [5:0]  c_fy;
  reg        c_row_start;

  always @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else if (c_ready)
      c_valid <= b_valid;
  end

  always @(posedge clk) begin
    if (b_valid & c_ready) begin
      c_x0 <= b_xs[17:6];
      c_fx <= b_xs[5:0];
      c_y0 <= b_ys[17:6];
      c_fy <= b_ys[5:0];
      c_row_start <= b_row_start;
    end
  end

  // stage c, clamps and word addresses
  wire [11:0] c_x1 = c_x0 + 12'd1;
  wire [11:0] c_y1 = c_y0 + 12'd1;
  wire [11:0] last_row = {1'b0, frame_height} - 12'd1;
  wire [8:0]  c_left = c_x0[11] ? 9'd0 : (c_x0 > 12'd511) ? 9'd511 : c_x0[8:0];
  wire [8:0]  c_right = c_x1[11] ? 9'd0 : (c_x1 > 12'd511) ? 9'd511 : c_x1[8:0];
  wire [10:0] c_top = c_y0[11] ? 11'd0 : (c_y0 > last_row) ? last_row[10:0] : c_y0[10:0];
  wire [10:0] c_bottom = c_y1[11] ? 11'd0 : (c_y1 > last_row) ? last_row[10:0] : c_y1[10:0];

  // words of the left and right columns in each memory
  wire       c_need0 = ~c_top[0] | ~c_bottom[0];
  wire       c_need1 = c_top[0] | c_bottom[0];
  wire [2:0] c_slot0 = c_top[0] ? c_bottom[3:1] : c_top[3:1];
  wire [2:0] c_slot1 = c_top[0] ? c_top[3:1] : c_bottom[3:1];

  reg       d_need0;
  reg       d_need1;
  reg [7:0] d_left0;
  reg [7:0] d_right0;
  reg [7:0] d_left1;
  reg [7:0] d_right1;
  reg [5:0] d_fx;
  reg [5:0] d_fy;
  reg [3:0] d_byte_left;
  reg [3:0] d_byte_right;
  reg       d_top_memory;
  reg       d_bottom_memory;
  reg       d_row_start;

  always @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else if (d_ready)
      d_valid <= c_valid;
  end

  always @(posedge clk) begin
    if (c_valid & d_ready) begin
      d_need0 <= c_need0;
      d_need1 <= c_need1;
      d_left0 <= {c_slot0, c_left[8:4]};
      d_right0 <= {c_slot0, c_right[8:4]};
      d_left1 <= {c_slot1, c_left[8:4]};
      d_right1 <= {c_slot1, c_right[8:4]};
      d_fx <= c_fx;
      d_fy <= c_fy;
      d_byte_left <= c_left[3:0];
      d_byte_right <= c_right[3:0];
      d_top_memory <= c_top[0];
      d_bottom_memory <= c_bottom[0];
      d_row_start <= c_row_start;
    end
  end

  // stage d reads one word per memory and cycle in pixel order and skips the
  // word read last; the tags are dropped at each row start to keep them in the window
  reg [7:0] tag0;
  reg [7:0] tag1;
  reg       tag_valid0;
  reg       tag_valid1;
  reg [2:0] tail0;
  reg [2:0] tail1;
  reg [2:0] free0;
  reg [2:0] free1;
  reg [2:0] filled0;
  reg [2:0] filled1;
  reg       left_done0;
  reg       left_done1;
  reg       right_done0;
  reg       right_done1;
  reg [2:0] left_position0;
  reg [2:0] left_position1;
  reg [2:0] right_position0;
  reg [2:0] right_position1;
  reg [3:0] queue_count;

  wire queue_room = queue_count != 4'd8;
  wire [2:0] use0 = tail0 - free0;
  wire [2:0] use1 = tail1 - free1;
  wire room0 = ~use0[2] & ~write_take[0];
  wire room1 = ~use1[2] & ~write_take[1];
  wire hit0 = tag_valid0 & ~d_row_start & (tag0 == d_left0);
  wire hit1 = tag_valid1 & ~d_row_start & (tag1 == d_left1);
  wire same0 = d_left0 == d_right0;
  wire same1 = d_left1 == d_right1;

  // the left word hits the word read last or is read; the right word is the
  // left one or is read in a later cycle
  wire read_left0 = d_valid & d_need0 & ~left_done0 & ~hit0 & room0;
  wire read_left1 = d_valid & d_need1 & ~left_done1 & ~hit1 & room1;
  wire read_right0 = d_valid & d_need0 & ~same0 & ~right_done0 & room0 & (left_done0 | hit0);
  wire read_right1 = d_valid & d_need1 & ~same1 & ~right_done1 & room1 & (left_done1 | hit1);
  wire left_ok0 = left_done0 | hit0 | read_left0;
  wire left_ok1 = left_done1 | hit1 | read_left1;
  wire right_ok0 = right_done0 | same0 | read_right0;
  wire right_ok1 = right_done1 | same1 | read_right1;
  wire finish0 = ~d_need0 | (left_ok0 & right_ok0);
  wire finish1 = ~d_need1 | (left_ok1 & right_ok1);

  assign d_done = d_valid & queue_room & finish0 & finish1;

  wire [2:0] position_left0 = left_done0 ? left_position0 : hit0 ? tail0 - 3'd1 : tail0;
  wire [2:0] position_left1 = left_done1 ? left_position1 : hit1 ? tail1 - 3'd1 : tail1;
  wire [2:0] position_right0 = right_done0 ? right_position0 : same0 ? position_left0 : tail0;
  wire [2:0] position_right1 = right_done1 ? right_position1 : same1 ? position_left1 : tail1;

  wire read0 = read_left0 | read_right0;
  wire read1 = read_left1 | read_right1;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid0 <= 1'b0;
      tag_valid1 <= 1'b0;
      tail0 <= 3'd0;
      tail1 <= 3'd0;
      left_done0 <= 1'b0;
      left_done1 <= 1'b0;
      right_done0 <= 1'b0;
      right_done1 <= 1'b0;
    end else begin
      if (frame_start) begin
        tag_valid0 <= 1'b0;
        tag_valid1 <= 1'b0;
      end else begin
        if (read0)
          tag_valid0 <= 1'b1;
        else if (d_valid & d_row_start)
          tag_valid0 <= 1'b0;
        if (read1)
          tag_valid1 <= 1'b1;
        else if (d_valid & d_row_start)
          tag_valid1 <= 1'b0;
      end
      if (read0)
        tail0 <= tail0 + 3'd1;
      if (read1)
        tail1 <= tail1 + 3'd1;
      left_done0 <= ~d_done & d_valid & d_need0 & left_ok0;
      left_done1 <= ~d_done & d_valid & d_need1 & left_ok1;
      right_done0 <= ~d_done & d_valid & d_need0 & ~same0 & (right_done0 | read_right0);
      right_done1 <= ~d_done & d_valid & d_need1 & ~same1 & (right_done1 | read_right1);
    end
  end

  always @(posedge clk) begin
    if (read0)
      tag0 <= read_left0 ? d_left0 : d_right0;
    if (read1)
      tag1 <= read_left1 ? d_left1 : d_right1;
    if (~left_done0)
      left_position0 <= position_left0;
    if (~left_done1)
      left_position1 <= position_left1;
    if (~right_done0)
      right_position0 <= position_right0;
    if (~right_done1)
      right_position1 <= position_right1;
  end

  // write has the port when the buffer has a word for this memory
  always @(posedge clk) begin
    if (!rst_n) begin
      op_read <= 2'b00;
      op_write <= 2'b00;
    end else begin
      op_read <= {read1, read0};
      op_write <= write_take;
    end
  end

  always @(posedge clk) begin
    op_address0 <= write_take[0] ? drain_address : read_left0 ? d_left0 : d_right0;
    op_address1 <= write_take[1] ? drain_address : read_left1 ? d_left1 : d_right1;
    op_word <= {drain_index, drain_index};
    op_slot0 <= tail0[1:0];
    op_slot1 <= tail1[1:0];
  end

  wire [127:0] rdata0;
  wire [127:0] rdata1;

  ofe_sram_256x128 u_mem0 (
    .clk(clk),
    .ce(op_read[0] | op_write[0]),
    .we(op_write[0]),
    .addr(op_address0),
    .wdata(op_word[0] ? {buffer_high1, buffer_low1} : {buffer_high0, buffer_low0}),
    .rdata(rdata0)
  );

  ofe_sram_256x128 u_mem1 (
    .clk(clk),
    .ce(op_read[1] | op_write[1]),
    .we(op_write[1]),
    .addr(op_address1),
    .wdata(op_word[1] ? {buffer_high1, buffer_low1} : {buffer_high0, buffer_low0}),
    .rdata(rdata1)
  );

  // read data goes straight from the memory into its slot through the slot's clock gate
  reg [1:0]   arrive;
  reg [1:0]   arrive_slot0;
  reg [1:0]   arrive_slot1;
  reg [127:0] slot0 [0:3];
  reg [127:0] slot1 [0:3];
  wire [3:0]  slot_clock0;
  wire [3:0]  slot_clock1;

  always @(posedge clk) begin
    arrive_slot0 <= op_slot0;
    arrive_slot1 <= op_slot1;
  end

  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      ofe_clock_gate u_gate0 (
        .clk(clk),
        .enable(arrive[0] & (arrive_slot0 == slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clock0[slot])
      );

      ofe_clock_gate u_gate1 (
        .clk(clk),
        .enable(arrive[1] & (arrive_slot1 == slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clock1[slot])
      );

      always @(posedge slot_clock0[slot]) begin
        slot0[slot] <= rdata0;
      end

      always @(posedge slot_clock1[slot]) begin
        slot1[slot] <= rdata1;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 2'b00;
      filled0 <= 3'd0;
      filled1 <= 3'd0;
    end else begin
      arrive <= op_read;
      if (arrive[0])
        filled0 <= filled0 + 3'd1;
      if (arrive[1])
        filled1 <= filled1 + 3'd1;
    end
  end

  // pixel queue towards the issue gate
  localparam ENTRY = 36;

  wire [ENTRY-1:0] entry_in = {d_need1, position_right1, position_left1,
                               d_need0, position_right0, position_left0,
                               d_bottom_memory, d_top_memory, d_byte_right, d_byte_left,
                               d_fy, d_fx};
  reg  [ENTRY-1:0] queue [0:7];
  reg  [2:0]       queue_write;
  reg  [2:0]       queue_read;

  wire [ENTRY-1:0] head = queue[queue_read];
  wire [5:0] head_fx = head[5:0];
  wire [5:0] head_fy = head[11:6];
  wire [3:0] head_byte_left = head[15:12];
  wire [3:0] head_byte_right = head[19:16];
  wire       head_top_memory = head[20];
  wire       head_bottom_memory = head[21];
  wire [2:0] head_left0 = head[24:22];
  wire [2:0] head_right0 = head[27:25];
  wire       head_need0 = head[28];
  wire [2:0] head_left1 = head[31:29];
  wire [2:0] head_right1 = head[34:32];
  wire       head_need1 = head[35];

  wire [2:0] wait0 = filled0 - head_right0 - 3'd1;
  wire [2:0] wait1 = filled1 - head_right1 - 3'd1;

  assign fetch_ready = (queue_count != 4'd0) & (~head_need0 | ~wait0[2]) & (~head_need1 | ~wait1[2]);

  wire [7:0] entry_clock;

  genvar entry;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      ofe_clock_gate u_gate (
        .clk(clk),
        .enable(d_done & (queue_write == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clock[entry])
      );

      always @(posedge entry_clock[entry]) begin
        queue[entry] <= entry_in;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      free0 <= 3'd0;
      free1 <= 3'd0;
    end else begin
      if (d_done)
        queue_write <= queue_write + 3'd1;
      if (fetch_take)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + {3'd0, d_done} - {3'd0, fetch_take};
      if (fetch_take & head_need0)
        free0 <= head_left0;
      if (fetch_take & head_need1)
        free1 <= head_left1;
    end
  end

  // sample select, one cycle after issue
  reg [5:0] pick_fx;
  reg [5:0] pick_fy;
  reg [3:0] pick_byte_left;
  reg [3:0] pick_byte_right;
  reg       pick_top_memory;
  reg       pick_bottom_memory;
  reg [1:0] pick_left0;
  reg [1:0] pick_right0;
  reg [1:0] pick_left1;
  reg [1:0] pick_right1;

  always @(posedge clk) begin
    pick_fx <= head_fx;
    pick_fy <= head_fy;
    pick_byte_left <= head_byte_left;
    pick_byte_right <= head_byte_right;
    pick_top_memory <= head_top_memory;
    pick_bottom_memory <= head_bottom_memory;
    pick_left0 <= head_left0[1:0];
    pick_right0 <= head_right0[1:0];
    pick_left1 <= head_left1[1:0];
    pick_right1 <= head_right1[1:0];
  end

  wire [127:0] word_left0 = slot0[pick_left0];
  wire [127:0] word_right0 = slot0[pick_right0];
  wire [127:0] word_left1 = slot1[pick_left1];
  wire [127:0] word_right1 = slot1[pick_right1];
  wire [7:0]   pixel_left0 = word_left0[8 * pick_byte_left +: 8];
  wire [7:0]   pixel_right0 = word_right0[8 * pick_byte_right +: 8];
  wire [7:0]   pixel_left1 = word_left1[8 * pick_byte_left +: 8];
  wire [7:0]   pixel_right1 = word_right1[8 * pick_byte_right +: 8];

  always @(posedge clk) begin
    sample_00 <= pick_top_memory ? pixel_left1 : pixel_left0;
    sample_10 <= pick_top_memory ? pixel_right1 : pixel_right0;
    sample_01 <= pick_bottom_memory ? pixel_left1 : pixel_left0;
    sample_11 <= pick_bottom_memory ? pixel_right1 : pixel_right0;
    sample_fx <= pick_fx;
    sample_fy <= pick_fy;
  end

endmodule
