module ofe_ring_bank (
  input              clk,
  input              rst_n,
  input              init_active,
  input  [7:0]       init_address,

  input              kal_request,
  input  [7:0]       kal_address,
  input              kal_clear,
  output             kal_grant,
  input              warp_request,
  input  [7:0]       warp_address,
  output             warp_grant,

  input              left_valid,
  input  [50:0]      left_entry,
  output             left_accept,
  input              right_valid,
  input  [50:0]      right_entry,
  output             right_accept,
  input              own_valid,
  input  [50:0]      own_entry,
  output             own_accept,

  input  [9:0]       gate_row,
  output reg         row_pending,
  output reg         first_pending,

  output reg         read_valid,
  output reg         read_kal,
  output reg [127:0] read_word,

  output reg         mem_ce,
  output reg         mem_we,
  output reg [7:0]   mem_address,
  output [127:0]     mem_wdata,
  input  [127:0]     mem_rdata
);

  localparam [31:0]  EMPTY_BLOCK = 32'hFF000000;
  localparam [127:0] EMPTY_WORD = {4{EMPTY_BLOCK}};

  // the order key leaves the code out and biases both steps to unsigned
  // values, so that a larger step means a lower source column or row
  function [16:0] block_key;
    input [31:0] block;
    reg [11:0] u;
    reg [11:0] v;
    reg [11:0] magnitude_u;
    reg [11:0] magnitude_v;
    reg [11:0] magnitude;
    reg [11:0] shifted_u;
    reg [11:0] shifted_v;
    begin
      u = block[11:0];
      v = block[23:12];
      magnitude_u = u[11] ? (~u + 12'd1) : u;
      magnitude_v = v[11] ? (~v + 12'd1) : v;
      magnitude = magnitude_u + magnitude_v;
      shifted_u = u + 12'd64;
      shifted_v = v + 12'd64;
      block_key = {magnitude[9:0], shifted_u[10:7] + 4'd4, shifted_v[9:7] + 3'd3};
    end
  endfunction

  // write operations, S1 memory read, S2 read data, S3 old keys, S4 merge
  reg         s1_valid;
  reg         s1_clear;
  reg         s1_follow;
  reg         s1_first;
  reg [9:0]   s1_row;
  reg [7:0]   s1_address;
  reg [1:0]   s1_lane;
  reg [31:0]  s1_block;

  reg         s2_valid;
  reg         s2_clear;
  reg         s2_follow;
  reg         s2_first;
  reg [9:0]   s2_row;
  reg [7:0]   s2_address;
  reg [1:0]   s2_lane;
  reg [31:0]  s2_block;
  reg [16:0]  s2_key;

  reg         s3_valid;
  reg         s3_clear;
  reg         s3_follow;
  reg         s3_first;
  reg [9:0]   s3_row;
  reg [7:0]   s3_address;
  reg [1:0]   s3_lane;
  reg [31:0]  s3_block;
  reg [16:0]  s3_key;

  reg         s4_valid;
  reg         s4_clear;
  reg         s4_follow;
  reg         s4_first;
  reg [9:0]   s4_row;
  reg [7:0]   s4_address;
  reg [1:0]   s4_lane;
  reg [31:0]  s4_block;
  reg [16:0]  s4_key;
  reg [127:0] s4_word;
  reg [67:0]  s4_word_keys;

  reg         written_valid;
  reg         written_first;
  reg [9:0]   written_row;

  reg [127:0] held_word;
  reg [67:0]  held_keys;
  reg         last_valid;
  reg [7:0]   last_address;

  reg         read1_valid;
  reg [1:0]   read1_kind;
  reg         read2_valid;
  reg [1:0]   read2_kind;

  localparam [1:0] READ_WARP = 2'd0;
  localparam [1:0] READ_KAL = 2'd1;
  localparam [1:0] READ_MERGE = 2'd2;

  // write-back first, then Kalman, warp and scatter reads
  wire read_free = ~s4_valid & ~init_active;
  wire reader_blocked = (kal_request | warp_request) & ~read_free;
  wire read_slot = read_free & ~kal_request & ~warp_request;

  assign kal_grant = kal_request & read_free;
  assign warp_grant = warp_request & read_free & ~kal_request;

  wire clear_issue = kal_grant & kal_clear;

  // a scatter to the word of the last write merges into the held word and
  // needs no read, and any other waits while a write to its word is in flight
  wire [7:0] left_address = {left_entry[42:41], left_entry[39:34]};
  wire [7:0] right_address = {right_entry[42:41], right_entry[39:34]};
  wire [7:0] own_address = {own_entry[42:41], own_entry[39:34]};

  wire left_follow = last_valid & (left_address == last_address);
  wire right_follow = last_valid & (right_address == last_address);
  wire own_follow = last_valid & (own_address == last_address);

  wire left_hazard = (s1_valid & (s1_address == left_address))
                   | (s2_valid & (s2_address == left_address))
                   | (s3_valid & (s3_address == left_address));
  wire right_hazard = (s1_valid & (s1_address == right_address))
                    | (s2_valid & (s2_address == right_address))
                    | (s3_valid & (s3_address == right_address));
  wire own_hazard = (s1_valid & (s1_address == own_address))
                  | (s2_valid & (s2_address == own_address))
                  | (s3_valid & (s3_address == own_address));

  wire left_ready = left_valid & (left_follow | (read_slot & ~left_hazard));
  wire right_ready = right_valid & (right_follow | (read_slot & ~right_hazard));
  wire own_ready = own_valid & (own_follow | (read_slot & ~own_hazard));

  // a reader kept off the port stops scatter issue for a cycle, so that a
  // port cycle is free four cycles later
  wire scatter_slot = ~init_active & ~clear_issue & ~reader_blocked;

  assign left_accept = scatter_slot & left_ready;
  assign right_accept = scatter_slot & right_ready & ~left_ready;
  assign own_accept = scatter_slot & own_ready & ~left_ready & ~right_ready;

  wire        scatter_issue = left_accept | right_accept | own_accept;
  wire [50:0] issue_entry = left_accept ? left_entry : (right_accept ? right_entry : own_entry);
  wire        issue_follow = left_accept ? left_follow : (right_accept ? right_follow : own_follow);
  wire        merge_read = scatter_issue & ~issue_follow;
  wire        write_issue = scatter_issue | clear_issue;
  wire [7:0]  write_address = clear_issue ? kal_address : {issue_entry[42:41], issue_entry[39:34]};

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      written_valid <= 1'b0;
      last_valid <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      s1_valid <= write_issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      written_valid <= s4_valid & ~s4_clear;
      if (init_active) begin
        last_valid <= 1'b0;
      end else if (write_issue) begin
        last_valid <= 1'b1;
      end
      read1_valid <= kal_grant | warp_grant | merge_read;
      read2_valid <= read1_valid;
      read_valid <= read2_valid & (read2_kind != READ_MERGE);
    end
  end

  always @(posedge clk) begin
    if (write_issue) begin
      last_address <= write_address;
    end

    s1_clear <= clear_issue;
    s1_follow <= issue_follow;
    s1_first <= issue_entry[50];
    s1_row <= issue_entry[49:40];
    s1_address <= write_address;
    s1_lane <= issue_entry[33:32];
    s1_block <= issue_entry[31:0];

    s2_clear <= s1_clear;
    s2_follow <= s1_follow;
    s2_first <= s1_first;
    s2_row <= s1_row;
    s2_address <= s1_address;
    s2_lane <= s1_lane;
    s2_block <= s1_block;
    s2_key <= block_key(s1_block);

    s3_clear <= s2_clear;
    s3_follow <= s2_follow;
    s3_first <= s2_first;
    s3_row <= s2_row;
    s3_address <= s2_address;
    s3_lane <= s2_lane;
    s3_block <= s2_block;
    s3_key <= s2_key;

    s4_clear <= s3_clear;
    s4_follow <= s3_follow;
    s4_first <= s3_first;
    s4_row <= s3_row;
    s4_address <= s3_address;
    s4_lane <= s3_lane;
    s4_block <= s3_block;
    s4_key <= s3_key;
    s4_word <= read_word;
    s4_word_keys <= {block_key(read_word[127:96]),
                     block_key(read_word[95:64]),
                     block_key(read_word[63:32]),
                     block_key(read_word[31:0])};

    written_first <= s4_first;
    written_row <= s4_row;
  end

  // compare and merge
  reg [127:0] base_word;
  reg [67:0]  base_keys;
  reg [31:0]  old_block;
  reg [16:0]  old_key;
  reg         replace;
  reg [127:0] merged_word;
  reg [67:0]  merged_keys;
  integer     lane;

  always @* begin
    if (s4_clear) begin
      base_word = EMPTY_WORD;
    end else if (s4_follow) begin
      base_word = held_word;
    end else begin
      base_word = s4_word;
    end
    base_keys = s4_follow ? held_keys : s4_word_keys;
    old_block = base_word[32 * s4_lane +: 32];
    old_key = base_keys[17 * s4_lane +: 17];
    replace = ~s4_clear
            & ((old_block[31:24] == 8'hFF)
               | ({s4_key[16:7], ~s4_block[31:24], s4_key[6:0]}
                  > {old_key[16:7], ~old_block[31:24], old_key[6:0]}));
    merged_word = base_word;
    merged_keys = base_keys;

    // the lane is written at constant indices, because Yosys turns a variable
    // part-select write into a select with a negative base, which Verilator misreads
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (replace && s4_lane == lane) begin
        merged_word[32 * lane +: 32] = s4_block;
        merged_keys[17 * lane +: 17] = s4_key;
      end
    end
  end

  always @(posedge clk) begin
    if (init_active) begin
      held_word <= EMPTY_WORD;
    end else if (s4_valid) begin
      held_word <= merged_word;
      held_keys <= merged_keys;
    end
  end

  assign mem_wdata = held_word;

  // memory port
  always @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= init_active | s4_valid | kal_grant | warp_grant | merge_read;
      mem_we <= init_active | s4_valid;
    end
  end

  always @(posedge clk) begin
    if (init_active) begin
      mem_address <= init_address;
    end else if (s4_valid) begin
      mem_address <= s4_address;
    end else if (kal_grant) begin
      mem_address <= kal_address;
    end else if (warp_grant) begin
      mem_address <= warp_address;
    end else begin
      mem_address <= write_address;
    end
  end

  // read returns
  always @(posedge clk) begin
    if (kal_grant) begin
      read1_kind <= READ_KAL;
    end else if (warp_grant) begin
      read1_kind <= READ_WARP;
    end else begin
      read1_kind <= READ_MERGE;
    end
    read2_kind <= read1_kind;
    read_kal <= read2_kind == READ_KAL;
    if (read2_valid) begin
      read_word <= mem_rdata;
    end
  end

  // writes still to land, for the period gate
  always @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      row_pending <= (s1_valid & ~s1_clear & (s1_row == gate_row))
                   | (s2_valid & ~s2_clear & (s2_row == gate_row))
                   | (s3_valid & ~s3_clear & (s3_row == gate_row))
                   | (s4_valid & ~s4_clear & (s4_row == gate_row))
                   | (written_valid & (written_row == gate_row));
      first_pending <= (s1_valid & ~s1_clear & s1_first)
                     | (s2_valid & ~s2_clear & s2_first)
                     | (s3_valid & ~s3_clear & s3_first)
                     | (s4_valid & ~s4_clear & s4_first)
                     | (written_valid & written_first);
    end
  end

endmodule
