LOCATE COMP "osc_clk" SITE "W2";
