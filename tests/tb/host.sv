// Host model: register requests, ARP, drain frames and acknowledgements, run from a script file.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module host (
  input  logic       phy_reset_n,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic [3:0] ready
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;

  typedef byte unsigned bytes_t [$];

  rgmii_phy phy (
    .reset_n(phy_reset_n),
    .txc   (txc),
    .tx_ctl(tx_ctl),
    .txd   (txd),
    .rxc   (rxc),
    .rx_ctl(rx_ctl),
    .rxd   (rxd)
  );

  // ADDRESSES
  localparam logic [47:0] HOST_MAC = 48'h02_48_4F_53_54_01;
  localparam logic [47:0] STRAY_MAC = 48'h02_48_4F_53_54_99;
  localparam logic [31:0] HOST_IP = {8'd192, 8'd168, 8'd50, 8'd1};
  localparam logic [31:0] STRAY_IP = {8'd192, 8'd168, 8'd50, 8'd99};
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] STRAY_PORT = 16'd40099;
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;

  logic [47:0] card_mac = 48'h02_43_48_4B_00_01;
  logic [31:0] card_ip = {8'd192, 8'd168, 8'd50, 8'd2};
  logic [15:0] register_port = 16'd5000;
  logic [15:0] drain_port = 16'd5001;

  localparam logic [31:0] ADDRESS_CONTROL = 32'h0010;
  localparam logic [31:0] ADDRESS_SOFT_RESET = 32'h001C;
  localparam logic [31:0] ADDRESS_LINK_STATUS = 32'h0020;
  localparam logic [31:0] ADDRESS_LOG_WRITE = 32'h0040;
  localparam logic [31:0] ADDRESS_LOG_ACKED = 32'h0044;

  // FILES
  string   folder = ".";
  int      register_log = 0;
  int      record_log = 0;

  // CRC AND CHECKSUMS
  logic [31:0] crc_table [256];

  initial begin
    for (int n = 0; n < 256; n++) begin
      logic [31:0] c;
      c = n;
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc_table[n] = c;
    end
  end

  function automatic logic [31:0] crc32(const ref bytes_t data, input int first, input int count);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) c = crc_table[(c ^ data[i]) & 8'hFF] ^ (c >> 8);
    return ~c;
  endfunction

  function automatic logic [15:0] ones_sum(const ref bytes_t data, input int first, input int count,
                                           input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = first; i < first + count; i += 2)
      sum += {data[i], (i + 1 < first + count) ? data[i + 1] : 8'h00};
    while (sum >> 16 != 0) sum = (sum & 32'hFFFF) + (sum >> 16);
    return sum[15:0];
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count, input bit big_endian);
    for (int i = 0; i < count; i++)
      data.push_back(big_endian ? value[8 * (count - 1 - i) +: 8] : value[8 * i +: 8]);
  endfunction

  function automatic logic [63:0] get(const ref bytes_t data, input int first, input int count, input bit big_endian);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < count; i++) begin
      if (big_endian) value = value << 8 | 64'(data[first + i]);
      else            value[8 * i +: 8] = data[first + i];
    end
    return value;
  endfunction

  // FRAME BUILDING
  function automatic bytes_t ethernet(input logic [47:0] destination, input logic [47:0] source,
                                      input logic [15:0] kind, const ref bytes_t payload);
    bytes_t frame;
    logic [31:0] fcs;
    put(frame, destination, 6, 1);
    put(frame, source, 6, 1);
    put(frame, kind, 2, 1);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame, 0, frame.size());
    put(frame, fcs, 4, 0);
    return frame;
  endfunction

  int ip_identity = 1;

  function automatic bytes_t udp(input logic [47:0] source_mac, input logic [31:0] source_ip,
                                 input logic [15:0] source_port, input logic [15:0] destination_port,
                                 const ref bytes_t payload);
    bytes_t packet;
    logic [15:0] check;
    logic [31:0] pseudo;
    int udp_length;
    udp_length = 8 + payload.size();
    put(packet, 16'h4500, 2, 1);
    put(packet, 20 + udp_length, 2, 1);
    put(packet, ip_identity, 2, 1);
    ip_identity++;
    put(packet, 16'h4000, 2, 1);             // do not fragment
    put(packet, 16'h4011, 2, 1);             // TTL 64, UDP
    put(packet, 0, 2, 1);
    put(packet, source_ip, 4, 1);
    put(packet, card_ip, 4, 1);
    check = ~ones_sum(packet, 0, 20, 0);
    packet[10] = check[15:8];
    packet[11] = check[7:0];
    put(packet, source_port, 2, 1);
    put(packet, destination_port, 2, 1);
    put(packet, udp_length, 2, 1);
    put(packet, 0, 2, 1);
    foreach (payload[i]) packet.push_back(payload[i]);
    pseudo = source_ip[31:16] + source_ip[15:0] + card_ip[31:16] + card_ip[15:0] + 32'd17 + udp_length;
    check = ~ones_sum(packet, 20, udp_length, pseudo);
    if (check == 16'h0000) check = 16'hFFFF;
    packet[26] = check[15:8];
    packet[27] = check[7:0];
    return ethernet(card_mac, source_mac, 16'h0800, packet);
  endfunction

  function automatic void send(const ref bytes_t frame);
    phy.to_card.push_back(frame);
  endfunction

  // The UDP checksum of a frame from udp() left out (none) or with one bit
  // flipped, and the FCS formed again, so that only the UDP checksum is wrong.
  // A flip that gives 0 would read as no checksum, so it is refused.
  function automatic bytes_t udp_checksum_changed(bytes_t frame, input bit none, input int flip);
    logic [15:0] check;
    logic [31:0] fcs;
    check = none ? 16'h0000 : 16'(get(frame, 40, 2, 1)) ^ (16'h0001 << flip);
    if (!none && check == 16'h0000) error($sformatf("host: flipping bit %0d of the UDP checksum gives 0", flip));
    frame[40] = check[15:8];
    frame[41] = check[7:0];
    fcs = crc32(frame, 0, frame.size() - 4);
    for (int i = 0; i < 4; i++) frame[frame.size() - 4 + i] = fcs[8 * i +: 8];
    return frame;
  endfunction

  // RECEIVE
  // Every frame from the card is checked down to its UDP header. Frames cut by
  // a reset of the transmit side are allowed only while bad_frames_allowed > 0.
  // A cut frame fails its framing or FCS, so a whole frame with a wrong address
  // or checksum is never allowed.
  int      bad_frames_allowed = 0;
  int      frames_received = 0;
  bit      arp_answered = 1'b0;
  int      arp_replies = 0;
  bytes_t  replies [int unsigned];
  realtime reply_time [int unsigned];

  function automatic void reject(string message, bit cut = 1'b0);
    if (cut && bad_frames_allowed > 0) begin
      bad_frames_allowed--;
      event_line($sformatf("host bad_frame_allowed %0.3f %s", $realtime, message));
    end else begin
      error($sformatf("host: frame from the card rejected: %s", message));
    end
  endfunction

  initial begin
    bytes_t frame;
    forever begin
      wait (phy.from_card.size() > 0);
      frame = phy.from_card.pop_front();
      void'(phy.from_card_end.pop_front());
      frames_received++;
      receive(frame);
    end
  end

  function automatic void receive(bytes_t frame);
    int length;
    logic [15:0] kind;
    if (frame.size() == 0) begin
      reject("bad preamble, SFD or TX_ER", 1'b1);
      return;
    end
    length = frame.size();
    if (length < 64) begin
      reject($sformatf("runt of %0d bytes", length), 1'b1);
      return;
    end
    if (crc32(frame, 0, length - 4) != get(frame, length - 4, 4, 0)) begin
      reject($sformatf("FCS error in a frame of %0d bytes", length), 1'b1);
      return;
    end

    // ARP frames are logged before their checks, for the timing of the ARP bursts
    if (get(frame, 12, 2, 1) == 16'h0806) event_line($sformatf("host arp_frame %0.3f", $realtime));

    // Every frame answers the host, so none is broadcast.
    if (get(frame, 0, 6, 1) != HOST_MAC) begin
      reject($sformatf("destination MAC %012x", get(frame, 0, 6, 1)));
      return;
    end
    if (get(frame, 6, 6, 1) != card_mac) begin
      reject($sformatf("source MAC %012x is not the card's", get(frame, 6, 6, 1)));
      return;
    end
    kind = get(frame, 12, 2, 1);
    if (kind == 16'h0806) receive_arp(frame);
    else if (kind == 16'h0800) receive_ip(frame);
    else reject($sformatf("EtherType %04x", kind));
  endfunction

  function automatic void receive_arp(const ref bytes_t frame);
    logic [15:0] operation;
    if (get(frame, 14, 6, 1) != 48'h0001_0800_0604) begin
      reject("ARP header is not Ethernet and IPv4");
      return;
    end
    operation = get(frame, 20, 2, 1);
    if (operation == 16'd2) begin
      if (get(frame, 28, 4, 1) == card_ip && get(frame, 22, 6, 1) == card_mac
          && get(frame, 32, 6, 1) == HOST_MAC && get(frame, 38, 4, 1) == HOST_IP) begin
        arp_answered = 1'b1;
        arp_replies++;
        event_line($sformatf("host arp_reply %0.3f", $realtime));
      end else begin
        reject("ARP reply with wrong addresses");
      end
    end else if (operation == 16'd1) begin
      if (get(frame, 38, 4, 1) == HOST_IP) begin
        bytes_t answer;
        put(answer, 48'h0001_0800_0604, 6, 1);
        put(answer, 16'd2, 2, 1);
        put(answer, HOST_MAC, 6, 1);
        put(answer, HOST_IP, 4, 1);
        put(answer, get(frame, 22, 6, 1), 6, 1);
        put(answer, get(frame, 28, 4, 1), 4, 1);
        answer = ethernet(get(frame, 22, 6, 1), HOST_MAC, 16'h0806, answer);
        send(answer);
        event_line($sformatf("host arp_request_answered %0.3f", $realtime));
      end
    end else begin
      reject($sformatf("ARP operation %0d", operation));
    end
  endfunction

  function automatic void receive_ip(const ref bytes_t frame);
    int total;
    int udp_length;
    logic [15:0] source_port;
    logic [15:0] check;
    bytes_t payload;
    if (frame[14] != 8'h45) begin
      reject($sformatf("IPv4 version and header length byte %02x", frame[14]));
      return;
    end
    if (ones_sum(frame, 14, 20, 0) != 16'hFFFF) begin
      reject("IPv4 header checksum");
      return;
    end
    total = get(frame, 16, 2, 1);
    if (total < 28 || 14 + total > frame.size() - 4) begin
      reject($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, frame.size()));
      return;
    end
    if ((get(frame, 20, 2, 1) & 16'h3FFF) != 0) begin
      reject("IPv4 fragment");
      return;
    end
    if (frame[23] != 8'd17) begin
      reject($sformatf("IP protocol %0d", frame[23]));
      return;
    end
    if (get(frame, 26, 4, 1) != card_ip || get(frame, 30, 4, 1) != HOST_IP) begin
      reject("IPv4 addresses");
      return;
    end
    udp_length = get(frame, 38, 2, 1);
    if (udp_length != total - 20) begin
      reject($sformatf("UDP length %0d against IPv4 length %0d", udp_length, total));
      return;
    end
    if (get(frame, 36, 2, 1) != HOST_PORT) begin
      reject($sformatf("UDP destination port %0d", get(frame, 36, 2, 1)));
      return;
    end
    check = get(frame, 40, 2, 1);
    if (check != 0) begin
      logic [31:0] pseudo;
      pseudo = card_ip[31:16] + card_ip[15:0] + HOST_IP[31:16] + HOST_IP[15:0] + 32'd17 + udp_length;
      if (ones_sum(frame, 34, udp_length, pseudo) != 16'hFFFF) begin
        reject("UDP checksum");
        return;
      end
    end
    payload = frame[42:42 + udp_length - 9];
    source_port = get(frame, 34, 2, 1);
    if (source_port == register_port) receive_reply(payload);
    else if (source_port == drain_port) receive_drain(payload);
    else reject($sformatf("UDP source port %0d", source_port));
  endfunction

  // REGISTER REPLIES
  function automatic void receive_reply(bytes_t payload);
    int unsigned serial;
    int count;
    if (payload.size() < 12 || get(payload, 0, 2, 0) != 16'h4B43 || payload[2] != 8'd1 || payload[3] != 8'd2) begin
      reject("register reply header");
      return;
    end
    count = payload[8];
    if (count < 1 || count > 32 || payload.size() != 12 + 8 * count || payload[9] || payload[10] || payload[11]) begin
      reject($sformatf("register reply of %0d bytes with count %0d", payload.size(), count));
      return;
    end
    serial = get(payload, 4, 4, 0);
    replies[serial] = payload;
    reply_time[serial] = $realtime;
  endfunction

  // DRAIN FRAMES
  int unsigned next_record = 0;
  int unsigned last_frame_sequence = 0;
  bit          any_drain = 1'b0;
  int          drain_frames = 0;
  int          records_kept = 0;
  int          records_duplicate = 0;
  int          frames_dropped = 0;
  int          frames_to_lose = 0;
  int          frames_to_repeat = 0;
  int          frames_to_hold = 0;
  bytes_t      held_frames [$];
  int          acks_to_lose = 0;
  int          acks_to_repeat = 0;
  realtime     ack_delay = 0.0;
  bit          acks_paused = 1'b0;
  int unsigned last_ack = 0;

  // Every drain frame the card sends is logged before the network faults,
  // for the statistics.
  function automatic void receive_drain(bytes_t payload);
    if (payload.size() >= 16 && get(payload, 0, 2, 0) == 16'h4B43 && payload[3] == 8'd3)
      $fdisplay(record_log, "sent %0d %0d %0d %0.3f", get(payload, 4, 4, 0), get(payload, 8, 4, 0), payload[12],
                $realtime);
    if (frames_to_lose > 0) begin
      frames_to_lose--;
      event_line($sformatf("host drain_frame_lost %0.3f first %0d", $realtime, get(payload, 8, 4, 0)));
      return;
    end
    if (frames_to_hold > 0) begin
      frames_to_hold--;
      held_frames.push_back(payload);
      event_line($sformatf("host drain_frame_held %0.3f first %0d", $realtime, get(payload, 8, 4, 0)));
      return;
    end
    accept_drain(payload);
    if (frames_to_repeat > 0) begin
      frames_to_repeat--;
      event_line($sformatf("host drain_frame_repeated %0.3f", $realtime));
      accept_drain(payload);
    end
    while (held_frames.size() > 0) accept_drain(held_frames.pop_front());
  endfunction

  function automatic void accept_drain(bytes_t payload);
    int unsigned frame_sequence;
    int unsigned first;
    int unsigned ahead;
    int unsigned skip;
    int count;
    int kept;
    if (payload.size() < 16 || get(payload, 0, 2, 0) != 16'h4B43 || payload[2] != 8'd1 || payload[3] != 8'd3) begin
      reject("drain frame header");
      return;
    end
    count = payload[12];
    if (count > 18 || payload.size() != 16 + 80 * count || payload[14] || payload[15]) begin
      reject($sformatf("drain frame of %0d bytes with count %0d", payload.size(), count));
      return;
    end
    frame_sequence = get(payload, 4, 4, 0);
    first = get(payload, 8, 4, 0);
    for (int r = 0; r < count; r++) begin
      if (get(payload, 16 + 80 * r + 68, 4, 0) != first + r) begin
        error($sformatf("drain frame %0d record %0d carries serial %0d, the frame implies %0d", frame_sequence, r,
                        get(payload, 16 + 80 * r + 68, 4, 0), first + r));
        return;
      end
    end
    if (any_drain && frame_sequence != last_frame_sequence + 1)
      event_line($sformatf("host frame_sequence_gap %0.3f %0d after %0d", $realtime, frame_sequence, last_frame_sequence));
    any_drain = 1'b1;
    last_frame_sequence = frame_sequence;
    drain_frames++;

    // accept in serial, as the host library does
    ahead = first - next_record;
    kept = 0;
    if (ahead != 0 && ahead < 32'h8000_0000) begin
      frames_dropped++;
    end else begin
      skip = next_record - first;
      for (int r = 0; r < count; r++) begin
        if (r >= skip) begin
          string text;
          text = "";
          for (int i = 0; i < 80; i++) text = {text, $sformatf("%02x", payload[16 + 80 * r + i])};
          $fdisplay(record_log, "record %s", text);
          kept++;
        end
      end
      records_duplicate += count - kept;
      records_kept += kept;
      next_record += kept;
    end
    $fdisplay(record_log, "frame %0d %0d %0d %0d %0d %0.3f %0d", frame_sequence, first, count, payload[13] & 8'hF,
              payload[13] >> 4, $realtime, kept);
    acknowledge(next_record);
  endfunction

  function automatic bytes_t ack_payload(int unsigned value);
    bytes_t payload;
    put(payload, 16'h4B43, 2, 0);
    payload.push_back(8'd1);
    payload.push_back(8'd4);
    put(payload, value, 4, 0);
    put(payload, 0, 8, 0);
    return payload;
  endfunction

  task automatic send_ack(int unsigned value, bit stray);
    bytes_t payload;
    bytes_t frame;
    payload = ack_payload(value);
    if (stray) frame = udp(STRAY_MAC, STRAY_IP, STRAY_PORT, drain_port, payload);
    else       frame = udp(HOST_MAC, HOST_IP, HOST_PORT, drain_port, payload);
    send(frame);
    $fdisplay(record_log, "ack %0d %0.3f %0d", value, $realtime, stray);
  endtask

  function automatic void acknowledge(int unsigned value);
    if (acks_to_lose > 0) begin
      acks_to_lose--;
      $fdisplay(record_log, "ack_lost %0d %0.3f", value, $realtime);
      return;
    end
    last_ack = value;
    fork
      begin
        if (ack_delay > 0.0) #(ack_delay);
        wait (!acks_paused);
        send_ack(value, 1'b0);
        if (acks_to_repeat > 0) begin
          acks_to_repeat--;
          send_ack(value, 1'b0);
        end
      end
    join_none
  endfunction

  // REGISTER REQUESTS
  typedef struct {
    bit          write;
    logic [23:0] address;
    logic [31:0] data;
  } operation_t;

  typedef operation_t operations_t [$];

  typedef struct {
    int          status;
    logic [23:0] address;
    logic [31:0] data;
  } result_t;

  int unsigned request_sequence = 1;
  bytes_t      last_request;
  int unsigned last_sequence = 0;
  bytes_t      last_reply;
  realtime     request_timeout = 80000.0;
  int          request_tries = 6;

  function automatic bytes_t request_frame(int unsigned serial, operation_t operations [$]);
    bytes_t payload;
    put(payload, 16'h4B43, 2, 0);
    payload.push_back(8'd1);
    payload.push_back(8'd1);
    put(payload, serial, 4, 0);
    payload.push_back(8'(operations.size()));
    put(payload, 0, 3, 0);
    foreach (operations[i]) begin
      put(payload, {8'(operations[i].write), operations[i].address}, 4, 0);
      put(payload, operations[i].data, 4, 0);
    end
    return udp(HOST_MAC, HOST_IP, HOST_PORT, register_port, payload);
  endfunction

  function automatic void log_reply(string label, int unsigned serial, int tries, realtime sent, realtime received,
                                    bytes_t reply);
    string text;
    text = $sformatf("reply %s %0d %0d %0.3f %0.3f %0d", label, serial, tries, sent, received, reply[8]);
    for (int i = 0; i < reply[8]; i++)
      text = {text, $sformatf(" %0d %06x %08x", reply[12 + 8 * i + 3], get(reply, 12 + 8 * i, 3, 0),
                              get(reply, 16 + 8 * i, 4, 0))};
    $fdisplay(register_log, "%s", text);
  endfunction

  // One request, repeated unchanged until its reply comes back.
  task automatic transact(input string label, input operation_t operations [$], output result_t results [$],
                          input int unsigned reuse = 0, input bit no_checksum = 1'b0);
    bytes_t frame;
    int unsigned serial;
    realtime sent;
    int tries;
    bit done;
    if (reuse != 0) begin
      serial = reuse;
    end else begin
      serial = request_sequence;
      request_sequence++;
    end
    frame = request_frame(serial, operations);
    if (no_checksum) frame = udp_checksum_changed(frame, 1'b1, 0);
    results = {};
    done = 1'b0;
    tries = 0;
    replies.delete(serial);
    while (!done && tries < request_tries) begin
      realtime deadline;
      sent = $realtime;
      send(frame);
      tries++;
      deadline = $realtime + request_timeout;
      while (!replies.exists(serial) && $realtime < deadline) #(100.0);
      done = replies.exists(serial);
    end
    if (!done) begin
      error($sformatf("host: no reply to request %s (serial %0d) after %0d tries", label, serial, tries));
      return;
    end
    last_request = frame;
    last_sequence = serial;
    last_reply = replies[serial];
    log_reply(label, serial, tries, sent, reply_time[serial], last_reply);
    if (last_reply[8] != operations.size())
      error($sformatf("host: reply to %s has %0d operations, the request %0d", label, last_reply[8], operations.size()));
    for (int i = 0; i < last_reply[8]; i++) begin
      result_t result;
      result.status = last_reply[12 + 8 * i + 3];
      result.address = get(last_reply, 12 + 8 * i, 3, 0);
      result.data = get(last_reply, 16 + 8 * i, 4, 0);
      if (i < operations.size() && result.address != operations[i].address)
        error($sformatf("host: reply to %s operation %0d names address %06x, the request %06x", label, i,
                        result.address, operations[i].address));
      results.push_back(result);
    end
  endtask

  task automatic read_one(input string label, input logic [23:0] address, output logic [31:0] data,
                          output int status);
    operation_t operations [$];
    result_t results [$];
    operation_t operation;
    operation.write = 1'b0;
    operation.address = address;
    operation.data = '0;
    operations.push_back(operation);
    transact(label, operations, results);
    data = results.size() > 0 ? results[0].data : 32'hFFFF_FFFF;
    status = results.size() > 0 ? results[0].status : -1;
  endtask

  task automatic read_link_states(input string label, output logic [31:0] states [4], output bit ok);
    operation_t operations [$];
    result_t results [$];
    for (int n = 0; n < 4; n++) begin
      operation_t operation;
      operation.write = 1'b0;
      operation.address = ADDRESS_LINK_STATUS + 4 * n;
      operation.data = '0;
      operations.push_back(operation);
    end
    transact(label, operations, results);
    ok = results.size() == 4;
    for (int n = 0; n < 4; n++) begin
      states[n] = ok ? results[n].data : '0;
      if (ok && results[n].status != 0) ok = 1'b0;
    end
  endtask

  // SCRIPT
  string tokens [$];
  operations_t armed_operations [string];

  task automatic arm_command(string label, string domain, string which, int first);
    armed_operations[label] = operation_list(first);
    arm(label, domain, which, armed_operations[label]);
  endtask

  function automatic void split(string line);
    int i;
    int start;
    tokens = {};
    i = 0;
    while (i < line.len()) begin
      while (i < line.len() && (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r")) i++;
      if (i < line.len() && line[i] == "#") break;
      start = i;
      while (i < line.len() && !(line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r")) i++;
      if (i > start) tokens.push_back(line.substr(start, i - 1));
    end
  endfunction

  function automatic longint number(string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x") return longint'(text.substr(2, text.len() - 1).atohex());
    return longint'(text.atoi());
  endfunction

  function automatic operation_t parse_operation(string text);
    operation_t operation;
    int equals;
    operation.write = text[0] == "w";
    operation.data = '0;
    equals = -1;
    for (int i = 0; i < text.len(); i++) if (text[i] == "=") equals = i;
    if (operation.write) begin
      operation.address = 24'(number(text.substr(2, equals - 1)));
      operation.data = 32'(number(text.substr(equals + 1, text.len() - 1)));
    end else begin
      operation.address = 24'(number(text.substr(2, text.len() - 1)));
    end
    if (text.len() < 3 || text[1] != ":" || (operation.write && equals < 0) || !(text[0] inside {"r", "w"}))
      error($sformatf("script: bad operation '%s'", text));
    return operation;
  endfunction

  function automatic operations_t operation_list(int first);
    operation_t operations [$];
    for (int i = first; i < tokens.size(); i++) operations.push_back(parse_operation(tokens[i]));
    return operations;
  endfunction

  bit script_done = 1'b0;

  task automatic run_script(string path);
    int fd;
    string line;
    int line_number;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("script %s cannot be opened", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split(line);
      if (tokens.size() == 0) continue;
      event_line($sformatf("script %0.3f line %0d: %s", $realtime, line_number, tokens[0]));
      command();
      if (tokens.size() > 0 && tokens[0] == "end") break;
    end
    $fclose(fd);
  endtask

  task automatic command();
    string name;
    result_t results [$];
    name = tokens[0];
    case (name)
      "arp": arp();
      "request": transact(tokens[1], operation_list(2), results);
      "request_no_checksum": transact(tokens[1], operation_list(2), results, 0, 1'b1);
      "request_spoiled": request_spoiled(tokens[1], int'(number(tokens[2])), number(tokens[3]), operation_list(4));
      "ack_spoiled": ack_checked(tokens[1], 1'b0, int'(number(tokens[2])));
      "ack_no_checksum": ack_checked(tokens[1], 1'b1, 0);
      "arp_burst": arp_burst(tokens[1], number(tokens[2]), number(tokens[3]), number(tokens[4]));
      "start": start(tokens[1], int'(number(tokens[2])), int'(number(tokens[3])), operation_list(4));
      "repeat": repeat_last(tokens[1]);
      "wait_up": wait_up(int'(number(tokens[1])), number(tokens[2]));
      "wait_end": wait_end(tokens[1], number(tokens[2]));
      "wait_drained": wait_drained(number(tokens[1]));
      "wait_pages": wait_pages(int'(number(tokens[1])), int'(number(tokens[2])), number(tokens[3]));
      "wait_started": wait_started(int'(number(tokens[1])), int'(number(tokens[2])), number(tokens[3]));
      "delay": #(number(tokens[1]) * 1000.0);
      "clock": clock_enable[number(tokens[1])] = tokens[2] == "on";
      "relock": relock(int'(number(tokens[1])), number(tokens[2]));
      "pll_hold": pll_hold(int'(number(tokens[1])), number(tokens[2]));
      "resync": resync();
      "soft_reset": soft_reset(tokens[1], int'(number(tokens[2])), int'(number(tokens[3])), int'(number(tokens[4])),
                               operation_list(5));
      "burst": burst(tokens[1], int'(number(tokens[2])), operation_list(3));
      "ready_low": require_ready_low(int'(number(tokens[1])), $realtime + READY_FALL_BOUND, tokens[2]);
      "abort": host_abort(tokens[1], int'(number(tokens[2])));
      "network": network();
      "stray_ack": send_ack(tokens[1] == "next" ? next_record : int'(number(tokens[1])), 1'b1);
      "ack_from": ack_from(24'(number(tokens[1])));
      "wait_records": wait_count(1'b1, int'(number(tokens[1])), number(tokens[2]));
      "wait_sdram": wait_sdram(number(tokens[1]));
      "wait_frames": wait_count(1'b0, int'(number(tokens[1])), number(tokens[2]));
      "sdram_waiting": if (sdram_ready)
                         error($sformatf("host: the SDRAM was initialized before %s, so no record waits for it",
                                         tokens[1]));
      "note": note(tokens[1], 24'(number(tokens[2])));
      "idle_fault": idle_fault(int'(number(tokens[1])), int'(number(tokens[2])), 32'(number(tokens[3])));
      "steady": steady(tokens[1], 24'(number(tokens[2])), 32'(number(tokens[3])), number(tokens[4]));
      "wait_relock": wait_relock(tokens[1], int'(number(tokens[2])), number(tokens[3]));
      "bad_frames": bad_frames_allowed = int'(number(tokens[1]));
      "count": count(tokens[1], int'(number(tokens[2])));
      "mark": event_line($sformatf("mark %s %0.3f", tokens[1], $realtime));
      "phy": phy_pins(tokens[1], number(tokens[2]) != 0);
      "rxc": rxc_enable(tokens[1] == "on");
      "quiet": quiet(tokens[1], tokens[2] == "on");
      "occupancy": $fdisplay(register_log, "occupancy %s %0d %0d", tokens[1], occupancy_exact, occupancy_steady);
      "occupancy_restart": occupancy_restart = 1'b1;
      "wait_field": wait_field(tokens[1], 24'(number(tokens[2])), int'(number(tokens[3])), 32'(number(tokens[4])),
                               32'(number(tokens[5])), number(tokens[6]));
      "flash_expect": flash_expect(tokens[1], int'(number(tokens[2])), int'(number(tokens[3])), 32'(number(tokens[4])));
      "arm_eth_rx": arm_command(tokens[1], "eth_rx", "release", 2);
      "arm": arm_command(tokens[1], tokens[2], tokens[3], 4);
      "expect_reply": expect_reply(tokens[1], number(tokens[2]), tokens.size() > 3 && tokens[3] == "repeat");
      "expect_dropped": expect_dropped(tokens[1], number(tokens[2]));
      "train": train(tokens[1], int'(number(tokens[2])), int'(number(tokens[3])), operation_list(4));
      "end": ;
      default: error($sformatf("script: unknown command '%s'", name));
    endcase
  endtask

  function automatic bytes_t arp_request();
    bytes_t payload;
    put(payload, 48'h0001_0800_0604, 6, 1);
    put(payload, 16'd1, 2, 1);
    put(payload, HOST_MAC, 6, 1);
    put(payload, HOST_IP, 4, 1);
    put(payload, 48'h0, 6, 1);
    put(payload, card_ip, 4, 1);
    return ethernet(BROADCAST, HOST_MAC, 16'h0806, payload);
  endfunction

  task automatic arp();
    bytes_t frame;
    realtime deadline;
    frame = arp_request();
    arp_answered = 1'b0;
    for (int tries = 0; tries < 5 && !arp_answered; tries++) begin
      send(frame);
      deadline = $realtime + 40000.0;
      while (!arp_answered && $realtime < deadline) #(200.0);
    end
    if (!arp_answered) error("host: the card did not answer ARP for its address");
  endtask

  // ARP requests back to back, from from_us to to_us after the last SOFT_RESET
  // frame was handed to the PHY and shifted by shift_ns, so that the card's
  // replies are on the wire when a reset comes. Every reply is checked as it
  // arrives. A request that falls in the reset may go unanswered.
  localparam realtime ARP_FRAME_TIME = 84 * 8.0;    // 64 bytes, preamble and gap

  task automatic arp_burst(string label, longint from_us, longint to_us, longint shift_ns);
    bytes_t frame;
    realtime begin_at;
    int count;
    int answered;
    if (soft_reset_sent < 0.0) begin
      error($sformatf("script: ARP burst %s without a SOFT_RESET before it", label));
      return;
    end
    begin_at = soft_reset_sent + from_us * 1000.0 + shift_ns;
    if ($realtime > begin_at) begin
      error($sformatf("script: ARP burst %s is due at %0.3f ns, %0.3f ns ago", label, begin_at, $realtime - begin_at));
      return;
    end
    #(begin_at - $realtime);
    frame = arp_request();
    count = int'((to_us - from_us) * 1000.0 / ARP_FRAME_TIME);
    answered = arp_replies;
    for (int i = 0; i < count; i++) send(frame);
    event_line($sformatf("host arp_burst %s %0.3f %0d", label, $realtime, count));
    while (phy.to_card.size() > 0) #(100.0);
    #(5000.0);
    event_line($sformatf("host arp_burst_end %s %0.3f %0d", label, $realtime, arp_replies - answered));
  endtask

  // While a shared domain is still in reset, START is refused with BUSY and
  // the host tries again.
  localparam int START_ATTEMPTS = 60;
  localparam realtime START_RETRY = 10000.0;

  // START releases the ready obligations of the links it is expected to start,
  // before the request leaves, because ready may rise before the reply is back.
  task automatic start(string label, int mask, int scan_id, operation_t extra [$]);
    operation_t operations [$];
    operation_t operation;
    result_t results [$];
    int attempts;
    operation.write = 1'b1;
    operation.address = ADDRESS_CONTROL;
    operation.data = 32'h1;
    operations.push_back(operation);
    foreach (extra[i]) operations.push_back(extra[i]);
    attempts = 0;
    for (int n = 0; n < 4; n++) if (mask >> n & 1) active_scan[n] = scan_id;
    scan_started[scan_id] = 1'b1;
    forever begin
      for (int n = 0; n < 4; n++) if (mask >> n & 1) release_ready(n);
      transact(label, operations, results);
      attempts++;
      if (results.size() == 0 || results[0].status != 1 || attempts >= START_ATTEMPTS) break;
      for (int n = 0; n < 4; n++) if (mask >> n & 1) require_ready_low(n, $realtime, "START refused");
      #(START_RETRY);
    end
    if (results.size() > 0 && results[0].status != 0)
      error($sformatf("host: START (%s) answered with status %0d after %0d attempts", label, results[0].status,
                      attempts));
  endtask

  task automatic repeat_last(string label);
    bytes_t stored;
    realtime sent;
    stored = last_reply;
    replies.delete(last_sequence);
    sent = $realtime;
    send(last_request);
    begin
      realtime deadline;
      deadline = $realtime + request_timeout;
      while (!replies.exists(last_sequence) && $realtime < deadline) #(100.0);
    end
    if (!replies.exists(last_sequence)) begin
      error($sformatf("host: no reply to the repeated request %s", label));
      return;
    end
    log_reply(label, last_sequence, 1, sent, reply_time[last_sequence], replies[last_sequence]);
    if (replies[last_sequence] != stored)
      error($sformatf("host: the repeated request %s was answered differently, so it was carried out again", label));
  endtask

  task automatic wait_up(int mask, longint timeout_us);
    realtime deadline;
    logic [31:0] states [4];
    bit ok;
    int up;
    deadline = $realtime + timeout_us * 1000.0;
    up = 0;
    while ((up & mask) != mask && $realtime < deadline) begin
      read_link_states("poll_up", states, ok);
      up = 0;
      for (int n = 0; n < 4; n++) if (ok && states[n][0]) up |= 1 << n;
      if ((up & mask) != mask) #(5000.0);
    end
    event_line($sformatf("host links_up %0.3f %0x", $realtime, up));
    if ((up & mask) != mask)
      error($sformatf("host: links %0x not up after %0d us (up %0x)", mask, timeout_us, up));
  endtask

  task automatic wait_end(string label, longint timeout_us);
    realtime deadline;
    logic [31:0] states [4];
    bit ok;
    bit busy;
    deadline = $realtime + timeout_us * 1000.0;
    busy = 1'b1;
    while (busy && $realtime < deadline) begin
      #(5000.0);
      read_link_states("poll_end", states, ok);
      busy = !ok;
      for (int n = 0; n < 4; n++) if (states[n][6:4] inside {3'd1, 3'd2, 3'd3}) busy = 1'b1;
    end
    read_link_states(label, states, ok);
    if (busy) error($sformatf("host: scan still busy after %0d us (%s)", timeout_us, label));
  endtask

  task automatic wait_drained(longint timeout_us);
    realtime deadline;
    logic [31:0] written;
    int status;
    deadline = $realtime + timeout_us * 1000.0;
    written = '1;
    while ($realtime < deadline) begin
      read_one("poll_log", ADDRESS_LOG_WRITE, written, status);
      if (status == 0 && written == next_record) break;
      #(5000.0);
    end
    if (written != next_record)
      error($sformatf("host: log not drained after %0d us (LOG_WRITE %0d, host holds up to %0d)", timeout_us,
                      written, next_record));
  endtask

  task automatic wait_pages(int link, int count, longint timeout_us);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (board_pages_sent[link] < count && $realtime < deadline) #(200.0);
    if (board_pages_sent[link] < count)
      error($sformatf("host: board %0d sent %0d pages, %0d awaited for %0d us", link, board_pages_sent[link], count,
                      timeout_us));
  endtask

  task automatic wait_started(int link, int count, longint timeout_us);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (board_pages_started[link] < count && $realtime < deadline) #(100.0);
    if (board_pages_started[link] < count)
      error($sformatf("host: board %0d started %0d pages, %0d awaited for %0d us", link, board_pages_started[link],
                      count, timeout_us));
  endtask

  // Poll until the link reports up. The reply before is a lower bound of the
  // re-lock time and the first reply with up an upper bound.
  task automatic relock(int link, longint timeout_us);
    realtime returned;
    realtime lower;
    realtime upper;
    logic [31:0] state;
    int status;
    bit up;
    wait (board_clock_returned_at[link] > 0.0 && board_clock_running[link]);
    returned = board_clock_returned_at[link];
    lower = returned;
    up = 1'b0;
    while (!up && $realtime - returned < timeout_us * 1000.0) begin
      realtime sent;
      sent = $realtime;
      read_one($sformatf("relock%0d", link), ADDRESS_LINK_STATUS + 4 * link, state, status);
      up = status == 0 && state[0];
      if (!up) begin
        lower = sent;
        #(1000.0);
      end
    end
    upper = $realtime;
    event_line($sformatf("relock %0d %0.3f %0.3f", link, (lower - returned) / 1000.0, (upper - returned) / 1000.0));
    $fdisplay(register_log, "relock %0d %0.3f %0.3f", link, (lower - returned) / 1000.0, (upper - returned) / 1000.0);
    if (!up) error($sformatf("link %0d not up %0d us after its clock returned", link, timeout_us));
    else if (upper - returned >= 100000.0)
      error($sformatf("link %0d re-lock measured between %0.1f and %0.1f us, the bound is 100 us", link,
                      (lower - returned) / 1000.0, (upper - returned) / 1000.0));
  endtask

  task automatic pll_hold(int vco_mhz, longint hold_us);
    ecp5_sim::pll_hold_vco_mhz = vco_mhz;
    ecp5_sim::pll_hold = 1'b1;
    event_line($sformatf("host pll_hold %0.3f %0d", $realtime, vco_mhz));
    for (int n = 0; n < 4; n++) require_ready_low(n, $realtime + READY_FALL_BOUND, "PLL lock held low");
    #(hold_us * 1000.0);
    ecp5_sim::pll_hold = 1'b0;
    event_line($sformatf("host pll_release %0.3f", $realtime));
  endtask

  task automatic resync();
    logic [31:0] acked;
    int status;
    read_one("resync", ADDRESS_LOG_ACKED, acked, status);
    // Only a jump forward is taken. Records below next_record that the card
    // still holds come again and are dropped as duplicates.
    if (status == 0) begin
      event_line($sformatf("host resync %0.3f from %0d to %0d", $realtime, next_record, acked));
      if (acked - next_record < 32'h8000_0000 && acked != next_record) begin
        $fdisplay(record_log, "resync %0d %0d %0.3f", next_record, acked, $realtime);
        next_record = acked;
      end
    end else begin
      error($sformatf("host: LOG_ACKED read answered with status %0d", status));
    end
  endtask

  realtime soft_reset_sent = -1.0;

  // SOFT_RESET and the reads behind it go in one frame, so the first access
  // after the reset comes within a few register cycles of its release, and
  // follow frames go back to back behind it, so that frames are on the wire
  // while the reset is asserted and as it ends. Lost ones are repeated. The
  // links it touches must drop ready within the bound of the reply.
  task automatic soft_reset(string label, int bits, int ready_mask, int follow, operation_t probe [$]);
    operation_t operations [$];
    operation_t operation;
    result_t results [$];
    int unsigned first;
    operation.write = 1'b1;
    operation.address = ADDRESS_SOFT_RESET;
    operation.data = bits;
    operations.push_back(operation);
    foreach (probe[i]) operations.push_back(probe[i]);
    first = request_sequence;
    soft_reset_sent = $realtime;
    for (int i = 0; i <= follow; i++) begin
      bytes_t frame;
      frame = request_frame(request_sequence, i == 0 ? operations : probe);
      replies.delete(request_sequence);
      send(frame);
      request_sequence++;
    end
    // A lost SOFT_RESET reply is not asked for again, because a repeat with an
    // older sequence number would reset a second time; the next reply bounds
    // the time it took effect.
    for (int i = 0; i <= follow; i++) begin
      string name;
      name = i == 0 ? label : $sformatf("%s_follow_%0d", label, i);
      begin
        realtime deadline;
        deadline = $realtime + request_timeout;
        while (!replies.exists(first + i) && $realtime < deadline) #(100.0);
      end
      if (replies.exists(first + i)) begin
        log_reply(name, first + i, 1, 0.0, reply_time[first + i], replies[first + i]);
      end else begin
        $fdisplay(register_log, "lost %s %0d", name, first + i);
        if (i > 0) transact(name, probe, results, first + i);
      end
    end
    begin
      realtime taken;
      taken = $realtime;
      for (int i = follow; i >= 0; i--) if (replies.exists(first + i)) taken = reply_time[first + i];
      // ctrl_clk's own reset follows its reply, so the reply can leave the card.
      if (bits & 32'h10) taken += CTRL_RESET_DELAY;
      for (int n = 0; n < 4; n++)
        if (ready_mask >> n & 1)
          require_ready_low(n, taken + READY_FALL_BOUND, $sformatf("SOFT_RESET %03x", bits));
    end
  endtask

  // Back-to-back frames without waiting, then each one's reply, repeating lost ones.
  task automatic burst(string label, int count, operation_t operations [$]);
    bytes_t frames [$];
    int unsigned first;
    result_t results [$];
    first = request_sequence;
    for (int i = 0; i < count; i++) begin
      bytes_t frame;
      frame = request_frame(request_sequence, operations);
      request_sequence++;
      replies.delete(first + i);
      send(frame);
    end
    #(20000.0);
    for (int i = 0; i < count; i++) begin
      if (replies.exists(first + i)) begin
        log_reply($sformatf("%s_%0d", label, i), first + i, 1, 0.0, reply_time[first + i], replies[first + i]);
      end else begin
        $fdisplay(register_log, "lost %s_%0d %0d", label, i, first + i);
      end
    end
  endtask

  task automatic host_abort(string label, int mask);
    operation_t operations [$];
    operation_t operation;
    result_t results [$];
    operation.write = 1'b1;
    operation.address = ADDRESS_CONTROL;
    operation.data = mask << 4;
    operations.push_back(operation);
    transact(label, operations, results);
  endtask

  // A request whose UDP checksum has one bit flipped must get no reply. The
  // script reads back what it would have written.
  task automatic request_spoiled(string label, int flip, longint wait_us, operation_t operations [$]);
    bytes_t frame;
    int unsigned serial;
    realtime sent;
    serial = request_sequence;
    request_sequence++;
    frame = request_frame(serial, operations);
    frame = udp_checksum_changed(frame, 1'b0, flip);
    replies.delete(serial);
    sent = $realtime;
    send(frame);
    event_line($sformatf("host udp_checksum_spoiled %s %0d %0.3f bit %0d", label, serial, sent, flip));
    #(wait_us * 1000.0);
    if (replies.exists(serial)) begin
      log_reply(label, serial, 1, sent, reply_time[serial], replies[serial]);
      error($sformatf("host: the request %s, whose UDP checksum has bit %0d flipped, was answered", label, flip));
    end
  endtask

  // An acknowledgement of every record the host holds, with one bit of its
  // UDP checksum flipped or with no checksum, between two reads of LOG_ACKED.
  // A flipped one must leave LOG_ACKED where it was, and one without a
  // checksum must move it. The script pauses the host's own acknowledgements
  // first, so that something is left to acknowledge.
  task automatic ack_checked(string label, bit none, int flip);
    logic [31:0] acked_first;
    logic [31:0] acked_then;
    int status;
    int unsigned value;
    bytes_t payload;
    bytes_t frame;
    read_one({label, "_before"}, ADDRESS_LOG_ACKED, acked_first, status);
    value = next_record;
    if (status != 0 || acked_first == value) begin
      error($sformatf("host: %s: LOG_ACKED reads %0d (status %0d) with %0d records held, nothing to acknowledge",
                      label, acked_first, status, value));
      return;
    end
    payload = ack_payload(value);
    frame = udp(HOST_MAC, HOST_IP, HOST_PORT, drain_port, payload);
    frame = udp_checksum_changed(frame, none, flip);
    send(frame);
    if (none) $fdisplay(record_log, "ack %0d %0.3f 0", value, $realtime);
    else      $fdisplay(record_log, "ack_spoiled %0d %0.3f", value, $realtime);
    #(20000.0);
    read_one({label, "_after"}, ADDRESS_LOG_ACKED, acked_then, status);
    if (status != 0)
      error($sformatf("host: %s: LOG_ACKED read answered with status %0d", label, status));
    else if (!none && acked_then != acked_first)
      error($sformatf("host: LOG_ACKED moved from %0d to %0d on an acknowledgement of %0d, UDP checksum bit %0d flipped",
                      acked_first, acked_then, value, flip));
    else if (none && acked_then != value)
      error($sformatf("host: LOG_ACKED reads %0d after an acknowledgement of %0d without a UDP checksum, from %0d",
                      acked_then, value, acked_first));
  endtask

  // An acknowledgement carrying a register's value, such as LOG_WRITE.
  task automatic ack_from(logic [23:0] address);
    logic [31:0] value;
    int status;
    read_one("ack_from", address, value, status);
    if (status == 0) send_ack(value, 1'b0);
  endtask

  // The script may wait for the SDRAM model to see its initialization, so that
  // a scan's records flow while the scan runs.
  task automatic wait_sdram(longint timeout_us);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (!sdram_ready && $realtime < deadline) #(1000.0);
    if (!sdram_ready) error($sformatf("host: SDRAM not initialized after %0d us", timeout_us));
  endtask

  // IDLE FAULTS AND LINK STATUS OVER TIME
  logic [31:0] noted [int];

  task automatic note(string label, logic [23:0] address);
    logic [31:0] data;
    int status;
    read_one(label, address, data, status);
    if (status == 0) noted[int'(address)] = data;
    else error($sformatf("host: %s: register 0x%03x answered status %0d", label, address, status));
  endtask

  // The board flips the mask's bits in IDLE_HIGH of its next idle pairs. The
  // task returns once the last of them is planned, a few words ahead of the pins.
  task automatic idle_fault(int link, int pairs, logic [31:0] mask);
    realtime deadline;
    idle_fault_mask[link] = mask;
    idle_faults[link] = pairs;
    deadline = $realtime + 20000.0 + pairs * 16.0;
    while (idle_faults[link] > 0 && $realtime < deadline) #(8.0);
    if (idle_faults[link] > 0) begin
      error($sformatf("host: board %0d sent %0d of %0d faulty idle pairs in 20 us", link, pairs - idle_faults[link],
                      pairs));
      idle_faults[link] = 0;
    end
    event_line($sformatf("host idle_fault %0.3f link %0d pairs %0d mask %08x", $realtime, link, pairs, mask));
  endtask

  // Poll a register for a time. The bits of the mask must keep the value
  // that note read.
  task automatic steady(string label, logic [23:0] address, logic [31:0] mask, longint duration_us);
    realtime begin_time;
    logic [31:0] data;
    int status;
    if (!noted.exists(int'(address))) begin
      error($sformatf("script: steady %s before a note of register 0x%03x", label, address));
      return;
    end
    begin_time = $realtime;
    forever begin
      read_one(label, address, data, status);
      if (status == 0 && ((data ^ noted[int'(address)]) & mask) != 0) begin
        error($sformatf("host: %s: register 0x%03x reads 0x%08x %0.1f us in, 0x%08x before (mask 0x%08x)", label,
                        address, data, ($realtime - begin_time) / 1000.0, noted[int'(address)], mask));
        break;
      end
      if ($realtime - begin_time >= duration_us * 1000.0) break;
      #(2000.0);
    end
  endtask

  // Poll until the link is up with relocks past the value that note read.
  task automatic wait_relock(string label, int link, longint timeout_us);
    logic [23:0] address;
    realtime begin_time;
    logic [31:0] data;
    int status;
    bit done;
    address = ADDRESS_LINK_STATUS + 4 * link;
    if (!noted.exists(int'(address))) begin
      error($sformatf("script: wait_relock %s before a note of LINK_STATUS[%0d]", label, link));
      return;
    end
    begin_time = $realtime;
    forever begin
      read_one(label, address, data, status);
      done = status == 0 && data[0] && data[31:16] != noted[int'(address)][31:16];
      if (done || $realtime - begin_time >= timeout_us * 1000.0) break;
      #(2000.0);
    end
    if (done)
      event_line($sformatf("host relocked %0.3f link %0d relocks %0d after %0.1f us", $realtime, link, data[31:16],
                           ($realtime - begin_time) / 1000.0));
    else
      error({$sformatf("host: %s: LINK_STATUS[%0d] reads up %0d and relocks %0d after %0d us, ", label, link,
                       data[0], data[31:16], timeout_us),
             $sformatf("relocks %0d before, so the link did not train again", noted[int'(address)][31:16])});
  endtask

  task automatic wait_count(bit records, int count, longint timeout_us);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ((records ? records_kept : drain_frames) < count && $realtime < deadline) #(500.0);
    if ((records ? records_kept : drain_frames) < count)
      error($sformatf("host: %0d %s after %0d us, %0d awaited", records ? records_kept : drain_frames,
                      records ? "records" : "drain frames", timeout_us, count));
  endtask

  task automatic network();
    for (int i = 1; i + 1 < tokens.size(); i += 2) begin
      case (tokens[i])
        "lose_frames": frames_to_lose = int'(number(tokens[i + 1]));
        "repeat_frames": frames_to_repeat = int'(number(tokens[i + 1]));
        "hold_frames": frames_to_hold = int'(number(tokens[i + 1]));
        "lose_acks": acks_to_lose = int'(number(tokens[i + 1]));
        "repeat_acks": acks_to_repeat = int'(number(tokens[i + 1]));
        "ack_delay_us": ack_delay = number(tokens[i + 1]) * 1000.0;
        "pause_acks": acks_paused = number(tokens[i + 1]) != 0;
        default: error($sformatf("script: unknown network setting '%s'", tokens[i]));
      endcase
    end
  endtask

  // A model counter's increase since the last count of it, or with -1 only
  // the new starting point.
  int counted [string];

  function automatic void count(string what, int expected);
    int now;
    case (what)
      "phy_resets": now = phy_reset_pulses;
      "mdio_frames": now = mdio_frames_seen;
      "flash_selects": now = flash_selects;
      default: begin
        error($sformatf("script: unknown count '%s'", what));
        return;
      end
    endcase
    if (expected >= 0 && now - (counted.exists(what) ? counted[what] : 0) != expected)
      error($sformatf("host: %s rose by %0d, %0d expected", what, now - (counted.exists(what) ? counted[what] : 0),
                      expected));
    counted[what] = now;
  endfunction

  // PHY AND CLOCK PINS
  task automatic phy_pins(string pin, bit value);
    if (pin == "link") phy_link = value;
    else if (pin == "interrupt") phy_interrupt = value;
    else error($sformatf("script: unknown PHY pin '%s'", pin));
    event_line($sformatf("host phy %s %0d %0.3f", pin, value, $realtime));
  endtask

  task automatic rxc_enable(bit on);
    phy.rx_clock_on = on;
    event_line($sformatf("host rxc %0d %0.3f", on, $realtime));
  endtask

  task automatic quiet(string what, bit on);
    if (what == "flash") flash_quiet = on;
    else if (what == "mdio") mdio_quiet = on;
    else if (what == "program") program_quiet = on;
    else error($sformatf("script: unknown quiet setting '%s'", what));
  endtask

  // Read a register until a field holds a value. The last reply is logged
  // under the label.
  task automatic wait_field(string label, logic [23:0] address, int shift, logic [31:0] mask, logic [31:0] value,
                            longint timeout_us);
    realtime deadline;
    logic [31:0] data;
    int status;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      read_one(label, address, data, status);
      if (status == 0 && (data >> shift & mask) == value) break;
      if ($realtime >= deadline) begin
        error($sformatf("host: %s: register 0x%03x field at bit %0d reads 0x%0x (status %0d), 0x%0x awaited for %0d us",
                        label, address, shift, data >> shift & mask, status, value, timeout_us));
        break;
      end
      #(2000.0);
    end
  endtask

  // The flash model's contents against a CRC-32, or against erased (CRC
  // argument "erased").
  task automatic flash_expect(string what, int address, int length, logic [31:0] expected);
    flash_query_address = address;
    flash_query_length = length;
    flash_query_pending = 1'b1;
    wait (!flash_query_pending);
    if (what == "erased") begin
      if (!flash_query_erased)
        error($sformatf("flash 0x%06x to 0x%06x is not erased", address, address + length - 1));
    end else if (flash_query_crc != expected) begin
      error($sformatf("flash 0x%06x to 0x%06x has CRC-32 0x%08x, 0x%08x expected (%s)", address, address + length - 1,
                      flash_query_crc, expected, what));
    end
  endtask

  // A request that the PHY model starts in the first RXC cycle after the next
  // assertion or release of a domain's reset.
  int unsigned armed [string];

  task automatic arm(string label, string domain, string which, operation_t operations [$]);
    armed[label] = request_sequence;
    replies.delete(request_sequence);
    phy.armed_frame.push_back(request_frame(request_sequence, operations));
    phy.armed_edge.push_back({domain, " ", which});
    phy.armed_at.push_back($realtime);
    phy.armed_serial.push_back(request_sequence);
    request_sequence++;
  endtask

  // With repeat set, a request that got no reply is repeated unchanged, as
  // the host must for a frame dropped just after a reset.
  task automatic expect_reply(string label, longint timeout_us, bit repeat_lost);
    realtime deadline;
    realtime sent;
    int unsigned serial;
    operation_t operations [$];
    result_t results [$];
    if (!armed.exists(label)) begin
      error($sformatf("script: no armed request %s", label));
      return;
    end
    serial = armed[label];
    deadline = $realtime + timeout_us * 1000.0;
    while (!replies.exists(serial) && $realtime < deadline) #(100.0);
    sent = phy.armed_sent.exists(serial) ? phy.armed_sent[serial] : -1.0;
    if (replies.exists(serial)) begin
      log_reply(label, serial, 1, sent, reply_time[serial], replies[serial]);
    end else if (repeat_lost && phy.armed_sent.exists(serial)) begin
      $fdisplay(register_log, "lost %s_first %0d", label, serial);
      operations = armed_operations[label];
      transact(label, operations, results, serial);
    end else begin
      $fdisplay(register_log, "lost %s %0d", label, serial);
      error($sformatf("host: the request %s sent in the first cycle after a reset edge was not answered", label));
    end
  endtask

  // A request sent while a reset is held must get no reply.
  task automatic expect_dropped(string label, longint wait_us);
    int unsigned serial;
    if (!armed.exists(label)) begin
      error($sformatf("script: no armed request %s", label));
      return;
    end
    serial = armed[label];
    #(wait_us * 1000.0);
    if (!phy.armed_sent.exists(serial)) begin
      error($sformatf("host: the request %s was never sent", label));
    end else if (replies.exists(serial)) begin
      log_reply(label, serial, 1, phy.armed_sent[serial], reply_time[serial], replies[serial]);
      error($sformatf("host: the request %s, sent while a reset was held, was answered", label));
    end else begin
      event_line($sformatf("host dropped %s %0.3f", label, phy.armed_sent[serial]));
    end
  endtask

  // SOFT_RESET and a run of accesses behind it in one frame, so that the
  // accesses are on the register bus while the domain is in reset and as it
  // leaves it. The reply is not asked for again, because a repeat would reset
  // a second time.
  task automatic train(string label, int bits, int count, operation_t access [$]);
    operation_t operations [$];
    operation_t operation;
    realtime deadline;
    int unsigned serial;
    bytes_t frame;
    operation.write = 1'b1;
    operation.address = ADDRESS_SOFT_RESET;
    operation.data = bits;
    operations.push_back(operation);
    while (operations.size() <= count) foreach (access[i]) if (operations.size() <= count) operations.push_back(access[i]);
    serial = request_sequence;
    request_sequence++;
    frame = request_frame(serial, operations);
    replies.delete(serial);
    send(frame);
    deadline = $realtime + request_timeout;
    while (!replies.exists(serial) && $realtime < deadline) #(100.0);
    if (replies.exists(serial)) begin
      log_reply(label, serial, 1, 0.0, reply_time[serial], replies[serial]);
    end else begin
      $fdisplay(register_log, "lost %s %0d", label, serial);
      error($sformatf("host: no reply to the reset train %s", label));
    end
  endtask

  // MAIN
  initial begin
    string script;
    realtime limit;
    int value;
    if (!$value$plusargs("out=%s", folder)) folder = ".";
    register_log = $fopen({folder, "/registers.log"}, "w");
    record_log = $fopen({folder, "/records.log"}, "w");
    limit = 5.0e6;
    if ($value$plusargs("timeout_us=%d", value)) limit = value * 1000.0;
    fork
      begin
        #(limit);
        error($sformatf("simulation time limit of %0.0f us reached", limit / 1000.0));
        script_done = 1'b1;
      end
      begin
        if ($value$plusargs("script=%s", script)) run_script(script);
        else error("no script (+script=)");
        script_done = 1'b1;
      end
    join_none
  end

  function automatic void close_files();
    $fclose(register_log);
    $fclose(record_log);
    register_log = 0;
    record_log = 0;
  endfunction

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
