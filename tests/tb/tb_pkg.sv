package tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 4;
  localparam realtime READY_FALL_BOUND = 500.0;    // ns, from any cause to the pin
  localparam realtime CTRL_RESET_DELAY = 83_000.0;  // ns, SOFT_RESET.ctrl's 4,096 ctrl_clk cycles and margin

  int      errors = 0;

  // BOARD STATE SHARED WITH THE SCRIPT
  bit      clock_enable [LINKS] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int      board_pages_started [LINKS] = '{0, 0, 0, 0};
  int      board_pages_sent [LINKS] = '{0, 0, 0, 0};
  bit      board_clock_running [LINKS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  realtime board_clock_returned_at [LINKS] = '{-1.0, -1.0, -1.0, -1.0};
  int      active_scan [LINKS] = '{-1, -1, -1, -1};      // scan id the host started on each link
  bit      scan_started [int];                            // scan ids the host has started, for the boards
  bit      sdram_ready = 1'b0;                            // the SDRAM model has seen its initialization
  int      run_log = 0;                            // file handle of events.log
  int      idle_faults [LINKS] = '{0, 0, 0, 0};           // idle pairs still to be sent with a fault
  logic [31:0] idle_fault_mask [LINKS] = '{0, 0, 0, 0};  // bits flipped in IDLE_HIGH of each such pair

  // PHY MANAGEMENT AND FLASH STATE SHARED WITH THE SCRIPT
  bit      phy_link = 1'b0;                        // BMSR link status of the PHY model
  bit      phy_interrupt = 1'b0;                   // drives phy_int_n low
  int      mdio_frames_seen = 0;
  int      phy_reset_pulses = 0;
  bit      mdio_quiet = 1'b0;                      // an MDIO frame fails the run
  bit      flash_quiet = 1'b0;                     // selecting the flash fails the run
  bit      program_quiet = 1'b1;                   // program_n low fails the run
  int      flash_selects = 0;
  int      flash_erases = 0;
  int      flash_programs = 0;

  // FLASH CONTENT QUERIES
  int          flash_query_address = 0;
  int          flash_query_length = 0;
  bit          flash_query_pending = 1'b0;
  logic [31:0] flash_query_crc = '0;
  bit          flash_query_erased = 1'b0;

  // LOG OCCUPANCY AND RESET TIMES SEEN BY THE BENCH
  int unsigned occupancy_exact = 0;
  int unsigned occupancy_steady = 0;
  bit      occupancy_restart = 1'b0;
  realtime eth_rx_released_at = -1.0;
  bit      ctrl_in_reset = 1'b0;
  realtime reset_edge_at [string];                 // "<domain> assert" or "<domain> release", latest

  // READY OBLIGATIONS
  // Ready must be low from ready_low_from[link] until the next START clears it.
  realtime ready_low_from [LINKS] = '{0.0, 0.0, 0.0, 0.0};
  string   ready_low_reason [LINKS] = '{"power-up", "power-up", "power-up", "power-up"};

  function automatic void error(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (run_log != 0) $fdisplay(run_log, "error %0.3f %s", $realtime, message);
  endfunction

  function automatic void event_line(string message);
    if (run_log != 0) $fdisplay(run_log, "%s", message);
  endfunction

  function automatic void require_ready_low(int link, realtime from, string reason);
    if (ready_low_from[link] < 0.0 || from < ready_low_from[link]) begin
      ready_low_from[link] = from;
      ready_low_reason[link] = reason;
    end
  endfunction

  function automatic void release_ready(int link);
    ready_low_from[link] = -1.0;
    ready_low_reason[link] = "";
  endfunction
endpackage
