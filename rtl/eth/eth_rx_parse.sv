// Receive parser: ARP requests for our address, IPv4 and UDP checks, and the two UDP ports.
module eth_rx_parse
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [7:0]  in_data,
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

  // Byte positions are decoded from a 6-bit count while the headers pass
  // (bytes 0 to 63), and the payload and datagram ends from down counters,
  // so no wide magnitude compare sits in the byte path. The count returns
  // to zero at every frame end, so the first byte needs no special case.
  logic [5:0]  index;             // byte of the frame, while in_header
  logic        in_header;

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
  logic [31:0] target_ip;
  logic [31:0] next_record;
  logic [10:0] datagram_left;     // bytes of the IPv4 datagram still to come
  logic        datagram_done;
  logic        target_match;
  logic [10:0] payload_left;      // UDP payload bytes still to come
  logic        payload_started;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      index            <= '0;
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
      target_ip        <= '0;
      next_record      <= '0;
      datagram_left    <= '0;
      datagram_done    <= 1'b0;
      target_match     <= 1'b0;
      payload_left     <= '0;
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
    end else begin
      register_valid <= 1'b0;
      register_first <= 1'b0;
      register_end   <= 1'b0;
      ack_valid      <= 1'b0;
      arp_valid      <= 1'b0;

      ok <= ethertype_ok && (is_arp ? arp_ok : ip_ok && address_ok && checksum_ok && port_ok && length_ok);

      if (in_valid) begin
        previous <= in_data;
        index    <= index + 1'b1;
        if (in_first)            in_header <= 1'b1;
        else if (&index)         in_header <= 1'b0;
        if (datagram_left != '0) datagram_left <= datagram_left - 1'b1;
        datagram_done <= datagram_left <= 11'd1;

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
          datagram_left   <= '0;
          datagram_done   <= 1'b0;
          target_match    <= 1'b0;
          checksum        <= '0;
        end

        if (in_first || in_header) begin
          // ETHERNET HEADER
          case (index)
            6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11: source_mac <= {source_mac[39:0], in_data};
            6'd12: if (in_data != 8'h08) ethertype_ok <= 1'b0;
            6'd13: begin
              if (in_data == ETHERTYPE_ARP[7:0]) is_arp <= 1'b1;
              else if (in_data != ETHERTYPE_IPV4[7:0]) ethertype_ok <= 1'b0;
            end
            default: ;
          endcase

          // ARP REQUEST
          if (is_arp) begin
            case (index)
              6'd14, 6'd17, 6'd20: if (in_data != 8'h00) arp_ok <= 1'b0;
              6'd15, 6'd21:        if (in_data != 8'h01) arp_ok <= 1'b0;
              6'd16:               if (in_data != 8'h08) arp_ok <= 1'b0;
              6'd18:               if (in_data != 8'h06) arp_ok <= 1'b0;
              6'd19:               if (in_data != 8'h04) arp_ok <= 1'b0;
              6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: arp_mac <= {arp_mac[39:0], in_data};
              6'd28, 6'd29, 6'd30, 6'd31:               arp_ip <= {arp_ip[23:0], in_data};
              6'd38, 6'd39, 6'd40:                      target_ip <= {target_ip[23:0], in_data};
              6'd41: begin
                target_ip    <= {target_ip[23:0], in_data};
                arp_complete <= 1'b1;
              end
              6'd42: target_match <= target_ip == card_ip;
              default: ;
            endcase
          end

          // IPV4 AND UDP HEADERS
          // Options and fragments are refused, and the header sum must come to 0xFFFF.
          if (!is_arp) begin
            case (index)
              6'd15, 6'd19, 6'd21, 6'd23, 6'd25, 6'd27, 6'd29, 6'd31, 6'd33:
                checksum <= checksum + {4'h0, previous, in_data};
              default: ;
            endcase
            case (index)
              6'd14: if (in_data != 8'h45) ip_ok <= 1'b0;
              6'd16: total_length[15:8] <= in_data;
              6'd17: begin
                checksum          <= checksum + {4'h0, previous, in_data};
                total_length[7:0] <= in_data;
                datagram_left     <= {previous[2:0], in_data} - 11'd4;   // bytes 18 onwards
                datagram_done     <= 1'b0;
                if ({previous, in_data} > 16'd1500 || {previous, in_data} < 16'd28) length_ok <= 1'b0;
              end
              6'd20: if ((in_data & 8'hBF) != 8'h00) ip_ok <= 1'b0;
              6'd21: if (in_data != 8'h00) ip_ok <= 1'b0;
              6'd23: if (in_data != PROTOCOL_UDP) ip_ok <= 1'b0;
              6'd26, 6'd27, 6'd28, 6'd29: source_ip <= {source_ip[23:0], in_data};
              6'd30, 6'd31, 6'd32, 6'd33: destination_ip <= {destination_ip[23:0], in_data};
              6'd34: begin
                source_port[15:8] <= in_data;
                checksum_fold     <= {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};
                if (destination_ip != card_ip) address_ok <= 1'b0;
              end
              6'd35: begin
                source_port[7:0] <= in_data;
                if (checksum_fold[15:0] + {15'd0, checksum_fold[16]} != 16'hFFFF) checksum_ok <= 1'b0;
              end
              6'd36, 6'd37: destination_port <= {destination_port[7:0], in_data};
              6'd38: begin
                udp_length[15:8] <= in_data;
                to_register <= destination_port == register_port;
                to_drain    <= destination_port == drain_port && destination_port != register_port;
                if (destination_port != register_port && destination_port != drain_port) port_ok <= 1'b0;
              end
              6'd39: begin
                udp_length[7:0] <= in_data;
                payload_left    <= {previous[2:0], in_data} - 11'd8;
              end
              6'd40: if (udp_length != total_length - 16'd20) length_ok <= 1'b0;
              default: ;
            endcase

            // DRAIN PORT
            if (to_drain) begin
              case (index)
                6'd42: if (udp_length != 16'(8 + ACK_BYTES) || in_data != FRAME_MAGIC[7:0]) ack_ok <= 1'b0;
                6'd43: if (in_data != FRAME_MAGIC[15:8]) ack_ok <= 1'b0;
                6'd44: if (in_data != FRAME_VERSION) ack_ok <= 1'b0;
                6'd45: if (in_data != TYPE_ACK) ack_ok <= 1'b0;
                6'd46, 6'd47, 6'd48, 6'd49: next_record <= {in_data, next_record[31:8]};
                default: ;
              endcase
            end
          end
        end

        // REGISTER PORT
        // Every header check is settled by byte 42, so only the FCS and the
        // length remain open when the payload starts.
        if (!is_arp && to_register && ok && (payload_started || (in_header && index == 6'd42)) && payload_left != '0) begin
          register_valid  <= 1'b1;
          register_first  <= !payload_started;
          register_data   <= in_data;
          register_length <= udp_length - 16'd8;
          register_open   <= 1'b1;
        end
        if (in_header && index == 6'd42) payload_started <= 1'b1;
        if ((payload_started || (in_header && index == 6'd42)) && payload_left != '0) payload_left <= payload_left - 1'b1;
      end

      // FRAME END
      // The datagram must be whole; Ethernet padding after it is ignored.
      if (end_valid) begin
        index         <= '0;
        in_header     <= 1'b0;
        register_end  <= register_open;
        register_good <= end_good && ok && datagram_done && !is_arp;
        register_open <= 1'b0;

        if (end_good && ok && is_arp && arp_complete && target_match) begin
          arp_valid <= 1'b1;
        end
        if (end_good && ok && ack_ok && !is_arp && to_drain && datagram_done && payload_started) begin
          ack_valid       <= 1'b1;
          ack_next_record <= next_record;
        end
      end
    end
  end

endmodule
