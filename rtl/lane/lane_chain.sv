// Carry chain whose per-bit LUT takes four inputs, for adders with their operand logic folded in.
module lane_chain #(
  parameter int          WIDTH = 2,            // even
  parameter logic [15:0] INIT  = 16'h96AA      // propagate over {d, c, b, a}
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Bit i propagates when INIT[{d, c, b, a}] is set and otherwise generates
  // INIT[{b, a}], the cell's LUT2 term, which is the propagate function with
  // c and d low. That term must equal the bit of either addend whenever the
  // bit does not propagate. Synthesis does not fold operand logic into these
  // LUTs, which is why the cells are placed by hand.
`ifdef SYNTHESIS
  logic [WIDTH/2:0] carry;

  assign carry[0] = carry_in;

  for (genvar i = 0; i < WIDTH/2; i++) begin : pair
    CCU2C #(
      .INIT0    (INIT),
      .INIT1    (INIT),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) ccu (
      .CIN (carry[i]),
      .A0  (a[2*i]),   .B0(b[2*i]),   .C0(c[2*i]),   .D0(d[2*i]),
      .A1  (a[2*i+1]), .B1(b[2*i+1]), .C1(c[2*i+1]), .D1(d[2*i+1]),
      .S0  (sum[2*i]),
      .S1  (sum[2*i+1]),
      .COUT(carry[i+1])
    );
  end
`else
  always_comb begin
    logic carry;
    logic propagate;

    carry = carry_in;
    for (int i = 0; i < WIDTH; i++) begin
      propagate = INIT[{d[i], c[i], b[i], a[i]}];
      sum[i]    = propagate ^ carry;
      carry     = propagate ? carry : INIT[{2'b00, b[i], a[i]}];
    end
  end
`endif

endmodule

`ifdef SYNTHESIS
// The synthesis front end takes a cell's parameters only from a SystemVerilog
// declaration, and the vendor black-box file has none for CCU2C.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0,
  input  logic B0,
  input  logic C0,
  input  logic D0,
  input  logic A1,
  input  logic B1,
  input  logic C1,
  input  logic D1,
  output logic S0,
  output logic S1,
  output logic COUT
);
endmodule

(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
`endif
