// Row parser and predicate filter: cuts released pages into rows and forwards the rows that pass.
module row_parser
  import desc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t                    desc,            // quasi-static, and only part of it is used here
  /* verilator lint_on UNUSEDSIGNAL */

  // PAGE WORDS
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [63:0]              in_data,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [15:0]              in_row_count,    // with the first word
  input  logic                     in_end_of_scan,  // with the first word

  // ROWS
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [63:0]              out_key,
  output logic [COLUMNS-1:0][71:0] out_column,
  output logic                     out_end          // end-of-scan marker, carries no row
);

  // Columns take field numbers 0 to 5 and predicate fields 6 to 9.
  localparam int FIELDS = COLUMNS + PREDICATES;

  // A row starts at a word boundary (lower start) or, after a row whose width
  // is an odd number of half words, in the upper half of a word (upper start).
  // Beat b of a row holds row bytes 8b to 8b+7 in a view of the word stream
  // aligned to the row. An upper-start row of width 8K+4 has only K beats: its
  // last 4 bytes (the tail) come from the upper half of the word of beat K-1.
  //
  // A column or predicate field of 4 or 8 bytes starts at a multiple of 4 and
  // one of 2 bytes at a multiple of 2, so its bytes 0 to 3 lie in one half word
  // and its bytes 4 to 7 in the next. Each half is taken whole from the low
  // half, the high half or the previous high half of the word stream, and only
  // bytes 0 and 1 are then moved within the half.

  // CONFIGURATION
  logic [8:0]              row_width;
  logic [4:0]              last_beat_lower;
  logic [4:0]              last_beat_upper;
  logic                    odd_width;                 // row width is 4 mod 8

  logic [FIELDS-1:0][7:0]  field_offset;
  logic [FIELDS-1:0][1:0]  field_width;
  logic [FIELDS-1:0]       field_signed;
  logic [FIELDS-1:0][5:0]  beat_low;                  // beat of the field's first byte
  logic [FIELDS-1:0][5:0]  beat_high;
  logic [FIELDS-1:0][5:0]  beat_low_upper;
  logic [FIELDS-1:0]       field_tail;                // first half lies in the tail on an upper-start row
  logic [FIELDS-1:0][7:0]  byte_beyond;               // field byte lies past the field's width

  logic [7:0][2:0]         key_lane;                  // view lane of each key byte
  logic [7:0]              key_used;
  logic [7:0][5:0]         key_beat;
  logic [7:0][5:0]         key_beat_upper;
  logic [7:0]              key_tail;

  assign row_width = desc.row_width;

  for (genvar j = 0; j < COLUMNS; j++) begin : column_field
    assign field_offset[j] = desc.column[j].offset;
    assign field_width[j]  = desc.column[j].width;
    assign field_signed[j] = desc.column[j].is_signed;
  end

  for (genvar k = 0; k < PREDICATES; k++) begin : predicate_field
    assign field_offset[COLUMNS + k] = desc.predicate[k].field.offset;
    assign field_width[COLUMNS + k]  = desc.predicate[k].field.width;
    assign field_signed[COLUMNS + k] = desc.predicate[k].field.is_signed;
  end

  // The descriptor is quasi-static during a scan, so its derived placement is
  // registered and takes effect one cycle after a change. A byte whose beat
  // lies past the last beat of an upper-start row is in the tail, and it is
  // taken on the last beat.
  logic [4:0] last_upper;

  assign last_upper = 5'(row_width[8:3] - 6'd1);

  always_ff @(posedge clk) begin
    last_beat_lower <= 5'((row_width - 9'd1) >> 3);
    last_beat_upper <= last_upper;
    odd_width       <= row_width[2];
  end

  for (genvar f = 0; f < FIELDS; f++) begin : field_place
    logic [5:0] low;
    logic       beyond_low;

    assign low        = {1'b0, field_offset[f][7:3]};
    assign beyond_low = low > {1'b0, last_upper};

    always_ff @(posedge clk) begin
      beat_low[f]       <= low;
      beat_high[f]      <= low + 6'd1;
      beat_low_upper[f] <= beyond_low ? {1'b0, last_upper} : low;
      field_tail[f]     <= row_width[2] && beyond_low;
    end

    for (genvar j = 0; j < 8; j++) begin : byte_place
      always_ff @(posedge clk)
        byte_beyond[f][j] <= 4'(j) >= 4'd1 << field_width[f];
    end
  end

  // key bytes, field 0 in the lowest bytes
  logic [KEY_FIELDS:0][3:0]   key_start;
  logic [KEY_FIELDS-1:0][7:0] key_base;

  assign key_start[0] = '0;

  for (genvar k = 0; k < KEY_FIELDS; k++) begin : key_field
    assign key_start[k+1] = key_start[k] + desc.key_bytes[k];
    assign key_base[k]    = desc.key_offset[k] - 8'(key_start[k]);
  end

  for (genvar i = 0; i < 8; i++) begin : key_place
    logic [KEY_FIELDS-1:0] owner;
    logic [7:0]            base;
    logic [7:0]            position;
    logic                  beyond;

    for (genvar k = 0; k < KEY_FIELDS; k++) begin : key_owner
      assign owner[k] = key_start[k] <= 4'(i) && key_start[k+1] > 4'(i);
    end

    always_comb begin
      base = '0;
      for (int k = 0; k < KEY_FIELDS; k++)
        if (owner[k]) base = key_base[k];
    end

    assign position = base + 8'(i);
    assign beyond   = {1'b0, position[7:3]} > {1'b0, last_upper};

    always_ff @(posedge clk) begin
      key_used[i]       <= |owner;
      key_lane[i]       <= position[2:0];
      key_beat[i]       <= {1'b0, position[7:3]};
      key_beat_upper[i] <= beyond ? {1'b0, last_upper} : {1'b0, position[7:3]};
      key_tail[i]       <= row_width[2] && beyond;
    end
  end

  // HANDSHAKE
  logic                     advance;           // every stage moves
  logic                     take;              // stages 0 and 1 move
  logic                     marker_pending;
  logic [15:0]              truth_table;

  logic                     word_valid;        // stage 0: input word
  logic [63:0]              word;
  logic                     word_first;
  logic                     word_last;
  logic [15:0]              word_row_count;
  logic                     word_rows_some;
  logic                     word_end_of_scan;

  logic                     row_done;          // stage 1: captures hold a whole row
  logic                     marker;

  logic                     row_valid;         // stage 2: whole row and comparison results
  logic                     row_end;
  logic [PREDICATES-1:0]    row_outcome;
  logic [63:0]              row_key;
  logic [COLUMNS-1:0][63:0] row_column;

  logic                     output_valid;      // stage 3: passing row or marker

  assign truth_table = desc.truth_table;

  // Neither port transfers while the unit is in reset.
  assign out_valid = output_valid && !reset;
  assign advance   = !out_valid || out_ready;
  assign take      = advance && !marker_pending;
  assign in_ready  = take && !reset;

  // STAGE 0
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (take) begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word             <= in_data;
      word_first       <= in_first;
      word_last        <= in_last;
      word_row_count   <= in_row_count;
      word_rows_some   <= in_row_count != 16'd0;
      word_end_of_scan <= in_end_of_scan;
    end
  end

  // ROW POSITION
  // Beat and start half belong to the word in stage 0. The last word of a page
  // returns them to beat 0 of a lower-start row. Beat comparisons are made a
  // cycle ahead and registered, on the state that follows the waiting word, so
  // a capture enable is a single gate behind a register. With no word waiting
  // they are made on the present state, which also picks up a descriptor
  // change between scans.
  logic        step;              // stage 1 consumes a word
  logic        look;              // beat comparisons load
  logic [4:0]  beat;
  logic        upper;
  logic [15:0] rows_left;
  logic        rows_some;         // rows_left is not zero
  logic        end_of_scan;
  logic        at_last;           // beat is the row's last
  logic [31:0] previous_upper;

  logic [4:0]  beat_after;
  logic        upper_after;
  logic [4:0]  beat_look;
  logic        upper_look;
  logic [15:0] rows_now;
  logic        end_of_scan_now;
  logic        row_real;
  logic        row_complete;

  assign step            = take && word_valid;
  assign look            = step || !word_valid;
  assign rows_now        = word_first ? word_row_count : rows_left;
  assign end_of_scan_now = word_first ? word_end_of_scan : end_of_scan;
  assign row_real        = word_first ? word_rows_some : rows_some;
  assign row_complete    = row_real && at_last;

  always_comb begin
    if (word_last) begin
      beat_after  = '0;
      upper_after = 1'b0;
    end else if (row_complete) begin
      beat_after  = '0;
      upper_after = odd_width && !upper;
    end else begin
      beat_after  = beat + 5'd1;
      upper_after = upper;
    end
  end

  assign beat_look  = word_valid ? beat_after : beat;
  assign upper_look = word_valid ? upper_after : upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat           <= '0;
      upper          <= 1'b0;
      rows_left      <= '0;
      rows_some      <= 1'b0;
      end_of_scan    <= 1'b0;
      marker_pending <= 1'b0;
      row_done       <= 1'b0;
      marker         <= 1'b0;
    end else begin
      if (step) begin
        beat        <= beat_after;
        upper       <= upper_after;
        end_of_scan <= end_of_scan_now;
        rows_left   <= row_complete ? rows_now - 16'd1 : rows_now;
        rows_some   <= row_complete ? rows_now != 16'd1 : row_real;
      end

      // One bubble follows an end-of-scan page, so the marker never meets a row.
      if (advance) begin
        row_done       <= step && row_complete;
        marker         <= marker_pending;
        marker_pending <= step && word_last && end_of_scan_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look) at_last <= beat_look == (upper_look ? last_beat_upper : last_beat_lower);
    if (step) previous_upper <= word[63:32];
  end

  // STAGE 1: FIELD CAPTURE
  logic [31:0]             view_lower;
  logic [31:0]             view_upper;
  logic [63:0]             view;
  logic [31:0]             tail;
  logic [FIELDS-1:0][63:0] field_capture;
  logic [7:0][7:0]         key_capture;

  assign view_lower = upper ? previous_upper : word[31:0];
  assign view_upper = upper ? word[31:0] : word[63:32];
  assign view       = {view_upper, view_lower};
  assign tail       = word[63:32];

  // On a lower-start row a field's first half is the low or high half of the
  // word, and an 8-byte field at offset 4 mod 8 takes its second half from the
  // low half of the next beat. On an upper-start row the first half is the
  // previous high half, the low half, or the high half when it lies in the
  // tail. The second half is then always in the same beat as the first.
  for (genvar f = 0; f < FIELDS; f++) begin : field_lane
    logic        half;                // offset bit 2
    logic        hit_first;           // bytes 0 to 3 are in this beat
    logic        hit_second;          // bytes 4 to 7 are in this beat
    logic        first_high;
    logic        first_previous;
    logic        second_high;
    logic [31:0] first;
    logic [31:0] second;
    logic [63:0] aligned;

    assign half = field_offset[f][2];

    always_ff @(posedge clk) begin
      if (look) begin
        hit_first      <= {1'b0, beat_look} == (upper_look ? beat_low_upper[f] : beat_low[f]);
        hit_second     <= {1'b0, beat_look} == (!upper_look && half ? beat_high[f] : beat_low[f]);
        first_high     <= upper_look ? !half && field_tail[f] : half;
        first_previous <= upper_look && !half && !field_tail[f];
        second_high    <= half == upper_look;
      end
    end

    assign first  = first_high ? word[63:32] : first_previous ? previous_upper : word[31:0];
    assign second = second_high ? word[63:32] : word[31:0];

    // Bytes 2 and 3 and the upper half need no move, because a field that
    // reaches them starts at lane 0 of its half.
    always_comb begin
      aligned       = {second, first};
      aligned[7:0]  = first[8*field_offset[f][1:0] +: 8];
      aligned[15:8] = field_offset[f][1] ? first[31:24] : first[15:8];
    end

    // Bytes past the field's width are held at zero, which the slice's own
    // set/reset input does at no cost.
    for (genvar j = 0; j < 8; j++) begin : capture_byte
      always_ff @(posedge clk) begin
        if (byte_beyond[f][j])
          field_capture[f][8*j +: 8] <= '0;
        else if (step && row_real && (j >= 4 ? hit_second : hit_first))
          field_capture[f][8*j +: 8] <= aligned[8*j +: 8];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : key_byte
    logic [7:0] value;
    logic       hit;

    assign value = upper && key_tail[i] ? tail[8*key_lane[i][1:0] +: 8] : view[8*key_lane[i] +: 8];

    always_ff @(posedge clk) begin
      if (look) hit <= {1'b0, beat_look} == (upper_look ? key_beat_upper[i] : key_beat[i]);
      if (step && row_real && hit)
        key_capture[i] <= key_used[i] ? value : 8'd0;
    end
  end

  // STAGE 2: PREDICATE
  // A field of w bytes is compared as an unsigned number offset by its lowest
  // value (the sign bit flipped when signed), against the constant offset the
  // same way. The offset constant is static, so no sign extension lies on the
  // path, and one carry chain gives less or less-or-equal by its carry in.
  logic [PREDICATES-1:0] outcome;

  for (genvar k = 0; k < PREDICATES; k++) begin : predicate_test
    logic [1:0]  width;
    logic        is_signed;
    logic [2:0]  compare;
    logic [65:0] constant;
    logic [65:0] bias;
    logic [65:0] threshold_inverted;      // ~(constant - lowest field value)
    logic [3:0]  flip;                    // sign bit 7, 15, 31 or 63 is flipped
    logic        by_equal;
    logic        invert;
    logic        strict;
    logic [63:0] value;
    logic        below;                   // value less than, or not above, the constant
    logic        equal;

    assign width     = field_width[COLUMNS + k];
    assign is_signed = field_signed[COLUMNS + k];
    assign compare   = desc.predicate[k].compare;
    assign constant  = {{2{is_signed && desc.predicate[k].constant[63]}}, desc.predicate[k].constant};
    assign bias      = is_signed ? 66'd1 << (8 * (1 << width) - 1) : '0;

    always_ff @(posedge clk) begin
      threshold_inverted <= ~(constant + bias);
      for (int i = 0; i < 4; i++) flip[i] <= is_signed && width == 2'(i);
      by_equal <= compare == COMPARE_EQ || compare == COMPARE_NE;
      invert   <= compare == COMPARE_NE || compare == COMPARE_GT || compare == COMPARE_GE;
      strict   <= compare != COMPARE_LE && compare != COMPARE_GT;
    end

    assign value      = field_capture[COLUMNS + k]
                        ^ {flip[3], 31'd0, flip[2], 15'd0, flip[1], 7'd0, flip[0], 7'd0};
    assign below      = 1'(({2'b00, value, 1'b1} + {threshold_inverted, strict}) >> 66);
    assign equal      = &(value ^ threshold_inverted[63:0]) && &threshold_inverted[65:64];
    assign outcome[k] = invert ^ (by_equal ? equal : below);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid    <= 1'b0;
      row_end      <= 1'b0;
      output_valid <= 1'b0;
      out_end      <= 1'b0;
    end else if (advance) begin
      row_valid    <= row_done || marker;
      row_end      <= marker;
      output_valid <= row_valid && (row_end || truth_table[row_outcome]);
      out_end      <= row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_outcome <= outcome;
      row_key     <= key_capture;
      row_column  <= field_capture[COLUMNS-1:0];
      out_key     <= row_key;
    end
  end

  // STAGE 3: OUTPUT
  function automatic logic [71:0] extend(input logic [63:0] raw, input logic [1:0] width,
                                         input logic is_signed);
    logic        fill;
    logic [71:0] result;
    case (width)
      WIDTH_1: fill = is_signed && raw[7];
      WIDTH_2: fill = is_signed && raw[15];
      WIDTH_4: fill = is_signed && raw[31];
      default: fill = is_signed && raw[63];
    endcase
    result = {{8{fill}}, raw};
    if (width != WIDTH_8) result[71:32] = {40{fill}};
    if (width == WIDTH_1 || width == WIDTH_2) result[31:16] = {16{fill}};
    if (width == WIDTH_1) result[15:8] = {8{fill}};
    return result;
  endfunction

  for (genvar j = 0; j < COLUMNS; j++) begin : column_output
    always_ff @(posedge clk) begin
      if (advance) out_column[j] <= extend(row_column[j], field_width[j], field_signed[j]);
    end
  end

endmodule
