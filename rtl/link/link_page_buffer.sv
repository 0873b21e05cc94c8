// Two page slots, written 32 bits wide on link_clk and streamed 64 bits wide on core_clk.
module link_page_buffer (
  // WRITE SIDE, link_clk
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [9:0]  write_index,          // payload word 0 to 1023
  input  logic [31:0] write_data,
  input  logic        commit,
  input  logic [15:0] commit_row_count,
  input  logic        commit_end_of_scan,
  input  logic        writing,              // a page is arriving and not yet decided
  output logic        slot_free,            // the slot for the next page is free
  output logic        target_free,          // the slot that a page started now would use is free
  output logic [1:0]  write_pointer_gray,

  // READ SIDE, core_clk
  input  logic        read_clk,
  input  logic        read_reset,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic        first,
  output logic        last,
  output logic [15:0] row_count,
  output logic        end_of_scan,
  output logic [1:0]  read_pointer_gray
);

  // Each bank holds one half of every 64-bit read word: even payload words
  // in one, odd in the other. Both are 1,024 by 32 with one write and one
  // read port, two DP16KD each.
  logic [31:0] even_bank [1024];
  logic [31:0] odd_bank  [1024];

  function automatic logic [1:0] to_gray(input logic [1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] from_gray(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  logic [1:0]  write_pointer;          // pages released, modulo 4
  logic [1:0]  read_gray_seen;
  logic [1:0]  read_pointer_seen;
  logic [1:0]  pending;
  logic [15:0] slot_row_count [2];
  logic        slot_end_of_scan [2];

  logic [1:0]  read_pointer;           // pages consumed, modulo 4
  logic [1:0]  write_gray_seen;
  logic        streaming;
  logic [8:0]  address;
  logic        fetch;
  logic        advance;
  logic        fetch_first;
  logic        fetch_last;

  // WRITE SIDE
  sync_bit #(.WIDTH(2)) read_pointer_sync (
    .clk(write_clk), .reset(write_reset), .d(read_pointer_gray), .q(read_gray_seen)
  );

  assign read_pointer_seen = from_gray(read_gray_seen);
  assign pending           = write_pointer - read_pointer_seen;
  assign slot_free         = pending < 2;
  assign target_free       = writing ? pending == 0 : pending < 2;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      if (write_index[0]) odd_bank [{write_pointer[0], write_index[9:1]}] <= write_data;
      else                even_bank[{write_pointer[0], write_index[9:1]}] <= write_data;
    end
  end

  // Row count and end-of-scan stay put while the page is pending, so the
  // read side samples them after it sees the pointer move.
  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer       <= '0;
      write_pointer_gray  <= '0;
      slot_row_count[0]   <= '0;
      slot_row_count[1]   <= '0;
      slot_end_of_scan[0] <= 1'b0;
      slot_end_of_scan[1] <= 1'b0;
    end else if (commit) begin
      slot_row_count[write_pointer[0]]   <= commit_row_count;
      slot_end_of_scan[write_pointer[0]] <= commit_end_of_scan;
      write_pointer                      <= write_pointer + 1'b1;
      write_pointer_gray                 <= to_gray(write_pointer + 1'b1);
    end
  end

  // READ SIDE
  sync_bit #(.WIDTH(2)) write_pointer_sync (
    .clk(read_clk), .reset(read_reset), .d(write_pointer_gray), .q(write_gray_seen)
  );

  assign advance = !valid || ready;
  assign fetch   = streaming && advance;

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      data[31:0]  <= even_bank[{read_pointer[0], address}];
      data[63:32] <= odd_bank [{read_pointer[0], address}];
    end
  end

  assign fetch_first = address == 9'd0;
  assign fetch_last  = address == 9'd511;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      streaming         <= 1'b0;
      address           <= '0;
      valid             <= 1'b0;
      first             <= 1'b0;
      last              <= 1'b0;
      row_count         <= '0;
      end_of_scan       <= 1'b0;
    end else begin
      if (!streaming && !valid && write_gray_seen != read_pointer_gray) begin
        streaming   <= 1'b1;
        address     <= '0;
        row_count   <= slot_row_count[read_pointer[0]];
        end_of_scan <= slot_end_of_scan[read_pointer[0]];
      end

      if (advance) begin
        valid <= fetch;
        first <= fetch && fetch_first;
        last  <= fetch && fetch_last;
      end

      if (fetch) begin
        address <= address + 1'b1;
        if (fetch_last) streaming <= 1'b0;
      end

      // the slot is handed back once its last word is taken
      if (valid && ready && last) begin
        read_pointer      <= read_pointer + 1'b1;
        read_pointer_gray <= to_gray(read_pointer + 1'b1);
      end
    end
  end

endmodule
