// RGMII receive: IDDRX1F on every data and control ball, one byte per RXC cycle.
module rgmii_rx (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic       eth_rx_clk,
  output logic [7:0] rx_data,
  output logic       rx_valid,    // RX_DV
  output logic       rx_error     // RX_ER
);

  logic [3:0] rising_nibble;
  logic [3:0] falling_nibble;
  logic       rising_control;
  logic       falling_control;

  assign eth_rx_clk = rgmii_rxc;

  // INPUT REGISTERS
  // Q0 is taken on the rising edge and Q1 on the falling edge after it, so
  // one output pair is one byte, low nibble first.
  for (genvar i = 0; i < 4; i++) begin : data_bit
    IDDRX1F data_ddr (
      .D   (rgmii_rxd[i]),
      .SCLK(eth_rx_clk),
      .RST (1'b0),
      .Q0  (rising_nibble[i]),
      .Q1  (falling_nibble[i])
    );
  end

  IDDRX1F control_ddr (
    .D   (rgmii_rx_ctl),
    .SCLK(eth_rx_clk),
    .RST (1'b0),
    .Q0  (rising_control),
    .Q1  (falling_control)
  );

  // BYTE STREAM
  // The falling-edge control bit carries RX_DV xor RX_ER.
  always_ff @(posedge eth_rx_clk) begin
    rx_data  <= {falling_nibble, rising_nibble};
    rx_valid <= rising_control;
    rx_error <= rising_control ^ falling_control;
  end

endmodule
