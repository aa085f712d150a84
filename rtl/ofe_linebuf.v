module ofe_linebuf (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          read_valid,
  input  [8:0]   read_column,
  output [127:0] read_word,
  input          write_valid,
  input  [8:0]   write_column,
  input  [127:0] write_word
);

  // a write that meets a read of its memory waits one cycle; reads of one
  // memory are at least two cycles apart, so the held write always goes next
  reg         held_valid;
  reg [8:0]   held_column;
  reg [127:0] held_word;

  wire read0 = read_valid & ~read_column[0];
  wire read1 = read_valid & read_column[0];
  wire held0 = held_valid & ~held_column[0];
  wire held1 = held_valid & held_column[0];
  wire write0 = write_valid & ~write_column[0] & ~read0 & ~held0;
  wire write1 = write_valid & write_column[0] & ~read1 & ~held1;
  wire hold = write_valid & ~write0 & ~write1;

  always @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= hold;
  end

  wire held_clock;

  ofe_clock_gate u_gate_held (
    .clk(clk),
    .enable(hold),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always @(posedge held_clock) begin
    held_column <= write_column;
    held_word <= write_word;
  end

  // memory ports
  wire         enable0 = read0 | held0 | write0;
  wire         enable1 = read1 | held1 | write1;
  wire [7:0]   address0 = read0 ? read_column[8:1] : held0 ? held_column[8:1] : write_column[8:1];
  wire [7:0]   address1 = read1 ? read_column[8:1] : held1 ? held_column[8:1] : write_column[8:1];
  wire [127:0] data0 = held0 ? held_word : write_word;
  wire [127:0] data1 = held1 ? held_word : write_word;
  wire [127:0] rdata0;
  wire [127:0] rdata1;

  ofe_sram_256x128 u_mem0 (
    .clk(clk),
    .ce(enable0),
    .we(held0 | write0),
    .addr(address0),
    .wdata(data0),
    .rdata(rdata0)
  );

  ofe_sram_256x128 u_mem1 (
    .clk(clk),
    .ce(enable1),
    .we(held1 | write1),
    .addr(address1),
    .wdata(data1),
    .rdata(rdata1)
  );

  // read data registered at each memory before the select
  reg [127:0] capture0;
  reg [127:0] capture1;
  reg         select1;
  reg         select2;

  always @(posedge clk) begin
    capture0 <= rdata0;
    capture1 <= rdata1;
    select1 <= read_column[0];
    select2 <= select1;
  end

  assign read_word = select2 ? capture1 : capture0;

endmodule
