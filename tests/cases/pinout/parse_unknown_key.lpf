IOBUF PORT "led[0]" IO_STANDARD=LVCMOS33;
