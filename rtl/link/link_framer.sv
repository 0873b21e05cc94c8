// Page framing on link_clk: idle and start words, header, CRC-32, sequence and scan id.
module link_framer (
  input  logic        clk,
  input  logic        reset,

  input  logic [31:0] word,
  input  logic        up,
  output logic        realign,

  input  logic        scan_request,          // synchronized level from ctrl_clk
  input  logic [15:0] scan_id,               // stable while scan_request is high
  input  logic [12:0] max_rows,              // stable while scan_request is high
  output logic        scan_open,
  output logic        end_of_scan_seen,
  output logic [2:0]  cause,                 // first abort cause, 0 while none
  output logic        aborted,               // follows cause one cycle later
  output logic        discard_toggle,

  input  logic        slot_free,
  output logic        writing,
  output logic        page_write,
  output logic [9:0]  page_index,
  output logic [31:0] page_data,
  output logic        page_commit,
  output logic [15:0] commit_row_count,
  output logic        commit_end_of_scan
);

  localparam logic [31:0] IDLE_HIGH  = 32'hFFFF_FFFF;
  localparam logic [31:0] IDLE_LOW   = 32'h0000_0000;
  localparam logic [31:0] START_WORD = 32'h1ACF_FC1D;

  localparam logic [2:0] CAUSE_CRC      = 3'd1;
  localparam logic [2:0] CAUSE_SEQUENCE = 3'd2;
  localparam logic [2:0] CAUSE_HEADER   = 3'd3;
  localparam logic [2:0] CAUSE_FRAMING  = 3'd5;

  typedef enum logic [1:0] {OUTSIDE, HEADER, PAYLOAD, CHECKSUM} state_t;
  typedef enum logic [1:0] {AFTER_PAGE, AFTER_HIGH, AFTER_LOW} idle_t;

  state_t      state;
  idle_t       last_idle;
  logic [31:0] data;
  logic        is_high;
  logic        is_low;
  logic        is_start;
  logic        live;
  logic [10:0] index;
  logic [31:0] crc;
  logic        request_last;
  logic [15:0] active_id;
  logic [12:0] row_limit;
  logic [31:0] expected_sequence;
  logic [15:0] row_count;
  logic        end_of_scan;
  logic        rows_ok;
  logic        format_ok;
  logic        id_match;
  logic        sequence_match;
  logic        crc_match;
  logic        decide;
  logic        stopped;               // set with cause, kept apart for a shorter path
  logic        framing_error;
  logic [2:0]  unpaired;              // words since the last good idle pair, saturating

  // CRC NEXT STATE
  // Reflected CRC-32, word bit 0 first, which is byte order with each byte
  // LSB first. With a word as wide as the CRC the next state is a fixed XOR
  // matrix of (state ^ word), built here as constants so that synthesis
  // sees plain XOR trees.
  function automatic logic [31:0] crc_row(input logic [4:0] j);
    logic [31:0] row;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = 32'h1 << i;
      for (int k = 0; k < 32; k++) column = column[0] ? (column >> 1) ^ 32'hEDB8_8320 : column >> 1;
      row[i] = column[j];
    end
    return row;
  endfunction

  logic [31:0] crc_next;

  for (genvar j = 0; j < 32; j++) begin : crc_bit
    localparam logic [31:0] ROW = crc_row(5'(j));
    assign crc_next[j] = ^((crc ^ data) & ROW);
  end

  // INPUT STAGE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      data     <= '0;
      is_high  <= 1'b0;
      is_low   <= 1'b0;
      is_start <= 1'b0;
      live     <= 1'b0;
    end else begin
      data     <= word;
      is_high  <= word == IDLE_HIGH;
      is_low   <= word == IDLE_LOW;
      is_start <= word == START_WORD;
      live     <= up;
    end
  end

  assign scan_open = scan_request && !end_of_scan_seen && !stopped;

  // A page counts as arriving until its commit has moved the write pointer,
  // or ready would see its slot as the next one for one cycle.
  assign writing = state != OUTSIDE || decide || page_commit;

  // CRC REGISTER
  // Loaded at the start of every page, so it needs no reset and its load
  // can use the flip-flop's synchronous set.
  always_ff @(posedge clk) begin
    if (state == OUTSIDE)                         crc <= '1;
    else if (state == HEADER || state == PAYLOAD) crc <= crc_next;
  end

  // WORD INDEX AND SEQUENCE
  // Neither needs a reset: the index is loaded outside every page and the
  // sequence at every scan start, and without one both loads use the
  // flip-flop's synchronous set and reset. The index runs from -3, so the
  // header words end in 1 to 3 and the payload words are numbered from 0.
  always_ff @(posedge clk) begin
    if (state == OUTSIDE) index <= 11'h7FD;
    else                  index <= index + 1'b1;

    if (scan_request && !request_last) expected_sequence <= '0;
    else if (page_commit)              expected_sequence <= expected_sequence + 1'b1;
  end

  // FRAMING
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state              <= OUTSIDE;
      last_idle          <= AFTER_PAGE;
      request_last       <= 1'b0;
      active_id          <= '0;
      row_limit          <= '0;
      row_count          <= '0;
      end_of_scan        <= 1'b0;
      rows_ok            <= 1'b0;
      format_ok          <= 1'b0;
      id_match           <= 1'b0;
      sequence_match     <= 1'b0;
      crc_match          <= 1'b0;
      decide             <= 1'b0;
      end_of_scan_seen   <= 1'b0;
      cause              <= '0;
      stopped            <= 1'b0;
      aborted            <= 1'b0;
      discard_toggle     <= 1'b0;
      realign            <= 1'b0;
      framing_error      <= 1'b0;
      unpaired           <= '0;
      page_write         <= 1'b0;
      page_index         <= '0;
      page_data          <= '0;
      page_commit        <= 1'b0;
      commit_row_count   <= '0;
      commit_end_of_scan <= 1'b0;
    end else begin
      realign       <= 1'b0;
      framing_error <= 1'b0;
      page_write    <= 1'b0;
      page_commit   <= 1'b0;
      decide        <= 1'b0;
      aborted       <= stopped;

      // scan bounds
      request_last <= scan_request;
      if (scan_request && !request_last) begin
        active_id <= scan_id;
        row_limit <= max_rows;
      end
      if (!scan_request) begin
        end_of_scan_seen <= 1'b0;
        cause            <= '0;
        stopped          <= 1'b0;
      end

      if (state != OUTSIDE || !live)  unpaired <= '0;
      else if (unpaired != 3'd7)      unpaired <= unpaired + 1'b1;

      case (state)
        // Outside a scan a bad word retrains the link only once eight words
        // have passed without a good idle pair, so one bit error leaves it up.
        OUTSIDE: begin
          if (!live) begin
            if (is_low)       last_idle <= AFTER_LOW;
            else if (is_high) last_idle <= AFTER_HIGH;
            else              last_idle <= AFTER_PAGE;
          end else if (is_high && last_idle != AFTER_HIGH) begin
            last_idle <= AFTER_HIGH;
          end else if (is_low && last_idle == AFTER_HIGH) begin
            last_idle <= AFTER_LOW;
            unpaired  <= '0;
          end else if (is_start && last_idle == AFTER_LOW && !scan_open) begin
            // no page is expected, the header that follows forces retraining
            last_idle <= AFTER_PAGE;
          end else if (is_start && last_idle == AFTER_LOW && slot_free) begin
            state <= HEADER;
          end else if (scan_open) begin
            // a page that arrives with no free slot is also a framing error
            framing_error <= 1'b1;
          end else if (unpaired == 3'd7) begin
            realign <= 1'b1;
          end
        end

        HEADER: begin
          case (index[1:0])
            2'd1: begin
              row_count <= data[31:16];
              rows_ok   <= data[31:16] <= {3'b000, row_limit};
              id_match  <= data[15:0] == active_id;
            end
            2'd2: sequence_match <= data == expected_sequence;
            default: begin
              end_of_scan <= data[0];
              format_ok   <= data[7:4] == 4'd1 && data[31:8] == 0 && data[3:1] == 0;
              state       <= PAYLOAD;
            end
          endcase
        end

        PAYLOAD: begin
          page_write <= 1'b1;
          page_index <= index[9:0];
          page_data  <= data;
          if (index == 11'd1023) state <= CHECKSUM;
        end

        CHECKSUM: begin
          crc_match <= ~crc == data;
          decide    <= 1'b1;
          last_idle <= AFTER_PAGE;
          state     <= OUTSIDE;
        end

        default: state <= OUTSIDE;
      endcase

      // taken a cycle after the word, to keep the idle checks short
      if (framing_error && scan_open) begin
        cause   <= CAUSE_FRAMING;
        stopped <= 1'b1;
      end

      // page outcome, checks in the order of the interface
      if (decide && scan_open) begin
        if (!crc_match) begin
          cause   <= CAUSE_CRC;
          stopped <= 1'b1;
        end else if (!format_ok) begin
          cause   <= CAUSE_HEADER;
          stopped <= 1'b1;
        end else if (!id_match) begin
          discard_toggle <= ~discard_toggle;
        end else if (!rows_ok) begin
          cause   <= CAUSE_HEADER;
          stopped <= 1'b1;
        end else if (!sequence_match) begin
          cause   <= CAUSE_SEQUENCE;
          stopped <= 1'b1;
        end else begin
          page_commit        <= 1'b1;
          commit_row_count   <= row_count;
          commit_end_of_scan <= end_of_scan;
          if (end_of_scan) end_of_scan_seen <= 1'b1;
        end
      end
    end
  end

endmodule
