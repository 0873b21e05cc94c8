// Link training on the idle pattern: tap sweep and centring, bit slip, deskew, link up.
module link_align #(
  parameter int TAPS = 128,
  parameter int SETTLE = 8,       // cycles after a tap change before sampling
  parameter int OBSERVE = 16,     // cycles sampled at each tap
  parameter int MIN_EYE = 16,     // narrowest eye accepted, in taps
  parameter int VERIFY = 64       // idle words checked before the link is up
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [31:0] raw,
  input  logic        restart,

  output logic [7:0]  delay_move,
  output logic        delay_load_n,

  output logic [31:0] word,
  output logic        up
);

  localparam logic [7:0] LAST_TAP     = 8'(TAPS - 1);
  localparam logic [7:0] SETTLE_LAST  = 8'(SETTLE - 1);
  localparam logic [7:0] OBSERVE_LAST = 8'(OBSERVE - 1);
  localparam logic [7:0] VERIFY_LAST  = 8'(VERIFY - 1);
  localparam logic [7:0] EYE_MINIMUM  = 8'(MIN_EYE);

  typedef enum logic [3:0] {
    LOAD, SETTLE_WAIT, SAMPLE, RECORD, STEP,
    CENTRE_LOAD, CENTRE_STEP, SLIP_WAIT, SLIP, VERIFY_WAIT, CHECK, LINK_UP
  } state_t;

  state_t state;

  logic [31:0] raw_q;
  logic [11:0] history   [8];    // bit 0 is the oldest
  logic [7:0]  clean;            // pair shows a steady idle pattern
  logic [2:0]  phase     [8];    // offset of the four ones in history
  logic [2:0]  slip      [8];    // chosen offset per pair
  logic [7:0]  passed;
  logic [7:0]  run_start [8];
  logic [7:0]  run_length[8];
  logic [7:0]  best_start[8];
  logic [7:0]  best_length[8];
  logic [7:0]  tap;
  logic [7:0]  count;
  logic [7:0]  centre    [8];
  logic [7:0]  centre_mask;          // pairs still short of their centre
  logic [7:0]  longer;               // current run at least as long as the best
  logic        eyes_open;
  logic        expect_high;

  // SAMPLE HISTORY
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      raw_q <= '0;
      for (int p = 0; p < 8; p++) history[p] <= '0;
    end else begin
      raw_q <= raw;
      for (int p = 0; p < 8; p++) history[p] <= {raw_q[4*p +: 4], history[p][11:4]};
    end
  end

  // PATTERN CHECKS
  function automatic logic is_rotation(input logic [7:0] value);
    case (value)
      8'h0F, 8'h1E, 8'h3C, 8'h78, 8'hF0, 8'hE1, 8'hC3, 8'h87: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [2:0] ones_offset(input logic [11:0] value);
    logic [2:0] offset;
    offset = '0;
    for (int s = 7; s >= 0; s--) begin
      if (value[s +: 4] == 4'b1111) offset = 3'(s);
    end
    return offset;
  endfunction

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      clean <= '0;
      for (int p = 0; p < 8; p++) phase[p] <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        clean[p] <= is_rotation(history[p][11:4]) && history[p][11:8] == history[p][3:0];
        phase[p] <= ones_offset(history[p]);
      end
    end
  end

  // DESKEW
  // Offsets are known modulo the 8-bit idle period. Taking the pairs'
  // offsets as they are, or all shifted by one word, keeps them inside
  // one 4-bit span when the skew between pairs is under 4 bit times.
  logic [7:0] occupied;
  logic [7:0] occupied_seen;
  logic       fits_direct;
  logic       fits_shifted;
  logic [2:0] phase_seen [8];
  logic [2:0] phase_held [8];
  logic       clean_seen;
  logic       all_clean;

  function automatic logic within_span(input logic [7:0] mask);
    logic fits;
    fits = 1'b0;
    for (int a = 0; a <= 4; a++) begin
      if ((mask & ~(8'h0F << a)) == 8'h00) fits = 1'b1;
    end
    return fits;
  endfunction

  always_comb begin
    occupied = '0;
    for (int p = 0; p < 8; p++) occupied[phase[p]] = 1'b1;
  end

  // The offsets alternate by one word every cycle, so each stage of the span
  // check carries the offsets it was made on.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      occupied_seen <= '0;
      clean_seen    <= 1'b0;
      fits_direct   <= 1'b0;
      fits_shifted  <= 1'b0;
      all_clean     <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        phase_seen[p] <= '0;
        phase_held[p] <= '0;
      end
    end else begin
      occupied_seen <= occupied;
      clean_seen    <= clean == 8'hFF;
      fits_direct   <= within_span(occupied_seen);
      fits_shifted  <= within_span({occupied_seen[3:0], occupied_seen[7:4]});
      all_clean     <= clean_seen;
      for (int p = 0; p < 8; p++) begin
        phase_seen[p] <= phase[p];
        phase_held[p] <= phase_seen[p];
      end
    end
  end

  // RUN AND CENTRE COMPARISONS
  // Registered a cycle ahead of use. Their inputs hold still for at least
  // a cycle before RECORD and before each centring step reads them.
  always_comb begin
    eyes_open = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (best_length[p] < EYE_MINIMUM) eyes_open = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      centre_mask <= '0;
      longer      <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        centre_mask[p] <= tap < centre[p];
        longer[p]      <= run_length[p] >= best_length[p];
      end
    end
  end

  // WORD OUTPUT
  logic word_high;
  logic word_low;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      word      <= '0;
      word_high <= 1'b0;
      word_low  <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) word[4*p +: 4] <= history[p][{1'b0, slip[p]} +: 4];
      word_high <= word == 32'hFFFF_FFFF;
      word_low  <= word == 32'h0000_0000;
    end
  end

  // TRAINING
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state           <= LOAD;
      count           <= '0;
      tap             <= '0;
      passed          <= '0;
      expect_high     <= 1'b0;
      up              <= 1'b0;
      delay_move      <= '0;
      delay_load_n    <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        slip[p]        <= '0;
        centre[p]      <= '0;
        run_start[p]   <= '0;
        run_length[p]  <= '0;
        best_start[p]  <= '0;
        best_length[p] <= '0;
      end
    end else begin
      count      <= count + 1'b1;
      delay_move <= '0;

      case (state)
        LOAD: begin
          up           <= 1'b0;
          delay_load_n <= 1'b0;
          tap          <= '0;
          for (int p = 0; p < 8; p++) begin
            run_length[p]  <= '0;
            best_length[p] <= '0;
          end
          if (count >= 3) begin
            delay_load_n <= 1'b1;
            count        <= '0;
            state        <= SETTLE_WAIT;
          end
        end

        SETTLE_WAIT: begin
          passed <= '1;
          if (count == SETTLE_LAST) begin
            count <= '0;
            state <= SAMPLE;
          end
        end

        SAMPLE: begin
          passed <= passed & clean;
          if (count == OBSERVE_LAST) state <= RECORD;
        end

        RECORD: begin
          for (int p = 0; p < 8; p++) begin
            if (passed[p]) begin
              run_length[p] <= run_length[p] + 1'b1;
              if (run_length[p] == 0) run_start[p] <= tap;
              if (longer[p]) begin
                best_length[p] <= run_length[p] + 1'b1;
                best_start[p]  <= (run_length[p] == 0) ? tap : run_start[p];
              end
            end else begin
              run_length[p] <= '0;
            end
          end
          count     <= '0;
          if (tap == LAST_TAP) state <= CENTRE_LOAD;
          else                 state <= STEP;
        end

        // MOVE is held high for two cycles, the tap changes on its falling edge
        STEP: begin
          if (count < 2) delay_move <= '1;
          if (count == 3) begin
            count <= '0;
            tap   <= tap + 1'b1;
            state <= SETTLE_WAIT;
          end
        end

        CENTRE_LOAD: begin
          delay_load_n <= 1'b0;
          tap          <= '0;
          for (int p = 0; p < 8; p++) centre[p] <= best_start[p] + (best_length[p] >> 1);
          if (!eyes_open) begin
            delay_load_n <= 1'b1;
            count        <= '0;
            state        <= LOAD;
          end else if (count == 3) begin
            delay_load_n <= 1'b1;
            count        <= '0;
            state        <= CENTRE_STEP;
          end
        end

        CENTRE_STEP: begin
          if (count == 1 || count == 2) delay_move <= centre_mask;
          if (count == 3) begin
            count <= '0;
            tap   <= tap + 1'b1;
            if (centre_mask == 0) state <= SLIP_WAIT;
          end
        end

        SLIP_WAIT: begin
          if (count == SETTLE_LAST) begin
            count <= '0;
            state <= SLIP;
          end
        end

        SLIP: begin
          count <= '0;
          if (!all_clean) begin
            state <= LOAD;
          end else if (fits_direct) begin
            for (int p = 0; p < 8; p++) slip[p] <= phase_held[p];
            state <= VERIFY_WAIT;
          end else if (fits_shifted) begin
            for (int p = 0; p < 8; p++) slip[p] <= phase_held[p] ^ 3'b100;
            state <= VERIFY_WAIT;
          end else begin
            state <= LOAD;
          end
        end

        VERIFY_WAIT: begin
          expect_high <= word_low;
          if (count == 3) begin
            count <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          expect_high <= ~expect_high;
          if (!(expect_high ? word_high : word_low)) begin
            count <= '0;
            state <= LOAD;
          end else if (count == VERIFY_LAST) begin
            state <= LINK_UP;
          end
        end

        LINK_UP: begin
          up <= 1'b1;
          if (restart) begin
            up    <= 1'b0;
            count <= '0;
            state <= LOAD;
          end
        end

        default: state <= LOAD;
      endcase
    end
  end

endmodule
