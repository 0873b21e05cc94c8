package tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 4;
  localparam realtime READY_FALL_BOUND = 500.0;    // ns, from any cause to the pin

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
