`timescale 1ns / 1ps

module tb_sf_units;

  localparam CAPACITY = 1 << 19;

  reg clk;
  reg rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // vector fields, leftmost first: a, b, n, c, then add, sub, mul, div, sf, to_int, to_int of a * 64, var, code
  reg [219:0] vectors [0:CAPACITY-1];
  integer     count;
  reg [1023:0] path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "sf.hex";
    if (!$value$plusargs("count=%d", count))
      count = 0;
    $readmemh(path, vectors, 0, CAPACITY - 1);
  end

  // operand stream with gaps
  reg [15:0]  lfsr;
  reg         in_valid;
  reg [18:0]  in_a;
  reg [18:0]  in_b;
  reg [19:0]  in_n;
  reg [7:0]   in_c;
  integer     issued;
  wire        gap = lfsr[2:0] == 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
      in_valid <= 1'b0;
      issued <= 0;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      in_valid <= 1'b0;
      if (!gap && issued < count) begin
        in_valid <= 1'b1;
        in_a <= vectors[issued][218:200];
        in_b <= vectors[issued][198:180];
        in_n <= vectors[issued][179:160];
        in_c <= vectors[issued][159:152];
        issued <= issued + 1;
      end
    end
  end

  // units
  wire        add_valid;
  wire [18:0] add_value;
  wire        sub_valid;
  wire [18:0] sub_value;
  wire        mul_valid;
  wire [18:0] mul_value;
  wire        div_valid;
  wire [18:0] div_value;
  wire        from_valid;
  wire [18:0] from_value;
  wire        int_valid;
  wire [11:0] int_value;
  wire        scaled_valid;
  wire [11:0] scaled_value;
  wire [18:0] var_value;
  wire [7:0]  code_value;

  ofe_sf_add u_add (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_a(in_a), .in_b(in_b), .out_valid(add_valid), .out_value(add_value));
  ofe_sf_add #(.SUBTRACT(1)) u_sub (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_a(in_a), .in_b(in_b), .out_valid(sub_valid), .out_value(sub_value));
  ofe_sf_mul u_mul (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_a(in_a), .in_b(in_b), .out_valid(mul_valid), .out_value(mul_value));
  ofe_sf_div u_div (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_a(in_a), .in_b(in_b), .out_valid(div_valid), .out_value(div_value));
  ofe_sf_from_int u_from (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_n), .out_valid(from_valid), .out_value(from_value));
  ofe_sf_to_int u_int (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_a), .out_valid(int_valid), .out_value(int_value));
  ofe_sf_to_int #(.SCALE(6)) u_scaled (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_a), .out_valid(scaled_valid), .out_value(scaled_value));
  ofe_var_to_sf u_var (.code(in_c), .value(var_value));
  ofe_sf_to_code u_code (.value(in_a), .code(code_value));

  // checks, one result counter a unit
  integer checked [0:8];
  integer failed [0:8];
  integer unit;

  task check;
    input integer which;
    input [18:0]  got;
    input [18:0]  expected;
    input [18:0]  a;
    input [18:0]  b;
    begin
      if (got !== expected) begin
        if (failed[which] < 10)
          $display("mismatch unit %0d vector %0d: a %05x b %05x got %05x expected %05x", which, checked[which], a, b, got, expected);
        failed[which] = failed[which] + 1;
      end
      checked[which] = checked[which] + 1;
    end
  endtask

  initial begin
    for (unit = 0; unit < 9; unit = unit + 1) begin
      checked[unit] = 0;
      failed[unit] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (add_valid)
        check(0, add_value, vectors[checked[0]][150:132], vectors[checked[0]][218:200], vectors[checked[0]][198:180]);
      if (sub_valid)
        check(1, sub_value, vectors[checked[1]][130:112], vectors[checked[1]][218:200], vectors[checked[1]][198:180]);
      if (mul_valid)
        check(2, mul_value, vectors[checked[2]][110:92], vectors[checked[2]][218:200], vectors[checked[2]][198:180]);
      if (div_valid)
        check(3, div_value, vectors[checked[3]][90:72], vectors[checked[3]][218:200], vectors[checked[3]][198:180]);
      if (from_valid)
        check(4, from_value, vectors[checked[4]][70:52], vectors[checked[4]][179:161], {18'd0, vectors[checked[4]][160]});
      if (int_valid)
        check(5, {7'd0, int_value}, {7'd0, vectors[checked[5]][51:40]}, vectors[checked[5]][218:200], 19'd0);
      if (scaled_valid)
        check(6, {7'd0, scaled_value}, {7'd0, vectors[checked[6]][39:28]}, vectors[checked[6]][218:200], 19'd0);
      if (in_valid) begin
        check(7, var_value, vectors[checked[7]][26:8], {11'd0, in_c}, 19'd0);
        check(8, {11'd0, code_value}, {11'd0, vectors[checked[8]][7:0]}, in_a, 19'd0);
      end
    end
  end

  // run to the end and report
  integer cycles;
  integer total_checked;
  integer total_failed;
  reg     complete;

  initial begin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    complete = 1'b0;
    while (!complete && cycles < 2 * count + 100) begin
      @(posedge clk);
      cycles = cycles + 1;
      complete = 1'b1;
      for (unit = 0; unit < 9; unit = unit + 1) begin
        if (checked[unit] < count)
          complete = 1'b0;
      end
    end
    total_checked = 0;
    total_failed = 0;
    for (unit = 0; unit < 9; unit = unit + 1) begin
      $display("unit %0d: %0d checked, %0d failed", unit, checked[unit], failed[unit]);
      total_checked = total_checked + checked[unit];
      total_failed = total_failed + failed[unit];
    end
    $display("%0d passed, %0d failed", total_checked - total_failed, total_failed);
    if (count == 0 || !complete || total_failed != 0)
      $fatal(1, "short-float units: %0s", complete ? "mismatches" : "not every vector was checked");
    $finish;
  end

endmodule
