module ofe_word_store #(
  parameter WIDTH = 128,
  parameter DEPTH = 8,
  parameter INDEX = 3
) (
  input              clk,
  input              scan_en,
  input              write,
  input  [INDEX-1:0] write_index,
  input  [WIDTH-1:0] write_data,
  input  [INDEX-1:0] read_index,
  output [WIDTH-1:0] read_data
);

  wire [WIDTH*DEPTH-1:0] entries;

  // one clock gate an entry instead of a hold mux on every bit
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] word;

      ofe_clock_gate u_gate (
        .clk(clk),
        .enable(write & (write_index == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_data;
      end

      assign entries[WIDTH*entry +: WIDTH] = word;
    end
  endgenerate

  assign read_data = entries[WIDTH*read_index +: WIDTH];

endmodule
