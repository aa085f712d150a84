module ofe_scan_hop (
  input        clk,
  input  [6:0] chain_in,
  output [6:0] strip_scan_in,
  input  [6:0] strip_scan_out,
  output [6:0] chain_out
);

  reg [6:0] head;
  reg [6:0] tail;

  always @(posedge clk) begin
    head <= chain_in;
    tail <= strip_scan_out;
  end

  assign strip_scan_in = head;
  assign chain_out = tail;

endmodule
