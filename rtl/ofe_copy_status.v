module ofe_copy_status #(
  parameter COUNT_WIDTH = 32
) (
  input                      clk,
  input                      rst_n,
  input  [3:0]               stat_busy,
  input  [3:0]               stat_frame_done,
  input  [3:0]               stat_stall,
  output [3:0]               copy_busy,
  output [3:0]               copy_done_event,
  output [4*COUNT_WIDTH-1:0] stall_counts
);

  // pin registers
  reg [3:0] busy_pin;
  reg [3:0] done_pin;
  reg [3:0] stall_pin;
  reg [3:0] done_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_pin <= 4'd0;
      done_pin <= 4'd0;
      stall_pin <= 4'd0;
      done_held <= 4'd0;
    end else begin
      busy_pin <= stat_busy;
      done_pin <= stat_frame_done;
      stall_pin <= stat_stall;
      done_held <= done_pin;
    end
  end

  // two core cycles long, so that one register clock edge sees it
  assign copy_done_event = done_pin | done_held;

  // busy stays set until the read that can show the done bit
  assign copy_busy = busy_pin | copy_done_event;

  // stall counters
  // The full flag is set by the step to all ones, so that the count enable
  // comes from a flop and not from a 32-input AND at the end of the carry chain.
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : copy
      reg [COUNT_WIDTH-1:0] stall_count;
      reg                   full;

      always @(posedge clk) begin
        if (!rst_n) begin
          stall_count <= {COUNT_WIDTH{1'b0}};
          full <= 1'b0;
        end else if (stall_pin[k] && !full) begin
          stall_count <= stall_count + 1'b1;
          full <= &stall_count[COUNT_WIDTH-1:1] && !stall_count[0];
        end
      end

      assign stall_counts[COUNT_WIDTH*k +: COUNT_WIDTH] = stall_count;
    end
  endgenerate

endmodule
