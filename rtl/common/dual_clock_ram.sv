// Block RAM of 512 words of 36 bits with its own write and read clocks and the output register in use.
module dual_clock_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        read_output_enable,
  output logic [35:0] read_data
);

  // A read enabled at one edge is held inside the RAM, and reaches
  // read_data at the next edge with read_output_enable high. Nothing else
  // changes read_data, the resets included. The output register has a
  // clock-to-output time of 0.84 ns against 5.05 ns without it.
  //
  // Both output clock enables are driven, because it is not documented which
  // of them gates the lower half of a 36-bit read port. nextpnr times OCEA
  // against the write clock, so it reports a crossing path into it.
`ifdef SYNTHESIS
  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .GSR("DISABLED")
  ) ram (
    // WRITE PORT, bits [3:0] of the A address are the byte enables
    .CLKA(write_clk), .CEA(1'b1), .WEA(1'b1), .OCEA(read_output_enable), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(write_enable), .ADA1(write_enable), .ADA2(write_enable), .ADA3(write_enable), .ADA4(1'b0),
    .ADA5(write_address[0]), .ADA6(write_address[1]), .ADA7(write_address[2]), .ADA8(write_address[3]),
    .ADA9(write_address[4]), .ADA10(write_address[5]), .ADA11(write_address[6]), .ADA12(write_address[7]),
    .ADA13(write_address[8]),
    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
    .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
    .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
    .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
    .DIA16(write_data[16]), .DIA17(write_data[17]),
    .DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]), .DIB3(write_data[21]),
    .DIB4(write_data[22]), .DIB5(write_data[23]), .DIB6(write_data[24]), .DIB7(write_data[25]),
    .DIB8(write_data[26]), .DIB9(write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
    .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]), .DIB15(write_data[33]),
    .DIB16(write_data[34]), .DIB17(write_data[35]),

    // READ PORT
    .CLKB(read_clk), .CEB(read_enable), .WEB(1'b0), .OCEB(read_output_enable), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(read_address[0]), .ADB6(read_address[1]), .ADB7(read_address[2]), .ADB8(read_address[3]),
    .ADB9(read_address[4]), .ADB10(read_address[5]), .ADB11(read_address[6]), .ADB12(read_address[7]),
    .ADB13(read_address[8]),
    .DOA0(read_data[0]), .DOA1(read_data[1]), .DOA2(read_data[2]), .DOA3(read_data[3]),
    .DOA4(read_data[4]), .DOA5(read_data[5]), .DOA6(read_data[6]), .DOA7(read_data[7]),
    .DOA8(read_data[8]), .DOA9(read_data[9]), .DOA10(read_data[10]), .DOA11(read_data[11]),
    .DOA12(read_data[12]), .DOA13(read_data[13]), .DOA14(read_data[14]), .DOA15(read_data[15]),
    .DOA16(read_data[16]), .DOA17(read_data[17]),
    .DOB0(read_data[18]), .DOB1(read_data[19]), .DOB2(read_data[20]), .DOB3(read_data[21]),
    .DOB4(read_data[22]), .DOB5(read_data[23]), .DOB6(read_data[24]), .DOB7(read_data[25]),
    .DOB8(read_data[26]), .DOB9(read_data[27]), .DOB10(read_data[28]), .DOB11(read_data[29]),
    .DOB12(read_data[30]), .DOB13(read_data[31]), .DOB14(read_data[32]), .DOB15(read_data[33]),
    .DOB16(read_data[34]), .DOB17(read_data[35])
  );
`else
  logic [35:0] words [512];
  logic [35:0] array_output;

  always_ff @(posedge write_clk) begin
    if (write_enable) words[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable)        array_output <= words[read_address];
    if (read_output_enable) read_data    <= array_output;
  end
`endif

endmodule

`ifdef SYNTHESIS
/* verilator lint_off DECLFILENAME */
// The synthesis front end takes a cell's parameters only from a SystemVerilog
// declaration, and the vendor black-box file has none for DP16KD.
(* blackbox *)
module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter string  REGMODE_A           = "NOREG",
  parameter string  REGMODE_B           = "NOREG",
  parameter string  RESETMODE           = "SYNC",
  parameter string  ASYNC_RESET_RELEASE = "SYNC",
  parameter string  CSDECODE_A          = "0b000",
  parameter string  CSDECODE_B          = "0b000",
  parameter string  GSR                 = "ENABLED"
) (
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14,
               DIA15, DIA16, DIA17,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  output logic DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14,
               DOA15, DOA16, DOA17,
  input  logic DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14,
               DIB15, DIB16, DIB17,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14,
               DOB15, DOB16, DOB17
);
endmodule
/* verilator lint_on DECLFILENAME */
`endif
