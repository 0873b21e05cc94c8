// Behavioural simulation models of the ECP5 I/O primitives used by the link receiver.
`ifdef SIMULATION
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

// DELAYF: 128 taps of 25 ps, moved on the falling edge of MOVE, DIRECTION 0 adds delay.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime TAP = 0.025;

  int unsigned tap = DEL_VALUE;
  logic        move_last = 1'b0;
  logic        value = 1'b0;

  assign Z = value;
  assign CFLAG = (DIRECTION == 1'b0) ? (tap == 127) : (tap == 0);

  always @(LOADN or MOVE) begin
    if (LOADN == 1'b0) begin
      tap = DEL_VALUE;
    end else if (move_last == 1'b1 && MOVE == 1'b0 && !CFLAG) begin
      if (DIRECTION == 1'b0) tap = tap + 1;
      else                   tap = tap - 1;
    end
    move_last = MOVE;
  end

  // Transport delay through a queue, because an intra-assignment delay
  // swallows pulses shorter than the delay in some simulators. The counts
  // wake the consumer, since a wait on the queue size alone is not
  // re-evaluated by every simulator.
  realtime     due [$];
  logic        level [$];
  int unsigned pushed = 0;
  int unsigned taken = 0;

  always @(A) begin
    due.push_back($realtime + tap * TAP);
    level.push_back(A);
    pushed++;
  end

  always begin
    wait (pushed != taken);
    taken++;
    if (due[0] > $realtime) #(due[0] - $realtime);
    value = level[0];
    void'(due.pop_front());
    void'(level.pop_front());
  end
endmodule

// ECLKSYNCB: edge clock gate, STOP taken on the falling edge so ECLKO never glitches.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  logic stopped = 1'b1;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;
endmodule

// CLKDIVF: divide by 2 only, ALIGNWD not modelled.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  logic divided = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) divided <= 1'b0;
    else     divided <= ~divided;
  end

  assign CDIVX = divided;
endmodule

// IDDRX2F: samples on both ECLK edges, Q0 is the earliest bit, ALIGNWD not modelled.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);
  logic       rising = 1'b0;
  logic [3:0] shift = '0;
  logic [3:0] parallel = '0;

  always @(posedge ECLK or posedge RST) begin
    if (RST) rising <= 1'b0;
    else     rising <= D;
  end

  // Two bits enter on each falling edge, half an ECLK period before the
  // SCLK edge that takes them, so the model has no same-time race.
  always @(negedge ECLK or posedge RST) begin
    if (RST) shift <= '0;
    else     shift <= {D, rising, shift[3:2]};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) parallel <= '0;
    else     parallel <= shift;
  end

  assign {Q3, Q2, Q1, Q0} = parallel;
endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
`endif
