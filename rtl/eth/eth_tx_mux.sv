// Transmit arbiter and header builder for ARP replies, register replies and drain frames.
module eth_tx_mux
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        idle,                // settings may change only while this is high

  // SETTINGS (quasi-static)
  input  logic        configured,
  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,
  input  logic [15:0] register_port,
  input  logic [15:0] drain_port,
  input  logic        drain_dest_valid,
  input  logic [47:0] drain_dest_mac,
  input  logic [31:0] drain_dest_ip,
  input  logic [15:0] drain_dest_port,

  // ARP REPLIES
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,             // held until the next arp_valid
  input  logic [31:0] arp_ip,

  // REGISTER REPLIES
  input  logic        reply_reset,         // reply FIFO read side
  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic [31:0] reply_data,

  // DRAIN FRAMES
  input  logic        drain_tx_valid,
  output logic        drain_tx_ready,
  input  logic [7:0]  drain_tx_data,
  input  logic        drain_tx_last,
  input  logic [15:0] drain_tx_length,

  // TO THE MAC
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_last,
  output logic        out_error
);

  localparam int UDP_HEADER = 42;
  localparam int REPLY_HEADER = 54;    // with the 12-byte register header

  typedef enum logic [1:0] {KIND_ARP, KIND_REPLY, KIND_DRAIN} kind_t;
  typedef enum logic [3:0] {
    FIELD_CONSTANT, FIELD_DEST_MAC, FIELD_SOURCE_MAC, FIELD_IP_LENGTH, FIELD_CHECKSUM, FIELD_SOURCE_IP,
    FIELD_DEST_IP, FIELD_SOURCE_PORT, FIELD_DEST_PORT, FIELD_UDP_LENGTH, FIELD_SEQUENCE, FIELD_COUNT
  } field_t;

  typedef struct packed {
    field_t     field;
    logic [2:0] position;    // byte of the field, most significant first
    logic [7:0] constant;
  } slot_t;

  typedef slot_t [127:0] layout_t;    // UDP layout in 0 to 63, ARP in 64 to 127

  // FRAME STATE
  // Each state has its own flag, set and cleared at every move, so that no
  // load enable decodes an encoded state. The cycle after the choice, in
  // which a start flag is high, has none.
  logic        resting;      // between frames
  logic        loading;      // taking the reply's address words
  logic        building;     // sending the generated header
  logic        replying;     // sending reply operations
  logic        draining;     // sending a drain frame's payload
  logic        dropping;     // taking a drain frame without a destination
  kind_t       kind;
  logic        advance;
  logic [5:0]  index;        // header byte held in header_next
  logic [5:0]  lookahead;    // index + 3, the next byte to look up
  slot_t       slot;         // layout of byte index + 2
  logic [15:0] picked_select;  // field of byte index + 1, one-hot, whose bytes are in picked
  logic        arp_frame;      // kind is KIND_ARP
  logic [1:0]  primed;         // stages filled, 2 once header_next holds byte index
  logic        primed_full;    // primed is 2
  logic        header_step;    // the header pipeline moves this cycle
  logic        header_ending;  // index is header_last
  logic [7:0]  header_next;
  logic [5:0]  header_last;
  logic [1:0]  byte_select;
  logic [6:0]  words_left;        // operation words still to send
  logic [6:0]  words_to_fetch;    // operation words still in the FIFO
  logic [31:0] current_word;
  logic [31:0] next_word;
  logic        next_loaded;
  logic        fetching;          // asks the FIFO for the next operation word
  logic        reply_broken;
  logic        reply_lost;
  logic        arp_pending;
  logic [4:0]  load_word;         // address word to load next, one-hot
  logic        start_arp;         // one flag for each kind, for one cycle after the choice
  logic        start_reply;
  logic        start_drain;
  logic        reply_take;

  // FRAME FIELDS
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic [15:0] source_port;
  logic [15:0] payload_length;    // UDP payload bytes
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [31:0] reply_sequence;
  logic [5:0]  reply_count;
  logic [3:0]  checksum_step;     // six words a cycle behind the select, then two carry folds
  logic [16:0] checksum_sum;
  logic [15:0] checksum_word;
  logic [15:0] checksum_held;
  logic [15:0] checksum;
  logic [7:0]  header_byte;

  assign idle    = resting;

  // OUTPUT QUEUE
  // Each byte is made into made_* and then waits in a queue of two for the
  // MAC. A byte moves on while at most one is waiting, judged from the
  // registered count, so the MAC's ready reaches none of the wide loads of
  // the header builder. The queue keeps up with the MAC byte for byte.
  logic        made_valid;
  logic [7:0]  made_data;
  logic        made_last;
  logic        made_error;
  logic [1:0]  waiting;
  logic [1:0][9:0] waiting_byte;   // {error, last, data}, entry 0 first
  logic        room;            // waiting <= 1
  logic        take;
  logic        queued;          // waiting != 0

  assign take    = out_valid && out_ready;
  assign advance     = !made_valid || room;
  assign header_step = building && (!primed_full || advance);

  assign out_valid = queued;
  assign {out_error, out_last, out_data} = waiting_byte[0];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      waiting      <= '0;
      queued       <= 1'b0;
      room         <= 1'b1;
      waiting_byte <= '0;
    end else begin
      waiting <= waiting + 2'(made_valid && room) - 2'(take);
      queued  <= waiting + 2'(made_valid && room) - 2'(take) != 2'd0;
      room    <= waiting + 2'(made_valid && room) - 2'(take) <= 2'd1;
      for (int i = 0; i < 2; i++) begin
        if (made_valid && room && waiting - 2'(take) == 2'(i)) begin
          waiting_byte[i] <= {made_error, made_last, made_data};
        end else if (take && i == 0) begin
          waiting_byte[0] <= waiting_byte[1];
        end
      end
    end
  end

  always_ff @(posedge clk or posedge reply_reset) begin
    if (reply_reset) reply_lost <= 1'b1;
    else             reply_lost <= 1'b0;
  end

  // Operation words are fetched one ahead into next_word, and the fetch
  // request is a register, so the FIFO read never waits on the MAC's ready.
  assign reply_ready = !reply_lost && (loading || fetching);
  assign reply_take  = loading && reply_valid && !reply_lost;

  assign drain_tx_ready = (draining && advance) || dropping;

  // HEADER LAYOUT
  // Each header byte is a constant or one byte of a field register. The
  // layout is looked up two bytes ahead and every field's byte one ahead,
  // so only a field select sits in front of header_next.
  function automatic slot_t slot_of(input logic arp, input logic [5:0] i);
    slot_t s;
    s = '{FIELD_CONSTANT, 3'd0, 8'h00};
    if (i < 6'd6)        s = '{FIELD_DEST_MAC, 3'(i), 8'h00};
    else if (i < 6'd12)  s = '{FIELD_SOURCE_MAC, 3'(i - 6'd6), 8'h00};
    else if (arp) begin
      case (i)
        6'd12: s.constant = 8'h08;
        6'd13: s.constant = 8'h06;
        6'd15: s.constant = 8'h01;
        6'd16: s.constant = 8'h08;
        6'd18: s.constant = 8'h06;
        6'd19: s.constant = 8'h04;
        6'd21: s.constant = 8'h02;
        default: ;
      endcase
      if (i >= 6'd22 && i < 6'd28)      s = '{FIELD_SOURCE_MAC, 3'(i - 6'd22), 8'h00};
      else if (i >= 6'd28 && i < 6'd32) s = '{FIELD_SOURCE_IP, 3'(i - 6'd28), 8'h00};
      else if (i >= 6'd32 && i < 6'd38) s = '{FIELD_DEST_MAC, 3'(i - 6'd32), 8'h00};
      else if (i >= 6'd38 && i < 6'd42) s = '{FIELD_DEST_IP, 3'(i - 6'd38), 8'h00};
    end else begin
      case (i)
        6'd12: s.constant = 8'h08;
        6'd14: s.constant = 8'h45;
        6'd20: s.constant = 8'h40;                 // don't fragment, identification 0
        6'd22: s.constant = 8'h40;                 // time to live 64
        6'd23: s.constant = PROTOCOL_UDP;
        6'd42: s.constant = FRAME_MAGIC[7:0];
        6'd43: s.constant = FRAME_MAGIC[15:8];
        6'd44: s.constant = FRAME_VERSION;
        6'd45: s.constant = TYPE_REPLY;
        default: ;
      endcase
      case (i)
        6'd16, 6'd17: s = '{FIELD_IP_LENGTH, 3'(i - 6'd16), 8'h00};
        6'd24, 6'd25: s = '{FIELD_CHECKSUM, 3'(i - 6'd24), 8'h00};
        6'd34, 6'd35: s = '{FIELD_SOURCE_PORT, 3'(i - 6'd34), 8'h00};
        6'd36, 6'd37: s = '{FIELD_DEST_PORT, 3'(i - 6'd36), 8'h00};
        6'd38, 6'd39: s = '{FIELD_UDP_LENGTH, 3'(i - 6'd38), 8'h00};
        6'd46, 6'd47, 6'd48, 6'd49: s = '{FIELD_SEQUENCE, 3'(6'd49 - i), 8'h00};   // little-endian
        6'd50: s = '{FIELD_COUNT, 3'd0, 8'h00};
        default: ;
      endcase
      if (i >= 6'd26 && i < 6'd30)      s = '{FIELD_SOURCE_IP, 3'(i - 6'd26), 8'h00};
      else if (i >= 6'd30 && i < 6'd34) s = '{FIELD_DEST_IP, 3'(i - 6'd30), 8'h00};
    end
    return s;
  endfunction

  function automatic layout_t build_layout();
    layout_t table_out;
    for (int i = 0; i < 128; i++) table_out[i] = slot_of(i >= 64, 6'(i));
    return table_out;
  endfunction

  localparam layout_t LAYOUT = build_layout();

  // Indexed arrays rather than case statements, so that synthesis builds
  // mux trees instead of wide one-hot selects.
  logic [7:0] field_byte [16];
  logic [7:0] picked [16];
  logic [7:0] destination_mac_bytes [8];
  logic [7:0] source_mac_bytes [8];
  logic [7:0] sequence_bytes [4];
  logic [7:0] source_ip_bytes [4];
  logic [7:0] destination_ip_bytes [4];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      destination_mac_bytes[i] = destination_mac[8*(5 - i) +: 8];
      source_mac_bytes[i]      = card_mac[8*(5 - i) +: 8];
    end
    for (int i = 6; i < 8; i++) begin
      destination_mac_bytes[i] = 8'h00;
      source_mac_bytes[i]      = 8'h00;
    end
    for (int i = 0; i < 4; i++) begin
      sequence_bytes[i]       = reply_sequence[8*(3 - i) +: 8];
      source_ip_bytes[i]      = card_ip[8*(3 - i) +: 8];
      destination_ip_bytes[i] = destination_ip[8*(3 - i) +: 8];
    end

    for (int i = 0; i < 16; i++) field_byte[i] = 8'h00;
    field_byte[FIELD_CONSTANT]    = slot.constant;
    field_byte[FIELD_DEST_MAC]    = destination_mac_bytes[slot.position];
    field_byte[FIELD_SOURCE_MAC]  = source_mac_bytes[slot.position];
    field_byte[FIELD_IP_LENGTH]   = slot.position[0] ? ip_length[7:0] : ip_length[15:8];
    field_byte[FIELD_CHECKSUM]    = slot.position[0] ? checksum[7:0] : checksum[15:8];
    field_byte[FIELD_SOURCE_IP]   = source_ip_bytes[slot.position[1:0]];
    field_byte[FIELD_DEST_IP]     = destination_ip_bytes[slot.position[1:0]];
    field_byte[FIELD_SOURCE_PORT] = slot.position[0] ? source_port[7:0] : source_port[15:8];
    field_byte[FIELD_DEST_PORT]   = slot.position[0] ? destination_port[7:0] : destination_port[15:8];
    field_byte[FIELD_UDP_LENGTH]  = slot.position[0] ? udp_length[7:0] : udp_length[15:8];
    field_byte[FIELD_SEQUENCE]    = sequence_bytes[slot.position[1:0]];
    field_byte[FIELD_COUNT]       = {2'b00, reply_count};
  end

  always_ff @(posedge clk) begin
    if (header_step) begin
      for (int i = 0; i < 16; i++) begin
        picked[i]        <= field_byte[i];
        picked_select[i] <= slot.field == field_t'(i);
      end
    end
  end

  // The select is one-hot and the constant is field 0, so the byte is a
  // single AND-OR rather than a compare and a 16-way mux.
  always_comb begin
    header_byte = 8'h00;
    for (int i = 0; i < 16; i++) header_byte |= picked_select[i] ? picked[i] : 8'h00;
  end

  // Lengths follow the payload length a cycle later, and the checksum takes
  // the IPv4 length last.
  always_ff @(posedge clk) begin
    ip_length  <= payload_length + 16'd28;
    udp_length <= payload_length + 16'd8;
  end

  // IPV4 HEADER CHECKSUM
  // One word a cycle from the start of the header, done by its tenth cycle
  // and so long before byte 24 leaves.
  always_comb begin
    case (checksum_step)
      4'd0:    checksum_word = 16'hC511;           // 0x4500 + 0x4000 + 0x4011
      4'd1:    checksum_word = card_ip[31:16];
      4'd2:    checksum_word = card_ip[15:0];
      4'd3:    checksum_word = destination_ip[31:16];
      4'd4:    checksum_word = destination_ip[15:0];
      4'd5:    checksum_word = ip_length;
      default: checksum_word = 16'h0000;
    endcase
  end

  // The end-around carry enters as the adder's carry in: {a, 1} + {b, c}
  // is 2(a + b + c) + 1, so one carry chain does the whole step.
  logic [16:0] checksum_next;
  assign checksum_next = 17'(({1'b0, checksum_sum[15:0], 1'b1} + {1'b0, checksum_held, checksum_sum[16]}) >> 1);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      checksum_step <= '0;
      checksum_held <= '0;
      checksum_sum  <= '0;
      checksum      <= '0;
    end else if (!building) begin
      checksum_step <= '0;
      checksum_held <= '0;
      checksum_sum  <= '0;
    end else if (checksum_step != 4'd9) begin
      checksum_step <= checksum_step + 1'b1;
      checksum_held <= checksum_word;
      checksum_sum  <= checksum_next;
    end else begin
      checksum <= ~checksum_sum[15:0];
    end
  end

  // ARBITER AND FRAME
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      resting          <= 1'b1;
      kind             <= KIND_ARP;
      arp_frame        <= 1'b1;
      index            <= '0;
      slot             <= '{FIELD_CONSTANT, 3'd0, 8'h00};
      primed           <= '0;
      primed_full      <= 1'b0;
      building         <= 1'b0;
      replying         <= 1'b0;
      draining         <= 1'b0;
      dropping         <= 1'b0;
      header_ending    <= 1'b0;
      lookahead        <= '0;
      header_next      <= '0;
      header_last      <= '0;
      byte_select      <= '0;
      words_left       <= '0;
      words_to_fetch   <= '0;
      fetching         <= 1'b0;
      current_word     <= '0;
      next_word        <= '0;
      next_loaded      <= 1'b0;
      reply_broken     <= 1'b0;
      arp_pending      <= 1'b0;
      loading          <= 1'b0;
      load_word        <= 5'b00001;
      start_arp        <= 1'b0;
      start_reply      <= 1'b0;
      start_drain      <= 1'b0;
      destination_mac  <= '0;
      destination_ip   <= '0;
      destination_port <= '0;
      source_port      <= '0;
      payload_length   <= '0;
      reply_sequence   <= '0;
      reply_count      <= '0;
      made_valid       <= 1'b0;
      made_data        <= '0;
      made_last        <= 1'b0;
      made_error       <= 1'b0;
    end else begin
      if (arp_valid) arp_pending <= 1'b1;
      start_arp   <= 1'b0;
      start_reply <= 1'b0;
      start_drain <= 1'b0;

      if (reply_lost && !resting) reply_broken <= 1'b1;
      fetching <= ((building && kind == KIND_REPLY) || replying)
               && !next_loaded && words_to_fetch != '0 && !reply_broken && !(fetching && reply_valid);
      if (fetching && reply_valid && !reply_lost) begin
        next_word      <= reply_data;
        next_loaded    <= 1'b1;
        words_to_fetch <= words_to_fetch - 1'b1;
      end

      if (advance) begin
        made_valid <= 1'b0;
        made_last  <= 1'b0;
        made_error <= 1'b0;
      end

      // FRAME START AND REPLY ADDRESSES
      if (start_arp || start_reply || start_drain) begin
        slot      <= LAYOUT[{arp_frame, lookahead}];
        lookahead <= lookahead + 1'b1;
      end
      if (start_arp) begin
        destination_mac <= arp_mac;
        destination_ip  <= arp_ip;
        header_last     <= 6'(UDP_HEADER - 1);
        building        <= 1'b1;
      end
      if (start_reply) begin
        source_port <= register_port;
        header_last <= 6'(REPLY_HEADER - 1);
        loading     <= 1'b1;
      end
      if (start_drain) begin
        source_port      <= drain_port;
        destination_mac  <= drain_dest_mac;
        destination_ip   <= drain_dest_ip;
        destination_port <= drain_dest_port;
        payload_length   <= drain_tx_length;
        header_last      <= 6'(UDP_HEADER - 1);
        building         <= drain_dest_valid;
        dropping         <= !drain_dest_valid;
      end

      if (loading && reply_lost) begin
        loading <= 1'b0;
        resting <= 1'b1;
      end
      if (reply_take) begin
        load_word <= {load_word[3:0], 1'b0};
        if (load_word[0]) destination_mac[31:0] <= reply_data;
        if (load_word[1]) {destination_port, destination_mac[47:32]} <= reply_data;
        if (load_word[2]) destination_ip <= reply_data;
        if (load_word[3]) reply_sequence <= reply_data;
        if (load_word[4]) begin
          reply_count    <= reply_data[5:0];
          words_left     <= {reply_data[5:0], 1'b0};
          words_to_fetch <= {reply_data[5:0], 1'b0};
          payload_length <= 16'd12 + {7'd0, reply_data[5:0], 3'd0};
          loading        <= 1'b0;
          building       <= 1'b1;
        end
      end

      // GENERATED HEADER
      if (building) begin
        if (!primed_full) begin
          primed      <= primed + 1'b1;
          primed_full <= primed == 2'd1;
          lookahead   <= lookahead + 1'b1;
          header_next <= header_byte;
          slot        <= LAYOUT[{arp_frame, lookahead}];
        end else if (advance) begin
          made_valid    <= 1'b1;
          made_data     <= header_next;
          index         <= index + 1'b1;
          header_ending <= index + 1'b1 == header_last;
          lookahead     <= lookahead + 1'b1;
          header_next   <= header_byte;
          slot          <= LAYOUT[{arp_frame, lookahead}];
          if (header_ending) begin
            building <= 1'b0;
            case (kind)
              KIND_ARP: begin
                made_last <= 1'b1;
                resting   <= 1'b1;
              end
              KIND_REPLY: begin
                current_word <= next_word;
                next_loaded  <= 1'b0;
                replying     <= 1'b1;
              end
              default: draining <= 1'b1;
            endcase
          end
        end
      end

      // ARBITER
      // ARP first, then register replies, then drain frames, chosen only
      // between frames. The frame's fields are loaded a cycle after the
      // choice, so the wide load does not wait on the arbitration. Settings
      // hold still from the choice to the end of the frame.
      if (resting) begin
        index         <= '0;
        lookahead     <= '0;
        primed        <= '0;
        primed_full   <= 1'b0;
        header_ending <= 1'b0;
        byte_select   <= '0;
        reply_broken  <= 1'b0;
        next_loaded   <= 1'b0;
        load_word     <= 5'b00001;
        if (configured) begin
          if (arp_pending && !arp_valid) begin
            arp_pending <= 1'b0;
            kind        <= KIND_ARP;
            arp_frame   <= 1'b1;
            start_arp   <= 1'b1;
            resting     <= 1'b0;
          end else if (reply_valid) begin
            kind        <= KIND_REPLY;
            arp_frame   <= 1'b0;
            start_reply <= 1'b1;
            resting     <= 1'b0;
          end else if (drain_tx_valid) begin
            kind        <= KIND_DRAIN;
            arp_frame   <= 1'b0;
            start_drain <= 1'b1;
            resting     <= 1'b0;
          end
        end
      end

      // REPLY OPERATIONS
      // A reply FIFO reset in mid-frame leaves the frame to be finished
      // with spoiled bytes, and no word of a later reply is taken for it.
      // A word that is late for its turn spoils the frame the same way.
      if (replying && advance) begin
        made_valid  <= 1'b1;
        made_data   <= current_word[8*byte_select +: 8];
        made_error  <= reply_broken;
        byte_select <= byte_select + 1'b1;
        if (byte_select == 2'd3) begin
          words_left   <= words_left - 1'b1;
          current_word <= next_word;
          next_loaded  <= 1'b0;
          if (words_left == 7'd1) begin
            made_last <= 1'b1;
            replying  <= 1'b0;
            resting   <= 1'b1;
          end else if (!next_loaded) begin
            reply_broken <= 1'b1;
          end
        end
      end

      // DRAIN PAYLOAD
      if (draining && advance) begin
        made_valid <= 1'b1;
        made_data  <= drain_tx_data;
        made_error <= !drain_tx_valid;
        if (drain_tx_valid && drain_tx_last) begin
          made_last <= 1'b1;
          draining  <= 1'b0;
          resting   <= 1'b1;
        end
      end

      // No destination since the last ctrl_clk reset, so the frame is taken
      // and dropped. The drain resends it after its timeout.
      if (dropping && drain_tx_valid && drain_tx_last) begin
        dropping <= 1'b0;
        resting  <= 1'b1;
      end
    end
  end

endmodule
