// RGMII transmit: ODDRX1F on every data and control ball, TXC from the 90 degree clock.
module rgmii_tx (
  input  logic       eth_tx_clk,
  input  logic       eth_tx_clk_90,
  input  logic [7:0] tx_data,
  input  logic       tx_valid,    // TX_EN
  input  logic       tx_error,    // TX_ER

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // OUTPUT REGISTERS
  // D0 leaves in the first half of the cycle, so the low nibble goes first.
  for (genvar i = 0; i < 4; i++) begin : data_bit
    ODDRX1F data_ddr (
      .SCLK(eth_tx_clk),
      .RST (1'b0),
      .D0  (tx_data[i]),
      .D1  (tx_data[i+4]),
      .Q   (rgmii_txd[i])
    );
  end

  ODDRX1F control_ddr (
    .SCLK(eth_tx_clk),
    .RST (1'b0),
    .D0  (tx_valid),
    .D1  (tx_valid ^ tx_error),
    .Q   (rgmii_tx_ctl)
  );

  // FORWARDED CLOCK
  // Same cell on the shifted clock, so TXC keeps the data's output delay
  // and its edges sit 2 ns into each half period.
  ODDRX1F clock_ddr (
    .SCLK(eth_tx_clk_90),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (rgmii_txc)
  );

endmodule
