module ofe_stream_in (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          allow,

  input  [127:0] tdata,
  input          tvalid,
  input          tuser,
  output         tready,

  output         head_valid,
  output         head_user,
  output [127:0] head_data,
  input          pop
);

  // pin register
  reg [127:0] pin_data;
  reg         pin_valid;
  reg         pin_user;
  reg         pin_taken;

  always @(posedge clk) begin
    pin_data <= tdata;
    pin_valid <= tvalid;
    pin_user <= tuser;
  end

  // two-entry hold queue behind the pin register
  reg [127:0] hold_data0;
  reg [127:0] hold_data1;
  reg         hold_user0;
  reg         hold_user1;
  reg [1:0]   hold_count;
  reg         ready;

  wire       pin_beat = pin_valid && pin_taken;
  wire       hold_empty = hold_count == 2'd0;
  wire       hold_pop = pop && !hold_empty;
  wire       pin_to_hold = pin_beat && !(hold_empty && pop);
  wire [1:0] kept = hold_count - {1'b0, hold_pop};
  wire [1:0] count_next = kept + {1'b0, pin_to_hold};

  assign head_valid = !hold_empty || pin_beat;
  assign head_user = hold_empty ? pin_user : hold_user0;
  assign head_data = hold_empty ? pin_data : hold_data0;

  wire load_first = pin_to_hold && kept == 2'd0;
  wire hold_clock0;
  wire hold_clock1;

  ofe_clock_gate u_hold_gate0 (
    .clk(clk),
    .enable(hold_pop || load_first),
    .test_enable(scan_en),
    .gated_clk(hold_clock0)
  );

  ofe_clock_gate u_hold_gate1 (
    .clk(clk),
    .enable(pin_to_hold && kept != 2'd0),
    .test_enable(scan_en),
    .gated_clk(hold_clock1)
  );

  always @(posedge hold_clock0) begin
    hold_data0 <= load_first ? pin_data : hold_data1;
    hold_user0 <= load_first ? pin_user : hold_user1;
  end

  always @(posedge hold_clock1) begin
    hold_data1 <= pin_data;
    hold_user1 <= pin_user;
  end

  // ready is a flop, so it is raised only while the beat in the pin register and one more still fit
  always @(posedge clk) begin
    if (!rst_n) begin
      pin_taken <= 1'b0;
      hold_count <= 2'd0;
      ready <= 1'b0;
    end else begin
      pin_taken <= ready;
      hold_count <= count_next;
      ready <= allow && ({1'b0, count_next} + {2'b00, ready}) < 3'd2;
    end
  end

  assign tready = ready;

endmodule
