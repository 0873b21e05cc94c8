// Rescale and expression unit: a chain of six multiply stages and the slot contributions of each row.
module expr_unit
  import desc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t                    desc,            // quasi-static, and only part of it is used here
  /* verilator lint_on UNUSEDSIGNAL */

  // ROWS
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [63:0]              in_key,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COLUMNS-1:0][71:0] in_column,       // sign-extended from bit 64
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     in_end,

  // CONTRIBUTIONS
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [63:0]              out_key,
  output logic [SLOTS-1:0][71:0]   out_contribution,
  output logic [SLOTS-1:0]         out_mark,
  output logic                     out_end
);

  // Step 0 is the cycle that accepts a row. Stage s registers its operands at
  // the end of step 2s, multiplies in step 2s+1 and adds up its product in
  // step 2s+2, where stage s+1 takes it as its operand. Step 13 loads the
  // outputs. A column waits for its stage or slot, and a product for its
  // slot, in a lane of its own.
  //
  // A lane is a 16-entry distributed RAM written on every advance at the
  // shared write pointer and read its delay behind it, so all lanes stall
  // with the pipeline and need no valid bits. A slot lane's delay follows the
  // descriptor, which must not change while a row is in flight.
  localparam int LAST_STEP = 2*STAGES + 1;

  logic advance;

  // Neither port transfers while the unit is in reset.
  assign advance  = !out_valid || out_ready;
  assign in_ready = advance && !reset;

  // Every read pointer is registered from the next write pointer, so the
  // wide fan-out to the lanes starts at a flip-flop.
  logic [3:0] write_pointer;
  logic [3:0] write_next;

  assign write_next = reset ? 4'd0 : write_pointer + 4'(advance);

  always_ff @(posedge clk) write_pointer <= write_next;

  // VALID AND END
  logic [LAST_STEP:0] valid_pipe;
  logic [LAST_STEP:0] end_pipe;

  // The end flag is reset with valid, so no handshake output is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      end_pipe   <= '0;
    end else if (advance) begin
      valid_pipe <= {valid_pipe[LAST_STEP-1:0], in_valid};
      end_pipe   <= {end_pipe[LAST_STEP-1:0], in_end};
    end
  end

  assign out_valid = valid_pipe[LAST_STEP] && !reset;
  assign out_end   = end_pipe[LAST_STEP];

  // COLUMNS
  logic [COLUMNS-1:0] column_narrow;                // fits 19 bits signed

  for (genvar j = 0; j < COLUMNS; j++) begin : column_view
    assign column_narrow[j] = &in_column[j][64:18] || !(|in_column[j][64:18]);
  end

  // PRODUCTS
  // product[s] is valid in step 2s+2 only. finished[s] holds it and
  // product_mark[s] is known in step 2s+3.
  logic [STAGES-1:0][71:0] product;
  logic [STAGES-1:0][71:0] finished;
  logic [STAGES-1:0]       product_mark;

  always_ff @(posedge clk) begin
    if (advance) finished <= product;
  end

  // MULTIPLY STAGES
  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int DELAY = 2*s;                   // from step 0 to the operand step

    // configuration, registered from the descriptor
    stage_t             config_stage;
    logic               enable;
    logic               use_column;               // a is column cs
    logic               use_product;              // a is product p[s-1]
    logic [COLUMNS-1:0] b_pick;
    logic               b_constant_only;
    logic               subtract;
    logic [19:0]        factor_constant;

    assign config_stage = desc.stage[s];

    always_ff @(posedge clk) begin
      enable          <= config_stage.enable;
      use_column      <= config_stage.enable && config_stage.a_source == 4'(s);
      use_product     <= s > 0 && config_stage.enable && config_stage.a_source == SOURCE_PRODUCT + 4'(s - 1);
      b_constant_only <= config_stage.b_kind == FACTOR_CONSTANT;
      subtract        <= config_stage.b_kind == FACTOR_MINUS;
      factor_constant <= config_stage.b_kind == FACTOR_COLUMN ? '0 : 20'($signed(config_stage.b_constant));
      for (int j = 0; j < COLUMNS; j++)
        b_pick[j] <= config_stage.b_kind != FACTOR_CONSTANT && config_stage.b_column == 3'(j);
    end

    // Step 0: factor b on 20 bits. The column enters only when it fits 19
    // bits, because any column outside that puts b out of its 18-bit range
    // whatever the constant.
    logic [COLUMNS-1:0][18:0] factor_term;
    logic [18:0]              factor_column;
    logic                     factor_narrow;
    logic [19:0]              factor_addend;
    logic [19:0]              factor;
    logic [18:0]              factor_in;          // fits flag and b

    for (genvar j = 0; j < COLUMNS; j++) begin : factor_pick
      assign factor_term[j] = in_column[j][18:0] & {19{b_pick[j]}};
    end

    always_comb begin
      factor_column = '0;
      factor_narrow = b_constant_only;
      for (int j = 0; j < COLUMNS; j++) begin
        factor_column |= factor_term[j];
        factor_narrow |= column_narrow[j] && b_pick[j];
      end
    end

    assign factor_addend = 20'($signed(factor_column)) ^ {20{subtract}};

    // one adder for both signs, the extra low bit carries the 1 of the negation
    assign factor    = 20'(({factor_constant, 1'b1} + {factor_addend, subtract}) >> 1);
    assign factor_in = {factor_narrow && (&factor[19:17] || !(|factor[19:17])), factor[17:0]};

    // Column cs and factor b as they reach the operand step. Two steps are
    // cheaper in flip-flops, longer waits share one lane.
    logic [64:0] column_waiting;
    logic [18:0] b_waiting;

    if (DELAY == 0) begin : direct
      assign column_waiting = in_column[s][64:0];
      assign b_waiting      = factor_in;
    end else if (DELAY <= 2) begin : registered
      logic [DELAY-1:0][83:0] carry;

      always_ff @(posedge clk) begin
        if (advance) begin
          carry[0] <= {factor_in, in_column[s][64:0]};
          for (int k = 1; k < DELAY; k++)
            carry[k] <= carry[k-1];
        end
      end

      assign {b_waiting, column_waiting} = carry[DELAY-1];
    end else begin : lane
      logic [83:0] store [16];
      logic [3:0]  read_pointer;

      always_ff @(posedge clk) begin
        if (advance) store[write_pointer] <= {factor_in, in_column[s][64:0]};
        read_pointer <= write_next - 4'(DELAY);
      end

      assign {b_waiting, column_waiting} = store[read_pointer];
    end

    // Operand step. A disabled stage takes no operand, so its product is zero
    // and unmarked. The mark of the product finished in this step is not known
    // yet and joins in the multiply step.
    logic [71:0] a;
    logic [17:0] b;
    logic        operand_mark;
    logic [71:0] previous_product;
    logic        fresh_mark;

    if (s == 0) begin : first_operand
      assign previous_product = '0;
      assign fresh_mark       = 1'b0;
    end else begin : chained_operand
      assign previous_product = product[s-1];
      assign fresh_mark       = use_product && product_mark[s-1];
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        if (use_product)
          a <= previous_product;
        else if (use_column)
          a <= 72'($signed(column_waiting));
        else
          a <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        b            <= b_waiting[17:0];
        operand_mark <= enable && !b_waiting[18];
      end
    end

    // Multiply step, four 18 by 18 products. The partial products are
    // registered straight out of the multipliers, whose routing in and out
    // takes most of the cycle. The previous stage's mark arrives here.
    logic [35:0] partial_0;
    logic [35:0] partial_1;
    logic [35:0] partial_2;
    logic [35:0] partial_3;
    logic        multiply_mark;

    always_ff @(posedge clk) begin
      if (advance) begin
        partial_0     <= 36'($signed({1'b0, a[17:0]})  * $signed(b));
        partial_1     <= 36'($signed({1'b0, a[35:18]}) * $signed(b));
        partial_2     <= 36'($signed({1'b0, a[53:36]}) * $signed(b));
        partial_3     <= $signed(a[71:54]) * $signed(b);
        multiply_mark <= operand_mark || fresh_mark;
      end
    end

    // Finishing step. The low bits of each pair of partials pass through, so
    // the adders are 37, 36 and 54 bits wide and only two deep. The range
    // check of the product (bits 89 to 71 all equal) is split: groups of four
    // bits are reduced here and registered, and the rest is done in the next
    // step, which is when the next stage's multiply step first needs the mark.
    logic [54:0] low;
    logic [53:0] high;
    logic [89:0] full;
    logic [19:0] top;                             // bit 89 twice, to make whole groups
    logic [4:0]  top_ones;
    logic [4:0]  top_zeros;
    logic        finished_mark;

    assign low[17:0]   = partial_0[17:0];
    assign low[54:18]  = 37'($signed(partial_0[35:18])) + 37'($signed(partial_1));
    assign high[17:0]  = partial_2[17:0];
    assign high[53:18] = 36'($signed(partial_2[35:18])) + partial_3;
    assign full[35:0]  = low[35:0];
    assign full[89:36] = 54'($signed(low[54:36])) + high;
    assign product[s]  = full[71:0];

    assign top = {full[89], full[89:71]};

    always_ff @(posedge clk) begin
      if (advance) begin
        for (int g = 0; g < 5; g++) begin
          top_ones[g]  <= &top[4*g +: 4];
          top_zeros[g] <= !(|top[4*g +: 4]);
        end
        finished_mark <= multiply_mark;
      end
    end

    assign product_mark[s] = finished_mark || !(&top_ones || &top_zeros);
  end

  // KEY
  logic [63:0] key_lane [16];
  logic [3:0]  key_read;

  always_ff @(posedge clk) begin
    if (advance) key_lane[write_pointer] <= in_key;
    key_read <= write_next - 4'(LAST_STEP);
  end

  always_ff @(posedge clk) begin
    if (advance) out_key <= key_lane[key_read];
  end

  // SLOTS
  // Slot t's lane is written in step 0 with column ct, or in step 2t+3 with
  // product p[t], and read in step 13. The last product is taken at the
  // output instead. Its mark waits in flip-flops.
  for (genvar t = 0; t < SLOTS; t++) begin : slot
    localparam int PRODUCT_DELAY = LAST_STEP - 2*t - 3;

    slot_t config_slot;
    logic  picks;
    logic  source_column;
    logic  source_product;
    logic  count;

    assign config_slot = desc.slot[t];
    assign picks       = config_slot.operation == OPERATION_SUM || config_slot.operation == OPERATION_MIN
                         || config_slot.operation == OPERATION_MAX;

    always_ff @(posedge clk) begin
      count          <= config_slot.operation == OPERATION_COUNT;
      source_column  <= picks && config_slot.source == 4'(t);
      source_product <= picks && config_slot.source == SOURCE_PRODUCT + 4'(t);
    end

    logic [71:0] value;
    logic        marked;

    if (PRODUCT_DELAY == 0) begin : last
      logic [64:0] lane [16];
      logic [3:0]  lane_read;

      always_ff @(posedge clk) begin
        if (advance) lane[write_pointer] <= in_column[t][64:0];
        lane_read <= write_next - 4'(LAST_STEP);
      end

      assign value  = source_product ? finished[t] : 72'($signed(lane[lane_read]));
      assign marked = source_product && product_mark[t];
    end else begin : waiting
      logic [71:0]              lane [16];
      logic [71:0]              lane_write;
      logic [3:0]               lane_read;
      logic [PRODUCT_DELAY-1:0] mark_carry;

      assign lane_write = source_product ? finished[t] : in_column[t];

      always_ff @(posedge clk) begin
        lane_read <= write_next - (source_product ? 4'(PRODUCT_DELAY) : 4'(LAST_STEP));
        if (advance) begin
          lane[write_pointer] <= lane_write;
          mark_carry[0]       <= product_mark[t];
          for (int k = 1; k < PRODUCT_DELAY; k++)
            mark_carry[k] <= mark_carry[k-1];
        end
      end

      assign value  = lane[lane_read];
      assign marked = source_product && mark_carry[PRODUCT_DELAY-1];
    end

    // A marked contribution is zero. The zero and the COUNT one are loaded
    // as a reset of the output register, so the value needs no gate.
    logic keep;

    assign keep = source_column || (source_product && !marked);

    always_ff @(posedge clk) begin
      if (advance) begin
        out_mark[t] <= marked;
        if (keep)
          out_contribution[t] <= value;
        else
          out_contribution[t] <= 72'(count);
      end
    end
  end

endmodule
