// Two table banks of 512 entries of 504 bits, each in 14 block RAMs with one read and one write port.
module lane_table (
  input  logic              clk,
  input  logic [1:0][8:0]   read_index,
  output logic [1:0][503:0] read_entry,     // two cycles after read_index
  input  logic [1:0]        write_enable,
  input  logic [8:0]        write_index,
  input  logic [503:0]      write_entry
);

  // The read data pass through the block RAM's output register, which cuts
  // its clock-to-out from about 5 ns to under 1 ns. A read of the entry being
  // written at the same edge is never used: the pipeline takes that entry
  // from a write-behind stage.
`ifdef SYNTHESIS
  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar w = 0; w < 14; w++) begin : block
      logic [35:0] data;

      PDPW16KD #(
        .DATA_WIDTH_W(36),
        .DATA_WIDTH_R(36),
        .REGMODE     ("OUTREG"),
        .RESETMODE   ("SYNC"),
        .GSR         ("DISABLED")
      ) ram (
        .CLKW(clk),
        .CEW (write_enable[b]),
        .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
        .BE0 (1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
        .ADW0(write_index[0]),
        .ADW1(write_index[1]),
        .ADW2(write_index[2]),
        .ADW3(write_index[3]),
        .ADW4(write_index[4]),
        .ADW5(write_index[5]),
        .ADW6(write_index[6]),
        .ADW7(write_index[7]),
        .ADW8(write_index[8]),
        .DI0 (write_entry[36*w+0]),
        .DI1 (write_entry[36*w+1]),
        .DI2 (write_entry[36*w+2]),
        .DI3 (write_entry[36*w+3]),
        .DI4 (write_entry[36*w+4]),
        .DI5 (write_entry[36*w+5]),
        .DI6 (write_entry[36*w+6]),
        .DI7 (write_entry[36*w+7]),
        .DI8 (write_entry[36*w+8]),
        .DI9 (write_entry[36*w+9]),
        .DI10(write_entry[36*w+10]),
        .DI11(write_entry[36*w+11]),
        .DI12(write_entry[36*w+12]),
        .DI13(write_entry[36*w+13]),
        .DI14(write_entry[36*w+14]),
        .DI15(write_entry[36*w+15]),
        .DI16(write_entry[36*w+16]),
        .DI17(write_entry[36*w+17]),
        .DI18(write_entry[36*w+18]),
        .DI19(write_entry[36*w+19]),
        .DI20(write_entry[36*w+20]),
        .DI21(write_entry[36*w+21]),
        .DI22(write_entry[36*w+22]),
        .DI23(write_entry[36*w+23]),
        .DI24(write_entry[36*w+24]),
        .DI25(write_entry[36*w+25]),
        .DI26(write_entry[36*w+26]),
        .DI27(write_entry[36*w+27]),
        .DI28(write_entry[36*w+28]),
        .DI29(write_entry[36*w+29]),
        .DI30(write_entry[36*w+30]),
        .DI31(write_entry[36*w+31]),
        .DI32(write_entry[36*w+32]),
        .DI33(write_entry[36*w+33]),
        .DI34(write_entry[36*w+34]),
        .DI35(write_entry[36*w+35]),
        .CLKR(clk),
        .CER (1'b1),
        .OCER(1'b1),
        .RST (1'b0),
        .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
        .ADR0(1'b0),
        .ADR1(1'b0),
        .ADR2(1'b0),
        .ADR3(1'b0),
        .ADR4(1'b0),
        .ADR5 (read_index[b][0]),
        .ADR6 (read_index[b][1]),
        .ADR7 (read_index[b][2]),
        .ADR8 (read_index[b][3]),
        .ADR9 (read_index[b][4]),
        .ADR10(read_index[b][5]),
        .ADR11(read_index[b][6]),
        .ADR12(read_index[b][7]),
        .ADR13(read_index[b][8]),
        .DO0 (data[0]),
        .DO1 (data[1]),
        .DO2 (data[2]),
        .DO3 (data[3]),
        .DO4 (data[4]),
        .DO5 (data[5]),
        .DO6 (data[6]),
        .DO7 (data[7]),
        .DO8 (data[8]),
        .DO9 (data[9]),
        .DO10(data[10]),
        .DO11(data[11]),
        .DO12(data[12]),
        .DO13(data[13]),
        .DO14(data[14]),
        .DO15(data[15]),
        .DO16(data[16]),
        .DO17(data[17]),
        .DO18(data[18]),
        .DO19(data[19]),
        .DO20(data[20]),
        .DO21(data[21]),
        .DO22(data[22]),
        .DO23(data[23]),
        .DO24(data[24]),
        .DO25(data[25]),
        .DO26(data[26]),
        .DO27(data[27]),
        .DO28(data[28]),
        .DO29(data[29]),
        .DO30(data[30]),
        .DO31(data[31]),
        .DO32(data[32]),
        .DO33(data[33]),
        .DO34(data[34]),
        .DO35(data[35])
      );

      assign read_entry[b][36*w +: 36] = data;
    end
  end
`else
  for (genvar b = 0; b < 2; b++) begin : bank
    logic [503:0] store [512];
    logic [503:0] latch;

    always_ff @(posedge clk) begin
      if (write_enable[b]) store[write_index] <= write_entry;
      latch         <= store[read_index[b]];
      read_entry[b] <= latch;
    end
  end
`endif

endmodule
