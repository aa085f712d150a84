module ofe_input_buffer #(
  parameter WIDTH = 129,
  parameter DEPTH = 2
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              hold,
  input  [WIDTH-1:0] in_data,
  input              in_valid,
  output             in_ready,
  output [WIDTH-1:0] out_data,
  output             out_valid,
  input              out_pop
);

  localparam POINTER = $clog2(DEPTH);
  localparam COUNT = $clog2(DEPTH + 1);
  localparam [POINTER-1:0] LAST = DEPTH - 1;
  localparam [COUNT-1:0] FULL = DEPTH;

  // entries loaded straight from the pins through their clock gates
  reg [POINTER-1:0] write_index;
  reg [POINTER-1:0] read_index;
  reg [COUNT-1:0]   count;
  reg               ready;
  reg [WIDTH-1:0]   entry [0:DEPTH-1];
  wire [DEPTH-1:0]  entry_clock;

  wire             accept = in_valid & ready;
  wire             pop = out_pop & (count != {COUNT{1'b0}});
  wire [COUNT-1:0] count_next = count + {{(COUNT-1){1'b0}}, accept} - {{(COUNT-1){1'b0}}, pop};

  genvar index;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      ofe_clock_gate u_gate (
        .clk(clk),
        .enable(accept & (write_index == index)),
        .test_enable(scan_en),
        .gated_clk(entry_clock[index])
      );

      always @(posedge entry_clock[index]) begin
        entry[index] <= in_data;
      end
    end
  endgenerate

  // ready is a flop, so it promises room for one more beat at the next edge
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= {POINTER{1'b0}};
      read_index <= {POINTER{1'b0}};
      count <= {COUNT{1'b0}};
      ready <= 1'b0;
    end else begin
      if (accept)
        write_index <= (write_index == LAST) ? {POINTER{1'b0}} : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == LAST) ? {POINTER{1'b0}} : read_index + 1'b1;
      count <= count_next;
      ready <= ~hold & (count_next != FULL);
    end
  end

  assign in_ready = ready;
  assign out_data = entry[read_index];
  assign out_valid = count != {COUNT{1'b0}};

endmodule
