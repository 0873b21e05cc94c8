// One slot's operator: exact SUM or COUNT with overflow detection, or the MIN or MAX comparison.
module lane_alu (
  input  logic [71:0] written,       // value of the update in S5, for a back-to-back update
  input  logic [71:0] other,         // old value from the RAM data or a write-behind copy
  input  logic        back_to_back,  // old value is written, else other
  input  logic [71:0] old_value,     // the chosen old value, kept by MIN and MAX
  input  logic [71:0] operand,       // contribution gated by pass, inverted for MIN and MAX
  input  logic        extreme,       // MIN or MAX
  input  logic        carry,         // COUNT adds one, the comparison completes the negation
  input  logic        minimum,
  output logic [71:0] result,        // sum, or the old value for MIN and MAX
  output logic        overflow,      // sum outside [-2^71, 2^71 - 1]
  output logic        take_new       // MIN or MAX keeps the contribution
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [73:0] total;                // bit 73 only pads the chain to whole cells
  /* verilator lint_on UNUSEDSIGNAL */

  // Each chain LUT selects the old value and adds the operand (INIT 0x636C
  // over written, operand, back_to_back, other), so the select costs no LUT
  // level in front of the carry. The late other takes the fast D input.
  // Every value is sign-extended to 74 bits.
  lane_chain #(
    .WIDTH(74),
    .INIT (16'h636C)
  ) chain (
    .a       ({{2{written[71]}}, written}),
    .b       ({{2{operand[71]}}, operand}),
    .c       ({74{back_to_back}}),
    .d       ({{2{other[71]}}, other}),
    .carry_in(carry),
    .sum     (total)
  );

  // For MIN and MAX, total[72] is set when the old value is below the contribution.
  assign overflow = total[72] ^ total[71];
  assign take_new = minimum ^ total[72];
  assign result   = extreme ? old_value : total[71:0];

endmodule
