`timescale 1ns/1ps

module four_state_tb;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 pclk = ~pclk;
  always #3.2 rx_clk[0] = ~rx_clk[0];
  always #3.1997 rx_clk[1] = ~rx_clk[1];
  always #3.2003 rx_clk[2] = ~rx_clk[2];
  always #3.1995 rx_clk[3] = ~rx_clk[3];

  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [12:0] scan_out;

  // idle characters on every lane, bus idle, sink ready
  ipfb dut (
    .rx_clk0 (rx_clk[0]), .rx_rst_n0 (rx_rst_n[0]), .lane0_data (16'h0000), .lane0_ctrl (2'b01), .lane0_marker (1'b0),
    .rx_clk1 (rx_clk[1]), .rx_rst_n1 (rx_rst_n[1]), .lane1_data (16'h0000), .lane1_ctrl (2'b01), .lane1_marker (1'b0),
    .rx_clk2 (rx_clk[2]), .rx_rst_n2 (rx_rst_n[2]), .lane2_data (16'h0000), .lane2_ctrl (2'b01), .lane2_marker (1'b0),
    .rx_clk3 (rx_clk[3]), .rx_rst_n3 (rx_rst_n[3]), .lane3_data (16'h0000), .lane3_ctrl (2'b01), .lane3_marker (1'b0),
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser), .m_axis_tready (1'b1),
    .pclk (pclk), .presetn (presetn), .apb_paddr (12'h000), .apb_psel (1'b0), .apb_penable (1'b0),
    .apb_pwrite (1'b0), .apb_pwdata (32'h0), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr), .apb_irq (apb_irq),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (13'h0), .scan_out (scan_out)
  );

  // control outputs
  // each output is tested on its own, because a packed vector of the wrong width drops its top bits silently
  integer failures = 0;
  string view = "rtl";

  task automatic check_controls;
    string unknown;
    unknown = "";
    if ($isunknown(m_axis_tvalid)) unknown = {unknown, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) unknown = {unknown, " m_axis_tlast"};
    if ($isunknown(m_axis_tuser)) unknown = {unknown, " m_axis_tuser"};
    if ($isunknown(apb_pready)) unknown = {unknown, " apb_pready"};
    if ($isunknown(apb_pslverr)) unknown = {unknown, " apb_pslverr"};
    if ($isunknown(apb_irq)) unknown = {unknown, " apb_irq"};
    if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
    if (unknown != "") begin
      failures = failures + 1;
      if (failures < 5) $display("unknown at %0t:%s", $time, unknown);
    end
  endtask

  // reset held, then released
  // every synchronizer has passed the reset on by 100 ns, so the outputs must be known from there on
  integer cycle;

  initial begin
    void'($value$plusargs("view=%s", view));
    #100;
    while ($time < 200) begin
      @(negedge core_clk);
      check_controls();
    end

    core_rst_n = 1'b1;
    presetn = 1'b1;
    rx_rst_n = 4'hf;
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls();
    end

    if (failures == 0) $display("FOUR-STATE PASS (%s): no control output unknown from 100 ns into reset to 2000 core cycles after it", view);
    else $display("FOUR-STATE FAIL (%s): %0d cycles with an unknown control output", view, failures);
    $finish;
  end

endmodule
