IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;  # bank 6 runs at 2.5 V
