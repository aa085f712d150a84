module ofe_rr_arbiter (
  input            clk,
  input            rst_n,
  input      [3:0] request,
  output           grant_valid,
  output reg [1:0] grant_index
);

  reg [1:0] last_index;
  reg [1:0] candidate;
  integer   step;

  // lowest step after the last winner wins
  always @(*) begin
    grant_index = 2'd0;
    candidate = 2'd0;
    for (step = 3; step >= 0; step = step - 1) begin
      candidate = last_index + 2'd1 + step[1:0];
      if (request[candidate])
        grant_index = candidate;
    end
  end

  assign grant_valid = |request;

  always @(posedge clk) begin
    if (!rst_n)
      last_index <= 2'd3;
    else if (grant_valid)
      last_index <= grant_index;
  end

endmodule
