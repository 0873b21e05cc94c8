# CONFIGURATION
# The user design owns the master SPI balls once configuration is done.
SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE;

# OSCILLATOR, BANK 6
LOCATE COMP "osc_clk" SITE "W2";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_clk" 50 MHZ;

# LINK 0, BANK 7
LOCATE COMP "link0_clk" SITE "N6";
IOBUF PORT "link0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link0_clk" 250 MHZ;
LOCATE COMP "link0_data[0]" SITE "K4";
LOCATE COMP "link0_data[1]" SITE "K5";
LOCATE COMP "link0_data[2]" SITE "M6";
LOCATE COMP "link0_data[3]" SITE "J6";
LOCATE COMP "link0_data[4]" SITE "H4";
LOCATE COMP "link0_data[5]" SITE "F5";
LOCATE COMP "link0_data[6]" SITE "H5";
LOCATE COMP "link0_data[7]" SITE "E4";
IOBUF PORT "link0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link0_ready" SITE "F2";
IOBUF PORT "link0_ready" IO_TYPE=LVDS;

# LINK 1, BANK 6
LOCATE COMP "link1_clk" SITE "H2";
IOBUF PORT "link1_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link1_clk" 250 MHZ;
LOCATE COMP "link1_data[0]" SITE "H3";
LOCATE COMP "link1_data[1]" SITE "K2";
LOCATE COMP "link1_data[2]" SITE "K3";
LOCATE COMP "link1_data[3]" SITE "L2";
LOCATE COMP "link1_data[4]" SITE "K1";
LOCATE COMP "link1_data[5]" SITE "N1";
LOCATE COMP "link1_data[6]" SITE "N3";
LOCATE COMP "link1_data[7]" SITE "P6";
IOBUF PORT "link1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link1_ready" SITE "P4";
IOBUF PORT "link1_ready" IO_TYPE=LVDS;

# LINK 2, BANK 2
LOCATE COMP "link2_clk" SITE "N21";
IOBUF PORT "link2_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link2_clk" 250 MHZ;
LOCATE COMP "link2_data[0]" SITE "K23";
LOCATE COMP "link2_data[1]" SITE "K22";
LOCATE COMP "link2_data[2]" SITE "M21";
LOCATE COMP "link2_data[3]" SITE "J21";
LOCATE COMP "link2_data[4]" SITE "H23";
LOCATE COMP "link2_data[5]" SITE "F22";
LOCATE COMP "link2_data[6]" SITE "H22";
LOCATE COMP "link2_data[7]" SITE "E23";
IOBUF PORT "link2_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link2_ready" SITE "F25";
IOBUF PORT "link2_ready" IO_TYPE=LVDS;

# LINK 3, BANK 3
LOCATE COMP "link3_clk" SITE "H25";
IOBUF PORT "link3_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link3_clk" 250 MHZ;
LOCATE COMP "link3_data[0]" SITE "H24";
LOCATE COMP "link3_data[1]" SITE "K25";
LOCATE COMP "link3_data[2]" SITE "K24";
LOCATE COMP "link3_data[3]" SITE "L25";
LOCATE COMP "link3_data[4]" SITE "K26";
LOCATE COMP "link3_data[5]" SITE "N26";
LOCATE COMP "link3_data[6]" SITE "N24";
LOCATE COMP "link3_data[7]" SITE "P21";
IOBUF PORT "link3_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link3_ready" SITE "P23";
IOBUF PORT "link3_ready" IO_TYPE=LVDS;

