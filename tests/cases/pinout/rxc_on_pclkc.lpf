LOCATE COMP "rgmii_rxc" SITE "A13";  # PCLKC0_0, complement side
LOCATE COMP "rgmii_rx_ctl" SITE "A12";
