module ofe_sf_div (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [18:0] in_a,
  input  [18:0] in_b,
  output        out_valid,
  output [18:0] out_value
);

  localparam STAGES = 6;

  // one restoring step: remainder below twice the divisor in, below it out
  function [13:0] divide_step;
    input [12:0] remainder;
    input [11:0] divisor;
    reg   [13:0] trial;
    begin
      trial = {1'b0, remainder} - {2'b00, divisor};
      if (trial[13])
        divide_step = {1'b0, remainder[11:0], 1'b0};
      else
        divide_step = {1'b1, trial[11:0], 1'b0};
    end
  endfunction

  reg              valid_1;
  reg              sign_1;
  reg              zero_a_1;
  reg              zero_b_1;
  reg signed [9:0] exponent_1;
  reg [11:0]       divisor_1;
  reg [12:0]       remainder_1;

  // first quotient bit is always one after the dividend is doubled where smaller
  wire [11:0] significand_a = {1'b1, in_a[10:0]};
  wire [11:0] significand_b = {1'b1, in_b[10:0]};
  wire [12:0] first_difference = {1'b0, significand_a} - {1'b0, significand_b};
  wire [12:0] doubled_difference = {significand_a, 1'b0} - {1'b0, significand_b};
  wire        smaller = first_difference[12];
  wire [11:0] first_remainder = smaller ? doubled_difference[11:0] : first_difference[11:0];

  always @(posedge clk) begin
    sign_1 <= in_a[18] ^ in_b[18];
    zero_a_1 <= in_a[17:11] == 7'd0;
    zero_b_1 <= in_b[17:11] == 7'd0;
    exponent_1 <= $signed({3'd0, in_a[17:11]}) - $signed({3'd0, in_b[17:11]}) + 10'sd63 - $signed({9'd0, smaller});
    divisor_1 <= significand_b;
    remainder_1 <= {first_remainder, 1'b0};
  end

  // two quotient bits a stage; slice s of a chain feeds stage s + 1
  reg  [STAGES-1:0]    sign_s;
  reg  [STAGES-1:0]    zero_a_s;
  reg  [STAGES-1:0]    zero_b_s;
  reg  [10*STAGES-1:0] exponent_s;
  reg  [12*STAGES-1:0] divisor_s;
  reg  [13*STAGES-1:0] remainder_s;
  reg  [12*STAGES-1:0] quotient_s;

  wire [STAGES:0]         sign_chain = {sign_s, sign_1};
  wire [STAGES:0]         zero_a_chain = {zero_a_s, zero_a_1};
  wire [STAGES:0]         zero_b_chain = {zero_b_s, zero_b_1};
  wire [10*STAGES+9:0]    exponent_chain = {exponent_s, exponent_1};
  wire [12*STAGES+11:0]   divisor_chain = {divisor_s, divisor_1};
  wire [13*STAGES+12:0]   remainder_chain = {remainder_s, remainder_1};
  wire [12*STAGES+11:0]   quotient_chain = {quotient_s, 12'd0};

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      wire [11:0] divisor = divisor_chain[12*stage+11 -: 12];
      wire [11:0] quotient = quotient_chain[12*stage+11 -: 12];
      wire [13:0] step_a = divide_step(remainder_chain[13*stage+12 -: 13], divisor);
      wire [13:0] step_b = divide_step(step_a[12:0], divisor);

      always @(posedge clk) begin
        sign_s[stage] <= sign_chain[stage];
        zero_a_s[stage] <= zero_a_chain[stage];
        zero_b_s[stage] <= zero_b_chain[stage];
        exponent_s[10*stage+9 -: 10] <= exponent_chain[10*stage+9 -: 10];
        divisor_s[12*stage+11 -: 12] <= divisor;
        remainder_s[13*stage+12 -: 13] <= step_b[12:0];
        quotient_s[12*stage+11 -: 12] <= {quotient[9:0], step_a[13], step_b[13]};
      end
    end
  endgenerate

  // round with the remainder as sticky
  wire [11:0]       quotient = quotient_chain[12*STAGES+11 -: 12];
  wire signed [9:0] exponent = exponent_chain[10*STAGES+9 -: 10];
  wire              sign = sign_chain[STAGES];
  wire              zero_a = zero_a_chain[STAGES];
  wire              zero_b = zero_b_chain[STAGES];
  wire [18:0] packed_value;
  reg  [18:0] value_out;

  ofe_sf_pack u_pack (
    .sign(sign),
    .zero(zero_a),
    .exponent(exponent),
    .significand({1'b1, quotient[11:1]}),
    .round_bit(quotient[0]),
    .sticky(remainder_chain[13*STAGES+12 -: 13] != 13'd0),
    .value(packed_value)
  );

  // a zero divisor saturates; it never occurs where the result is used
  always @(posedge clk) begin
    if (zero_b & ~zero_a)
      value_out <= {sign, 18'h3FFFF};
    else
      value_out <= packed_value;
  end

  reg [STAGES-1:0] valid_s;
  reg              valid_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_s <= {STAGES{1'b0}};
      valid_out <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_s <= {valid_s[STAGES-2:0], valid_1};
      valid_out <= valid_s[STAGES-1];
    end
  end

  assign out_valid = valid_out;
  assign out_value = value_out;

endmodule
