IOBUF PORT "link2_data[0]" DIFFRESISTOR=OFF;
