// Link control bench: the abort cause across link_clk to ctrl_clk, over phase and routing delay.
`timescale 1ns/1ps

module link_cause_bench;

  localparam realtime LINK_PERIOD = 8.0;
  localparam realtime CTRL_PERIOD = 20.0;
  localparam realtime PHASE_STEP  = 0.5;
  localparam int      PATTERNS    = 7;

  localparam logic [2:0] STATE_ACTIVE  = 3'd1;
  localparam logic [2:0] STATE_ABORTED = 3'd5;

  // CLOCKS
  logic    link_clk = 1'b0;
  logic    core_clk = 1'b0;
  logic    ctrl_clk = 1'b0;
  bit      ctrl_enable = 1'b0;
  realtime ctrl_phase;
  realtime ctrl_start;

  always #4.000 link_clk = !link_clk;
  always #6.667 core_clk = !core_clk;

  // ctrl_clk restarts for every run, its first rising edge ctrl_phase after a link_clk rising edge
  always begin
    wait (ctrl_enable);
    @(posedge link_clk);
    ctrl_start = $realtime;
    #(ctrl_phase);
    while (ctrl_enable) begin
      ctrl_clk = 1'b1;
      #(CTRL_PERIOD / 2);
      ctrl_clk = 1'b0;
      #(CTRL_PERIOD / 2);
    end
  end

  // DUT
  logic        ctrl_reset = 1'b0;
  logic        scan_active = 1'b0;
  logic        scan_request;
  logic        scan_running;
  logic [15:0] active_id;
  logic [12:0] max_rows;
  logic        monitor_restart;
  logic        link_up;
  logic        link_aborted = 1'b0;
  logic [2:0]  link_cause = '0;
  logic        link_in_reset;
  logic        page_in_reset;
  logic        lane_in_reset;
  logic        lane_reset_request;
  logic        page_reset_request;
  logic        link_reset_request;
  logic        gearing_reset_request;
  logic        eclk_stop;
  logic        divider_reset;
  logic        running;
  logic        stopping;
  logic        status_up;
  logic [2:0]  status_state;
  logic [3:0]  status_cause;
  logic [15:0] status_relocks;
  logic [31:0] status_discards;

  // The reset hold is shortened to keep the sweep quick.
  link_control #(.HOLD_CYCLES(16)) dut (
    .ctrl_clk               (ctrl_clk),
    .ctrl_reset             (ctrl_reset),
    .soft_reset             (1'b0),
    .scan_active            (scan_active),
    .scan_id                (16'h51A7),
    .row_width              (9'd16),
    .host_abort             (1'b0),
    .domain_abort           (1'b0),
    .scan_request           (scan_request),
    .scan_running           (scan_running),
    .active_id              (active_id),
    .max_rows               (max_rows),
    .clock_lost             (1'b0),
    .clock_present          (1'b1),
    .clock_stable           (1'b1),
    .monitor_restart        (monitor_restart),
    .link_up                (link_up),
    .link_aborted           (link_aborted),
    .link_cause             (link_cause),
    .link_end_of_scan       (1'b0),
    .link_discard_toggle    (1'b0),
    .link_write_pointer_gray(2'b00),
    .link_in_reset          (link_in_reset),
    .page_in_reset          (page_in_reset),
    .lane_in_reset          (lane_in_reset),
    .core_reset_seen        (1'b0),
    .read_pointer_gray      (2'b00),
    .lane_reset_request     (lane_reset_request),
    .page_reset_request     (page_reset_request),
    .link_reset_request     (link_reset_request),
    .gearing_reset_request  (gearing_reset_request),
    .eclk_stop              (eclk_stop),
    .divider_reset          (divider_reset),
    .running                (running),
    .stopping               (stopping),
    .status_up              (status_up),
    .status_state           (status_state),
    .status_cause           (status_cause),
    .status_relocks         (status_relocks),
    .status_discards        (status_discards)
  );

  // LINK_CLK SIDE
  // The link reset asserts at once and releases through two flip-flops, and the
  // link reports up as soon as it is out of reset.
  logic [1:0] link_release = 2'b11;
  logic       link_reset;
  logic       up_source = 1'b0;
  logic [2:0] cause_source = '0;
  logic       aborted_source = 1'b0;

  always @(posedge link_clk or posedge link_reset_request) begin
    if (link_reset_request) link_release <= 2'b11;
    else                    link_release <= {link_release[0], 1'b0};
  end

  assign link_reset    = link_release[1];
  assign link_in_reset = link_reset;

  always @(posedge link_clk or posedge link_reset) begin
    if (link_reset) up_source <= 1'b0;
    else            up_source <= 1'b1;
  end

  assign link_up = up_source;

  // CORE_CLK SIDE
  logic [1:0] page_echo = 2'b11;
  logic [1:0] lane_echo = 2'b11;

  always @(posedge core_clk) begin
    page_echo <= {page_echo[0], page_reset_request};
    lane_echo <= {lane_echo[0], lane_reset_request};
  end

  assign page_in_reset = page_echo[1];
  assign lane_in_reset = lane_echo[1];

  // ROUTING
  // Each bit reaches the unit through its own transport delay, so an edge that
  // falls between two arrivals sees them apart.
  realtime aborted_delay;
  realtime cause_delay [3];

  always @(aborted_source) link_aborted <= #(aborted_delay) aborted_source;

  for (genvar b = 0; b < 3; b++) begin : cause_route
    always @(cause_source[b]) link_cause[b] <= #(cause_delay[b]) cause_source[b];
  end

  // DELAY PATTERNS
  // Delays in ns of link_aborted and link_cause[2:0], each within the crossing's bound of 20 ns
  function automatic void set_delays(input int pattern);
    realtime d [4];
    case (pattern)
      0:       d = '{0.0, 0.0, 0.0, 0.0};
      1:       d = '{0.0, 10.0, 0.0, 0.0};
      2:       d = '{0.0, 0.0, 10.0, 0.0};
      3:       d = '{0.0, 0.0, 0.0, 10.0};
      4:       d = '{0.0, 19.0, 19.0, 19.0};
      5:       d = '{0.0, 20.0, 5.0, 12.0};
      default: d = '{19.0, 0.0, 0.0, 0.0};
    endcase
    aborted_delay  = d[0];
    cause_delay[2] = d[1];
    cause_delay[1] = d[2];
    cause_delay[0] = d[3];
  endfunction

  function automatic string cause_name(input logic [3:0] code);
    case (code)
      4'd0:    return "none";
      4'd1:    return "CRC";
      4'd2:    return "SEQUENCE";
      4'd3:    return "HEADER";
      4'd4:    return "CLOCK";
      4'd5:    return "FRAMING";
      4'd6:    return "HOST";
      4'd7:    return "DOMAIN_RESET";
      default: return "reserved";
    endcase
  endfunction

  // PHASE CHECK
  bit      raised = 1'b0;
  realtime raise_time;
  realtime first_edge;

  always @(posedge ctrl_clk)
    if (raised && first_edge < 0.0) first_edge = $realtime;

  // UNKNOWN OUTPUTS
  // An input left floating (a port that this bench does not connect) shows up
  // here rather than as a silently untaken branch.
  bit    watch = 1'b0;
  string unknown;

  always @(negedge ctrl_clk) begin
    if (watch && unknown == "" && $isunknown({scan_request, scan_running, active_id, max_rows,
        monitor_restart, lane_reset_request, page_reset_request, link_reset_request,
        gearing_reset_request, eclk_stop, divider_reset, running, stopping, status_up,
        status_state, status_cause, status_relocks, status_discards}))
      unknown = $sformatf("unknown output at %0t ns: stopping %b running %b state %b cause %b requests %b%b%b%b",
                          $realtime, stopping, running, status_state, status_cause, lane_reset_request,
                          page_reset_request, link_reset_request, gearing_reset_request);
  end

  // RUN
  int runs = 0;
  int failures = 0;
  bit run_failed;

  task automatic fail(input logic [2:0] code, input realtime phase, input string message);
    run_failed = 1'b1;
    $display("FAIL cause %s (3'b%b), phase %5.2f ns, delays aborted %4.1f cause[2] %4.1f cause[1] %4.1f cause[0] %4.1f ns: %s",
             cause_name({1'b0, code}), code, phase, aborted_delay, cause_delay[2], cause_delay[1],
             cause_delay[0], message);
  endtask

  typedef enum {RUNNING, SCAN_RUNNING, LINK_RESET} condition_t;

  function automatic logic seen(input condition_t condition);
    case (condition)
      RUNNING:      return running;
      SCAN_RUNNING: return scan_running;
      default:      return link_reset;
    endcase
  endfunction

  task automatic wait_for(input int cycles, input condition_t condition, output bit timed_out);
    for (int i = 0; i < cycles && seen(condition) !== 1'b1; i++) @(posedge ctrl_clk);
    #1;
    timed_out = seen(condition) !== 1'b1;
  endtask

  task automatic run(input logic [2:0] code, input int pattern, input realtime phase);
    bit  timed_out;
    bit  ok;
    logic [3:0] expected;

    expected   = {1'b0, code};
    run_failed = 1'b0;

    // restart ctrl_clk at the new phase with the unit in reset
    ctrl_reset     = 1'b1;
    watch          = 1'b0;
    unknown        = "";
    scan_active    = 1'b0;
    cause_source   = '0;
    aborted_source = 1'b0;
    ctrl_enable    = 1'b0;
    #(2 * CTRL_PERIOD);
    ctrl_phase = phase;
    set_delays(pattern);
    #(CTRL_PERIOD);
    ctrl_enable = 1'b1;
    repeat (2) @(negedge ctrl_clk);
    ctrl_reset = 1'b0;
    watch      = 1'b1;

    // reset sequencer to RUN
    wait_for(200, RUNNING, timed_out);
    if (timed_out) begin
      fail(code, phase, "reset sequencer never reached RUN");
      return;
    end

    // scan start
    @(negedge ctrl_clk);
    scan_active = 1'b1;
    wait_for(40, SCAN_RUNNING, timed_out);
    if (timed_out || status_state !== STATE_ACTIVE) begin
      fail(code, phase, $sformatf("scan never reached ACTIVE (state %0d, cause %0d)", status_state, status_cause));
      return;
    end
    repeat (4) @(posedge ctrl_clk);

    // The cause rises on a link_clk edge a whole number of 40 ns periods after
    // ctrl_start, so the next ctrl_clk edge follows it by exactly the phase.
    // link_aborted rises a link_clk cycle later, as in the framer.
    do @(posedge link_clk);
    while (longint'(($realtime - ctrl_start) * 1000.0) % longint'(5 * LINK_PERIOD * 1000.0) != 0);
    cause_source <= code;
    raise_time = $realtime;
    first_edge = -1.0;
    raised     = 1'b1;
    @(posedge link_clk);
    aborted_source <= 1'b1;

    // both held until the link reset asserts
    wait_for(16, LINK_RESET, timed_out);
    if (timed_out) begin
      fail(code, phase, $sformatf("no link reset within 16 ctrl_clk cycles (state %0d, cause %0d)",
                                  status_state, status_cause));
      return;
    end
    cause_source   = '0;
    aborted_source = 1'b0;
    raised         = 1'b0;
    if (first_edge < 0.0 || first_edge - raise_time - phase > 0.001 || phase - (first_edge - raise_time) > 0.001)
      fail(code, phase, $sformatf("bench error, the first ctrl_clk edge came %.3f ns after the cause",
                                  first_edge - raise_time));

    // cause once the abort is taken, and again later
    ok = 1'b1;
    for (int check = 0; check < 2 && ok; check++) begin
      repeat (check == 0 ? 4 : 40) @(posedge ctrl_clk);
      #1;
      if (status_state !== STATE_ABORTED || status_cause !== expected) begin
        fail(code, phase, $sformatf("state %0d, status_cause %0d (%s), expected %0d (%s)",
                                    status_state, status_cause, cause_name(status_cause), expected,
                                    cause_name(expected)));
        ok = 1'b0;
      end
    end
    if (unknown != "") fail(code, phase, unknown);
  endtask

  // SWEEP
  // The link's own causes, from the receiver rules
  logic [2:0] link_causes [4] = '{3'd1, 3'd2, 3'd3, 3'd5};

  initial begin
    foreach (link_causes[c])
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        for (realtime phase = PHASE_STEP / 2; phase < CTRL_PERIOD; phase += PHASE_STEP) begin
          run(link_causes[c], pattern, phase);
          runs++;
          if (run_failed) failures++;
        end

    if (failures == 0) begin
      $display("LINK CAUSE BENCH PASS (%0d runs: 4 causes, %0d delay patterns, %0d phases)", runs,
               PATTERNS, int'(CTRL_PERIOD / PHASE_STEP));
      $finish;
    end
    $display("LINK CAUSE BENCH FAIL (%0d of %0d runs)", failures, runs);
    $fatal(1, "abort cause taken wrongly");
  end

endmodule
