// Transmit MAC: preamble, padding to 60 bytes, FCS and the inter-frame gap.
module mac_tx
  import eth_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_data,
  input  logic       in_last,
  input  logic       in_error,    // spoils the frame's FCS

  output logic [7:0] tx_data,
  output logic       tx_valid,
  output logic       tx_error
);

  localparam int MIN_BYTES = 60;   // before the FCS
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [10:0] length;
  logic [3:0]  count;
  logic [31:0] crc;
  logic [31:0] fcs;
  logic        spoiled;
  logic [7:0]  byte_out;
  logic [7:0]  crc_input;
  logic        padding;       // in PAD
  logic        long_enough;   // 59 bytes taken before this one, so no padding follows

  // in_ready is a register set on entry to DATA, because it gates the
  // header builder's wide loads.

  // A gap inside a frame cannot be filled, so it spoils the frame instead.
  // in_ready is high exactly in DATA, so one CRC step serves DATA and PAD.
  assign byte_out  = in_valid ? in_data : 8'h00;
  assign crc_input = in_ready && in_valid ? in_data : 8'h00;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state    <= IDLE;
      length   <= '0;
      count    <= '0;
      crc      <= CRC_INITIAL;
      fcs      <= '0;
      spoiled  <= 1'b0;
      tx_data  <= '0;
      tx_valid <= 1'b0;
      tx_error <= 1'b0;
      in_ready <= 1'b0;
      padding  <= 1'b0;
      long_enough <= 1'b0;
    end else begin
      tx_error <= 1'b0;
      if (in_ready || padding) crc <= crc_byte(crc, crc_input);

      case (state)
        IDLE: begin
          tx_valid <= 1'b0;
          tx_data  <= '0;
          count    <= '0;
          if (in_valid) state <= PREAMBLE;
        end

        // PREAMBLE AND SFD
        PREAMBLE: begin
          tx_valid <= 1'b1;
          tx_data  <= count == 4'd7 ? 8'hD5 : 8'h55;
          count    <= count + 1'b1;
          length   <= '0;
          crc      <= CRC_INITIAL;
          spoiled  <= 1'b0;
          long_enough <= 1'b0;
          if (count == 4'd7) begin
            state    <= DATA;
            in_ready <= 1'b1;
          end
        end

        // FRAME BYTES
        DATA: begin
          tx_data <= byte_out;
          length  <= length + 1'b1;
          spoiled <= spoiled | in_error | !in_valid;
          if (length == 11'(MIN_BYTES - 2)) long_enough <= 1'b1;
          if (in_valid && in_last) begin
            if (long_enough) begin
              state <= FCS;
            end else begin
              state   <= PAD;
              padding <= 1'b1;
            end
            count    <= '0;
            in_ready <= 1'b0;
          end
        end

        PAD: begin
          tx_data <= 8'h00;
          length  <= length + 1'b1;
          if (length == 11'(MIN_BYTES - 1)) begin
            state   <= FCS;
            padding <= 1'b0;
            count   <= '0;
          end
        end

        // FCS
        // A spoiled frame goes out with TX_ER on its FCS bytes, so the far end
        // drops it.
        FCS: begin
          count    <= count + 1'b1;
          tx_error <= spoiled;
          if (count == 4'd0) begin
            tx_data <= ~crc[7:0];
            fcs     <= ~crc;
          end else begin
            tx_data <= fcs[8*count[1:0] +: 8];
          end
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          tx_valid <= 1'b0;
          tx_data  <= '0;
          count    <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1)) begin
            count <= '0;
            if (in_valid) state <= PREAMBLE;
            else          state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