# SDRAM ADDRESS AND COMMAND, BANK 0
LOCATE COMP "sdram_a[0]" SITE "A2";
LOCATE COMP "sdram_a[1]" SITE "A3";
LOCATE COMP "sdram_a[2]" SITE "B4";
LOCATE COMP "sdram_a[3]" SITE "A4";
LOCATE COMP "sdram_a[4]" SITE "D5";
LOCATE COMP "sdram_a[5]" SITE "C5";
LOCATE COMP "sdram_a[6]" SITE "E6";
LOCATE COMP "sdram_a[7]" SITE "D6";
LOCATE COMP "sdram_a[8]" SITE "C6";
LOCATE COMP "sdram_a[9]" SITE "B6";
LOCATE COMP "sdram_a[10]" SITE "A5";
LOCATE COMP "sdram_a[11]" SITE "A6";
LOCATE COMP "sdram_a[12]" SITE "A8";
LOCATE COMP "sdram_cs_n" SITE "A9";
LOCATE COMP "sdram_ras_n" SITE "B8";
LOCATE COMP "sdram_cas_n" SITE "C8";
LOCATE COMP "sdram_we_n" SITE "E8";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM CLOCK, BANK AND DATA, BANK 1
LOCATE COMP "sdram_ba[0]" SITE "E13";
LOCATE COMP "sdram_ba[1]" SITE "E14";
LOCATE COMP "sdram_cke" SITE "D13";
LOCATE COMP "sdram_dq[0]" SITE "D14";
LOCATE COMP "sdram_dq[1]" SITE "C13";
LOCATE COMP "sdram_dq[2]" SITE "C14";
LOCATE COMP "sdram_dq[3]" SITE "B13";
LOCATE COMP "sdram_dq[4]" SITE "B14";
LOCATE COMP "sdram_dq[5]" SITE "A14";
LOCATE COMP "sdram_dq[6]" SITE "A15";
LOCATE COMP "sdram_dq[7]" SITE "D16";
LOCATE COMP "sdram_dqm[0]" SITE "E16";
LOCATE COMP "sdram_dq[8]" SITE "B16";
LOCATE COMP "sdram_dq[9]" SITE "C16";
LOCATE COMP "sdram_dq[10]" SITE "A16";
LOCATE COMP "sdram_dq[11]" SITE "A17";
LOCATE COMP "sdram_dq[12]" SITE "B17";
LOCATE COMP "sdram_dq[13]" SITE "C17";
LOCATE COMP "sdram_dq[14]" SITE "D17";
LOCATE COMP "sdram_dq[15]" SITE "E17";
LOCATE COMP "sdram_dqm[1]" SITE "C18";
LOCATE COMP "sdram_ck" SITE "D18";
LOCATE COMP "sdram_dq[16]" SITE "E19";
LOCATE COMP "sdram_dq[17]" SITE "D19";
LOCATE COMP "sdram_dq[18]" SITE "C19";
LOCATE COMP "sdram_dq[19]" SITE "B19";
LOCATE COMP "sdram_dq[20]" SITE "A18";
LOCATE COMP "sdram_dq[21]" SITE "A19";
LOCATE COMP "sdram_dq[22]" SITE "A21";
LOCATE COMP "sdram_dq[23]" SITE "A22";
LOCATE COMP "sdram_dqm[2]" SITE "B21";
LOCATE COMP "sdram_dq[24]" SITE "C21";
LOCATE COMP "sdram_dq[25]" SITE "D21";
LOCATE COMP "sdram_dq[26]" SITE "E21";
LOCATE COMP "sdram_dq[27]" SITE "C22";
LOCATE COMP "sdram_dq[28]" SITE "D22";
LOCATE COMP "sdram_dq[29]" SITE "A23";
LOCATE COMP "sdram_dq[30]" SITE "B23";
LOCATE COMP "sdram_dq[31]" SITE "A24";
LOCATE COMP "sdram_dqm[3]" SITE "A25";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ck" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# RGMII AND MDIO, BANK 0
LOCATE COMP "phy_mdc" SITE "D9";
LOCATE COMP "phy_mdio" SITE "C9";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;

LOCATE COMP "rgmii_txd[2]" SITE "E10";
LOCATE COMP "rgmii_txd[3]" SITE "D10";
LOCATE COMP "rgmii_txd[0]" SITE "C10";
LOCATE COMP "rgmii_txd[1]" SITE "B10";
LOCATE COMP "rgmii_txc" SITE "A10";
LOCATE COMP "rgmii_tx_ctl" SITE "A11";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "rgmii_rxd[2]" SITE "C11";
LOCATE COMP "rgmii_rxd[3]" SITE "B11";
LOCATE COMP "rgmii_rxd[0]" SITE "E11";
LOCATE COMP "rgmii_rxd[1]" SITE "D11";
LOCATE COMP "rgmii_rxc" SITE "A12";
LOCATE COMP "rgmii_rx_ctl" SITE "A13";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# PHY CONTROL, LEDS AND REBOOT, BANK 4
LOCATE COMP "phy_reset_n" SITE "AA22";
LOCATE COMP "phy_int_n" SITE "AA23";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

LOCATE COMP "led[0]" SITE "AB24";
LOCATE COMP "led[1]" SITE "AA24";
LOCATE COMP "led[2]" SITE "AB25";
LOCATE COMP "led[3]" SITE "AA25";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "program_n" SITE "AE25";
IOBUF PORT "program_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON DRIVE=4 SLEWRATE=SLOW;

# CONFIGURATION FLASH, BANK 8
LOCATE COMP "flash_cs_n" SITE "AA2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";
LOCATE COMP "flash_wp_n" SITE "AF2";
LOCATE COMP "flash_hold_n" SITE "AE1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
