module ofe_reduce #(
  parameter DEPTH = 10
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  input  [11:0]  in_u,
  input  [11:0]  in_v,
  input  [7:0]   in_code,
  input  [8:0]   in_x,
  input          in_first,
  input          in_last,
  input          out_claim,
  output         out_avail,
  output [127:0] post_data,
  output         post_valid,
  input          post_ready,
  output         post_sof,
  output         post_eol,
  output         frame_done
);

  localparam POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT = $clog2(DEPTH + 1);
  localparam [POINTER-1:0] LAST = DEPTH - 1;
  localparam [COUNT-1:0] FULL = DEPTH;

  // left pixel of each pair
  wire       left_clk;
  reg [31:0] left;

  ofe_clock_gate u_gate_left (
    .clk(clk),
    .enable(in_valid & ~in_x[0]),
    .test_enable(scan_en),
    .gated_clk(left_clk)
  );

  always @(posedge left_clk) begin
    left <= {in_code, in_v, in_u};
  end

  // half-block of the pair
  wire [12:0] sum_u = {left[11], left[11:0]} + {in_u[11], in_u};
  wire [12:0] sum_v = {left[23], left[23:12]} + {in_v[11], in_v};
  wire [8:0]  sum_code = {1'b0, left[31:24]} + {1'b0, in_code};
  wire [31:0] half_block = {sum_code[8:1], sum_v[12:1], sum_u[12:1]};
  wire        own = (in_x[8:3] >= 6'd2) & (in_x[8:3] <= 6'd61);
  wire        write = in_valid & in_x[0] & own;
  wire        commit = write & (in_x[2:1] == 2'd3);
  wire        end_of_row = in_x[8:3] == 6'd61;

  // the word's claim comes with its last column, so slots 0 to 2 wait outside the fifo
  reg [95:0] partial;

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
      wire slot_clk;

      ofe_clock_gate u_gate (
        .clk(clk),
        .enable(write & (in_x[2:1] == slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always @(posedge slot_clk) begin
        partial[32*slot +: 32] <= half_block;
      end
    end
  endgenerate

  // posterior word fifo with start and end of row flags
  reg [POINTER-1:0] write_pointer;
  reg [POINTER-1:0] read_pointer;
  reg [COUNT-1:0]   count;
  reg [COUNT-1:0]   open;
  reg               avail;
  reg               start_pending;
  wire [129:0]      head;

  ofe_word_store #(.WIDTH(130), .DEPTH(DEPTH), .INDEX(POINTER)) u_words (
    .clk(clk),
    .scan_en(scan_en),
    .write(commit),
    .write_index(write_pointer),
    .write_data({start_pending, end_of_row, half_block, partial}),
    .read_index(read_pointer),
    .read_data(head)
  );

  // output stage, taken from the fifo whenever it is empty or being emptied
  reg          out_valid;
  reg  [129:0] out_word;
  wire         out_clk;
  wire         take = post_ready & out_valid;
  wire         pop = (count != {COUNT{1'b0}}) & (~out_valid | post_ready);

  ofe_clock_gate u_gate_out (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always @(posedge out_clk) begin
    out_word <= head;
  end

  // pointers, fill, and free entries not yet claimed
  wire [COUNT-1:0] count_next = count + {{(COUNT-1){1'b0}}, commit} - {{(COUNT-1){1'b0}}, pop};
  wire [COUNT-1:0] open_next = open + {{(COUNT-1){1'b0}}, pop} - {{(COUNT-1){1'b0}}, out_claim};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER{1'b0}};
      read_pointer <= {POINTER{1'b0}};
      count <= {COUNT{1'b0}};
      open <= FULL;
      avail <= 1'b0;
      start_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (commit)
        write_pointer <= (write_pointer == LAST) ? {POINTER{1'b0}} : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST) ? {POINTER{1'b0}} : read_pointer + 1'b1;
      count <= count_next;
      open <= open_next;
      avail <= open_next != {COUNT{1'b0}};
      if (in_valid & in_first)
        start_pending <= 1'b1;
      else if (commit)
        start_pending <= 1'b0;
      out_valid <= pop | (out_valid & ~post_ready);
    end
  end

  // frame end: the last word is committed sixteen columns before the last pixel arrives
  wire [POINTER-1:0] newest = (write_pointer == {POINTER{1'b0}}) ? LAST : write_pointer - 1'b1;
  reg  [POINTER-1:0] last_entry;
  reg                last_pending;
  reg                last_out;
  reg                done;

  always @(posedge clk) begin
    if (in_valid & in_last)
      last_entry <= newest;
  end

  // the frame's last word is followed from the fifo into the output stage and out
  always @(posedge clk) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      last_out <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_out & take;
      if (take)
        last_out <= 1'b0;
      if (in_valid & in_last) begin
        if (count_next != {COUNT{1'b0}})
          last_pending <= 1'b1;
        else if (pop | (out_valid & ~post_ready))
          last_out <= 1'b1;
        else
          done <= 1'b1;
      end else if (last_pending & pop & (read_pointer == last_entry)) begin
        last_out <= 1'b1;
        last_pending <= 1'b0;
      end
    end
  end

  assign out_avail = avail;
  assign post_data = out_word[127:0];
  assign post_valid = out_valid;
  assign post_sof = out_word[129];
  assign post_eol = out_word[128];
  assign frame_done = done;

endmodule
