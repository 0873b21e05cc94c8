// SDR SDRAM model, 16M x 32 with CAS latency 3, that fails the run on any illegal command.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module sdram_model (
  input  logic        ck,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  inout  wire  [31:0] dq,
  input  logic [3:0]  dqm
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;

  // TIMING IN CLOCK CYCLES
  // tRCD, tRP, tWR and tRFC are the specification's assumed figures. It states no
  // tRAS, tRC, tRRD or tMRD, so tRAS is taken as 6 cycles (48 ns), tRC as tRAS + tRP,
  // and tRRD and tMRD as two cycles, the usual figures for such parts.
  localparam int T_RCD = 3;
  localparam int T_RP = 3;
  localparam int T_WR = 2;
  localparam int T_RFC = 9;
  localparam int T_RC = 9;
  localparam int T_RAS = 6;
  localparam int T_RRD = 2;
  localparam int T_MRD = 2;
  localparam int CAS_LATENCY = 3;
  localparam realtime REFRESH_INTERVAL = 7812.5;   // ns, 8,192 rows in 64 ms
  localparam int REFRESH_POSTPONE = 8;

  // Read data timing at the FPGA's input register, from the assumed figures:
  // tAC 5.4 and tOH 2.5 at the part, 2.7 out to the part and 1.6 back.
  localparam realtime T_AC = 5.4;
  localparam realtime T_OH = 2.5;
  localparam realtime ROUND_TRIP = 4.3;

  // STATE
  logic [31:0] memory [longint];

  typedef enum {NONE, ACTIVATE, READ, WRITE, TERMINATE, PRECHARGE, REFRESH, MODE} command_t;

  longint  cycle = 0;
  bit      cke_last = 1'b0;
  realtime first_edge = -1.0;
  realtime powerup_wait = 200000.0;
  bit      precharged_all = 1'b0;
  int      init_refreshes = 0;
  bit      mode_loaded = 1'b0;
  bit      initialized = 1'b0;
  realtime refresh_start = 0.0;
  longint  refreshes = 0;
  longint  last_refresh = -1000;
  longint  last_mode = -1000;
  longint  last_activate = -1000;
  int      burst_length = 1;
  bit      single_write = 1'b0;
  int      reported = 0;
  bit      starved = 1'b0;

  bit      bank_open [4];
  int      bank_row [4];
  longint  bank_activated [4];
  longint  bank_precharged [4];
  longint  bank_written [4];
  longint  bank_auto_close [4];      // cycle an auto precharge starts, or -1

  // bursts
  bit      read_on = 1'b0;
  int      read_bank, read_row, read_column, read_index, read_count;
  bit      write_on = 1'b0;
  int      write_bank, write_row, write_column, write_index, write_count;

  // read data by the edge at which the part presents it
  logic [31:0] out_data [longint];
  bit          out_mask [longint];

  longint  count_activate = 0;
  longint  count_read = 0;
  longint  count_write = 0;
  longint  words_read = 0;
  longint  words_written = 0;

  logic [31:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  assign dq = dq_drive ? dq_out : 32'bz;

  initial begin
    int value;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_activated[b] = -1000;
      bank_precharged[b] = -1000;
      bank_written[b] = -1000;
      bank_auto_close[b] = -1;
    end
    if ($value$plusargs("sdram_powerup_ns=%d", value)) powerup_wait = value;
  end

  function automatic void fail(string message);
    reported++;
    if (reported <= 20) error($sformatf("SDRAM cycle %0d: %s", cycle, message));
  endfunction

  function automatic longint address(int bank, int row, int column);
    return longint'(row) << 11 | longint'(bank) << 9 | longint'(column);
  endfunction

  function automatic int wrapped(int base, int index);
    // sequential bursts wrap inside their aligned block, a full page inside the row
    if (burst_length >= 512) return (base + index) % 512;
    return (base & ~(burst_length - 1)) | ((base + index) & (burst_length - 1));
  endfunction

  function automatic bit banks_idle();
    for (int b = 0; b < 4; b++) if (bank_open[b]) return 1'b0;
    return 1'b1;
  endfunction

  // The auto precharge of a READA or WRITEA closes its bank when its time comes.
  function automatic void auto_precharge();
    for (int b = 0; b < 4; b++) begin
      if (bank_auto_close[b] >= 0 && cycle >= bank_auto_close[b]) begin
        bank_open[b] = 1'b0;
        bank_precharged[b] = bank_auto_close[b];
        bank_auto_close[b] = -1;
      end
    end
  endfunction

  function automatic void check_precharge(int b);
    if (bank_open[b] && cycle - bank_activated[b] < T_RAS)
      fail($sformatf("PRECHARGE bank %0d %0d cycles after ACTIVE, tRAS is %0d (testbench figure)", b,
                     cycle - bank_activated[b], T_RAS));
    if (bank_open[b] && cycle - bank_written[b] < T_WR)
      fail($sformatf("PRECHARGE bank %0d %0d cycles after write data, tWR is %0d", b, cycle - bank_written[b], T_WR));
  endfunction

  function automatic void close_bursts_on(int b, bit all);
    if (read_on && (all || read_bank == b)) begin
      read_on = 1'b0;
      for (longint e = cycle + CAS_LATENCY; e < cycle + CAS_LATENCY + 520; e++) out_data.delete(e);
    end
    if (write_on && (all || write_bank == b)) write_on = 1'b0;
  endfunction

  // COMMANDS
  always @(posedge ck) begin
    command_t command;
    int b;
    cycle++;
    if (first_edge < 0.0) first_edge = $realtime;
    auto_precharge();

    // dqm masks read data two edges later
    out_mask[cycle + 2] = dqm == 4'hF;

    command = NONE;
    if (cke_last && cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: command = ACTIVATE;
        3'b101: command = READ;
        3'b100: command = WRITE;
        3'b110: command = TERMINATE;
        3'b010: command = PRECHARGE;
        3'b001: command = REFRESH;
        3'b000: command = MODE;
        default: command = NONE;
      endcase
    end
    if (cke_last && !cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111)
      fail($sformatf("command %b with CKE falling (power-down or self refresh entry)", {ras_n, cas_n, we_n}));
    cke_last = cke;

    if (command != NONE && $realtime - first_edge < powerup_wait && !initialized)
      fail($sformatf("command %s %0.1f us after the clock started, before the %0.0f us power-up wait",
                     command.name(), ($realtime - first_edge) / 1000.0, powerup_wait / 1000.0));

    if (!initialized && command inside {ACTIVATE, READ, WRITE, TERMINATE})
      fail($sformatf("%s before initialization (precharge all %0d, refreshes %0d, mode %0d)",
                     command.name(), precharged_all, init_refreshes, mode_loaded));

    if (command != NONE && cycle - last_refresh < T_RFC)
      fail($sformatf("%s %0d cycles after REFRESH, tRFC is %0d", command.name(), cycle - last_refresh, T_RFC));
    if (command != NONE && cycle - last_mode < T_MRD)
      fail($sformatf("%s %0d cycles after LOAD MODE, tMRD is %0d (testbench figure)", command.name(),
                     cycle - last_mode, T_MRD));

    b = ba;
    case (command)
      ACTIVATE: begin
        count_activate++;
        if (bank_open[b]) fail($sformatf("ACTIVE to bank %0d, which is open at row %0d", b, bank_row[b]));
        if (cycle - bank_precharged[b] < T_RP)
          fail($sformatf("ACTIVE bank %0d %0d cycles after its precharge, tRP is %0d", b, cycle - bank_precharged[b], T_RP));
        if (cycle - bank_activated[b] < T_RC)
          fail($sformatf("ACTIVE bank %0d %0d cycles after its last ACTIVE, tRC is %0d (testbench figure)", b,
                         cycle - bank_activated[b], T_RC));
        if (cycle - last_activate < T_RRD)
          fail($sformatf("ACTIVE %0d cycles after another ACTIVE, tRRD is %0d (testbench figure)", cycle - last_activate, T_RRD));
        bank_open[b] = 1'b1;
        bank_row[b] = a;
        bank_activated[b] = cycle;
        last_activate = cycle;
      end

      READ, WRITE: begin
        if (!bank_open[b]) fail($sformatf("%s to bank %0d, which is not open", command.name(), b));
        else if (cycle - bank_activated[b] < T_RCD)
          fail($sformatf("%s bank %0d %0d cycles after ACTIVE, tRCD is %0d", command.name(), b,
                         cycle - bank_activated[b], T_RCD));
        if (bank_auto_close[b] >= 0) fail($sformatf("%s to bank %0d during its auto precharge", command.name(), b));
        close_bursts_on(0, 1'b1);
        if (command == READ) begin
          count_read++;
          read_on = 1'b1;
          read_bank = b;
          read_row = bank_row[b];
          read_column = a[8:0];
          read_index = 0;
          read_count = burst_length;
          if (a[10]) bank_auto_close[b] = cycle + burst_length;
        end else begin
          count_write++;
          write_on = 1'b1;
          write_bank = b;
          write_row = bank_row[b];
          write_column = a[8:0];
          write_index = 0;
          write_count = single_write ? 1 : burst_length;
          if (a[10]) bank_auto_close[b] = cycle + write_count - 1 + T_WR;
          for (longint e = cycle - 1; e < cycle + CAS_LATENCY; e++) begin
            if (out_data.exists(e) && !(out_mask.exists(e) && out_mask[e]))
              fail($sformatf("WRITE while read data is on the bus at edge %0d", e));
            if (e >= cycle) out_data.delete(e);
          end
        end
      end

      TERMINATE: begin
        close_bursts_on(0, 1'b1);
      end

      PRECHARGE: begin
        if (a[10]) begin
          for (int k = 0; k < 4; k++) begin
            check_precharge(k);
            if (bank_open[k]) bank_precharged[k] = cycle;
            bank_open[k] = 1'b0;
            bank_auto_close[k] = -1;
          end
          close_bursts_on(0, 1'b1);
          precharged_all = 1'b1;
          init_refreshes = 0;
        end else begin
          check_precharge(b);
          if (bank_open[b]) bank_precharged[b] = cycle;
          bank_open[b] = 1'b0;
          close_bursts_on(b, 1'b0);
        end
      end

      REFRESH: begin
        if (!banks_idle()) fail("REFRESH with a bank open");
        for (int k = 0; k < 4; k++)
          if (cycle - bank_precharged[k] < T_RP)
            fail($sformatf("REFRESH %0d cycles after bank %0d precharged, tRP is %0d", cycle - bank_precharged[k], k, T_RP));
        if (!initialized && !precharged_all) fail("REFRESH before the first PRECHARGE ALL");
        last_refresh = cycle;
        if (initialized) refreshes++;
        else init_refreshes++;
      end

      MODE: begin
        if (!banks_idle()) fail("LOAD MODE with a bank open");
        if (read_on || write_on) fail("LOAD MODE during a burst");
        if (!initialized && !precharged_all) fail("LOAD MODE before the first PRECHARGE ALL");
        if (a[6:4] != 3'd3) fail($sformatf("mode register sets CAS latency %0d, the design uses 3", a[6:4]));
        if (a[8:7] != 2'b00) fail($sformatf("mode register operating mode %b is reserved", a[8:7]));
        case (a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          3'd7: burst_length = 512;
          default: fail($sformatf("mode register burst length code %0d is reserved", a[2:0]));
        endcase
        if (a[3] && burst_length > 1) fail("interleaved bursts are not modelled");
        single_write = a[9];
        mode_loaded = 1'b1;
        last_mode = cycle;
      end

      default: ;
    endcase

    if (!initialized && precharged_all && init_refreshes >= 2 && mode_loaded) begin
      initialized = 1'b1;
      sdram_ready = 1'b1;
      refresh_start = $realtime;
      event_line($sformatf("sdram initialized %0.3f", $realtime));
    end

    // refresh debt
    if (initialized && ($realtime - refresh_start) / REFRESH_INTERVAL - refreshes > REFRESH_POSTPONE + 1
        && !starved) begin
      starved = 1'b1;
      fail($sformatf("%0d refreshes in %0.1f us, more than %0d postponed", refreshes,
                     ($realtime - refresh_start) / 1000.0, REFRESH_POSTPONE));
    end

    // write data
    if (write_on && command != READ && command != TERMINATE) begin
      longint where;
      logic [31:0] old;
      where = address(write_bank, write_row, wrapped(write_column, write_index));
      old = memory.exists(where) ? memory[where] : 32'h0;
      for (int k = 0; k < 4; k++) if (!dqm[k]) old[8 * k +: 8] = dq[8 * k +: 8];
      memory[where] = old;
      bank_written[write_bank] = cycle;
      words_written++;
      write_index++;
      if (write_index == write_count && write_count < 512) write_on = 1'b0;
    end

    // read data leaves CAS_LATENCY edges after its column is taken
    if (read_on) begin
      longint where;
      where = address(read_bank, read_row, wrapped(read_column, read_index));
      out_data[cycle + CAS_LATENCY] = memory.exists(where) ? memory[where] : 32'h0;
      words_read++;
      read_index++;
      if (read_index == read_count && read_count < 512) read_on = 1'b0;
    end

    drive_bus();
  end

  // BUS
  // The word for edge e is valid at the FPGA from edge e-1 + tAC to edge e + tOH,
  // both plus the round trip, and the bus carries noise in between.
  task automatic drive_bus();
    bit now_word, next_word;
    logic [31:0] next_data;
    now_word = out_data.exists(cycle) && !(out_mask.exists(cycle) && out_mask[cycle]);
    next_word = out_data.exists(cycle + 1) && !(out_mask.exists(cycle + 1) && out_mask[cycle + 1]);
    next_data = next_word ? out_data[cycle + 1] : '0;
    if (now_word) begin
      fork
        begin
          #(T_OH + ROUND_TRIP);
          dq_out = $urandom;
          dq_drive = next_word;
        end
      join_none
    end
    if (next_word) begin
      fork
        begin
          #(T_AC + ROUND_TRIP);
          dq_out = next_data;
          dq_drive = 1'b1;
        end
      join_none
    end
    out_data.delete(cycle - 2);
    out_mask.delete(cycle - 2);
  endtask

  function automatic void report();
    event_line($sformatf("sdram activates %0d reads %0d writes %0d words_read %0d words_written %0d refreshes %0d",
                         count_activate, count_read, count_write, words_read, words_written, refreshes));
  endfunction

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
