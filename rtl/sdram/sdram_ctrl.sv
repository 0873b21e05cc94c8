// SDR SDRAM controller for one 16M x 32 part in bursts of four words, with I/O registers on every pin.
module sdram_ctrl #(
  parameter int POWER_UP_CYCLES  = 25_000,   // 200 us after configuration
  parameter int RESTART_CYCLES   = 16,       // after a later reset, covers tRAS and tWR
  parameter int REFRESH_INTERVAL = 976,      // 8,192 refreshes in 63.96 ms
  parameter int INIT_REFRESHES   = 8,
  parameter int T_RP             = 3,
  parameter int T_RCD            = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 8,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 9,
  parameter int T_MRD            = 2
) (
  input  logic        clk,               // sdram_clk
  input  logic        clk_shifted,       // shifted copy of sdram_clk, for sdram_ck only
  input  logic        reset,             // domain reset, asynchronous
  output logic        ready,             // initialized

  // BURSTS
  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic        burst_write,
  input  logic [23:2] burst_address,     // word address: row [23:11], bank [10:9], column [8:2]
  input  logic [31:0] write_data,
  output logic        write_next,        // write_data is taken this cycle
  output logic        read_valid,
  output logic [31:0] read_data,

  // PINS
  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // COMMANDS {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_INHIBIT   = 4'b1111;
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // Burst length 4, sequential, CAS latency 3, burst writes.
  localparam logic [12:0] MODE_REGISTER = 13'b000_0_00_011_0_010;

  // A READ decided in cycle c reaches the pins after two register stages
  // and the ODDRX1F (edge c + 3). The input register takes its first word
  // four edges later, after CAS latency 3 and one cycle of flight, and the
  // word is in read_data one cycle after that.
  localparam int READ_ARRIVAL = 7;
  localparam int BURST = 4;
  localparam int READ_TO_WRITE = 3 + BURST + 1;   // CAS latency, burst, bus turnaround

  // STATE
  typedef enum logic [2:0] {INIT_START, INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN} state_t;

  /* verilator lint_off PROCASSINIT */
  logic        powered = 1'b0;           // cleared only at configuration
  /* verilator lint_on PROCASSINIT */
  state_t      state;
  logic [14:0] init_count;
  logic [3:0]  refreshes_left;

  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  // A wait loaded with n - 1 by a command in cycle c allows the next
  // command in cycle c + n.
  logic [3:0][3:0]  activate_wait;       // until ACTIVE
  logic [3:0][3:0]  access_wait;         // until READ or WRITE
  logic [3:0][3:0]  precharge_wait;      // until PRECHARGE
  logic [1:0]       rrd_wait;
  logic [2:0]       burst_wait;
  logic [3:0]       turn_wait;           // until WRITE after READ

  logic [9:0]  refresh_timer;
  logic        refresh_pending;

  logic        held_valid;
  logic        held_write;
  logic [12:0] held_row;
  logic [1:0]  held_bank;
  logic [6:0]  held_column;

  logic        spec_valid;
  logic [12:0] spec_row;
  logic [1:0]  spec_bank;

  // DECISION
  // The decision reads only registered flags, each worked out a cycle
  // earlier from the state as it then stood. They are exact because no
  // command is issued in the cycle after a command, which is the only thing
  // that loads a bank's state or its waits, and because a newly accepted
  // burst is left alone for a cycle. A wait flag is set when the wait is at
  // most 1, since the wait counts down once more before the flag is read.
  // Every timing rule is at least two cycles, and bursts of four still go
  // out every four cycles with one free command slot between them.
  logic        issued;               // a command was decided in the last cycle
  logic        run_slot;             // RUN and no command in the last cycle
  logic        command_taken;

  // ROW MATCHES
  // The row compares are registered. held_match and spec_match follow each
  // ACTIVE exactly, and spec_match also each new speculation, from compares
  // made a cycle earlier on registers that the quiet cycle keeps still.
  // A newly accepted burst leaves held_match a cycle behind, which matters
  // only when its row differs from the burst before it. Its READ, WRITE or
  // PRECHARGE then waits one more cycle (held_stale). An ACTIVE needs no row
  // compare and keeps its timing. In a sequential run the row changes once
  // every four banks.
  logic [3:0]  held_match;           // bank_row[b] == held_row
  logic [3:0]  spec_match;           // bank_row[b] == spec_row
  logic [3:0]  next_match;           // bank_row[b] == held_row + 1
  logic        held_spec_match;      // held_row == spec_row
  logic        held_settled;         // held_valid a cycle ago
  logic [12:0] previous_row;         // held_row before the last burst was accepted
  logic        held_stale;
  logic [3:0]  activated;            // bank_row[b] loads this cycle

  // FLAGS
  // Each flag names the one command that the decision may take from it and
  // already includes whether its burst or speculation is there, so each
  // command is one gate on registers. The three held flags exclude each
  // other, and so do the two speculation flags.
  logic        access_go;            // the held burst can be issued
  logic        held_precharge_go;    // its bank holds another row and may close
  logic        held_activate_go;     // its bank is closed and may open
  logic        held_any_go;          // one of the three above
  logic        spec_precharge_go;
  logic        spec_activate_go;
  logic        spec_any_go;          // one of the two above
  logic        refresh_precharge_go; // a bank is open and all may close
  logic        refresh_go;           // every bank is closed and may refresh
  logic        refresh_any_go;
  logic        spec_hit;
  logic        init_precharge_go;    // INIT_PRECHARGE and init_count reaches 0
  logic        init_refresh_go;
  logic        init_mode_go;
  logic        init_any_go;
  logic [3:0]  held_select;          // held_bank, one-hot
  logic [3:0]  spec_select;          // spec_bank, one-hot

  function automatic logic soon(input logic [3:0] wait_cycles);
    return wait_cycles <= 4'd1;
  endfunction

  logic [3:0] access_wait_soon;
  logic [3:0] precharge_wait_soon;
  logic [3:0] activate_wait_soon;
  logic spec_hit_now;
  logic spec_apart;
  logic spec_precharge_now;
  logic spec_activate_now;
  logic refresh_now;
  logic refresh_close_now;
  logic access_now;
  logic held_precharge_now;
  logic held_activate_now;
  logic init_due_now;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      access_wait_soon[b]    = soon(access_wait[b]);
      precharge_wait_soon[b] = soon(precharge_wait[b]);
      activate_wait_soon[b]  = soon(activate_wait[b]);
    end
    refresh_close_now = bank_open != 4'b0000 && precharge_wait_soon == 4'b1111;
  end

  assign held_stale   = held_valid && !held_settled && held_row != previous_row;
  assign spec_hit_now = |(spec_select & bank_open & spec_match);

  // A burst accepted now has a bank that the speculation flags cannot see.
  assign spec_apart = spec_valid && !(held_valid && |(held_select & spec_select)) && !(burst_valid && burst_ready);

  assign access_now = held_valid && !held_stale && |(held_select & bank_open & held_match & access_wait_soon)
                      && burst_wait <= 3'd1 && (!held_write || soon(turn_wait));
  assign held_precharge_now = held_valid && !held_stale
                              && |(held_select & bank_open & ~held_match & precharge_wait_soon);
  assign held_activate_now  = held_valid && |(held_select & ~bank_open & activate_wait_soon) && rrd_wait <= 2'd1;
  assign spec_precharge_now = spec_apart && |(spec_select & bank_open & ~spec_match & precharge_wait_soon);
  assign spec_activate_now  = spec_apart && |(spec_select & ~bank_open & activate_wait_soon) && rrd_wait <= 2'd1;
  assign refresh_now        = bank_open == 4'b0000 && activate_wait_soon == 4'b1111;
  assign init_due_now       = init_count <= 15'd1;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      issued               <= 1'b1;
      run_slot             <= 1'b0;
      access_go            <= 1'b0;
      held_precharge_go    <= 1'b0;
      held_activate_go     <= 1'b0;
      held_any_go          <= 1'b0;
      spec_precharge_go    <= 1'b0;
      spec_activate_go     <= 1'b0;
      spec_any_go          <= 1'b0;
      refresh_precharge_go <= 1'b0;
      refresh_go           <= 1'b0;
      refresh_any_go       <= 1'b0;
      spec_hit             <= 1'b0;
      init_precharge_go    <= 1'b0;
      init_refresh_go      <= 1'b0;
      init_mode_go         <= 1'b0;
      init_any_go          <= 1'b0;
    end else begin
      issued      <= command_taken;
      run_slot    <= state == RUN && !command_taken;

      access_go         <= access_now;
      held_precharge_go <= held_precharge_now;
      held_activate_go  <= held_activate_now;
      held_any_go       <= access_now || held_precharge_now || held_activate_now;

      spec_hit          <= spec_hit_now;
      spec_precharge_go <= spec_precharge_now;
      spec_activate_go  <= spec_activate_now;
      spec_any_go       <= spec_precharge_now || spec_activate_now;

      refresh_precharge_go <= refresh_close_now;
      refresh_go           <= refresh_now;
      refresh_any_go       <= refresh_close_now || refresh_now;

      // The initialization waits a cycle longer on entering INIT_PRECHARGE,
      // which only lengthens the power-up wait.
      init_precharge_go <= state == INIT_PRECHARGE && init_due_now;
      init_refresh_go   <= state == INIT_REFRESH && init_due_now;
      init_mode_go      <= state == INIT_MODE && init_due_now;
      init_any_go       <= state inside {INIT_PRECHARGE, INIT_REFRESH, INIT_MODE} && init_due_now;
    end
  end

  // One signal per command. Under run_slot the held flags tell whether the
  // held burst was there a cycle ago, and a held burst that takes a command
  // holds off the speculation.
  logic do_access;
  logic do_held_precharge;
  logic do_held_activate;
  logic do_spec_precharge;
  logic do_spec_activate;
  logic do_precharge_all;
  logic do_refresh;
  logic do_mode;
  logic held_turn;
  logic spec_turn;
  logic [1:0]  action_bank;
  logic [12:0] action_row;

  assign held_turn = run_slot && !refresh_pending;
  assign spec_turn = run_slot && !refresh_pending && !held_any_go;

  assign do_access         = held_turn && access_go;
  assign do_held_precharge = held_turn && held_precharge_go;
  assign do_held_activate  = held_turn && held_activate_go;
  assign do_spec_precharge = spec_turn && spec_precharge_go;
  assign do_spec_activate  = spec_turn && spec_activate_go;
  assign do_precharge_all  = (run_slot && refresh_pending && refresh_precharge_go) || (init_precharge_go && !issued);
  assign do_refresh        = (run_slot && refresh_pending && refresh_go) || (init_refresh_go && !issued);
  assign do_mode           = init_mode_go && !issued;

  // The same as any do_ signal, written on the flags because the commands
  // exclude each other.
  assign command_taken = (run_slot && (refresh_pending ? refresh_any_go : held_any_go || spec_any_go))
                      || (init_any_go && !issued);

  // ROW MATCH UPDATES
  always_comb begin
    for (int b = 0; b < 4; b++)
      activated[b] = (do_held_activate && held_select[b]) || (do_spec_activate && spec_select[b]);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      held_match      <= 4'b1111;
      spec_match      <= 4'b1111;
      next_match      <= 4'b0000;
      held_spec_match <= 1'b1;
      held_settled    <= 1'b0;
    end else begin
      held_settled    <= held_valid;
      held_spec_match <= held_row == spec_row;
      for (int b = 0; b < 4; b++) begin
        next_match[b] <= bank_row[b] == held_row + 1'b1;
        held_match[b] <= activated[b] ? (do_held_activate || held_spec_match) : bank_row[b] == held_row;
        if (activated[b])
          spec_match[b] <= do_spec_activate || held_spec_match;
        else if (do_access && held_column[6:3] == 4'b1111)
          spec_match[b] <= (held_bank == 2'd3) ? next_match[b] : held_match[b];
      end
    end
  end

  // The speculated bank is used whenever the held burst takes no command,
  // and the address matters only when a command is taken.
  assign action_bank = held_any_go ? held_bank : spec_bank;
  assign action_row  = held_any_go ? held_row : spec_row;

  assign burst_ready = state == RUN && !held_valid;

  // CONTROL
  function automatic logic [3:0] later(input logic [3:0] waiting, input logic [3:0] cycles);
    return (waiting > cycles) ? waiting : cycles;
  endfunction

  logic [3:0]  command_q;
  logic [1:0]  bank_q;
  logic [12:0] address_q;
  logic [2:0]  write_count;
  logic [9:0]  read_track;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state           <= INIT_START;
      init_count      <= '0;
      refreshes_left  <= '0;
      ready           <= 1'b0;
      bank_open       <= '0;
      bank_row        <= '0;
      activate_wait   <= '0;
      access_wait     <= '0;
      precharge_wait  <= '0;
      rrd_wait        <= '0;
      burst_wait      <= '0;
      turn_wait       <= '0;
      refresh_timer   <= '0;
      refresh_pending <= 1'b0;
      held_valid      <= 1'b0;
      held_write      <= 1'b0;
      held_row        <= '0;
      previous_row    <= '0;
      held_bank       <= '0;
      held_select     <= 4'b0001;
      held_column     <= '0;
      spec_valid      <= 1'b0;
      spec_row        <= '0;
      spec_bank       <= '0;
      spec_select     <= 4'b0001;
      command_q       <= COMMAND_INHIBIT;
      bank_q          <= '0;
      address_q       <= '0;
      write_count     <= '0;
      read_track      <= '0;
    end else begin
      // TIMERS
      for (int b = 0; b < 4; b++) begin
        if (activate_wait[b] != 4'd0)  activate_wait[b]  <= activate_wait[b] - 1'b1;
        if (access_wait[b] != 4'd0)    access_wait[b]    <= access_wait[b] - 1'b1;
        if (precharge_wait[b] != 4'd0) precharge_wait[b] <= precharge_wait[b] - 1'b1;
      end
      if (rrd_wait != 2'd0)   rrd_wait   <= rrd_wait - 1'b1;
      if (burst_wait != 3'd0) burst_wait <= burst_wait - 1'b1;
      if (turn_wait != 4'd0)  turn_wait  <= turn_wait - 1'b1;
      if (init_count != 15'd0) init_count <= init_count - 1'b1;

      if (state == RUN) begin
        if (refresh_timer == 10'd0) begin
          refresh_timer   <= 10'(REFRESH_INTERVAL - 1);
          refresh_pending <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer - 1'b1;
        end
      end

      if (burst_valid && burst_ready) begin
        held_valid  <= 1'b1;
        held_write  <= burst_write;
        held_row    <= burst_address[23:11];
        previous_row <= held_row;
        held_bank   <= burst_address[10:9];
        held_select <= 4'b0001 << burst_address[10:9];
        held_column <= burst_address[8:2];
      end

      if (write_count != 3'd0) write_count <= write_count - 1'b1;
      read_track <= {read_track[8:0], 1'b0};

      // INITIALIZATION
      case (state)
        INIT_START:     begin
                          init_count <= powered ? 15'(RESTART_CYCLES) : 15'(POWER_UP_CYCLES);
                          state      <= INIT_WAIT;
                        end
        INIT_WAIT:      if (init_count == 15'd0) state <= INIT_PRECHARGE;
        INIT_PRECHARGE: if (do_precharge_all) begin
                          init_count     <= 15'(T_RP);
                          refreshes_left <= 4'(INIT_REFRESHES);
                          state          <= INIT_REFRESH;
                        end
        INIT_REFRESH:   if (do_refresh) begin
                          init_count     <= 15'(T_RFC);
                          refreshes_left <= refreshes_left - 1'b1;
                          if (refreshes_left == 4'd1) state <= INIT_MODE;
                        end
        INIT_MODE:      if (do_mode) begin
                          state <= RUN;
                          ready <= 1'b1;
                        end
        default: ;
      endcase

      // COMMAND
      if (spec_valid && spec_hit && !issued) spec_valid <= 1'b0;
      command_q <= COMMAND_NOP;
      bank_q    <= action_bank;
      address_q <= action_row;
      if (do_access) begin
        command_q   <= held_write ? COMMAND_WRITE : COMMAND_READ;
        address_q   <= {4'b0000, held_column, 2'b00};
        held_valid  <= 1'b0;
        burst_wait  <= 3'(BURST - 1);
        if (held_write) write_count <= 3'(BURST);
        else begin
          read_track[0] <= 1'b1;
          turn_wait     <= 4'(READ_TO_WRITE - 1);
        end
        for (int b = 0; b < 4; b++) begin
          if (held_select[b]) begin
            precharge_wait[b] <= held_write ? later(precharge_wait[b], 4'(BURST - 2 + T_WR))
                                            : later(precharge_wait[b], 4'(BURST - 1));
          end
        end
        if (held_column[6:3] == 4'b1111) begin
          spec_valid <= 1'b1;
          spec_bank   <= held_bank + 1'b1;
          spec_select <= {held_select[2:0], held_select[3]};
          spec_row   <= (held_bank == 2'd3) ? held_row + 1'b1 : held_row;
        end
      end

      if (do_held_precharge || do_spec_precharge) begin
        command_q <= COMMAND_PRECHARGE;
        address_q <= 13'd0;
        for (int b = 0; b < 4; b++) begin
          if ((do_held_precharge && held_select[b]) || (do_spec_precharge && spec_select[b])) begin
            bank_open[b]     <= 1'b0;
            activate_wait[b] <= later(activate_wait[b], 4'(T_RP - 1));
          end
        end
      end

      if (do_precharge_all) begin
        command_q <= COMMAND_PRECHARGE;
        address_q <= 13'b0_0100_0000_0000;
        bank_open <= '0;
        for (int b = 0; b < 4; b++) activate_wait[b] <= later(activate_wait[b], 4'(T_RP - 1));
      end

      if (do_held_activate || do_spec_activate) begin
        command_q <= COMMAND_ACTIVE;
        rrd_wait  <= 2'(T_RRD - 1);
        for (int b = 0; b < 4; b++) begin
          if ((do_held_activate && held_select[b]) || (do_spec_activate && spec_select[b])) begin
            bank_open[b]      <= 1'b1;
            bank_row[b]       <= action_row;
            access_wait[b]    <= 4'(T_RCD - 1);
            precharge_wait[b] <= 4'(T_RAS - 1);
            activate_wait[b]  <= 4'(T_RC - 1);
          end
        end
        if (do_spec_activate || (spec_valid && |(held_select & spec_select) && held_spec_match)) spec_valid <= 1'b0;
      end

      if (do_refresh) begin
        command_q       <= COMMAND_REFRESH;
        refresh_pending <= 1'b0;
        for (int b = 0; b < 4; b++) activate_wait[b] <= 4'(T_RFC - 1);
      end

      if (do_mode) begin
        command_q <= COMMAND_MODE;
        bank_q    <= 2'b00;
        address_q <= MODE_REGISTER;
        for (int b = 0; b < 4; b++) activate_wait[b] <= 4'(T_MRD - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_mode) powered <= 1'b1;
  end

  assign write_next = write_count != 3'd0;

  // PIN REGISTERS
  logic [3:0]  pin_command;
  logic [1:0]  pin_bank;
  logic [12:0] pin_address;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq;
  logic        pin_tristate;
  logic [31:0] captured;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pin_command  <= COMMAND_INHIBIT;
      pin_bank     <= '0;
      pin_address  <= '0;
      pin_dqm      <= 4'hF;
      pin_dq       <= '0;
      pin_tristate <= 1'b1;
      read_valid   <= 1'b0;
      read_data    <= '0;
    end else begin
      pin_command  <= command_q;
      pin_bank     <= bank_q;
      pin_address  <= address_q;
      pin_dqm      <= ready ? 4'h0 : 4'hF;
      pin_tristate <= !write_next;
      // Loaded every cycle, because the data pins are driven only in the
      // cycles after write_next, and an enable would reach all 32 registers
      // along the bank.
      pin_dq       <= write_data;
      read_valid   <= |read_track[READ_ARRIVAL-1 +: BURST];
      read_data    <= captured;
    end
  end

  // I/O REGISTERS
  // Every output leaves through an ODDRX1F with both data inputs equal. The
  // data bus is bidirectional, where the packer refuses an IDDRX1F, so its
  // input takes the I/O cell's plain input register, and its output enable
  // the I/O cell's tristate register, set at configuration.
  ODDRX1F clock_out (.SCLK(clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_ck));
  ODDRX1F cke_out   (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b1), .Q(sdram_cke));
  ODDRX1F cs_out    (.SCLK(clk), .RST(1'b0), .D0(pin_command[3]), .D1(pin_command[3]), .Q(sdram_cs_n));
  ODDRX1F ras_out   (.SCLK(clk), .RST(1'b0), .D0(pin_command[2]), .D1(pin_command[2]), .Q(sdram_ras_n));
  ODDRX1F cas_out   (.SCLK(clk), .RST(1'b0), .D0(pin_command[1]), .D1(pin_command[1]), .Q(sdram_cas_n));
  ODDRX1F we_out    (.SCLK(clk), .RST(1'b0), .D0(pin_command[0]), .D1(pin_command[0]), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_bank
    ODDRX1F bank_out (.SCLK(clk), .RST(1'b0), .D0(pin_bank[i]), .D1(pin_bank[i]), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_address
    ODDRX1F address_out (.SCLK(clk), .RST(1'b0), .D0(pin_address[i]), .D1(pin_address[i]), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask
    ODDRX1F mask_out (.SCLK(clk), .RST(1'b0), .D0(pin_dqm[i]), .D1(pin_dqm[i]), .Q(sdram_dqm[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_data
    logic pad_out;
    logic pad_tristate;
    logic pad_in;

    ODDRX1F  data_out      (.SCLK(clk), .RST(1'b0), .D0(pin_dq[i]), .D1(pin_dq[i]), .Q(pad_out));
    OFS1P3BX data_tristate (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(pin_tristate), .Q(pad_tristate));
    IFS1P3DX data_in       (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(pad_in), .Q(captured[i]));
    BB       data_pad      (.I(pad_out), .T(pad_tristate), .O(pad_in), .B(sdram_dq[i]));
  end

endmodule
