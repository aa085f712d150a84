module ofe_reset_ctrl (
  input        clk,
  input        axil_clk,
  input        rst_n,
  input        axil_rst_n,
  input        test_mode,
  output [3:0] strip_rst_n,
  output [3:0] core_rst_n,
  output       axil_unit_rst_n
);

  wire core_synced;
  wire axil_synced;

  ofe_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_synced)
  );

  ofe_sync u_axil_sync (
    .clk(axil_clk),
    .d(axil_rst_n),
    .q(axil_synced)
  );

  // test mode drives the trees from the pins
  wire core_source = test_mode ? rst_n : core_synced;
  wire axil_source = test_mode ? axil_rst_n : axil_synced;

  // Every core reset is stretched to at least four cycles. The copies take
  // the reset two cycles after the top's relays, and a shorter pulse would
  // let an entry cross a link that one side has already cleared.
  reg [1:0] core_hold;

  always @(posedge clk) begin
    if (!core_source)
      core_hold <= 2'd3;
    else if (core_hold != 2'd0)
      core_hold <= core_hold - 2'd1;
  end

  // core tree
  reg       core_root;
  reg [3:0] strip_leaf;
  reg [3:0] core_leaf;

  always @(posedge clk) begin
    core_root <= core_source && core_hold == 2'd0;
    strip_leaf <= {4{core_root}};
    core_leaf <= {4{core_root}};
  end

  // register tree
  reg axil_root;
  reg axil_leaf;

  always @(posedge axil_clk) begin
    axil_root <= axil_source;
    axil_leaf <= axil_root;
  end

  assign strip_rst_n = strip_leaf;
  assign core_rst_n = core_leaf;
  assign axil_unit_rst_n = axil_leaf;

endmodule
