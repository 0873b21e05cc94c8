// One slot's operator: exact SUM or COUNT with overflow detection, or the MIN or MAX comparison.
module lane_alu (
  input  logic [71:0] old_value,
  input  logic [71:0] contribution,
  input  logic        pass,          // contribution enters, else it counts as zero
  input  logic        extreme,       // MIN or MAX: subtract to compare
  input  logic        carry,         // COUNT adds one, the comparison completes the negation
  input  logic        minimum,
  output logic [71:0] result,        // sum, or the old value for MIN and MAX
  output logic        overflow,      // sum outside [-2^71, 2^71 - 1]
  output logic        take_new       // MIN or MAX keeps the contribution
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [73:0] total;                // bit 73 only pads the chain to whole cells
  /* verilator lint_on UNUSEDSIGNAL */

  // Each chain LUT adds the old value to the contribution gated by pass and
  // inverted by extreme (INIT 0x956A over old, contribution, pass, extreme),
  // so the operand needs no LUT of its own. Both operands are sign-extended
  // to 74 bits.
  lane_chain #(
    .WIDTH(74),
    .INIT (16'h956A)
  ) chain (
    .a       ({{2{old_value[71]}}, old_value}),
    .b       ({{2{contribution[71]}}, contribution}),
    .c       ({74{pass}}),
    .d       ({74{extreme}}),
    .carry_in(carry),
    .sum     (total)
  );

  // For MIN and MAX, total[72] is set when the old value is below the contribution.
  assign overflow = total[72] ^ total[71];
  assign take_new = minimum ^ total[72];
  assign result   = extreme ? old_value : total[71:0];

endmodule
