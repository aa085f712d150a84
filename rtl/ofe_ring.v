module ofe_ring (
  input                    clk,
  input                    rst_n,
  input  [1:0]             strip_index,
  input  [10:0]            cfg_frame_height,
  output reg               ring_busy,

  output reg signed [10:0] period,
  output reg [9:0]         gate_row,
  output [15:0]            open_limit,
  output                   frame_restart,
  input                    walks_done,
  input  [10:0]            first_walks,
  input  [10:0]            left_markers,
  input  [10:0]            right_markers,
  input                    own_first_pending,
  input                    own_row_pending,
  input                    left_row_pending,
  input                    right_row_pending,

  input                    own0_valid,
  input  [50:0]            own0_entry,
  output                   own0_accept,
  input                    own1_valid,
  input  [50:0]            own1_entry,
  output                   own1_accept,
  input                    left0_valid,
  input  [50:0]            left0_entry,
  output                   left0_accept,
  input                    left1_valid,
  input  [50:0]            left1_entry,
  output                   left1_accept,
  input                    right0_valid,
  input  [50:0]            right0_entry,
  output                   right0_accept,
  input                    right1_valid,
  input  [50:0]            right1_entry,
  output                   right1_accept,

  output [127:0]           warp_data,
  output                   warp_valid,
  input                    warp_ready,
  output [127:0]           kal_data,
  output                   kal_valid,
  input                    kal_ready
);

  wire [9:0] rows = cfg_frame_height[10:1];
  wire       has_left = strip_index != 2'd0;
  wire       has_right = strip_index != 2'd3;

  // ring initialization
  reg [7:0] init_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_busy <= 1'b1;
      init_address <= 8'd0;
    end else if (ring_busy) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        ring_busy <= 1'b0;
      end
    end
  end

  // warp reader
  reg [9:0] limit_row;
  reg [9:0] warp_row;
  reg       warp_pass;
  reg [5:0] warp_word;
  reg       warp_done;
  reg [1:0] warp_flight;
  reg [1:0] warp_count;

  // a warp read of row r also waits until row r - 8 is cleared, whatever the
  // consumers' distance
  wire warp_room = ({1'b0, warp_count} + {1'b0, warp_flight}) < 3'd2;
  wire warp_request = ~ring_busy & ~warp_done & warp_room
                    & ($signed({1'b0, warp_row}) <= period)
                    & (warp_row < limit_row);
  wire [7:0] warp_address = {warp_row[2:1], warp_word};

  // Kalman reader, clearing each word at its second reading
  reg [9:0] kal_row;
  reg       kal_pass;
  reg [5:0] kal_word;
  reg       kal_done;
  reg [1:0] kal_flight;
  reg [1:0] kal_count;

  // a clear must not pass the second warp reading of its word, whatever the
  // depth of the Kalman stage's own buffer
  wire kal_room = ({1'b0, kal_count} + {1'b0, kal_flight}) < 3'd2;
  wire kal_request = ~ring_busy & ~kal_done & kal_room
                   & ($signed({1'b0, kal_row}) < period)
                   & ((kal_row < warp_row) | warp_done);
  wire [7:0] kal_address = {kal_row[2:1], kal_word};

  assign open_limit = {limit_row, kal_pass ? kal_word : 6'd0};

  wire         warp_grant0;
  wire         warp_grant1;
  wire         kal_grant0;
  wire         kal_grant1;
  wire         read_valid0;
  wire         read_valid1;
  wire         read_kal0;
  wire         read_kal1;
  wire [127:0] read_word0;
  wire [127:0] read_word1;
  wire         row_pending0;
  wire         row_pending1;
  wire         first_pending0;
  wire         first_pending1;

  wire warp_grant = warp_grant0 | warp_grant1;
  wire kal_grant = kal_grant0 | kal_grant1;
  wire warp_return = (read_valid0 & ~read_kal0) | (read_valid1 & ~read_kal1);
  wire kal_return = (read_valid0 & read_kal0) | (read_valid1 & read_kal1);
  wire warp_take = warp_valid & warp_ready;
  wire kal_take = kal_valid & kal_ready;

  assign frame_restart = kal_done & walks_done;

  always @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      warp_row <= 10'd0;
      warp_pass <= 1'b0;
      warp_word <= 6'd0;
      warp_done <= 1'b0;
    end else if (warp_grant) begin
      warp_word <= warp_word + 6'd1;
      if (warp_word == 6'd63) begin
        warp_pass <= ~warp_pass;
        if (warp_pass) begin
          warp_row <= warp_row + 10'd1;
          if (warp_row == rows - 10'd1) begin
            warp_done <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      kal_row <= 10'd0;
      kal_pass <= 1'b0;
      kal_word <= 6'd0;
      kal_done <= 1'b0;
      limit_row <= 10'd8;
    end else if (kal_grant) begin
      kal_word <= kal_word + 6'd1;
      if (kal_word == 6'd63) begin
        kal_pass <= ~kal_pass;
        if (kal_pass) begin
          kal_row <= kal_row + 10'd1;
          limit_row <= limit_row + 10'd1;
          if (kal_row == rows - 10'd1) begin
            kal_done <= 1'b1;
          end
        end
      end
    end
  end

  // period gate
  reg  [1:0]         holdoff;
  reg  [10:0]        need;
  wire signed [11:0] period_ahead = period + 12'sd5;
  wire               walks_in = (first_walks >= need) & ~own_first_pending & ~first_pending0 & ~first_pending1;
  wire               markers_in = (~has_left | (left_markers >= need)) & (~has_right | (right_markers >= need));
  wire               row_written = ~own_row_pending & ~left_row_pending & ~right_row_pending
                                 & ~row_pending0 & ~row_pending1;
  wire               advance = ~ring_busy & (holdoff == 2'd0)
                             & (period < $signed({1'b0, rows}))
                             & walks_in & markers_in & row_written;

  // the bound and the pending flags lag the period by a cycle, so each step
  // waits two
  always @(posedge clk) begin
    if (period_ahead > $signed({2'b00, rows})) begin
      need <= {1'b0, rows};
    end else begin
      need <= period_ahead[10:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      period <= -11'sd4;
      gate_row <= 10'h3FD;
      holdoff <= 2'd0;
    end else if (advance) begin
      period <= period + 11'sd1;
      gate_row <= gate_row + 10'd1;
      holdoff <= 2'd2;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // stream buffers, two words each
  reg [127:0] warp_buffer [0:1];
  reg         warp_head;
  reg [127:0] kal_buffer [0:1];
  reg         kal_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      warp_flight <= 2'd0;
      warp_count <= 2'd0;
      warp_head <= 1'b0;
      kal_flight <= 2'd0;
      kal_count <= 2'd0;
      kal_head <= 1'b0;
    end else begin
      warp_flight <= warp_flight + warp_grant - warp_return;
      warp_count <= warp_count + warp_return - warp_take;
      if (warp_take) begin
        warp_head <= ~warp_head;
      end
      kal_flight <= kal_flight + kal_grant - kal_return;
      kal_count <= kal_count + kal_return - kal_take;
      if (kal_take) begin
        kal_head <= ~kal_head;
      end
    end
  end

  always @(posedge clk) begin
    if (warp_return) begin
      warp_buffer[warp_head ^ warp_count[0]] <= (read_valid0 & ~read_kal0) ? read_word0 : read_word1;
    end
    if (kal_return) begin
      kal_buffer[kal_head ^ kal_count[0]] <= (read_valid0 & read_kal0) ? read_word0 : read_word1;
    end
  end

  assign warp_valid = warp_count != 2'd0;
  assign warp_data = warp_buffer[warp_head];
  assign kal_valid = kal_count != 2'd0;
  assign kal_data = kal_buffer[kal_head];

  // even block rows in memory 0, odd in 1
  wire         mem_ce0;
  wire         mem_we0;
  wire [7:0]   mem_address0;
  wire [127:0] mem_wdata0;
  wire [127:0] mem_rdata0;
  wire         mem_ce1;
  wire         mem_we1;
  wire [7:0]   mem_address1;
  wire [127:0] mem_wdata1;
  wire [127:0] mem_rdata1;

  ofe_ring_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(ring_busy),
    .init_address(init_address),
    .kal_request(kal_request & ~kal_row[0]),
    .kal_address(kal_address),
    .kal_clear(kal_pass),
    .kal_grant(kal_grant0),
    .warp_request(warp_request & ~warp_row[0]),
    .warp_address(warp_address),
    .warp_grant(warp_grant0),
    .left_valid(left0_valid),
    .left_entry(left0_entry),
    .left_accept(left0_accept),
    .right_valid(right0_valid),
    .right_entry(right0_entry),
    .right_accept(right0_accept),
    .own_valid(own0_valid),
    .own_entry(own0_entry),
    .own_accept(own0_accept),
    .gate_row(gate_row),
    .row_pending(row_pending0),
    .first_pending(first_pending0),
    .read_valid(read_valid0),
    .read_kal(read_kal0),
    .read_word(read_word0),
    .mem_ce(mem_ce0),
    .mem_we(mem_we0),
    .mem_address(mem_address0),
    .mem_wdata(mem_wdata0),
    .mem_rdata(mem_rdata0)
  );

  ofe_ring_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(ring_busy),
    .init_address(init_address),
    .kal_request(kal_request & kal_row[0]),
    .kal_address(kal_address),
    .kal_clear(kal_pass),
    .kal_grant(kal_grant1),
    .warp_request(warp_request & warp_row[0]),
    .warp_address(warp_address),
    .warp_grant(warp_grant1),
    .left_valid(left1_valid),
    .left_entry(left1_entry),
    .left_accept(left1_accept),
    .right_valid(right1_valid),
    .right_entry(right1_entry),
    .right_accept(right1_accept),
    .own_valid(own1_valid),
    .own_entry(own1_entry),
    .own_accept(own1_accept),
    .gate_row(gate_row),
    .row_pending(row_pending1),
    .first_pending(first_pending1),
    .read_valid(read_valid1),
    .read_kal(read_kal1),
    .read_word(read_word1),
    .mem_ce(mem_ce1),
    .mem_we(mem_we1),
    .mem_address(mem_address1),
    .mem_wdata(mem_wdata1),
    .mem_rdata(mem_rdata1)
  );

  ofe_sram_256x128 u_mem0 (
    .clk(clk),
    .ce(mem_ce0),
    .we(mem_we0),
    .addr(mem_address0),
    .wdata(mem_wdata0),
    .rdata(mem_rdata0)
  );

  ofe_sram_256x128 u_mem1 (
    .clk(clk),
    .ce(mem_ce1),
    .we(mem_we1),
    .addr(mem_address1),
    .wdata(mem_wdata1),
    .rdata(mem_rdata1)
  );

endmodule
