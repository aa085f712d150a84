module ofe_prior_dist (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          write_valid,
  output         write_ready,
  input  [127:0] write_data,
  input  [7:0]   write_word,
  input          write_first,
  input          write_last,

  output [511:0] prior_data,
  output [3:0]   prior_valid,
  input  [3:0]   prior_ready,
  output [3:0]   prior_sof,
  output [3:0]   prior_eol
);

  // buffer state
  reg       write_select;
  reg [1:0] full;
  reg [1:0] first_row;
  reg [3:0] done0;
  reg [3:0] done1;

  wire       write_enable = write_valid && write_ready;
  wire       write0 = write_enable && !write_select;
  wire       write1 = write_enable && write_select;

  assign write_ready = !full[write_select];

  // read arbitration
  wire [3:0] request;
  wire       grant_valid;
  wire [1:0] grant_index;

  ofe_rr_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant_valid(grant_valid),
    .grant_index(grant_index)
  );

  wire [3:0]  copy_select;
  wire [31:0] copy_address;
  wire [3:0]  copy_first;
  wire [3:0]  copy_last;

  wire       grant_select = copy_select[grant_index];
  wire [7:0] grant_address = copy_address[8 * grant_index +: 8];
  wire       read0 = grant_valid && !grant_select;
  wire       read1 = grant_valid && grant_select;

  // read pipeline tags
  reg       issue_valid;
  reg [1:0] issue_copy;
  reg       issue_select;
  reg       issue_sof;
  reg       issue_eol;
  reg       return_valid;
  reg [1:0] return_copy;
  reg       return_select;
  reg       return_sof;
  reg       return_eol;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      issue_valid <= grant_valid;
      return_valid <= issue_valid;
    end
  end

  always @(posedge clk) begin
    issue_copy <= grant_index;
    issue_select <= grant_select;
    issue_sof <= copy_first[grant_index];
    issue_eol <= copy_last[grant_index];
    return_copy <= issue_copy;
    return_select <= issue_select;
    return_sof <= issue_sof;
    return_eol <= issue_eol;
  end

  // memories
  wire [127:0] rdata0;
  wire [127:0] rdata1;

  ofe_sram_256x128 u_mem0 (
    .clk(clk),
    .ce(write0 || read0),
    .we(write0),
    .addr(write0 ? write_word : grant_address),
    .wdata(write_data),
    .rdata(rdata0)
  );

  ofe_sram_256x128 u_mem1 (
    .clk(clk),
    .ce(write1 || read1),
    .we(write1),
    .addr(write1 ? write_word : grant_address),
    .wdata(write_data),
    .rdata(rdata1)
  );

  reg [127:0] return_data0;
  reg [127:0] return_data1;

  always @(posedge clk) begin
    return_data0 <= rdata0;
    return_data1 <= rdata1;
  end

  wire [127:0] return_word = return_select ? return_data1 : return_data0;

  // buffer bookkeeping
  wire [3:0] finish;
  wire       release0 = &done0;
  wire       release1 = &done1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      full <= 2'b00;
      first_row <= 2'b00;
      done0 <= 4'd0;
      done1 <= 4'd0;
    end else begin
      if (write_enable && write_last) begin
        write_select <= !write_select;
        full[write_select] <= 1'b1;
        first_row[write_select] <= write_first;
      end
      if (release0) begin
        full[0] <= 1'b0;
        done0 <= 4'd0;
      end else begin
        done0 <= done0 | (finish & ~copy_select);
      end
      if (release1) begin
        full[1] <= 1'b0;
        done1 <= 4'd0;
      end else begin
        done1 <= done1 | (finish & copy_select);
      end
    end
  end

  // two walks per copy
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : copy
      localparam [7:0] BASE = 60 * k;

      reg         select;
      reg [5:0]   word;
      reg         second_walk;
      reg         pending;
      reg         out_valid;
      reg [127:0] out_data;
      reg         out_sof;
      reg         out_eol;

      wire granted = grant_valid && grant_index == k;
      wire last_word = word == 6'd59;
      wire buffer_full = select ? full[1] : full[0];
      wire buffer_done = select ? done1[k] : done0[k];
      wire loaded = return_valid && return_copy == k;

      assign request[k] = buffer_full && !buffer_done && !pending && !out_valid;
      assign finish[k] = granted && last_word && second_walk;
      assign copy_select[k] = select;
      assign copy_address[8 * k +: 8] = BASE + {2'b00, word};
      assign copy_first[k] = (select ? first_row[1] : first_row[0]) && !second_walk && word == 6'd0;
      assign copy_last[k] = last_word;

      always @(posedge clk) begin
        if (!rst_n) begin
          select <= 1'b0;
          word <= 6'd0;
          second_walk <= 1'b0;
          pending <= 1'b0;
          out_valid <= 1'b0;
        end else begin
          if (granted) begin
            word <= last_word ? 6'd0 : word + 6'd1;
            pending <= 1'b1;
          end
          if (granted && last_word)
            second_walk <= !second_walk;
          if (finish[k])
            select <= !select;
          if (loaded) begin
            pending <= 1'b0;
            out_valid <= 1'b1;
          end else if (prior_ready[k]) begin
            out_valid <= 1'b0;
          end
        end
      end

      wire out_clock;

      ofe_clock_gate u_out_gate (
        .clk(clk),
        .enable(loaded),
        .test_enable(scan_en),
        .gated_clk(out_clock)
      );

      always @(posedge out_clock) begin
        out_data <= return_word;
        out_sof <= return_sof;
        out_eol <= return_eol;
      end

      assign prior_data[128 * k +: 128] = out_data;
      assign prior_valid[k] = out_valid;
      assign prior_sof[k] = out_sof;
      assign prior_eol[k] = out_eol;
    end
  endgenerate

endmodule
