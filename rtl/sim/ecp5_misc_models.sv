// Behavioural simulation models of the ECP5 PLL, the SDR and DDR I/O registers and the flash clock.
`ifdef SIMULATION
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off ZERODLY */

// TESTBENCH HOOKS
// A PLL whose VCO frequency (MHz, rounded) equals pll_hold_vco_mhz reports no lock
// while the hold is set, which lets a testbench reset the domains behind that PLL.
package ecp5_sim;
  int pll_hold_vco_mhz = 0;
  bit pll_hold = 1'b0;
endpackage

// EHXPLLL: outputs from the measured reference period, phase in VCO steps as the
// Trellis tools set it (CPHASE = DIV - 1 is no shift, FPHASE in eighths).
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOCK_EDGES = 64;         // stable reference edges before lock
  localparam int LOSS_PERIODS = 4;        // missing reference periods before unlock

  localparam int FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  realtime last_edge = 0.0;
  realtime reference_period = 0.0;
  realtime vco_period = 0.0;
  realtime epoch = 0.0;
  int      good_edges = 0;
  int      vco_mhz = 0;
  bit      measured = 1'b0;
  bit      started = 1'b0;
  bit      locked = 1'b0;
  bit      held;

  logic [3:0] phase_clock = '0;

  assign held = ecp5_sim::pll_hold && ecp5_sim::pll_hold_vco_mhz == vco_mhz;
  assign LOCK = locked && !held;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;

  // REFERENCE
  always @(posedge CLKI) begin
    realtime period;
    period = $realtime - last_edge;
    last_edge = $realtime;
    if (reference_period > 0.0 && period > reference_period * 0.995 && period < reference_period * 1.005) begin
      if (good_edges < LOCK_EDGES) good_edges++;
    end else begin
      good_edges = 0;
    end
    reference_period = period;
    if (good_edges == LOCK_EDGES && !measured) begin
      vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      vco_mhz = $rtoi(1000.0 / vco_period + 0.5);
      measured = 1'b1;
    end
  end

  // LOCK
  always begin
    #(20.0);
    if (RST || STDBY) begin
      locked = 1'b0;
    end else if (measured && ($realtime - last_edge) > LOSS_PERIODS * reference_period) begin
      locked = 1'b0;
      good_edges = 0;
    end else if (measured && good_edges == LOCK_EDGES) begin
      if (!started) epoch = $realtime;
      started = 1'b1;
      locked = 1'b1;
    end
  end

  // OUTPUTS
  // Outputs keep running without the reference once started, as a free-running
  // VCO would, so the logic behind the PLL sees the lock loss on its own clock.
  // ENCLKOx is not modelled; the ENABLE parameters select the outputs.
  function automatic realtime shift(input int divider, input int cphase, input int fphase);
    realtime steps;
    steps = (cphase - (divider - 1)) + fphase / 8.0;
    if (steps < 0.0) steps = steps + divider;
    return steps * vco_period;
  endfunction

  task automatic generate_output(input int index, input int divider, input int cphase, input int fphase);
    realtime next;
    realtime high_time;
    longint  cycle;
    wait (started);
    cycle = 0;
    high_time = divider * vco_period / 2.0;
    forever begin
      next = epoch + shift(divider, cphase, fphase) + cycle * divider * vco_period;
      if (next > $realtime) #(next - $realtime);
      phase_clock[index] = !(RST || STDBY);
      #(high_time);
      phase_clock[index] = 1'b0;
      cycle++;
    end
  endtask

  initial if (CLKOP_ENABLE == "ENABLED") generate_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
  initial if (CLKOS_ENABLE == "ENABLED") generate_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
  initial if (CLKOS2_ENABLE == "ENABLED") generate_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  initial if (CLKOS3_ENABLE == "ENABLED") generate_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

  assign CLKOP  = phase_clock[0];
  assign CLKOS  = phase_clock[1];
  assign CLKOS2 = phase_clock[2];
  assign CLKOS3 = phase_clock[3];
  assign CLKINTFB = CLKOP;
endmodule

// ODDRX1F: D0 is driven in the high half of SCLK and D1 in the low half, both taken at the rising edge.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first = 1'b0;
  logic second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;
endmodule

// IDDRX1F: Q0 taken at a rising edge and Q1 at the falling edge after it, both presented at the next rising edge.
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rising = 1'b0;
  logic falling = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising <= 1'b0;
      Q0     <= 1'b0;
      Q1     <= 1'b0;
    end else begin
      rising <= D;
      Q0     <= rising;
      Q1     <= falling;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) falling <= 1'b0;
    else     falling <= D;
  end
endmodule

// I/O REGISTERS
// xFS1P3BX has an asynchronous preset (PD), xFS1P3DX an asynchronous clear (CD); SP enables the clock.
module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule

module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

module IFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule

module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

// USRMCLK: the configuration flash clock pin, visible to a testbench as flash_clock.
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);
  logic flash_clock;
  assign flash_clock = USRMCLKTS ? 1'b1 : USRMCLKI;
endmodule

// I/O BUFFERS
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module OB (
  input  logic I,
  output logic O
);
  assign O = I;
endmodule

module OBZ (
  input  logic I,
  input  logic T,
  output wire  O
);
  assign O = T ? 1'bz : I;
endmodule

module IB (
  input  logic I,
  output logic O
);
  assign O = I;
endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
`endif
