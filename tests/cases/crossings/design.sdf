(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT rgmii_rxc\$tr_io/O \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKI (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[0\]\$tr_io\$IOL/CLK (1400:1400:1400) (1400:1400:1400))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO receive.rx_data_TRELLIS_FF_Q/CLK (1400:1400:1400) (1400:1400:1400))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io\$IOL/RXDATA0 receive.rx_data_TRELLIS_FF_Q/M (400:400:400) (400:400:400))
        (INTERCONNECT fifo.write_gray_TRELLIS_FF_Q/Q fifo.write_sync.stage_TRELLIS_FF_Q/M (420:460:500) (420:460:500))
        (INTERCONNECT handshake.held_TRELLIS_FF_Q/Q handshake.q_TRELLIS_FF_Q_DI_LUT4_Z/A (250:280:300) (250:280:300))
        (INTERCONNECT handshake.q_TRELLIS_FF_Q/Q handshake.q_TRELLIS_FF_Q_DI_LUT4_Z/B (150:180:200) (150:180:200))
        (INTERCONNECT handshake.q_TRELLIS_FF_Q_DI_LUT4_Z/F handshake.q_TRELLIS_FF_Q/DI (150:180:200) (150:180:200))
        (INTERCONNECT stray.flag_TRELLIS_FF_Q/Q stray.seen_TRELLIS_FF_Q/M (500:550:600) (500:550:600))
        (INTERCONNECT local.count_TRELLIS_FF_Q/Q local.next_TRELLIS_FF_Q/M (250:280:300) (250:280:300))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii_rxc\$tr_io)
    (DELAY
      (ABSOLUTE
        (IOPATH B O (900:950:1000) (900:950:1000))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (350:380:400) (350:380:400))
      )
    )
    )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE rgmii_rxd\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE handshake.q_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (180:190:200) (180:190:200))
        (IOPATH B F (130:140:150) (130:140:150))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE receive.rx_data_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.write_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.write_sync.stage_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE handshake.held_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE handshake.q_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE stray.flag_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE stray.seen_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE local.count_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE local.next_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (215:241:268))
    )
    )
)
