LOCATE COMP "link3_clk" SITE "H26";  # PCLKC3_0
