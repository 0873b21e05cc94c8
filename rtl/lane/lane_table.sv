// Two table banks of 512 entries of 504 bits, each in block RAM with one read and one write port.
module lane_table (
  input  logic              clk,
  input  logic [1:0][8:0]   read_index,
  output logic [1:0][503:0] read_entry,     // one cycle after read_index
  input  logic [1:0]        write_enable,
  input  logic [8:0]        write_index,
  input  logic [503:0]      write_entry
);

  // A read of the entry being written at the same edge is never used: the
  // pipeline takes that entry from its write-behind stage. Marking the
  // collision as don't-care keeps synthesis from adding a bypass around the
  // 14 DP16KD of each bank.
  for (genvar b = 0; b < 2; b++) begin : bank
    (* no_rw_check *)
    logic [503:0] store [512];

    always_ff @(posedge clk) begin
      if (write_enable[b]) store[write_index] <= write_entry;
      read_entry[b] <= store[read_index[b]];
    end
  end

endmodule
