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

  // Stage s takes its operands in step 2s+1, multiplies in step 2s+2 and
  // adds up its product in step 2s+3, where the next stage already selects
  // it. The value file carries the six columns and every finished product
  // (entry 6+s) from step to step. A product that is not yet finished is zero
  // in the file, and synthesis drops its registers. The slots select from the
  // file in step 13, step 14 is the output register and step 0 the input
  // register.
  localparam int VALUES    = COLUMNS + STAGES;
  localparam int LAST_STEP = 2*STAGES + 1;

  logic advance;

  // Neither port transfers while the unit is in reset.
  assign advance  = !out_valid || out_ready;
  assign in_ready = advance && !reset;

  // VALUE FILE
  logic [LAST_STEP-1:0][VALUES-1:0][71:0] file_value;     // registered at the end of each step
  logic [LAST_STEP-1:0][VALUES-1:0]       file_mark;
  logic [LAST_STEP:1][VALUES-1:0][71:0]   view_value;     // as seen within each step
  logic [LAST_STEP:1][VALUES-1:0]         view_mark;
  logic [LAST_STEP-1:0][COLUMNS-1:0]      file_narrow;    // column fits 20 bits signed
  logic [LAST_STEP-1:0][63:0]             key_pipe;
  logic [LAST_STEP+1:0]                   end_pipe;
  logic [LAST_STEP+1:0]                   valid_pipe;

  logic [STAGES-1:0][71:0]                product;        // in the step that finishes it
  logic [STAGES-1:0]                      product_mark;

  // step 0
  for (genvar j = 0; j < COLUMNS; j++) begin : column_input
    always_ff @(posedge clk) begin
      if (advance) begin
        file_value[0][j]  <= {{7{in_column[j][64]}}, in_column[j][64:0]};
        file_narrow[0][j] <= &in_column[j][64:19] || !(|in_column[j][64:19]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      file_value[0][VALUES-1:COLUMNS] <= '0;
      file_mark[0]                    <= '0;
      key_pipe[0]                     <= in_key;
    end
  end

  // steps 1 to 13
  for (genvar k = 1; k <= LAST_STEP; k++) begin : step
    if (k >= 3 && k % 2 == 1) begin : finish
      localparam int S = (k - 3) / 2;
      for (genvar v = 0; v < VALUES; v++) begin : entry
        if (v == COLUMNS + S) begin : fresh
          assign view_value[k][v] = product[S];
          assign view_mark[k][v]  = product_mark[S];
        end else begin : held
          assign view_value[k][v] = file_value[k-1][v];
          assign view_mark[k][v]  = file_mark[k-1][v];
        end
      end
    end else begin : pass
      assign view_value[k] = file_value[k-1];
      assign view_mark[k]  = file_mark[k-1];
    end

    if (k < LAST_STEP) begin : carry
      always_ff @(posedge clk) begin
        if (advance) begin
          file_value[k]  <= view_value[k];
          file_mark[k]   <= view_mark[k];
          file_narrow[k] <= file_narrow[k-1];
          key_pipe[k]    <= key_pipe[k-1];
        end
      end
    end
  end

  // The end flag is reset with valid, so no handshake output is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      end_pipe   <= '0;
    end else if (advance) begin
      valid_pipe <= {valid_pipe[LAST_STEP:0], in_valid};
      end_pipe   <= {end_pipe[LAST_STEP:0], in_end};
    end
  end

  assign out_end = end_pipe[LAST_STEP+1];

  // SELECTION
  // Every operand, factor column and slot source is a one-hot pick registered
  // from the descriptor, and a pick is an AND-OR over the value file. A source
  // that names a product not yet finished, or a code that names nothing, picks
  // no entry and gives zero.
  function automatic logic [VALUES-1:0] decode_source(input logic [3:0] source, input int finished);
    logic [VALUES-1:0] pick;
    pick = '0;
    for (int v = 0; v < COLUMNS; v++)
      pick[v] = source == 4'(v);
    for (int p = 0; p < finished; p++)
      pick[COLUMNS + p] = source == SOURCE_PRODUCT + 4'(p);
    return pick;
  endfunction

  function automatic logic [71:0] select_value(input logic [VALUES*72-1:0] values,
                                               input logic [VALUES-1:0] pick);
    logic [71:0] result;
    result = '0;
    for (int v = 0; v < VALUES; v++)
      result |= values[72*v +: 72] & {72{pick[v]}};
    return result;
  endfunction

  function automatic logic [19:0] select_factor(input logic [VALUES*72-1:0] values,
                                                input logic [COLUMNS-1:0] pick);
    logic [19:0] result;
    result = '0;
    for (int j = 0; j < COLUMNS; j++)
      result |= values[72*j +: 20] & {20{pick[j]}};
    return result;
  endfunction

  // MULTIPLY STAGES
  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int OPERAND = 2*s + 1;

    stage_t                  config_stage;
    logic [VALUES-1:0]       a_pick;
    logic [COLUMNS-1:0]      b_pick;
    logic                    b_constant_only;
    logic [VALUES-1:0][71:0] values;
    logic [VALUES-1:0]       marks;
    logic [19:0]             factor_column;
    logic                    factor_narrow;
    logic [20:0]             factor_constant;
    logic [20:0]             factor_addend;
    logic                    subtract;
    logic [20:0]             factor;
    logic                    factor_fits;

    logic [71:0]             a;
    logic [17:0]             b;
    logic                    operand_mark;
    logic [36:0]             partial_0;
    logic [36:0]             partial_1;
    logic [36:0]             partial_2;
    logic [35:0]             partial_3;
    logic                    multiply_mark;
    logic [54:0]             low;
    logic [53:0]             high;
    logic [89:0]             full;

    assign config_stage = desc.stage[s];
    assign values       = view_value[OPERAND];
    assign marks        = view_mark[OPERAND];

    always_ff @(posedge clk) begin
      a_pick          <= config_stage.enable ? decode_source(config_stage.a_source, s) : '0;
      b_constant_only <= config_stage.b_kind == FACTOR_CONSTANT;
      for (int j = 0; j < COLUMNS; j++)
        b_pick[j] <= config_stage.b_kind != FACTOR_CONSTANT && config_stage.b_column == 3'(j);
    end

    // Factor b is formed on 21 bits: the column enters only when it fits 20
    // bits, and any column outside that makes b out of range anyway.
    assign subtract      = config_stage.b_kind == FACTOR_MINUS;
    assign factor_column = select_factor(values, b_pick);
    assign factor_narrow = b_constant_only || |(file_narrow[OPERAND-1] & b_pick);

    assign factor_constant = config_stage.b_kind == FACTOR_COLUMN
                             ? '0 : 21'($signed(config_stage.b_constant));
    assign factor_addend   = 21'($signed(factor_column)) ^ {21{subtract}};

    // one adder for both signs, the extra low bit carries the 1 of the negation
    assign factor          = 21'(({factor_constant, 1'b1} + {factor_addend, subtract}) >> 1);
    assign factor_fits     = factor_narrow && (&factor[20:17] || !(|factor[20:17]));

    // Operand step. A disabled stage picks no operand, so its product is zero
    // and unmarked.
    always_ff @(posedge clk) begin
      if (advance) begin
        a            <= select_value(values, a_pick);
        b            <= factor[17:0];
        operand_mark <= |(marks & a_pick) || (config_stage.enable && !factor_fits);
      end
    end

    // Multiply step, four 18 by 18 products. The partial products are
    // registered straight out of the multipliers, whose routing in and out
    // takes most of the cycle.
    always_ff @(posedge clk) begin
      if (advance) begin
        partial_0     <= $signed({1'b0, a[17:0]})  * $signed(b);
        partial_1     <= $signed({1'b0, a[35:18]}) * $signed(b);
        partial_2     <= $signed({1'b0, a[53:36]}) * $signed(b);
        partial_3     <= $signed(a[71:54])         * $signed(b);
        multiply_mark <= operand_mark;
      end
    end

    // finishing step
    assign low             = 55'($signed(partial_0)) + (55'($signed(partial_1)) << 18);
    assign high            = 54'($signed(partial_2)) + (54'($signed(partial_3)) << 18);
    assign full            = 90'($signed(low)) + (90'($signed(high)) << 36);
    assign product[s]      = full[71:0];
    assign product_mark[s] = multiply_mark || !(&full[89:71] || !(|full[89:71]));
  end

  // SLOTS
  // The slots select in step 13 and register the value and its mark. Step 14
  // zeroes a marked value with the output register's synchronous reset, so the
  // mark of the last stage's product never lies on a data path.
  logic [SLOTS-1:0][71:0] slot_value;
  logic [SLOTS-1:0]       slot_mark;
  logic [63:0]            slot_key;

  for (genvar t = 0; t < SLOTS; t++) begin : slot
    slot_t             config_slot;
    logic [VALUES-1:0] pick;
    logic              count;

    assign config_slot = desc.slot[t];

    always_ff @(posedge clk) begin
      count <= config_slot.operation == OPERATION_COUNT;
      if (config_slot.operation == OPERATION_SUM || config_slot.operation == OPERATION_MIN
          || config_slot.operation == OPERATION_MAX)
        pick <= decode_source(config_slot.source, STAGES);
      else
        pick <= '0;
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        slot_mark[t]  <= |(pick & view_mark[LAST_STEP]);
        slot_value[t] <= select_value(view_value[LAST_STEP], pick) | 72'(count);
      end
    end

    // A marked contribution is zero, so the lane needs no mask of its own.
    always_ff @(posedge clk) begin
      if (advance) begin
        out_mark[t] <= slot_mark[t];
        if (slot_mark[t])
          out_contribution[t] <= '0;
        else
          out_contribution[t] <= slot_value[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_key <= key_pipe[LAST_STEP-1];
      out_key  <= slot_key;
    end
  end

  assign out_valid = valid_pipe[LAST_STEP+1] && !reset;

endmodule
