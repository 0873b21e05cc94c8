// Victim buffer of eight records, sent to the eviction FIFO as 14 words of 36 bits each.
module lane_victims (
  input  logic         clk,
  input  logic         reset,
  input  logic         push,
  input  logic [503:0] push_record,
  output logic [3:0]   count,            // records held, 0 to 8
  output logic [3:0]   count_next,       // records held after this edge
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [35:0]  rec_word,
  output logic         rec_last,
  output logic         end_sent          // last word of an END record accepted
);

  localparam int WORDS = 14;

  logic [2:0]              write_slot;
  logic [2:0]              read_slot;
  logic [3:0]              word;
  logic [WORDS-1:0][35:0]  word_data;
  logic [35:0]             next_word;
  logic                    load;
  logic                    pop;
  logic [1:0]              reason;
  logic                    rec_end;
  logic                    holding;           // output word register full

  // STORE
  // Word w of every record sits in its own distributed RAM, written at push
  // and read at the record's slot. Entries 8 to 15 are never written and keep
  // their zero initial value, so every word RAM except the one being sent is
  // read there and the serializer is a plain OR.
  for (genvar w = 0; w < WORDS; w++) begin : word_store
    logic [35:0] store [16];
    logic [3:0]  read_address;

    initial begin
      for (int i = 0; i < 16; i++) store[i] = '0;
    end

    always_ff @(posedge clk) begin
      if (push) store[{1'b0, write_slot}] <= push_record[36*w +: 36];
    end

    assign read_address = word == 4'(w) ? {1'b0, read_slot} : 4'd8;
    assign word_data[w] = store[read_address];
  end

  always_comb begin
    next_word = '0;
    for (int w = 0; w < WORDS; w++) next_word |= word_data[w];
  end

  // SERIALIZER
  assign load       = count != 0 && (!holding || rec_ready);
  assign pop        = load && word == 4'(WORDS - 1);
  assign count_next = reset ? 4'd0 : count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot  <= '0;
      word       <= '0;
      holding    <= 1'b0;
      rec_last   <= 1'b0;
      rec_end    <= 1'b0;
      reason     <= '0;
    end else begin
      if (push) write_slot <= write_slot + 3'd1;

      if (load) begin
        holding   <= 1'b1;
        rec_last  <= pop;
        rec_end   <= pop && &reason;
        word      <= pop ? '0 : word + 4'd1;
        if (pop)       read_slot <= read_slot + 3'd1;
        if (word == 0) reason[0] <= next_word[0];
        if (word == 1) reason[1] <= next_word[29];
      end else if (rec_ready) begin
        holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    if (load) rec_word <= next_word;
  end

`ifndef SYNTHESIS
  // The lane's admission rule keeps a push from ever meeting a full buffer.
  always @(posedge clk) begin
    if (!reset && push && count == 4'd8) $error("victim buffer overrun");
  end
`endif

  // The reset is synchronous, so the word register is still full in its first
  // cycle. The port offers nothing while the reset is asserted.
  assign rec_valid = holding && !reset;
  assign end_sent  = rec_valid && rec_ready && rec_last && rec_end;

endmodule
