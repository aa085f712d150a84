module ofe_input_buffer #(
  parameter WIDTH = 129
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

  // two entries loaded straight from the pins through their clock gates
  reg             write_index;
  reg             read_index;
  reg [1:0]       count;
  reg             ready;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  wire            entry_clock0;
  wire            entry_clock1;

  wire       accept = in_valid & ready;
  wire       pop = out_pop & (count != 2'd0);
  wire [1:0] count_next = count + {1'b0, accept} - {1'b0, pop};

  ofe_clock_gate u_gate0 (
    .clk(clk),
    .enable(accept & ~write_index),
    .test_enable(scan_en),
    .gated_clk(entry_clock0)
  );

  ofe_clock_gate u_gate1 (
    .clk(clk),
    .enable(accept & write_index),
    .test_enable(scan_en),
    .gated_clk(entry_clock1)
  );

  always @(posedge entry_clock0) begin
    entry0 <= in_data;
  end

  always @(posedge entry_clock1) begin
    entry1 <= in_data;
  end

  // ready is a flop, so it promises room for one more beat at the next edge
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      if (accept)
        write_index <= ~write_index;
      if (pop)
        read_index <= ~read_index;
      count <= count_next;
      ready <= ~hold & (count_next != 2'd2);
    end
  end

  assign in_ready = ready;
  assign out_data = read_index ? entry1 : entry0;
  assign out_valid = count != 2'd0;

endmodule
