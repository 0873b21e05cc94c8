FREQUENCY PORT "link2_clk" 125 MHZ;
