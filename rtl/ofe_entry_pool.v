module ofe_entry_pool #(
  parameter DEPTH = 16
) (
  input             clk,
  input             rst_n,

  input             insert_valid,
  input  [50:0]     insert_entry,
  output reg        full,

  input  [15:0]     open_limit,
  input  [9:0]      gate_row,
  output reg        first_pending,
  output reg        row_pending,

  output reg        offer0_valid,
  output reg [50:0] offer0_entry,
  input             accept0,
  output reg        offer1_valid,
  output reg [50:0] offer1_entry,
  input             accept1
);

  localparam COUNT_BITS = $clog2(DEPTH + 1);

  reg [DEPTH-1:0]      valid;
  reg [DEPTH-1:0]      open;
  reg [50:0]           entry [0:DEPTH-1];
  reg [DEPTH-1:0]      older [0:DEPTH-1];
  reg [DEPTH-1:0]      pick0;
  reg [DEPTH-1:0]      pick1;
  reg [COUNT_BITS-1:0] count;

  reg [DEPTH-1:0] free_slots;
  reg [DEPTH-1:0] insert_slot;
  reg [DEPTH-1:0] eligible0;
  reg [DEPTH-1:0] eligible1;
  reg [DEPTH-1:0] oldest0;
  reg [DEPTH-1:0] oldest1;
  reg [DEPTH-1:0] accepted;
  reg [DEPTH-1:0] open_now;
  reg [DEPTH-1:0] row_match;
  reg [DEPTH-1:0] first_flags;
  reg [50:0]      oldest0_entry;
  reg [50:0]      oldest1_entry;
  reg             blocked0;
  reg             blocked1;
  reg             insert_open;
  reg [COUNT_BITS-1:0] count_next;
  integer i;
  integer j;

  // an entry is open when {row, word} lies below the clear pointer plus eight rows
  always @* begin
    insert_open = {insert_entry[49:40], insert_entry[39:34]} < open_limit;
    for (i = 0; i < DEPTH; i = i + 1) begin
      open_now[i] = {entry[i][49:40], entry[i][39:34]} < open_limit;
      row_match[i] = valid[i] & (entry[i][49:40] == gate_row);
      first_flags[i] = valid[i] & entry[i][50];
    end
  end

  // lowest free slot
  always @* begin
    free_slots = ~valid;
    insert_slot = free_slots & (~free_slots + 1'b1);
  end

  // oldest open entry of each memory, the current offer left out
  always @* begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      eligible0[i] = valid[i] & open[i] & ~entry[i][40] & ~(offer0_valid & pick0[i]);
      eligible1[i] = valid[i] & open[i] & entry[i][40] & ~(offer1_valid & pick1[i]);
    end
    for (i = 0; i < DEPTH; i = i + 1) begin
      blocked0 = 1'b0;
      blocked1 = 1'b0;
      for (j = 0; j < DEPTH; j = j + 1) begin
        if (j != i) begin
          blocked0 = blocked0 | (eligible0[j] & older[j][i]);
          blocked1 = blocked1 | (eligible1[j] & older[j][i]);
        end
      end
      oldest0[i] = eligible0[i] & ~blocked0;
      oldest1[i] = eligible1[i] & ~blocked1;
    end
    oldest0_entry = 51'd0;
    oldest1_entry = 51'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      oldest0_entry = oldest0_entry | ({51{oldest0[i]}} & entry[i]);
      oldest1_entry = oldest1_entry | ({51{oldest1[i]}} & entry[i]);
    end
  end

  always @* begin
    accepted = ({DEPTH{accept0}} & pick0) | ({DEPTH{accept1}} & pick1);
    count_next = count + insert_valid - accept0 - accept1;
  end

  // slots and offers
  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
      count <= {COUNT_BITS{1'b0}};
      full <= 1'b0;
      offer0_valid <= 1'b0;
      offer1_valid <= 1'b0;
      first_pending <= 1'b0;
      row_pending <= 1'b0;
    end else begin
      valid <= (valid & ~accepted) | ({DEPTH{insert_valid}} & insert_slot);
      count <= count_next;
      full <= (count + insert_valid) >= DEPTH;
      if (!offer0_valid || accept0) begin
        offer0_valid <= |oldest0;
      end
      if (!offer1_valid || accept1) begin
        offer1_valid <= |oldest1;
      end
      first_pending <= |first_flags;
      row_pending <= |row_match;
    end
  end

  always @(posedge clk) begin
    if (!offer0_valid || accept0) begin
      pick0 <= oldest0;
      offer0_entry <= oldest0_entry;
    end
    if (!offer1_valid || accept1) begin
      pick1 <= oldest1;
      offer1_entry <= oldest1_entry;
    end
  end

  // entry store, open flags and age order
  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (insert_valid && insert_slot[i]) begin
        entry[i] <= insert_entry;
        open[i] <= insert_open;
        older[i] <= {DEPTH{1'b0}};
      end else begin
        open[i] <= open_now[i];
      end
      for (j = 0; j < DEPTH; j = j + 1) begin
        if (insert_valid && insert_slot[j] && j != i) begin
          older[i][j] <= valid[i];
        end
      end
    end
  end

endmodule
