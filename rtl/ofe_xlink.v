module ofe_xlink #(
  parameter DEPTH = 8
) (
  input             clk,
  input             rst_n,
  input  [1:0]      strip_index,
  input             frame_restart,

  input             send_valid,
  input  [53:0]     send_data,
  output reg        send_full,

  output reg [53:0] tx_data,
  output reg        tx_valid,
  input             tx_credit,

  input  [53:0]     rx_data,
  input             rx_valid,
  output reg        rx_credit,

  output reg [10:0] first_markers,

  input  [15:0]     open_limit,
  input  [9:0]      gate_row,
  output            row_pending,
  output            offer0_valid,
  output [50:0]     offer0_entry,
  input             accept0,
  output            offer1_valid,
  output [50:0]     offer1_entry,
  input             accept1
);

  localparam CREDIT_BITS = $clog2(DEPTH + 1);

  reg [53:0]            send_buffer [0:1];
  reg [1:0]             send_count;
  reg                   send_head;
  reg [CREDIT_BITS-1:0] credits;
  reg                   credit_in;
  reg [53:0]            rx_word;
  reg                   rx_word_valid;
  reg [CREDIT_BITS-1:0] returns;
  reg                   taken0;
  reg                   taken1;

  wire       sending;
  wire [1:0] send_count_next;
  wire [1:0] rx_kind;
  wire       rx_entry;
  wire       rx_marker;
  wire [9:0] window_origin;
  wire [9:0] window_block;
  wire [1:0] returned;

  // send buffer and output register
  assign sending = (send_count != 2'd0) && (credits != {CREDIT_BITS{1'b0}});
  assign send_count_next = send_count + send_valid - sending;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_count <= 2'd0;
      send_head <= 1'b0;
      send_full <= 1'b0;
      tx_valid <= 1'b0;
      credits <= DEPTH;
      credit_in <= 1'b0;
    end else begin
      send_count <= send_count_next;
      send_full <= (send_count + send_valid) >= 2'd2;
      if (sending) begin
        send_head <= ~send_head;
      end
      tx_valid <= sending;
      credit_in <= tx_credit;
      credits <= credits - sending + credit_in;
    end
  end

  always @(posedge clk) begin
    if (send_valid) begin
      send_buffer[send_head ^ send_count[0]] <= send_data;
    end
    if (sending) begin
      tx_data <= send_buffer[send_head];
    end
  end

  // receive side
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_word_valid <= 1'b0;
    end else begin
      rx_word_valid <= rx_valid;
    end
    rx_word <= rx_data;
  end

  assign rx_kind = rx_word[53:52];
  assign rx_entry = rx_word_valid && (rx_kind == 2'd1);
  assign rx_marker = rx_word_valid && (rx_kind[1] == 1'b1);

  // window block of an image column
  assign window_origin = {strip_index, 4'b0000, 4'b0000} - {2'b00, strip_index, 4'b0000} - 10'd8;
  assign window_block = rx_word[41:32] - window_origin;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_markers <= 11'd0;
    end else if (rx_marker && (rx_kind == 2'd2)) begin
      first_markers <= {1'b0, rx_word[51:42]} + 11'd1;
    end else if (frame_restart) begin
      first_markers <= 11'd0;
    end
  end

  // credits go back one a cycle, a marker's at once and an entry's when the
  // ring has taken it
  assign returned = {1'b0, rx_marker} + taken0 + taken1;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken0 <= 1'b0;
      taken1 <= 1'b0;
      returns <= {CREDIT_BITS{1'b0}};
      rx_credit <= 1'b0;
    end else begin
      taken0 <= accept0;
      taken1 <= accept1;
      returns <= returns + returned - rx_credit;
      rx_credit <= (returns + returned - rx_credit) != {CREDIT_BITS{1'b0}};
    end
  end

  ofe_entry_pool #(
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .insert_valid(rx_entry),
    .insert_entry({1'b0, rx_word[51:42], window_block[7:0], rx_word[31:0]}),
    .full(),
    .open_limit(open_limit),
    .gate_row(gate_row),
    .first_pending(),
    .row_pending(row_pending),
    .offer0_valid(offer0_valid),
    .offer0_entry(offer0_entry),
    .accept0(accept0),
    .offer1_valid(offer1_valid),
    .offer1_entry(offer1_entry),
    .accept1(accept1)
  );

endmodule
