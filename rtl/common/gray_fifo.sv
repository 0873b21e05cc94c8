// Dual-clock FIFO with Gray-coded pointers and a registered, first-word-fall-through read port.
module gray_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 4,    // depth is 2**ADDRESS_WIDTH
  parameter int STAGES = 2
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int P = ADDRESS_WIDTH + 1;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] memory [2**ADDRESS_WIDTH];

  logic [P-1:0] write_pointer;
  logic [P-1:0] write_gray;
  logic [P-1:0] read_gray_seen;
  logic         full;
  logic [P-1:0] read_pointer;
  logic [P-1:0] read_gray;
  logic [P-1:0] write_gray_seen;
  logic         empty;
  logic         fetch;

  // WRITE SIDE

  sync_bit #(.WIDTH(P), .STAGES(STAGES)) read_pointer_sync (
    .clk(write_clk), .reset(write_reset), .d(read_gray), .q(read_gray_seen)
  );

  // Full when the pointers differ in exactly their two top Gray bits.
  assign full = (write_gray ^ read_gray_seen) == (P'(3) << (P - 2));
  assign write_ready = !full;

  always_ff @(posedge write_clk) begin
    if (write_valid && !full) memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid && !full) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // READ SIDE
  sync_bit #(.WIDTH(P), .STAGES(STAGES)) write_pointer_sync (
    .clk(read_clk), .reset(read_reset), .d(write_gray), .q(write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign fetch = !empty && (!read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (fetch) read_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
  end

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (!read_valid || read_ready) read_valid <= fetch;
    end
  end

endmodule
