LOCATE COMP "osc_clk" SITE "V3";  # bank 6, no PLL input
