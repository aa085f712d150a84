module ofe_input_buffer #(
  parameter WIDTH = 130
) (
  input              clk,
  input              rst_n,
  input              hold,
  input  [WIDTH-1:0] in_data,
  input              in_valid,
  output             in_ready,
  output [WIDTH-1:0] out_data,
  output             out_valid,
  input              out_pop
);

  // pin register
  reg [WIDTH-1:0] pin_data;
  reg             pin_valid;
  reg             ready;

  always @(posedge clk) begin
    pin_data <= in_data;
  end

  // two entries behind the pin register, entry 0 is the head
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [1:0]       count;

  wire       pop = out_pop & (count != 2'd0);
  wire [1:0] count_next = count + {1'b0, pin_valid} - {1'b0, pop};
  wire       accept = in_valid & ready;

  always @(posedge clk) begin
    if (pop) begin
      if (count == 2'd2)
        entry0 <= entry1;
      else if (pin_valid)
        entry0 <= pin_data;
      if ((count == 2'd2) & pin_valid)
        entry1 <= pin_data;
    end else if (pin_valid) begin
      if (count == 2'd0)
        entry0 <= pin_data;
      else
        entry1 <= pin_data;
    end
  end

  // ready is a flop, so it leaves room for the beat that is already in the pin register
  always @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      pin_valid <= accept;
      count <= count_next;
      ready <= ~hold & ((count_next + {1'b0, accept}) <= 2'd1);
    end
  end

  assign in_ready = ready;
  assign out_data = entry0;
  assign out_valid = count != 2'd0;

endmodule
