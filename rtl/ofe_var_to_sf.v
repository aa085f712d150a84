module ofe_var_to_sf (
  input  [7:0]  code,
  output [18:0] value
);

  reg [10:0] fraction;

  always @(*) begin
    case (code[2:0])
      3'd0: fraction = 11'd0;
      3'd1: fraction = 11'd185;
      3'd2: fraction = 11'd387;
      3'd3: fraction = 11'd608;
      3'd4: fraction = 11'd848;
      3'd5: fraction = 11'd1110;
      3'd6: fraction = 11'd1396;
      default: fraction = 11'd1708;
    endcase
  end

  // 63 + ((code - 128) >> 3) is 47 + (code >> 3)
  wire [6:0] exponent = 7'd47 + {2'd0, code[7:3]};

  assign value = {1'b0, exponent, fraction};

endmodule
