LOCATE COMP "link4_clk" SITE "C4";
