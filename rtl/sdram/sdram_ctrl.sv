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
  typedef enum logic [2:0] {
    DO_NOTHING, DO_ACCESS, DO_PRECHARGE, DO_PRECHARGE_ALL, DO_ACTIVE, DO_REFRESH, DO_MODE
  } action_t;

  action_t     action;
  logic [1:0]  action_bank;
  logic [12:0] action_row;
  logic        hit;
  logic        spec_hit;
  logic        all_closed;
  logic        precharge_all_ready;
  logic        activate_all_ready;

  assign hit      = bank_open[held_bank] && bank_row[held_bank] == held_row;
  assign spec_hit = bank_open[spec_bank] && bank_row[spec_bank] == spec_row;
  assign all_closed = bank_open == 4'b0000;

  always_comb begin
    precharge_all_ready = 1'b1;
    activate_all_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (precharge_wait[b] != 4'd0) precharge_all_ready = 1'b0;
      if (activate_wait[b] != 4'd0) activate_all_ready = 1'b0;
    end
  end

  always_comb begin
    action = DO_NOTHING;
    action_bank = held_bank;
    action_row = held_row;
    case (state)
      INIT_PRECHARGE: if (init_count == 15'd0) action = DO_PRECHARGE_ALL;
      INIT_REFRESH:   if (init_count == 15'd0) action = DO_REFRESH;
      INIT_MODE:      if (init_count == 15'd0) action = DO_MODE;
      RUN: begin
        // Refresh first: close every bank, then refresh.
        if (refresh_pending) begin
          if (!all_closed) begin
            if (precharge_all_ready) action = DO_PRECHARGE_ALL;
          end else if (activate_all_ready) begin
            action = DO_REFRESH;
          end
        end else if (held_valid && hit) begin
          if (access_wait[held_bank] == 4'd0 && burst_wait == 3'd0 && (!held_write || turn_wait == 4'd0)) begin
            action = DO_ACCESS;
          end
        end else if (held_valid && bank_open[held_bank]) begin
          if (precharge_wait[held_bank] == 4'd0) action = DO_PRECHARGE;
        end else if (held_valid) begin
          if (activate_wait[held_bank] == 4'd0 && rrd_wait == 2'd0) action = DO_ACTIVE;
        end

        // The next 2 KB run of a sequential stream lies in the next bank, so
        // its row is opened while the current run ends, in the command slots
        // that the bursts leave free.
        if (action == DO_NOTHING && spec_valid && !spec_hit && !(held_valid && held_bank == spec_bank)
            && !refresh_pending) begin
          action_bank = spec_bank;
          action_row = spec_row;
          if (bank_open[spec_bank]) begin
            if (precharge_wait[spec_bank] == 4'd0) action = DO_PRECHARGE;
          end else if (activate_wait[spec_bank] == 4'd0 && rrd_wait == 2'd0) begin
            action = DO_ACTIVE;
          end
        end
      end
      default: action = DO_NOTHING;
    endcase
  end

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
      held_bank       <= '0;
      held_column     <= '0;
      spec_valid      <= 1'b0;
      spec_row        <= '0;
      spec_bank       <= '0;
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
        held_bank   <= burst_address[10:9];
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
        INIT_PRECHARGE: if (action == DO_PRECHARGE_ALL) begin
                          init_count     <= 15'(T_RP);
                          refreshes_left <= 4'(INIT_REFRESHES);
                          state          <= INIT_REFRESH;
                        end
        INIT_REFRESH:   if (action == DO_REFRESH) begin
                          init_count     <= 15'(T_RFC);
                          refreshes_left <= refreshes_left - 1'b1;
                          if (refreshes_left == 4'd1) state <= INIT_MODE;
                        end
        INIT_MODE:      if (action == DO_MODE) begin
                          state <= RUN;
                          ready <= 1'b1;
                        end
        default: ;
      endcase

      // COMMAND
      if (spec_valid && spec_hit) spec_valid <= 1'b0;
      command_q <= COMMAND_NOP;
      bank_q    <= action_bank;
      address_q <= action_row;
      case (action)
        DO_ACCESS: begin
          command_q   <= held_write ? COMMAND_WRITE : COMMAND_READ;
          address_q   <= {4'b0000, held_column, 2'b00};
          held_valid  <= 1'b0;
          burst_wait  <= 3'(BURST - 1);
          if (held_write) begin
            write_count <= 3'(BURST);
            precharge_wait[held_bank] <= later(precharge_wait[held_bank], 4'(BURST - 2 + T_WR));
          end else begin
            read_track[0] <= 1'b1;
            turn_wait     <= 4'(READ_TO_WRITE - 1);
            precharge_wait[held_bank] <= later(precharge_wait[held_bank], 4'(BURST - 1));
          end
          if (held_column[6:3] == 4'b1111) begin
            spec_valid <= 1'b1;
            spec_bank  <= held_bank + 1'b1;
            spec_row   <= (held_bank == 2'd3) ? held_row + 1'b1 : held_row;
          end
        end

        DO_PRECHARGE: begin
          command_q <= COMMAND_PRECHARGE;
          address_q <= 13'd0;
          bank_open[action_bank] <= 1'b0;
          activate_wait[action_bank] <= later(activate_wait[action_bank], 4'(T_RP - 1));
        end

        DO_PRECHARGE_ALL: begin
          command_q <= COMMAND_PRECHARGE;
          address_q <= 13'b0_0100_0000_0000;
          bank_open <= '0;
          for (int b = 0; b < 4; b++) activate_wait[b] <= later(activate_wait[b], 4'(T_RP - 1));
        end

        DO_ACTIVE: begin
          command_q <= COMMAND_ACTIVE;
          bank_open[action_bank]      <= 1'b1;
          bank_row[action_bank]       <= action_row;
          access_wait[action_bank]    <= 4'(T_RCD - 1);
          precharge_wait[action_bank] <= 4'(T_RAS - 1);
          activate_wait[action_bank]  <= 4'(T_RC - 1);
          rrd_wait                    <= 2'(T_RRD - 1);
          if (spec_valid && action_bank == spec_bank && action_row == spec_row) spec_valid <= 1'b0;
        end

        DO_REFRESH: begin
          command_q       <= COMMAND_REFRESH;
          refresh_pending <= 1'b0;
          for (int b = 0; b < 4; b++) activate_wait[b] <= 4'(T_RFC - 1);
        end

        DO_MODE: begin
          command_q <= COMMAND_MODE;
          bank_q    <= 2'b00;
          address_q <= MODE_REGISTER;
          for (int b = 0; b < 4; b++) activate_wait[b] <= 4'(T_MRD - 1);
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (action == DO_MODE) powered <= 1'b1;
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
      if (write_next) pin_dq <= write_data;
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
