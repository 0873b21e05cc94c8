// Query descriptor as decoded from the DESC registers, with its field codes.
package desc_pkg;

  // SIZES
  localparam int DESC_WORDS = 48;
  localparam int KEY_FIELDS = 4;
  localparam int COLUMNS    = 6;
  localparam int PREDICATES = 4;
  localparam int STAGES     = 6;
  localparam int SLOTS      = 6;

  // FIELD CODES
  /* verilator lint_off UNUSEDPARAM */
  localparam logic       KEY_HASH   = 1'b0;
  localparam logic       KEY_DIRECT = 1'b1;

  localparam logic [1:0] WIDTH_1 = 2'd0;
  localparam logic [1:0] WIDTH_2 = 2'd1;
  localparam logic [1:0] WIDTH_4 = 2'd2;
  localparam logic [1:0] WIDTH_8 = 2'd3;

  localparam logic [2:0] COMPARE_EQ = 3'd0;
  localparam logic [2:0] COMPARE_NE = 3'd1;
  localparam logic [2:0] COMPARE_LT = 3'd2;
  localparam logic [2:0] COMPARE_LE = 3'd3;
  localparam logic [2:0] COMPARE_GT = 3'd4;
  localparam logic [2:0] COMPARE_GE = 3'd5;

  localparam logic [1:0] FACTOR_CONSTANT = 2'd0;
  localparam logic [1:0] FACTOR_COLUMN   = 2'd1;
  localparam logic [1:0] FACTOR_PLUS     = 2'd2;   // constant plus column
  localparam logic [1:0] FACTOR_MINUS    = 2'd3;   // constant minus column

  localparam logic [2:0] OPERATION_NONE  = 3'd0;
  localparam logic [2:0] OPERATION_SUM   = 3'd1;
  localparam logic [2:0] OPERATION_COUNT = 3'd2;
  localparam logic [2:0] OPERATION_MIN   = 3'd3;
  localparam logic [2:0] OPERATION_MAX   = 3'd4;

  // Source codes 0 to 5 name a column, 8 to 13 a product.
  localparam logic [3:0] SOURCE_PRODUCT = 4'd8;
  /* verilator lint_on UNUSEDPARAM */

  // DECODED FORM
  typedef struct packed {
    logic [7:0] offset;
    logic [1:0] width;
    logic       is_signed;
  } field_t;

  typedef struct packed {
    field_t      field;
    logic [2:0]  compare;
    logic [63:0] constant;
  } predicate_t;

  typedef struct packed {
    logic        enable;
    logic [3:0]  a_source;
    logic [1:0]  b_kind;
    logic [2:0]  b_column;
    logic [17:0] b_constant;
  } stage_t;

  typedef struct packed {
    logic [2:0] operation;
    logic [3:0] source;
  } slot_t;

  typedef struct packed {
    logic [8:0]                  row_width;
    logic                        key_mode;
    logic [KEY_FIELDS-1:0][7:0]  key_offset;
    logic [KEY_FIELDS-1:0][3:0]  key_bytes;
    logic [1:0][63:0]            seed;
    field_t [COLUMNS-1:0]        column;
    predicate_t [PREDICATES-1:0] predicate;
    logic [15:0]                 truth_table;
    stage_t [STAGES-1:0]         stage;
    slot_t [SLOTS-1:0]           slot;
  } desc_t;

  // DECODE
  // Struct arrays are filled by concatenation, highest index first, because
  // Icarus takes no variable index into a packed array of structs. Unused and
  // reserved bits are ignored here.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic field_t decode_field(input logic [15:0] half);
    return {half[7:0], half[9:8], half[10]};
  endfunction

  function automatic predicate_t decode_predicate(input logic [15:0] half, input logic [31:0] low,
                                                  input logic [31:0] high);
    return {decode_field(half), half[14:12], high, low};
  endfunction

  function automatic stage_t decode_stage(input logic [31:0] control, input logic [31:0] constant);
    return {control[0], control[7:4], control[9:8], control[14:12], constant[17:0]};
  endfunction

  function automatic slot_t decode_slot(input logic [9:0] bits);
    return {bits[2:0], bits[7:4]};
  endfunction

  function automatic desc_t desc_decode(input logic [DESC_WORDS-1:0][31:0] words);
    desc_t result;

    result.row_width  = words[0][8:0];
    result.key_mode   = words[0][16];
    result.key_offset = words[1];
    result.key_bytes  = words[2][15:0];
    result.seed       = {words[6], words[5], words[4], words[3]};

    result.column = {decode_field(words[9][31:16]), decode_field(words[9][15:0]),
                     decode_field(words[8][31:16]), decode_field(words[8][15:0]),
                     decode_field(words[7][31:16]), decode_field(words[7][15:0])};

    result.predicate = {decode_predicate(words[11][31:16], words[18], words[19]),
                        decode_predicate(words[11][15:0],  words[16], words[17]),
                        decode_predicate(words[10][31:16], words[14], words[15]),
                        decode_predicate(words[10][15:0],  words[12], words[13])};
    result.truth_table = words[20][15:0];

    result.stage = {decode_stage(words[31], words[32]), decode_stage(words[29], words[30]),
                    decode_stage(words[27], words[28]), decode_stage(words[25], words[26]),
                    decode_stage(words[23], words[24]), decode_stage(words[21], words[22])};

    result.slot = {decode_slot(words[34][29:20]), decode_slot(words[34][19:10]),
                   decode_slot(words[34][9:0]),   decode_slot(words[33][29:20]),
                   decode_slot(words[33][19:10]), decode_slot(words[33][9:0])};
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
