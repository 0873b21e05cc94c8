// Seeded shift-add hash of a 64-bit key, giving one 9-bit candidate index per bank.
module lane_hash (
  input  logic             clk,
  input  logic             advance,
  input  logic [1:0][63:0] seed,
  input  logic [63:0]      key,       // H1 register
  output logic [1:0][8:0]  index      // from the H3 register, valid with it
);

  // Only index bits [8:0] leave the hash, so each step keeps the low bits
  // that those depend on: all 64 through the first xor-shift, then 51, then
  // 37. The key and seed enter the first adder whole. Each adder is a carry
  // chain whose LUTs also form its operands: the seed XOR and inversion in
  // H1, the xor-shift by 14 in H3.
  localparam logic [15:0] ADD        = 16'h96AA;   // a + b, with c low and d high
  localparam logic [15:0] ADD_XNOR   = 16'h9669;   // ~(a ^ b) + (c ^ d)
  localparam logic [15:0] ADD_XOR    = 16'h6996;   // (a ^ b) + (c ^ d)
  localparam logic [15:0] ADD_XOR_CD = 16'hA55A;   // a + (c ^ d), b unused

  for (genvar b = 0; b < 2; b++) begin : bank
    logic [20:0] mixed_low;
    logic [63:0] step1;
    logic [50:0] step2;
    logic [50:0] step2_q;
    logic [50:0] partial3;
    logic [50:0] step3;
    logic [50:0] step3_q;
    logic [1:0]  step4_low;
    logic [36:0] partial5;

    // The top bit of each chain only pads it to whole cells, and only index
    // bits of step 5 are used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] step1_high;       // step 1 bits [64:21]
    logic [47:0] shift3_sum;       // step 2 plus step 2 << 3, bits [50:3]
    logic [43:0] step3_high;       // bits [51:8]
    logic [35:0] shift2_sum;       // step 4 plus step 4 << 2, bits [37:2]
    logic [33:0] step5_high;       // bits [37:4]
    logic [36:0] step5;
    /* verilator lint_on UNUSEDSIGNAL */

    // H1: step 1 = ~mixed + (mixed << 21), step 2 = step 1 ^ (step 1 >> 24)
    assign mixed_low = key[20:0] ^ seed[b][20:0];

    lane_chain #(.WIDTH(44), .INIT(ADD_XNOR)) add1 (
      .a       ({1'b0, key[63:21]}),
      .b       ({1'b0, seed[b][63:21]}),
      .c       ({1'b0, key[42:0]}),
      .d       ({1'b0, seed[b][42:0]}),
      .carry_in(1'b0),
      .sum     (step1_high)
    );

    assign step1 = {step1_high[42:0], ~mixed_low};
    assign step2 = step1[50:0] ^ {11'd0, step1[63:24]};

    always_ff @(posedge clk) begin
      if (advance) step2_q <= step2;
    end

    // H2: step 3 = step 2 + (step 2 << 3) + (step 2 << 8)
    lane_chain #(.WIDTH(48), .INIT(ADD)) add3 (
      .a       (step2_q[50:3]),
      .b       (step2_q[47:0]),
      .c       ('0),
      .d       ('1),
      .carry_in(1'b0),
      .sum     (shift3_sum)
    );

    assign partial3 = {shift3_sum, step2_q[2:0]};

    lane_chain #(.WIDTH(44), .INIT(ADD)) add8 (
      .a       ({1'b0, partial3[50:8]}),
      .b       ({1'b0, step2_q[42:0]}),
      .c       ('0),
      .d       ('1),
      .carry_in(1'b0),
      .sum     (step3_high)
    );

    assign step3 = {step3_high[42:0], partial3[7:0]};

    always_ff @(posedge clk) begin
      if (advance) step3_q <= step3;
    end

    // H3: step 4 = step 3 ^ (step 3 >> 14), step 5 = step 4 + (step 4 << 2)
    // + (step 4 << 4), index = step 5 [8:0] ^ step 5 [36:28]
    assign step4_low = step3_q[1:0] ^ step3_q[15:14];

    lane_chain #(.WIDTH(36), .INIT(ADD_XOR)) add2 (
      .a       ({1'b0, step3_q[36:2]}),
      .b       ({1'b0, step3_q[50:16]}),
      .c       ({1'b0, step3_q[34:0]}),
      .d       ({1'b0, step3_q[48:14]}),
      .carry_in(1'b0),
      .sum     (shift2_sum)
    );

    assign partial5 = {shift2_sum[34:0], step4_low};

    lane_chain #(.WIDTH(34), .INIT(ADD_XOR_CD)) add4 (
      .a       ({1'b0, partial5[36:4]}),
      .b       ('0),
      .c       ({1'b0, step3_q[32:0]}),
      .d       ({1'b0, step3_q[46:14]}),
      .carry_in(1'b0),
      .sum     (step5_high)
    );

    assign step5    = {step5_high[32:0], partial5[3:0]};
    assign index[b] = step5[8:0] ^ step5[36:28];
  end

endmodule
