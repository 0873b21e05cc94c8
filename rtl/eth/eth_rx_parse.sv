// Receive parser: ARP requests for our address, IPv4 and UDP checks, and the two UDP ports.
module eth_rx_parse
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [7:0]  in_data,
  input  byte_flags_t in_flags,
  input  logic        end_valid,
  input  logic        end_good,

  input  logic [31:0] card_ip,
  input  logic [15:0] register_port,
  input  logic [15:0] drain_port,

  // REGISTER PORT PAYLOAD
  output logic        register_valid,
  output logic        register_first,
  output logic [7:0]  register_data,
  output logic [15:0] register_length,    // UDP payload bytes, from register_first on
  output logic        register_end,
  output logic        register_good,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,

  // DRAIN PORT ACKNOWLEDGEMENTS
  output logic        ack_valid,
  output logic [31:0] ack_next_record,

  // ARP REQUESTS
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip
);

  localparam int ACK_BYTES = 16;

  // Byte positions come from a 6-bit count while the headers pass (bytes 0
  // to 63), kept one-hot beside it for the single-byte checks, and the
  // payload and datagram ends from down counters, so no wide magnitude
  // compare sits in the byte path. The count returns to zero at every frame
  // end, so the first byte needs no special case.
  logic [5:0]  index;             // byte of the frame, while in_header
  logic [63:0] position;          // index, one-hot
  logic        in_header;

  // The wide field registers load on byte ranges decoded a cycle ahead
  // from the index that the next byte will have, together with the frame
  // kind, so that each load enable is the range flag and in_valid alone.
  logic        at_source_mac;     // bytes 6 to 11
  logic        at_arp_mac;        // 22 to 27
  logic        at_arp_ip;         // 28 to 31
  logic        at_target_ip;      // 38 to 41
  logic        at_source_ip;      // 26 to 29
  logic        at_destination_ip; // 30 to 33
  logic        at_next_record;    // 46 to 49
  logic        at_header_word;    // odd bytes 15 to 33, the second byte of each IPv4 header word
  logic        total_bad;         // the IPv4 total length is out of range

  // Each group of checks keeps its own flag, so no single flag collects
  // every condition of the header in one cycle.
  logic        ethertype_ok;
  logic        arp_ok;
  logic        ip_ok;
  logic        address_ok;
  logic        checksum_ok;
  logic        port_ok;
  logic        length_ok;
  logic        ack_ok;
  logic        ok;                // the flags above, a cycle later
  logic        is_arp;
  logic        to_register;
  logic        to_drain;
  logic        register_open;
  logic        arp_complete;

  logic [7:0]  previous;
  logic [19:0] checksum;
  logic [16:0] checksum_fold;
  logic [15:0] total_length;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [15:0] udp_expected;      // total_length - 20, what the UDP length must be
  logic        udp_mismatch;
  logic [15:0] payload_bytes;     // udp_length - 8
  logic        ack_length_bad;
  logic        address_bad;
  logic        checksum_bad;
  logic        target_equal;
  logic        register_port_seen;
  logic        drain_port_seen;
  logic        payload_more;      // payload_left != 0
  logic        at_payload;        // this byte is in the UDP payload
  logic        header_ahead;      // the next byte is a header byte, unless the count wraps
  logic [31:0] target_ip;
  logic [31:0] next_record;
  logic [10:0] datagram_left;     // bytes of the IPv4 datagram still to come
  logic        datagram_done;
  logic        target_match;
  logic [10:0] payload_left;      // UDP payload bytes still to come
  logic        payload_started;

  logic        byte_odd;          // the byte has an odd index, the low byte of a 16-bit word
  logic        udp_summed;        // bytes 26 onwards, the pseudo-header addresses and the datagram
  logic [17:0] udp_sum_high;      // bytes of even index
  logic [17:0] udp_sum_low;       // bytes of odd index
  logic [26:0] udp_total;
  logic [16:0] udp_fold;
  logic        udp_sum_ok;
  logic        udp_unchecked;     // the checksum field is zero
  logic [2:0]  end_delay;         // frame end, waiting for the UDP sum
  logic        end_register_open;
  logic        end_register_good;
  logic        end_ack;

  // Each range is a 64-bit table looked up by the present index, one table
  // for the case that a byte arrives and one for the case that none does,
  // so no adder or magnitude compare sits in front of the flags. A frame
  // end takes the index to 0, which is in none of the ranges.
  function automatic logic [63:0] range_mask(input int first, input int last, input int ahead, input bit odd);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = (i + ahead) % 64 >= first && (i + ahead) % 64 <= last && (!odd || (i + ahead) % 2 == 1);
    end
    return mask;
  endfunction

  localparam logic [1:0][63:0] SOURCE_MAC     = {range_mask(6, 11, 1, 0), range_mask(6, 11, 0, 0)};
  localparam logic [1:0][63:0] ARP_MAC        = {range_mask(22, 27, 1, 0), range_mask(22, 27, 0, 0)};
  localparam logic [1:0][63:0] ARP_IP         = {range_mask(28, 31, 1, 0), range_mask(28, 31, 0, 0)};
  localparam logic [1:0][63:0] TARGET_IP      = {range_mask(38, 41, 1, 0), range_mask(38, 41, 0, 0)};
  localparam logic [1:0][63:0] SOURCE_IP      = {range_mask(26, 29, 1, 0), range_mask(26, 29, 0, 0)};
  localparam logic [1:0][63:0] DESTINATION_IP = {range_mask(30, 33, 1, 0), range_mask(30, 33, 0, 0)};
  localparam logic [1:0][63:0] NEXT_RECORD    = {range_mask(46, 49, 1, 0), range_mask(46, 49, 0, 0)};
  localparam logic [1:0][63:0] HEADER_WORD    = {range_mask(15, 33, 1, 1), range_mask(15, 33, 0, 1)};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      at_source_mac     <= 1'b0;
      at_arp_mac        <= 1'b0;
      at_arp_ip         <= 1'b0;
      at_target_ip      <= 1'b0;
      at_source_ip      <= 1'b0;
      at_destination_ip <= 1'b0;
      at_next_record    <= 1'b0;
      at_header_word    <= 1'b0;
    end else begin
      at_source_mac     <= !end_valid && header_ahead && SOURCE_MAC[in_valid][index];
      at_arp_mac        <= !end_valid && header_ahead && is_arp && ARP_MAC[in_valid][index];
      at_arp_ip         <= !end_valid && header_ahead && is_arp && ARP_IP[in_valid][index];
      at_target_ip      <= !end_valid && header_ahead && is_arp && TARGET_IP[in_valid][index];
      at_source_ip      <= !end_valid && header_ahead && !is_arp && SOURCE_IP[in_valid][index];
      at_destination_ip <= !end_valid && header_ahead && !is_arp && DESTINATION_IP[in_valid][index];
      at_next_record    <= !end_valid && header_ahead && !is_arp && to_drain && NEXT_RECORD[in_valid][index];
      at_header_word    <= !end_valid && header_ahead && !is_arp && HEADER_WORD[in_valid][index];
    end
  end

  // SETTLED FIELDS
  // Each field is complete a byte or more before its check, so the compare
  // runs every cycle into a register and the check reads one bit.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      payload_bytes      <= '0;
      ack_length_bad     <= 1'b0;
      address_bad        <= 1'b0;
      checksum_bad       <= 1'b0;
      target_equal       <= 1'b0;
      register_port_seen <= 1'b0;
      drain_port_seen    <= 1'b0;
    end else begin
      payload_bytes      <= udp_length - 16'd8;
      ack_length_bad     <= udp_length != 16'(8 + ACK_BYTES);
      address_bad        <= destination_ip != card_ip;
      checksum_bad       <= checksum_fold[15:0] + {15'd0, checksum_fold[16]} != 16'hFFFF;
      target_equal       <= target_ip == card_ip;
      register_port_seen <= destination_port == register_port;
      drain_port_seen    <= destination_port == drain_port;
    end
  end

  // UDP CHECKSUM
  // The byte sums settle one cycle after the last byte of the datagram, and
  // the end-around fold takes three more, so the frame's outcome is given
  // three cycles after the frame end. The next frame is at least 20 bytes
  // away.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      udp_total  <= '0;
      udp_fold   <= '0;
      udp_sum_ok <= 1'b0;
    end else begin
      udp_total  <= {1'b0, udp_sum_high, 8'h00} + {9'd0, udp_sum_low};
      udp_fold   <= {1'b0, udp_total[15:0]} + {6'd0, udp_total[26:16]};
      udp_sum_ok <= udp_fold == 17'h0_FFFF || udp_fold == 17'h1_FFFE;
    end
  end

  assign at_payload   = payload_started || (in_header && position[42]);
  assign header_ahead = in_first || in_header;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      index            <= '0;
      position         <= 64'd1;
      in_header        <= 1'b0;
      ethertype_ok     <= 1'b0;
      arp_ok           <= 1'b0;
      ip_ok            <= 1'b0;
      address_ok       <= 1'b0;
      checksum_ok      <= 1'b0;
      port_ok          <= 1'b0;
      length_ok        <= 1'b0;
      ack_ok           <= 1'b0;
      ok               <= 1'b0;
      is_arp           <= 1'b0;
      to_register      <= 1'b0;
      to_drain         <= 1'b0;
      register_open    <= 1'b0;
      arp_complete     <= 1'b0;
      previous         <= '0;
      checksum         <= '0;
      checksum_fold    <= '0;
      total_length     <= '0;
      destination_ip   <= '0;
      destination_port <= '0;
      udp_length       <= '0;
      udp_expected     <= '0;
      udp_mismatch     <= 1'b0;
      total_bad        <= 1'b0;
      target_ip        <= '0;
      next_record      <= '0;
      datagram_left    <= '0;
      datagram_done    <= 1'b0;
      target_match     <= 1'b0;
      payload_left     <= '0;
      payload_more     <= 1'b0;
      payload_started  <= 1'b0;
      source_mac       <= '0;
      source_ip        <= '0;
      source_port      <= '0;
      register_valid   <= 1'b0;
      register_first   <= 1'b0;
      register_data    <= '0;
      register_length  <= '0;
      register_end     <= 1'b0;
      register_good    <= 1'b0;
      ack_valid        <= 1'b0;
      ack_next_record  <= '0;
      arp_valid        <= 1'b0;
      arp_mac          <= '0;
      arp_ip           <= '0;
      byte_odd         <= 1'b0;
      udp_summed       <= 1'b0;
      udp_sum_high     <= '0;
      udp_sum_low      <= '0;
      udp_unchecked    <= 1'b0;
      end_delay        <= '0;
      end_register_open <= 1'b0;
      end_register_good <= 1'b0;
      end_ack          <= 1'b0;
    end else begin
      register_valid <= 1'b0;
      register_first <= 1'b0;
      register_end   <= 1'b0;
      ack_valid      <= 1'b0;
      arp_valid      <= 1'b0;

      ok <= ethertype_ok && (is_arp ? arp_ok : ip_ok && address_ok && checksum_ok && port_ok && length_ok);

      // The IPv4 length is complete by byte 18, long before the UDP length.
      udp_expected <= total_length - 16'd20;

      if (in_valid) begin
        previous <= in_data;
        index    <= index + 1'b1;
        position <= {position[62:0], position[63]};
        if (in_first)            in_header <= 1'b1;
        else if (&index)         in_header <= 1'b0;
        if (datagram_left != '0) datagram_left <= datagram_left - 1'b1;
        datagram_done <= datagram_left <= 11'd1;
        byte_odd      <= in_first || !byte_odd;

        if (in_first) begin
          ethertype_ok    <= 1'b1;
          arp_ok          <= 1'b1;
          ip_ok           <= 1'b1;
          address_ok      <= 1'b1;
          checksum_ok     <= 1'b1;
          port_ok         <= 1'b1;
          length_ok       <= 1'b1;
          ack_ok          <= 1'b1;
          is_arp          <= 1'b0;
          to_register     <= 1'b0;
          to_drain        <= 1'b0;
          arp_complete    <= 1'b0;
          payload_started <= 1'b0;
          payload_left    <= '0;
          payload_more    <= 1'b0;
          datagram_left   <= '0;
          datagram_done   <= 1'b0;
          target_match    <= 1'b0;
          checksum        <= '0;
          udp_summed      <= 1'b0;
          udp_sum_high    <= '0;
          udp_sum_low     <= 18'(PROTOCOL_UDP);
        end

        // The UDP length is added twice, once for the pseudo-header.
        if (udp_summed && !datagram_done) begin
          if (byte_odd) udp_sum_low  <= udp_sum_low + (in_header && position[39] ? 18'(in_data) << 1 : 18'(in_data));
          else          udp_sum_high <= udp_sum_high + (in_header && position[38] ? 18'(in_data) << 1 : 18'(in_data));
        end

        // FIELD LOADS
        if (at_source_mac)     source_mac     <= {source_mac[39:0], in_data};
        if (at_arp_mac)        arp_mac        <= {arp_mac[39:0], in_data};
        if (at_arp_ip)         arp_ip         <= {arp_ip[23:0], in_data};
        if (at_target_ip)      target_ip      <= {target_ip[23:0], in_data};
        if (at_source_ip)      source_ip      <= {source_ip[23:0], in_data};
        if (at_destination_ip) destination_ip <= {destination_ip[23:0], in_data};
        if (at_header_word)    checksum       <= checksum + {4'h0, previous, in_data};
        if (at_next_record)    next_record    <= {in_data, next_record[31:8]};

        if (in_first || in_header) begin
          // ETHERNET HEADER
          if (position[12] && !in_flags.eight) ethertype_ok <= 1'b0;
          if (position[13]) begin
            if (in_flags.six)        is_arp <= 1'b1;
            else if (!in_flags.zero) ethertype_ok <= 1'b0;
          end

          // ARP REQUEST
          if (is_arp) begin
            if ((position[14] || position[17] || position[20]) && !in_flags.zero) arp_ok <= 1'b0;
            if ((position[15] || position[21]) && !in_flags.one)                  arp_ok <= 1'b0;
            if (position[16] && !in_flags.eight)                                  arp_ok <= 1'b0;
            if (position[18] && !in_flags.six)                                    arp_ok <= 1'b0;
            if (position[19] && !in_flags.four)                                   arp_ok <= 1'b0;
            if (position[41]) arp_complete <= 1'b1;
            if (position[43]) target_match <= target_equal;
          end

          // IPV4 AND UDP HEADERS
          // Options and fragments are refused, and the header sum must come to 0xFFFF.
          if (!is_arp) begin
            if (position[14] && !in_flags.ipv4_start)  ip_ok <= 1'b0;
            if (position[20] && !in_flags.no_fragment) ip_ok <= 1'b0;
            if (position[21] && !in_flags.zero)        ip_ok <= 1'b0;
            if (position[23] && !in_flags.udp)         ip_ok <= 1'b0;
            if (position[16]) total_length[15:8] <= in_data;
            if (position[17]) begin
              total_length[7:0] <= in_data;
              datagram_left     <= {previous[2:0], in_data} - 11'd4;   // bytes 18 onwards
              datagram_done     <= 1'b0;
              total_bad         <= {previous, in_data} > 16'd1500 || {previous, in_data} < 16'd28;
            end
            if (position[18] && total_bad) length_ok <= 1'b0;
            if (position[25]) udp_summed <= 1'b1;
            if (position[34]) begin
              source_port[15:8] <= in_data;
              checksum_fold     <= {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};
            end
            if (position[35]) source_port[7:0] <= in_data;
            if (position[35] && address_bad) address_ok <= 1'b0;
            if (position[36] && checksum_bad) checksum_ok <= 1'b0;
            if (position[36] || position[37]) destination_port <= {destination_port[7:0], in_data};
            if (position[38]) udp_length[15:8] <= in_data;
            if (position[39]) begin
              udp_length[7:0] <= in_data;
              udp_mismatch    <= {previous, in_data} != udp_expected;
              payload_left    <= {previous[2:0], in_data} - 11'd8;
              payload_more    <= {previous[2:0], in_data} != 11'd8;
              to_register     <= register_port_seen;
              to_drain        <= drain_port_seen && !register_port_seen;
              if (!register_port_seen && !drain_port_seen) port_ok <= 1'b0;
            end
            if (position[40] && udp_mismatch) length_ok <= 1'b0;
            if (position[40]) udp_unchecked <= in_flags.zero;
            if (position[41] && !in_flags.zero) udp_unchecked <= 1'b0;

            // DRAIN PORT
            if (to_drain) begin
              if (position[42] && (ack_length_bad || !in_flags.magic_low)) ack_ok <= 1'b0;
              if (position[43] && !in_flags.magic_high)                    ack_ok <= 1'b0;
              if (position[44] && !in_flags.one)                           ack_ok <= 1'b0;
              if (position[45] && !in_flags.four)                          ack_ok <= 1'b0;
            end
          end
        end

        // REGISTER PORT
        // Every header check is settled by byte 42, so only the FCS and the
        // length remain open when the payload starts.
        if (!is_arp && to_register && ok && at_payload && payload_more) begin
          register_valid  <= 1'b1;
          register_first  <= !payload_started;
          register_data   <= in_data;
          register_length <= payload_bytes;
          register_open   <= 1'b1;
        end
        if (in_header && position[42]) payload_started <= 1'b1;
        if (at_payload && payload_more) begin
          payload_left <= payload_left - 1'b1;
          payload_more <= payload_left != 11'd1;
        end
      end

      // FRAME END
      // The datagram must be whole; Ethernet padding after it is ignored. A
      // nonzero UDP checksum that does not add up discards the datagram.
      end_delay <= {end_delay[1:0], end_valid};

      if (end_valid) begin
        index             <= '0;
        position          <= 64'd1;
        in_header         <= 1'b0;
        register_open     <= 1'b0;
        end_register_open <= register_open;
        end_register_good <= end_good && ok && datagram_done && !is_arp;
        end_ack           <= end_good && ok && ack_ok && !is_arp && to_drain && datagram_done && payload_started;

        if (end_good && ok && is_arp && arp_complete && target_match) begin
          arp_valid <= 1'b1;
        end
      end

      if (end_delay[2]) begin
        register_end  <= end_register_open;
        register_good <= end_register_good && (udp_unchecked || udp_sum_ok);
        if (end_ack && (udp_unchecked || udp_sum_ok)) begin
          ack_valid       <= 1'b1;
          ack_next_record <= next_record;
        end
      end
    end
  end

endmodule
