IOBUF PORT "led[0]" IO_TYPE=LVCMOS33
