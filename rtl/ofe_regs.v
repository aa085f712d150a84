module ofe_regs (
  input         clk,
  input         rst_n,

  input  [7:0]  s_axil_awaddr,
  input         s_axil_awvalid,
  output        s_axil_awready,
  input  [31:0] s_axil_wdata,
  input  [3:0]  s_axil_wstrb,
  input         s_axil_wvalid,
  output        s_axil_wready,
  output [1:0]  s_axil_bresp,
  output        s_axil_bvalid,
  input         s_axil_bready,
  input  [7:0]  s_axil_araddr,
  input         s_axil_arvalid,
  output        s_axil_arready,
  output [31:0] s_axil_rdata,
  output [1:0]  s_axil_rresp,
  output        s_axil_rvalid,
  input         s_axil_rready,
  output        irq,

  output        enable,
  output [10:0] frame_height,
  output [18:0] det_threshold,
  output [18:0] meas_noise,
  output [18:0] process_noise,
  output [7:0]  hole_var,

  input         busy,
  input  [31:0] frame_count,
  input  [31:0] frame_cycles,
  input         frame_done_event,
  input  [3:0]  copy_busy,
  input  [3:0]  copy_done_event,
  input  [127:0] stall_counts
);

  // pin registers
  reg [7:0]  write_address;
  reg        write_address_valid;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg        write_data_valid;
  reg [7:0]  read_address;
  reg        read_address_valid;

  always @(posedge clk) begin
    write_address <= s_axil_awaddr;
    write_address_valid <= s_axil_awvalid;
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
    write_data_valid <= s_axil_wvalid;
    read_address <= s_axil_araddr;
    read_address_valid <= s_axil_arvalid;
  end

  // handshakes
  // ready is raised one cycle after the registered valids are seen, and never in the cycle after an
  // acceptance, because the pin registers still show the accepted request then
  reg write_ready;
  reg write_response;
  reg read_ready;
  reg read_response;

  wire write_accept = write_ready;
  wire read_accept = read_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_response && write_address_valid && write_data_valid;
      write_response <= write_accept || (write_response && !s_axil_bready);
      read_ready <= !read_ready && !read_response && read_address_valid;
      read_response <= read_accept || (read_response && !s_axil_rready);
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bvalid = write_response;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready;
  assign s_axil_rvalid = read_response;
  assign s_axil_rresp = 2'b00;

  // registers
  reg [1:0]  control;
  reg        done;
  reg [3:0]  copy_done;
  reg [9:0]  height_field;
  reg [18:0] threshold_field;
  reg [18:0] noise_field;
  reg [18:0] process_field;
  reg [7:0]  hole_field;
  reg        interrupt;

  wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function [31:0] merge;
    input [31:0] old_value;
    input [31:0] new_value;
    input [31:0] mask;
    begin
      merge = (old_value & ~mask) | (new_value & mask);
    end
  endfunction

  wire [31:0] control_next = merge({30'd0, control}, write_data, strobe_mask);
  wire [31:0] height_next = merge({21'd0, height_field, 1'b0}, write_data, strobe_mask);
  wire [31:0] threshold_next = merge({13'd0, threshold_field}, write_data, strobe_mask);
  wire [31:0] noise_next = merge({13'd0, noise_field}, write_data, strobe_mask);
  wire [31:0] process_next = merge({13'd0, process_field}, write_data, strobe_mask);
  wire [31:0] hole_next = merge({24'd0, hole_field}, write_data, strobe_mask);

  wire write_control = write_accept && write_address == 8'h00;
  wire clear_done = write_accept && write_address == 8'h04 && write_strobe[0] && write_data[1];
  wire [3:0] clear_copy_done = {4{write_accept && write_address == 8'h28 && write_strobe[1]}} & write_data[11:8];

  // a frame or copy that finishes at the clearing edge leaves its flag set
  wire done_next = frame_done_event || (done && !clear_done);
  wire [3:0] copy_done_next = copy_done_event | (copy_done & ~clear_copy_done);
  wire irq_enable_next = write_control ? control_next[1] : control[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b00;
      done <= 1'b0;
      copy_done <= 4'd0;
      height_field <= 10'd540;
      threshold_field <= 19'h24800;
      noise_field <= 19'h1F000;
      process_field <= 19'h1C800;
      hole_field <= 8'hA0;
      interrupt <= 1'b0;
    end else begin
      if (write_control)
        control <= control_next[1:0];
      done <= done_next;
      copy_done <= copy_done_next;
      if (write_accept && write_address == 8'h08)
        height_field <= height_next[10:1];
      if (write_accept && write_address == 8'h0C)
        threshold_field <= threshold_next[18:0];
      if (write_accept && write_address == 8'h10)
        noise_field <= noise_next[18:0];
      if (write_accept && write_address == 8'h14)
        process_field <= process_next[18:0];
      if (write_accept && write_address == 8'h18)
        hole_field <= hole_next[7:0];
      interrupt <= done_next && irq_enable_next;
    end
  end

  // read data, sampled before the edge that accepts the read
  reg [31:0] read_value;
  reg [31:0] read_data;

  always @(*) begin
    case (read_address)
      8'h00: read_value = {30'd0, control};
      8'h04: read_value = {30'd0, done, busy};
      8'h08: read_value = {21'd0, height_field, 1'b0};
      8'h0C: read_value = {13'd0, threshold_field};
      8'h10: read_value = {13'd0, noise_field};
      8'h14: read_value = {13'd0, process_field};
      8'h18: read_value = {24'd0, hole_field};
      8'h1C: read_value = frame_count;
      8'h20: read_value = frame_cycles;
      8'h24: read_value = 32'h4F464531;
      8'h28: read_value = {20'd0, copy_done, 4'd0, copy_busy};
      8'h2C: read_value = stall_counts[31:0];
      8'h30: read_value = stall_counts[63:32];
      8'h34: read_value = stall_counts[95:64];
      8'h38: read_value = stall_counts[127:96];
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (read_accept)
      read_data <= read_value;
  end

  assign s_axil_rdata = read_data;
  assign irq = interrupt;

  assign enable = control[0];
  assign frame_height = {height_field, 1'b0};
  assign det_threshold = threshold_field;
  assign meas_noise = noise_field;
  assign process_noise = process_field;
  assign hole_var = hole_field;

endmodule
