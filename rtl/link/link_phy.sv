// Link input gearing: eight delayed data pairs into IDDRX2F on the forwarded edge clock.
module link_phy (
  input  logic        pin_clock,
  input  logic [7:0]  pin_data,

  input  logic        eclk_stop,         // from ctrl_clk, ECLKSYNCB synchronizes it
  input  logic        divider_reset,     // from ctrl_clk, asynchronous
  output logic        link_clk,

  input  logic        gearing_reset,     // asynchronous, released on link_clk
  input  logic [7:0]  delay_move,
  input  logic        delay_load_n,
  output logic [31:0] raw                // bit 4p+k is pair p, k-th in time
);

  logic eclk;

  // CLOCKS
  ECLKSYNCB edge_sync (
    .ECLKI(pin_clock),
    .STOP (eclk_stop),
    .ECLKO(eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI   (eclk),
    .RST    (divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (link_clk)
  );

  // DATA PAIRS
  // Bit slip is done in the fabric, so ALIGNWD stays low. Training loads
  // tap 0 and only ever adds delay, so DIRECTION stays low.
  for (genvar p = 0; p < 8; p++) begin : pair
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A        (pin_data[p]),
      .LOADN    (delay_load_n),
      .MOVE     (delay_move[p]),
      .DIRECTION(1'b0),
      .Z        (delayed),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG    ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX2F gearing (
      .D      (delayed),
      .SCLK   (link_clk),
      .ECLK   (eclk),
      .RST    (gearing_reset),
      .ALIGNWD(1'b0),
      .Q0     (raw[4*p]),
      .Q1     (raw[4*p+1]),
      .Q2     (raw[4*p+2]),
      .Q3     (raw[4*p+3])
    );
  end

endmodule
