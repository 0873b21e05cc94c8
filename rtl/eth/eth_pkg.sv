// Constants and the byte-wide CRC shared by the Ethernet port.
package eth_pkg;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'h11;

  localparam logic [15:0] FRAME_MAGIC   = 16'h4B43;   // "CK", sent low byte first
  localparam logic [7:0]  FRAME_VERSION = 8'd1;
  localparam logic [7:0]  TYPE_REQUEST  = 8'd1;
  localparam logic [7:0]  TYPE_REPLY    = 8'd2;
  localparam logic [7:0]  TYPE_ACK      = 8'd4;

  localparam int MAX_OPERATIONS = 32;

  // Byte values that the receive parser checks, compared as the byte leaves
  // the MAC so that each header check starts from one bit.
  typedef struct packed {
    logic zero;          // 0x00
    logic one;           // 0x01, also FRAME_VERSION
    logic four;          // 0x04, also TYPE_ACK
    logic six;           // 0x06, also the low byte of ETHERTYPE_ARP
    logic eight;         // 0x08, also the high byte of both ethertypes
    logic udp;           // PROTOCOL_UDP
    logic ipv4_start;    // 0x45, version 4 and a 20-byte header
    logic no_fragment;   // no flag but don't fragment, offset high bits 0
    logic magic_low;     // FRAME_MAGIC[7:0]
    logic magic_high;    // FRAME_MAGIC[15:8]
  } byte_flags_t;

  function automatic byte_flags_t byte_flags(input logic [7:0] value);
    byte_flags_t f;
    f.zero        = value == 8'h00;
    f.one         = value == FRAME_VERSION;
    f.four        = value == TYPE_ACK;
    f.six         = value == ETHERTYPE_ARP[7:0];
    f.eight       = value == ETHERTYPE_IPV4[15:8];
    f.udp         = value == PROTOCOL_UDP;
    f.ipv4_start  = value == 8'h45;
    f.no_fragment = (value & 8'hBF) == 8'h00;
    f.magic_low   = value == FRAME_MAGIC[7:0];
    f.magic_high  = value == FRAME_MAGIC[15:8];
    return f;
  endfunction

  // Register holds the running remainder before inversion, so a frame with its
  // FCS appended leaves the fixed residue below.
  localparam logic [31:0] CRC_INITIAL = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    end
    return c;
  endfunction

endpackage
