module ofe_strip_ctrl (
  input              clk,
  input              rst_n,
  input      [10:0]  cfg_frame_height,
  input              ring_busy,

  input      [127:0] beat_data,
  input              beat_sof,
  input              beat_valid,
  output             beat_pop,

  output             row_write_valid,
  output     [3:0]   row_write_row,
  output     [5:0]   row_write_beat,
  output     [63:0]  row_write_data,
  input              row_write_ready,

  input              fetch_ready,
  output             fetch_take,
  output reg         plan_open,
  output reg         frame_start,
  output reg [10:0]  frame_height,

  input              kal_avail,
  output reg         kal_claim,
  input              out_avail,
  output reg         out_claim,

  output reg         token_valid,
  output reg [8:0]   token_column,
  output reg [7:0]   token_pixel,
  output reg         token_access,
  output reg         token_top_pixel,
  output reg         token_bottom_pixel,
  output reg         token_top_gradient,
  output reg         token_bottom_gradient,
  output reg         token_out_valid,
  output reg [8:0]   token_out_column,
  output reg         token_out_first,
  output reg         token_out_last,

  output reg         busy,
  output reg         stall
);

  // row flags
  localparam LEAD = 0;
  localparam BEAT = 1;
  localparam PREVIOUS = 2;
  localparam FETCH = 3;
  localparam OUTPUT = 4;
  localparam TOP_PIXEL = 5;
  localparam BOTTOM_PIXEL = 6;
  localparam TOP_GRADIENT = 7;
  localparam BOTTOM_GRADIENT = 8;
  localparam FIRST_ROW = 9;
  localparam LAST_ROW = 10;
  localparam DUMMY = 11;

  // stream row r: rows 0 to 5 only fill the previous window, pass r - 6 follows
  function [11:0] row_flags;
    input [11:0] row;
    input [10:0] height;
    reg   [12:0] above;
    begin
      above = {1'b0, row} - {2'b00, height};
      row_flags[LEAD] = row < 12'd6;
      row_flags[BEAT] = above[12] | (above < 13'd6);
      row_flags[PREVIOUS] = above[12];
      row_flags[FETCH] = (row >= 12'd8) & (above[12] | (above < 13'd8));
      row_flags[OUTPUT] = (row >= 12'd10) & (above[12] | (above < 13'd10));
      row_flags[TOP_PIXEL] = row == 12'd6;
      row_flags[BOTTOM_PIXEL] = ~above[12] & (above >= 13'd6);
      row_flags[TOP_GRADIENT] = row == 12'd8;
      row_flags[BOTTOM_GRADIENT] = ~above[12] & (above >= 13'd8);
      row_flags[FIRST_ROW] = row == 12'd10;
      row_flags[LAST_ROW] = above == 13'd9;
      row_flags[DUMMY] = above == 13'd10;
    end
  endfunction

  reg        active;
  reg [11:0] row;
  reg [8:0]  column;
  reg [11:0] flags;
  reg [11:0] next_flags;
  reg        previous_output;
  reg        previous_last;

  always @(posedge clk) begin
    next_flags <= row_flags(row + 12'd1, frame_height);
  end

  // issue gate
  wire pass_row = active & ~flags[LEAD];
  wire beat_end = column[2:0] == 3'd7;
  wire kal_needed = flags[OUTPUT] & (column[2:0] == 3'd0);
  wire out_needed = flags[OUTPUT] & beat_end & (column[8:3] >= 6'd2) & (column[8:3] <= 6'd61);
  wire row_needed = flags[BEAT] & beat_end & flags[PREVIOUS];

  wire issue = pass_row & ~ring_busy
             & (~flags[BEAT] | beat_valid)
             & (~flags[FETCH] | fetch_ready)
             & (~kal_needed | kal_avail)
             & (~out_needed | out_avail)
             & (~row_needed | row_write_ready);

  wire lead_pop = active & flags[LEAD] & ~ring_busy & beat_valid & row_write_ready;
  wire idle_drop = ~active & beat_valid & ~beat_sof;
  wire start = ~active & beat_valid & beat_sof & ~ring_busy;

  wire row_end = flags[LEAD] ? (lead_pop & (column[8:3] == 6'd63))
                             : (issue & (flags[DUMMY] ? (column == 9'd3) : (column == 9'd511)));

  assign beat_pop = lead_pop | (issue & flags[BEAT] & beat_end) | idle_drop;
  assign row_write_valid = lead_pop | (issue & row_needed);
  assign row_write_row = row[3:0];
  assign row_write_beat = column[8:3];
  assign row_write_data = beat_data[127:64];
  assign fetch_take = issue & flags[FETCH];

  // frame and row counters
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 12'd0;
      column <= 9'd0;
      flags <= 12'd0;
      previous_output <= 1'b0;
      previous_last <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= start;
      if (start) begin
        active <= 1'b1;
        row <= 12'd0;
        column <= 9'd0;
        flags <= 12'd0 | (12'd1 << LEAD) | (12'd1 << BEAT) | (12'd1 << PREVIOUS);
        previous_output <= 1'b0;
        previous_last <= 1'b0;
      end else if (row_end) begin
        row <= row + 12'd1;
        column <= 9'd0;
        flags <= next_flags;
        previous_output <= flags[OUTPUT];
        previous_last <= flags[LAST_ROW];
        if (flags[DUMMY])
          active <= 1'b0;
      end else if (lead_pop) begin
        column <= column + 9'd8;
      end else if (issue) begin
        column <= column + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start)
      frame_height <= cfg_frame_height;
  end

  // token of the issued column; its output labels name column - 4
  always @(posedge clk) begin
    token_column <= column;
    token_pixel <= beat_data[8 * column[2:0] +: 8];
    token_access <= ~flags[DUMMY];
    token_top_pixel <= flags[TOP_PIXEL];
    token_bottom_pixel <= flags[BOTTOM_PIXEL];
    token_top_gradient <= flags[TOP_GRADIENT];
    token_bottom_gradient <= flags[BOTTOM_GRADIENT];
    token_out_column <= column - 9'd4;
    token_out_first <= flags[FIRST_ROW] & (column == 9'd4);
    token_out_last <= previous_last & (column == 9'd3);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_out_valid <= 1'b0;
      kal_claim <= 1'b0;
      out_claim <= 1'b0;
      plan_open <= 1'b0;
      busy <= 1'b0;
      stall <= 1'b0;
    end else begin
      token_valid <= issue;
      token_out_valid <= issue & ((column < 9'd4) ? previous_output : flags[OUTPUT]);
      kal_claim <= issue & kal_needed;
      out_claim <= issue & out_needed;
      plan_open <= issue & (column == 9'd480) & next_flags[FETCH];
      busy <= active | start;
      stall <= pass_row & ~issue;
    end
  end

endmodule
