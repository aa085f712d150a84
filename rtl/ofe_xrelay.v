module ofe_xrelay (
  input         clk,
  input         rst_n,

  input  [53:0] east_data_in,
  input         east_valid_in,
  output [53:0] east_data_out,
  output        east_valid_out,
  input         east_credit_in,
  output        east_credit_out,

  input  [53:0] west_data_in,
  input         west_valid_in,
  output [53:0] west_data_out,
  output        west_valid_out,
  input         west_credit_in,
  output        west_credit_out
);

  reg [53:0] east_data;
  reg        east_valid;
  reg        east_credit;
  reg [53:0] west_data;
  reg        west_valid;
  reg        west_credit;

  always @(posedge clk) begin
    east_data <= east_data_in;
    west_data <= west_data_in;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_credit <= 1'b0;
      west_valid <= 1'b0;
      west_credit <= 1'b0;
    end else begin
      east_valid <= east_valid_in;
      east_credit <= east_credit_in;
      west_valid <= west_valid_in;
      west_credit <= west_credit_in;
    end
  end

  assign east_data_out = east_data;
  assign east_valid_out = east_valid;
  assign east_credit_out = east_credit;
  assign west_data_out = west_data;
  assign west_valid_out = west_valid;
  assign west_credit_out = west_credit;

endmodule
