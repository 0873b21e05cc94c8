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
