IOBUF PORT "program_n" OPENDRAIN=OFF;
