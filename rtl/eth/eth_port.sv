// Gigabit Ethernet host port: RGMII, MAC, ARP, IPv4 and UDP, the register server and drain frames.
module eth_port (
  // RGMII
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // CLOCKS AND RESETS
  output logic        eth_rx_clk,          // RXC
  input  logic        eth_rx_reset,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_clk_90,
  input  logic        eth_tx_reset,
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,

  // NETWORK SETTINGS (ctrl_clk, quasi-static)
  input  logic [47:0] card_mac,            // first byte on the wire in [47:40]
  input  logic [31:0] card_ip,             // first byte on the wire in [31:24]
  input  logic [15:0] register_port,
  input  logic [15:0] drain_port,

  // REGISTER BUS (ctrl_clk)
  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data,
  input  logic [1:0]  bus_status,
  output logic        start_capture,

  // DRAIN FRAMES (eth_tx_clk)
  input  logic        drain_tx_valid,
  output logic        drain_tx_ready,
  input  logic [7:0]  drain_tx_data,
  input  logic        drain_tx_last,
  input  logic [15:0] drain_tx_length,     // UDP payload bytes, with the first byte
  output logic        drain_dest_valid,
  output logic [47:0] drain_dest_mac,
  output logic [31:0] drain_dest_ip,
  output logic [15:0] drain_dest_port,

  // ACKNOWLEDGEMENTS (eth_rx_clk)
  output logic        ack_valid,
  output logic [31:0] ack_next_record
);

  // CROSSING RESETS
  // Both sides of a crossing are reset when either domain is, so a FIFO or
  // handshake never runs with one side cleared and the other live.
  logic rx_side_request_reset;
  logic ctrl_side_request_reset;
  logic ctrl_side_reply_reset;
  logic tx_side_reply_reset;
  logic rx_side_arp_reset;
  logic tx_side_arp_reset;

  sync_reset rx_request_bridge   (.clk(eth_rx_clk), .reset(eth_rx_reset | ctrl_reset),   .q(rx_side_request_reset));
  sync_reset ctrl_request_bridge (.clk(ctrl_clk),   .reset(eth_rx_reset | ctrl_reset),   .q(ctrl_side_request_reset));
  sync_reset ctrl_reply_bridge   (.clk(ctrl_clk),   .reset(eth_tx_reset | ctrl_reset),   .q(ctrl_side_reply_reset));
  sync_reset tx_reply_bridge     (.clk(eth_tx_clk), .reset(eth_tx_reset | ctrl_reset),   .q(tx_side_reply_reset));
  sync_reset rx_arp_bridge       (.clk(eth_rx_clk), .reset(eth_rx_reset | eth_tx_reset), .q(rx_side_arp_reset));
  sync_reset tx_arp_bridge       (.clk(eth_tx_clk), .reset(eth_rx_reset | eth_tx_reset), .q(tx_side_arp_reset));

  // SETTINGS INTO THE ETHERNET DOMAINS
  // The handshakes repeat without pause, so a new value or a reset on
  // either side is picked up within one round trip. Each Ethernet domain
  // keeps its own copy, so that the port answers in the first cycle after a
  // reset of its own domain. A ctrl_clk reset only marks the copy as not yet
  // configured and leaves its value, because a frame under way still reads
  // it. The transmit copy changes only between frames, so no header mixes
  // two settings.
  localparam int NETWORK     = 48 + 32 + 16 + 16;
  localparam int RX_SETTINGS = NETWORK + 1 + 32 + 16;
  localparam int TX_SETTINGS = NETWORK + 1 + 48 + 32 + 16;

  logic                   rx_settings_valid;
  logic [RX_SETTINGS-1:0] rx_settings_bus;
  logic [RX_SETTINGS-1:0] rx_settings;
  logic                   rx_configured;
  logic                   rx_side_settings_reset;
  logic [47:0]            rx_card_mac;
  logic [31:0]            rx_card_ip;
  logic [15:0]            rx_register_port;
  logic [15:0]            rx_drain_port;

  logic                   tx_settings_valid;
  logic [TX_SETTINGS-1:0] tx_settings_bus;
  logic [TX_SETTINGS-1:0] tx_settings;
  logic                   tx_configured;
  logic                   tx_side_settings_reset;
  logic                   tx_idle;               // no frame being built
  logic                   tx_settings_held;      // the handshake has delivered since its reset
  logic [47:0]            tx_card_mac;
  logic [31:0]            tx_card_ip;
  logic [15:0]            tx_register_port;
  logic [15:0]            tx_drain_port;

  logic                   capture_valid;
  logic [47:0]            capture_mac;
  logic [31:0]            capture_ip;
  logic [15:0]            capture_port;

  sync_reset rx_settings_bridge (.clk(eth_rx_clk), .reset(ctrl_reset), .q(rx_side_settings_reset));
  sync_reset tx_settings_bridge (.clk(eth_tx_clk), .reset(ctrl_reset), .q(tx_side_settings_reset));

  toggle_sync #(.WIDTH(RX_SETTINGS)) rx_settings_sync (
    .source_clk       (ctrl_clk),
    .source_reset     (ctrl_side_request_reset),
    .load             (1'b1),
    .d                ({card_mac, card_ip, register_port, drain_port,
                        capture_valid, capture_ip, capture_port}),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy             (),
    /* verilator lint_on PINCONNECTEMPTY */
    .destination_clk  (eth_rx_clk),
    .destination_reset(rx_side_request_reset),
    .q                (rx_settings_bus),
    .valid            (rx_settings_valid)
  );

  toggle_sync #(.WIDTH(TX_SETTINGS)) tx_settings_sync (
    .source_clk       (ctrl_clk),
    .source_reset     (ctrl_side_reply_reset),
    .load             (1'b1),
    .d                ({card_mac, card_ip, register_port, drain_port,
                        capture_valid, capture_mac, capture_ip, capture_port}),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy             (),
    /* verilator lint_on PINCONNECTEMPTY */
    .destination_clk  (eth_tx_clk),
    .destination_reset(tx_side_reply_reset),
    .q                (tx_settings_bus),
    .valid            (tx_settings_valid)
  );

  always_ff @(posedge eth_rx_clk or posedge rx_side_settings_reset) begin
    if (rx_side_settings_reset) rx_configured <= 1'b0;
    else if (rx_settings_valid) rx_configured <= 1'b1;
  end

  always_ff @(posedge eth_rx_clk) begin
    if (rx_settings_valid) rx_settings <= rx_settings_bus;
  end

  // The handshake output holds its last value, so the copy can take it in
  // any idle cycle. Waiting for a valid pulse that falls on an idle cycle
  // could delay a new drain destination for as long as drain frames run
  // back to back.
  always_ff @(posedge eth_tx_clk or posedge tx_side_reply_reset) begin
    if (tx_side_reply_reset)    tx_settings_held <= 1'b0;
    else if (tx_settings_valid) tx_settings_held <= 1'b1;
  end

  always_ff @(posedge eth_tx_clk or posedge tx_side_settings_reset) begin
    if (tx_side_settings_reset)           tx_configured <= 1'b0;
    else if (tx_settings_held && tx_idle) tx_configured <= 1'b1;
  end

  always_ff @(posedge eth_tx_clk) begin
    if (tx_settings_held && tx_idle) tx_settings <= tx_settings_bus;
  end

  logic        rx_dest_valid;
  logic [31:0] rx_dest_ip;
  logic [15:0] rx_dest_port;

  assign {rx_card_mac, rx_card_ip, rx_register_port, rx_drain_port,
          rx_dest_valid, rx_dest_ip, rx_dest_port} = rx_settings;
  assign {tx_card_mac, tx_card_ip, tx_register_port, tx_drain_port,
          drain_dest_valid, drain_dest_mac, drain_dest_ip, drain_dest_port} = tx_settings;

  // RECEIVE PATH
  logic [7:0]  rx_data;
  logic        rx_valid;
  logic        rx_error;
  logic        frame_valid;
  logic        frame_first;
  logic [7:0]  frame_data;
  eth_pkg::byte_flags_t frame_flags;
  logic        frame_end;
  logic        frame_good;

  logic        payload_valid;
  logic        payload_first;
  logic [7:0]  payload_data;
  logic [15:0] payload_length;
  logic        payload_end;
  logic        payload_good;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic        parsed_ack_valid;

  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  rgmii_rx rgmii_receiver (
    .rgmii_rxc   (rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd   (rgmii_rxd),
    .eth_rx_clk  (eth_rx_clk),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_error    (rx_error)
  );

  mac_rx mac_receiver (
    .clk      (eth_rx_clk),
    .reset    (eth_rx_reset),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .rx_error (rx_error),
    .enable   (rx_configured),
    .card_mac (rx_card_mac),
    .out_valid(frame_valid),
    .out_first(frame_first),
    .out_data (frame_data),
    .out_flags(frame_flags),
    .end_valid(frame_end),
    .end_good (frame_good)
  );

  eth_rx_parse parser (
    .clk            (eth_rx_clk),
    .reset          (eth_rx_reset),
    .in_valid       (frame_valid),
    .in_first       (frame_first),
    .in_data        (frame_data),
    .in_flags       (frame_flags),
    .end_valid      (frame_end),
    .end_good       (frame_good),
    .card_ip        (rx_card_ip),
    .register_port  (rx_register_port),
    .drain_port     (rx_drain_port),
    .register_valid (payload_valid),
    .register_first (payload_first),
    .register_data  (payload_data),
    .register_length(payload_length),
    .register_end   (payload_end),
    .register_good  (payload_good),
    .source_mac     (source_mac),
    .source_ip      (source_ip),
    .source_port    (source_port),
    .ack_valid      (parsed_ack_valid),
    .ack_next_record(ack_next_record),
    .arp_valid      (arp_valid),
    .arp_mac        (arp_mac),
    .arp_ip         (arp_ip)
  );

  // Only the drain destination may acknowledge. A stray acknowledgement
  // that later falls inside (A, H] would free records the host lacks.
  assign ack_valid = parsed_ack_valid && rx_dest_valid
                     && source_ip == rx_dest_ip && source_port == rx_dest_port;

  // ARP REQUESTER TO THE TRANSMITTER
  // A request that comes while the previous one is still crossing is
  // dropped, and the host asks again.
  logic        arp_received;
  logic [79:0] arp_target;

  toggle_sync #(.WIDTH(80)) arp_sync (
    .source_clk       (eth_rx_clk),
    .source_reset     (rx_side_arp_reset),
    .load             (arp_valid),
    .d                ({arp_mac, arp_ip}),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy             (),
    /* verilator lint_on PINCONNECTEMPTY */
    .destination_clk  (eth_tx_clk),
    .destination_reset(tx_side_arp_reset),
    .q                (arp_target),
    .valid            (arp_received)
  );

  // REGISTER SERVER
  logic        reply_valid;
  logic        reply_ready;
  logic [31:0] reply_data;

  reg_server server (
    .rx_clk             (eth_rx_clk),
    .rx_reset           (eth_rx_reset),
    .request_write_reset(rx_side_request_reset),
    .payload_valid      (payload_valid),
    .payload_first      (payload_first),
    .payload_data       (payload_data),
    .payload_length     (payload_length),
    .payload_end        (payload_end),
    .payload_good       (payload_good),
    .source_mac         (source_mac),
    .source_ip          (source_ip),
    .source_port        (source_port),
    .ctrl_clk           (ctrl_clk),
    .ctrl_reset         (ctrl_reset),
    .request_read_reset (ctrl_side_request_reset),
    .reply_write_reset  (ctrl_side_reply_reset),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (bus_done),
    .bus_read_data      (bus_read_data),
    .bus_status         (bus_status),
    .start_capture      (start_capture),
    .drain_valid        (capture_valid),
    .drain_mac          (capture_mac),
    .drain_ip           (capture_ip),
    .drain_port         (capture_port),
    .tx_clk             (eth_tx_clk),
    .reply_read_reset   (tx_side_reply_reset),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply_data         (reply_data)
  );

  // TRANSMIT PATH
  logic       mac_valid;
  logic       mac_ready;
  logic [7:0] mac_data;
  logic       mac_last;
  logic       mac_error;
  logic [7:0] tx_data;
  logic       tx_valid;
  logic       tx_error;

  eth_tx_mux transmit_mux (
    .clk             (eth_tx_clk),
    .reset           (eth_tx_reset),
    .idle            (tx_idle),
    .configured      (tx_configured),
    .card_mac        (tx_card_mac),
    .card_ip         (tx_card_ip),
    .register_port   (tx_register_port),
    .drain_port      (tx_drain_port),
    .drain_dest_valid(drain_dest_valid),
    .drain_dest_mac  (drain_dest_mac),
    .drain_dest_ip   (drain_dest_ip),
    .drain_dest_port (drain_dest_port),
    .arp_valid       (arp_received),
    .arp_mac         (arp_target[79:32]),
    .arp_ip          (arp_target[31:0]),
    .reply_reset     (tx_side_reply_reset),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_data      (reply_data),
    .drain_tx_valid  (drain_tx_valid),
    .drain_tx_ready  (drain_tx_ready),
    .drain_tx_data   (drain_tx_data),
    .drain_tx_last   (drain_tx_last),
    .drain_tx_length (drain_tx_length),
    .out_valid       (mac_valid),
    .out_ready       (mac_ready),
    .out_data        (mac_data),
    .out_last        (mac_last),
    .out_error       (mac_error)
  );

  mac_tx mac_transmitter (
    .clk     (eth_tx_clk),
    .reset   (eth_tx_reset),
    .in_valid(mac_valid),
    .in_ready(mac_ready),
    .in_data (mac_data),
    .in_last (mac_last),
    .in_error(mac_error),
    .tx_data (tx_data),
    .tx_valid(tx_valid),
    .tx_error(tx_error)
  );

  rgmii_tx rgmii_transmitter (
    .eth_tx_clk   (eth_tx_clk),
    .eth_tx_clk_90(eth_tx_clk_90),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_error     (tx_error),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

endmodule
