// Receive MAC: strips preamble and FCS, checks the FCS and keeps frames for our MAC or broadcast.
module mac_rx
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_error,

  input  logic        enable,       // settings received
  input  logic [47:0] card_mac,     // first byte on the wire in [47:40]

  output logic        out_valid,
  output logic        out_first,
  output logic [7:0]  out_data,
  output byte_flags_t out_flags,    // compares of out_data
  output logic        end_valid,    // one cycle after the last byte
  output logic        end_good
);

  localparam int MIN_BYTES = 64;
  localparam int MAX_BYTES = 1522;

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] count;               // bytes after SFD, FCS included, held once too long
  logic [7:0]  delay [4];           // holds the FCS back from the output
  logic        error_seen;
  logic        unicast;
  logic        broadcast;
  logic        in_address;        // destination MAC bytes
  logic        delay_full;        // four bytes held back
  logic        long_enough;
  logic        too_long;
  logic [47:0] mac_expected;      // card_mac, shifted a byte for each address byte

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state      <= IDLE;
      crc        <= CRC_INITIAL;
      count      <= '0;
      error_seen <= 1'b0;
      unicast    <= 1'b0;
      broadcast  <= 1'b0;
      in_address <= 1'b0;
      mac_expected <= '0;
      delay_full <= 1'b0;
      long_enough <= 1'b0;
      too_long   <= 1'b0;
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_data   <= '0;
      out_flags  <= '0;
      end_valid  <= 1'b0;
      end_good   <= 1'b0;
      for (int i = 0; i < 4; i++) delay[i] <= '0;
    end else begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      end_valid <= 1'b0;

      case (state)
        // PREAMBLE AND SFD
        // Any number of preamble bytes is taken, since PHYs may shorten it.
        IDLE, PREAMBLE: begin
          crc        <= CRC_INITIAL;
          count      <= '0;
          error_seen <= 1'b0;
          unicast    <= 1'b1;
          broadcast  <= 1'b1;
          in_address <= 1'b1;
          mac_expected <= card_mac;
          delay_full <= 1'b0;
          long_enough <= 1'b0;
          too_long   <= 1'b0;
          if (!rx_valid)                   state <= IDLE;
          else if (!enable || rx_error)    state <= DISCARD;
          else if (rx_data == 8'hD5)       state <= FRAME;
          else if (rx_data == 8'h55)       state <= PREAMBLE;
          else                             state <= DISCARD;
        end

        // FRAME BYTES
        FRAME: begin
          if (rx_valid) begin
            crc        <= crc_byte(crc, rx_data);
            error_seen <= error_seen | rx_error;
            if (!too_long) count <= count + 1'b1;
            if (count == 11'd5)                 in_address  <= 1'b0;
            if (count == 11'd3)                 delay_full  <= 1'b1;
            if (count == 11'(MIN_BYTES - 1))    long_enough <= 1'b1;
            if (count == 11'(MAX_BYTES))        too_long    <= 1'b1;
            mac_expected <= {mac_expected[39:0], 8'h00};
            if (in_address) begin
              unicast   <= unicast && rx_data == mac_expected[47:40];
              broadcast <= broadcast && rx_data == 8'hFF;
            end

            delay[0] <= rx_data;
            for (int i = 1; i < 4; i++) delay[i] <= delay[i-1];
            if (delay_full) begin
              out_valid <= 1'b1;
              out_first <= count == 11'd4;
              out_data  <= delay[3];
              out_flags <= byte_flags(delay[3]);
            end
          end else begin
            end_valid <= 1'b1;
            end_good  <= crc == CRC_RESIDUE && !error_seen && (unicast || broadcast) && long_enough && !too_long;
            state     <= IDLE;
          end
        end

        default: if (!rx_valid) state <= IDLE;
      endcase
    end
  end

endmodule
