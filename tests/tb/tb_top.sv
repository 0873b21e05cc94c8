// Top-level testbench: the card between four boards, an SDRAM and a host on its Ethernet port.
module tb_top;
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;

  // OSCILLATOR
  // 50 MHz, 25 ppm fast, independent of every board and of the PHY.
  localparam realtime OSC_HALF = 10.0 / (1.0 + 25.0e-6);

  logic osc_clk = 1'b0;

  initial begin
    #(3.3);
    forever #(OSC_HALF) osc_clk = ~osc_clk;
  end

  // PINS
  logic        link0_clk, link1_clk, link2_clk, link3_clk;
  logic [7:0]  link0_data, link1_data, link2_data, link3_data;
  logic        link0_ready, link1_ready, link2_ready, link3_ready;
  logic        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  logic [3:0]  sdram_dqm;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic        phy_int_n = 1'b1;
  logic [3:0]  led;
  logic        program_n;
  logic        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  logic        flash_miso = 1'b1;

  // CARD
  // The PHY reset pulse is cut from 10 ms to 10 us.
  chilkoot_top #(.PHY_RESET_CYCLES(500)) dut (
    .osc_clk     (osc_clk),
    .link0_clk   (link0_clk),
    .link0_data  (link0_data),
    .link0_ready (link0_ready),
    .link1_clk   (link1_clk),
    .link1_data  (link1_data),
    .link1_ready (link1_ready),
    .link2_clk   (link2_clk),
    .link2_data  (link2_data),
    .link2_ready (link2_ready),
    .link3_clk   (link3_clk),
    .link3_data  (link3_data),
    .link3_ready (link3_ready),
    .sdram_ck    (sdram_ck),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm),
    .rgmii_txc   (rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd   (rgmii_txd),
    .rgmii_rxc   (rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd   (rgmii_rxd),
    .phy_mdc     (phy_mdc),
    .phy_mdio    (phy_mdio),
    .phy_reset_n (phy_reset_n),
    .phy_int_n   (phy_int_n),
    .led         (led),
    .program_n   (program_n),
    .flash_cs_n  (flash_cs_n),
    .flash_mosi  (flash_mosi),
    .flash_miso  (flash_miso),
    .flash_wp_n  (flash_wp_n),
    .flash_hold_n(flash_hold_n)
  );

  // BOARDS
  link_board #(.LINK(0)) board0 (.clock(link0_clk), .data(link0_data), .ready(link0_ready), .clock_enable(clock_enable[0]));
  link_board #(.LINK(1)) board1 (.clock(link1_clk), .data(link1_data), .ready(link1_ready), .clock_enable(clock_enable[1]));
  link_board #(.LINK(2)) board2 (.clock(link2_clk), .data(link2_data), .ready(link2_ready), .clock_enable(clock_enable[2]));
  link_board #(.LINK(3)) board3 (.clock(link3_clk), .data(link3_data), .ready(link3_ready), .clock_enable(clock_enable[3]));

  // SDRAM
  sdram_model sdram (
    .ck   (sdram_ck),
    .cke  (sdram_cke),
    .cs_n (sdram_cs_n),
    .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n),
    .we_n (sdram_we_n),
    .ba   (sdram_ba),
    .a    (sdram_a),
    .dq   (sdram_dq),
    .dqm  (sdram_dqm)
  );

  // HOST
  host host (
    .phy_reset_n(phy_reset_n),
    .txc   (rgmii_txc),
    .tx_ctl(rgmii_tx_ctl),
    .txd   (rgmii_txd),
    .rxc   (rgmii_rxc),
    .rx_ctl(rgmii_rx_ctl),
    .rxd   (rgmii_rxd),
    .ready ({link3_ready, link2_ready, link1_ready, link0_ready})
  );

  // PIN CHECKS
  // No case asks for a reboot, so program_n must never be driven low.
  always @(program_n) if (program_n === 1'b0) error("program_n driven low, which reboots the FPGA");

  // No case uses the flash updater, so the configuration flash is never selected.
  always @(flash_cs_n) if (flash_cs_n === 1'b0) error("flash_cs_n driven low without a flash request");

  // PER-LINK RESETS IN SHARED DOMAINS
  // core_clk and sdram_clk keep running while one link resets, so a link's
  // reset there must change only on that domain's clock edge. A change at
  // any other time would reach logic that is not reset at an arbitrary
  // moment. The domain's own reset may still assert at any time.
  realtime core_edge, sdram_edge;

  always @(posedge dut.core_clk)  core_edge  = $realtime;
  always @(posedge dut.sdram_clk) sdram_edge = $realtime;

  always @(dut.lane_reset or dut.expression_reset or dut.parser_reset)
    if (!dut.core_reset && $realtime != core_edge)
      error("a link's core_clk reset changed between core_clk edges");

  always @(dut.spill_link_reset)
    if (!dut.sdram_reset && $realtime != sdram_edge)
      error("a link's sdram_clk reset changed between sdram_clk edges");

  // RUN
  string folder;

  initial begin
    if (!$value$plusargs("out=%s", folder)) folder = ".";
    run_log = $fopen({folder, "/events.log"}, "w");
    wait (host.script_done);
    #(1000.0);
    finish_run();
  end

  task automatic finish_run();
    int result;
    sdram.report();
    host.close_files();
    result = $fopen({folder, "/result.txt"}, "w");
    $fdisplay(result, "errors %0d", errors);
    $fdisplay(result, "sim_time_us %0.3f", $realtime / 1000.0);
    $fclose(result);
    $display("RUN %s errors %0d at %0.3f us", errors == 0 ? "CLEAN" : "FAILED", errors, $realtime / 1000.0);
    $fclose(run_log);
    run_log = 0;
    $finish;
  endtask

endmodule
