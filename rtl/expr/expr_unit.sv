// Rescale and expression unit: six chained multiply stages and the slot contributions of each row.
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
  // step 2s+2, where stage s+1 already takes it. Step 13 loads the output
  // registers. Every other value is picked once, in step 0 for a column or in
  // step 2s+3 from the registered product, and waits in a lane until it is
  // used.
  //
  // A lane is a 16-entry distributed RAM written on every advance at the
  // shared write pointer and read the lane's delay behind it, so all lanes
  // stall with the pipeline and need no valid bits of their own. The delay
  // follows the descriptor, which must not change while a row is in flight.
  localparam int LAST_STEP = 2*STAGES + 1;
  localparam int SLOT_STEP = LAST_STEP;

  logic advance;

  // Neither port transfers while the unit is in reset.
  assign advance  = !out_valid || out_ready;
  assign in_ready = advance && !reset;

  logic [3:0] write_pointer;

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (advance)
      write_pointer <= write_pointer + 4'd1;
  end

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
  logic [COLUMNS-1:0][71:0] column;
  logic [COLUMNS-1:0]       column_narrow;            // fits 20 bits signed

  for (genvar j = 0; j < COLUMNS; j++) begin : column_view
    assign column[j]        = {{7{in_column[j][64]}}, in_column[j][64:0]};
    assign column_narrow[j] = &in_column[j][64:19] || !(|in_column[j][64:19]);
  end

  function automatic logic [71:0] pick_column(input logic [COLUMNS*72-1:0] values,
                                              input logic [COLUMNS-1:0] pick);
    logic [71:0] result;
    result = '0;
    for (int j = 0; j < COLUMNS; j++)
      result |= values[72*j +: 72] & {72{pick[j]}};
    return result;
  endfunction

  // PRODUCTS
  // product[s] is valid in step 2s+2 only, and finished[s] and
  // product_mark[s] in step 2s+3. The lanes are written from the registered
  // product, because the adders and a lane's selection do not fit one step.
  // The marks are carried to the last step that reads them in mark_file,
  // entry [k][s] being registered at the end of step k.
  logic [STAGES-1:0][71:0]          product;
  logic [STAGES-1:0][71:0]          finished;
  logic [STAGES-1:0]                product_mark;
  logic [LAST_STEP-1:0][STAGES-1:0] mark_file;

  always_ff @(posedge clk) begin
    if (advance) finished <= product;
  end

  for (genvar s = 0; s < STAGES; s++) begin : mark_carry
    for (genvar k = 0; k < LAST_STEP; k++) begin : step
      if (k == 2*s + 3) begin : fresh
        always_ff @(posedge clk) if (advance) mark_file[k][s] <= product_mark[s];
      end else if (k > 2*s + 3) begin : held
        always_ff @(posedge clk) if (advance) mark_file[k][s] <= mark_file[k-1][s];
      end else begin : none
        assign mark_file[k][s] = 1'b0;
      end
    end
  end

  // MULTIPLY STAGES
  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int OPERAND_STEP = 2*s;

    // configuration, registered from the descriptor
    stage_t               config_stage;
    logic                 enable;
    logic [COLUMNS-1:0]   a_column;               // a is this column
    /* verilator lint_off UNUSEDSIGNAL */
    logic [STAGES-1:0]    a_product;              // a is this earlier product, never in stage 0
    /* verilator lint_on UNUSEDSIGNAL */
    logic [COLUMNS-1:0]   b_pick;
    logic                 b_constant_only;
    logic                 subtract;
    logic [20:0]          factor_constant;

    assign config_stage = desc.stage[s];

    always_ff @(posedge clk) begin
      enable          <= config_stage.enable;
      b_constant_only <= config_stage.b_kind == FACTOR_CONSTANT;
      subtract        <= config_stage.b_kind == FACTOR_MINUS;
      factor_constant <= config_stage.b_kind == FACTOR_COLUMN ? '0 : 21'($signed(config_stage.b_constant));
      for (int j = 0; j < COLUMNS; j++) begin
        a_column[j] <= config_stage.enable && config_stage.a_source == 4'(j);
        b_pick[j]   <= config_stage.b_kind != FACTOR_CONSTANT && config_stage.b_column == 3'(j);
      end
      for (int p = 0; p < STAGES; p++)
        a_product[p] <= p < s && config_stage.enable && config_stage.a_source == SOURCE_PRODUCT + 4'(p);
    end

    // Step 0: factor b on 21 bits. The column enters only when it fits 20
    // bits, and any column outside that makes b out of range anyway.
    logic [19:0] factor_column;
    logic        factor_narrow;
    logic [20:0] factor_addend;
    logic [20:0] factor;
    logic [18:0] factor_in;                       // fits flag and b, as formed in step 0

    always_comb begin
      factor_column = '0;
      factor_narrow = b_constant_only;
      for (int j = 0; j < COLUMNS; j++) begin
        factor_column |= column[j][19:0] & {20{b_pick[j]}};
        factor_narrow |= column_narrow[j] && b_pick[j];
      end
    end

    assign factor_addend = 21'($signed(factor_column)) ^ {21{subtract}};

    // one adder for both signs, the extra low bit carries the 1 of the negation
    assign factor    = 21'(({factor_constant, 1'b1} + {factor_addend, subtract}) >> 1);
    assign factor_in = {factor_narrow && (&factor[20:17] || !(|factor[20:17])), factor[17:0]};

    // Operand a and factor b as they reach the operand step
    logic [71:0] a_waiting;                       // a column or older product, else zero
    logic [18:0] b_waiting;
    logic        older_mark;

    if (s == 0) begin : first
      assign a_waiting  = pick_column(column, a_column);
      assign b_waiting  = factor_in;
      assign older_mark = 1'b0;
    end else if (s == 1) begin : second
      // two steps are cheaper in flip-flops than in a lane
      logic [1:0][71:0] a_carry;
      logic [1:0][18:0] b_carry;

      always_ff @(posedge clk) begin
        if (advance) begin
          a_carry <= {a_carry[0], pick_column(column, a_column)};
          b_carry <= {b_carry[0], factor_in};
        end
      end

      assign a_waiting  = a_carry[1];
      assign b_waiting  = b_carry[1];
      assign older_mark = 1'b0;
    end else begin : later
      // The a lane is written in step 0 with a column, or in step 2p+3 with an
      // older product p, and the b lane always in step 0.
      logic [71:0] a_lane [16];
      logic [18:0] b_lane [16];
      logic [71:0] a_write;
      logic [3:0]  a_delay;                       // 2s less the step that writes the lane
      logic [3:0]  a_read;
      logic [3:0]  b_read;

      always_ff @(posedge clk) begin
        a_delay <= 4'(OPERAND_STEP);
        for (int p = 0; p < s - 1; p++)
          if (config_stage.a_source == SOURCE_PRODUCT + 4'(p))
            a_delay <= 4'(OPERAND_STEP - 2*p - 3);
      end

      always_comb begin
        a_write = pick_column(column, a_column);
        for (int p = 0; p < s - 1; p++)
          a_write |= finished[p] & {72{a_product[p]}};
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          a_lane[write_pointer] <= a_write;
          b_lane[write_pointer] <= factor_in;
        end
      end

      assign a_read    = write_pointer - a_delay;
      assign b_read    = write_pointer - 4'(OPERAND_STEP);
      assign a_waiting = a_lane[a_read];
      assign b_waiting = b_lane[b_read];

      always_comb begin
        older_mark = 1'b0;
        for (int p = 0; p < s - 1; p++)
          older_mark |= a_product[p] && mark_file[OPERAND_STEP-1][p];
      end
    end

    // Operand step. A disabled stage picks no operand, so its product is zero
    // and unmarked. The mark of the product finished in this step is not known
    // yet and joins in the multiply step.
    logic [71:0] a;
    logic [17:0] b;
    logic        operand_mark;
    logic        fresh_mark;

    if (s == 0) begin : first_operand
      assign fresh_mark = 1'b0;
      always_ff @(posedge clk) begin
        if (advance) a <= a_waiting;
      end
    end else begin : chained_operand
      logic fresh;                                // a is the product finished in the operand step

      assign fresh      = a_product[s-1];
      assign fresh_mark = fresh && product_mark[s-1];
      always_ff @(posedge clk) begin
        if (advance) a <= a_waiting | (product[s-1] & {72{fresh}});
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        b            <= b_waiting[17:0];
        operand_mark <= older_mark || (enable && !b_waiting[18]);
      end
    end

    // Multiply step, four 18 by 18 products. The partial products are
    // registered straight out of the multipliers, whose routing in and out
    // takes most of the cycle. The previous stage's mark arrives here.
    logic [36:0] partial_0;
    logic [36:0] partial_1;
    logic [36:0] partial_2;
    logic [35:0] partial_3;
    logic        multiply_mark;

    always_ff @(posedge clk) begin
      if (advance) begin
        partial_0     <= $signed({1'b0, a[17:0]})  * $signed(b);
        partial_1     <= $signed({1'b0, a[35:18]}) * $signed(b);
        partial_2     <= $signed({1'b0, a[53:36]}) * $signed(b);
        partial_3     <= $signed(a[71:54])         * $signed(b);
        multiply_mark <= operand_mark || fresh_mark;
      end
    end

    // Finishing step. The low bits of each partial sum pass through, so the
    // adders are 37, 36 and 54 bits wide. The range check of the product
    // (bits 89 to 71 all equal) is split: groups of four bits are reduced here
    // and registered, and the rest is done in the next step, which is when
    // the next stage's multiply step first needs the mark.
    logic [54:0] low;
    logic [53:0] high;
    logic [89:0] full;
    logic [19:0] top;                             // bit 89 twice, to make whole groups
    logic [4:0]  top_ones;
    logic [4:0]  top_zeros;
    logic        finished_mark;

    assign low[17:0]   = partial_0[17:0];
    assign low[54:18]  = 37'($signed(partial_0[36:18])) + 37'($signed(partial_1));
    assign high[17:0]  = partial_2[17:0];
    assign high[53:18] = 36'($signed(partial_2[36:18])) + partial_3;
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

  // SLOTS
  // A slot lane is written in step 0 with a column or in step 2p+3 with
  // product p, for p up to 4. The last product joins at the output, in step
  // 13. A slot that picks nothing writes zeros.
  logic [63:0] key_lane [16];
  logic [3:0]  key_read;

  always_ff @(posedge clk) begin
    if (advance) key_lane[write_pointer] <= in_key;
  end

  assign key_read = write_pointer - 4'(SLOT_STEP);

  always_ff @(posedge clk) begin
    if (advance) out_key <= key_lane[key_read];
  end

  for (genvar t = 0; t < SLOTS; t++) begin : slot
    slot_t              config_slot;
    logic               picks;
    logic [COLUMNS-1:0] source_column;
    logic [STAGES-1:0]  source_product;
    logic               count;
    logic [3:0]         delay;

    assign config_slot = desc.slot[t];
    assign picks       = config_slot.operation == OPERATION_SUM || config_slot.operation == OPERATION_MIN
                         || config_slot.operation == OPERATION_MAX;

    always_ff @(posedge clk) begin
      count <= config_slot.operation == OPERATION_COUNT;
      delay <= 4'(SLOT_STEP);
      for (int j = 0; j < COLUMNS; j++)
        source_column[j] <= picks && config_slot.source == 4'(j);
      for (int p = 0; p < STAGES; p++) begin
        source_product[p] <= picks && config_slot.source == SOURCE_PRODUCT + 4'(p);
        if (p < STAGES - 1 && config_slot.source == SOURCE_PRODUCT + 4'(p))
          delay <= 4'(SLOT_STEP - 2*p - 3);
      end
    end

    logic [71:0] lane [16];
    logic [71:0] lane_write;
    logic [3:0]  lane_read;
    logic [71:0] value;
    logic        marked;

    always_comb begin
      lane_write = pick_column(column, source_column);
      for (int p = 0; p < STAGES - 1; p++)
        lane_write |= finished[p] & {72{source_product[p]}};
    end

    always_ff @(posedge clk) begin
      if (advance) lane[write_pointer] <= lane_write;
    end

    assign lane_read = write_pointer - delay;
    assign value     = lane[lane_read] | (finished[STAGES-1] & {72{source_product[STAGES-1]}}) | 72'(count);

    always_comb begin
      marked = source_product[STAGES-1] && product_mark[STAGES-1];
      for (int p = 0; p < STAGES - 1; p++)
        marked |= source_product[p] && mark_file[SLOT_STEP-1][p];
    end

    // A marked contribution is zero, so the lane needs no mask of its own.
    always_ff @(posedge clk) begin
      if (advance) begin
        out_mark[t] <= marked;
        if (marked)
          out_contribution[t] <= '0;
        else
          out_contribution[t] <= value;
      end
    end
  end

endmodule
