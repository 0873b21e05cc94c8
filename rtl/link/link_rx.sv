// Link receiver: pins to released pages on core_clk, with status and the return pair on ctrl_clk.
module link_rx (
  // PINS
  input  logic        pin_clock,
  input  logic [7:0]  pin_data,
  output logic        pin_ready,

  // CTRL_CLK
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,
  input  logic        soft_reset,
  input  logic        scan_active,
  input  logic [15:0] scan_id,
  input  logic [8:0]  row_width,
  input  logic        host_abort,
  input  logic        domain_abort,
  output logic        status_up,
  output logic [2:0]  status_state,
  output logic [3:0]  status_cause,
  output logic [15:0] status_relocks,
  output logic [31:0] status_discards,
  output logic        status_ready,
  output logic        status_clock_present,
  output logic        status_clock_stable,

  // CORE_CLK
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        core_link_reset,
  output logic        page_valid,
  input  logic        page_ready,
  output logic [63:0] page_data,
  output logic        page_first,
  output logic        page_last,
  output logic [15:0] page_row_count,
  output logic        page_end_of_scan
);

  logic        link_clk;

  // ctrl_clk
  logic        scan_request;
  logic        scan_running;
  logic [15:0] active_id;
  logic [12:0] max_rows;
  logic        clock_lost;
  logic        clock_present;
  logic        clock_stable;
  logic        monitor_restart;
  logic        lane_reset_request;
  logic        page_reset_request;
  logic        link_reset_request;
  logic        gearing_reset_request;
  logic        eclk_stop;
  logic        divider_reset;
  logic        running;
  logic        stopping;

  // link_clk
  logic        link_reset;
  logic        gearing_reset;
  logic        scan_request_seen;
  logic [7:0]  delay_move;
  logic        delay_load_n;
  logic [31:0] raw;
  logic [31:0] word;
  logic        up;
  logic        realign;
  logic        scan_open;
  logic        end_of_scan_seen;
  logic [2:0]  link_cause;
  logic        link_aborted;
  logic        discard_toggle;
  logic        slot_free;
  logic        target_free;
  logic        writing;
  logic        page_write;
  logic [9:0]  page_index;
  logic [31:0] page_word;
  logic        page_commit;
  logic [15:0] commit_row_count;
  logic        commit_end_of_scan;
  logic [1:0]  write_pointer_gray;
  logic        link_ready;
  logic        link_in_reset;          // follows link_reset, read by the sequencer

  // core_clk
  logic [1:0]  read_pointer_gray;
  logic        page_request_seen;
  logic        lane_request_seen;
  logic        core_reset_seen;
  logic        page_reset;
  logic        page_in_reset;          // twins of the resets, read by the sequencer
  logic        lane_in_reset;

  // GEARING
  link_phy phy (
    .pin_clock      (pin_clock),
    .pin_data       (pin_data),
    .eclk_stop      (eclk_stop),
    .divider_reset  (divider_reset),
    .link_clk       (link_clk),
    .gearing_reset  (gearing_reset),
    .delay_move     (delay_move),
    .delay_load_n   (delay_load_n),
    .raw            (raw)
  );

  // LINK_CLK RESETS
  // Asserted at once from ctrl_clk, so they take hold without the link clock.
  sync_reset link_reset_bridge (
    .clk(link_clk), .reset(link_reset_request), .q(link_reset)
  );

  sync_reset gearing_reset_bridge (
    .clk(link_clk), .reset(gearing_reset_request), .q(gearing_reset)
  );

  // TRAINING AND FRAMING
  link_align align (
    .clk            (link_clk),
    .reset          (link_reset),
    .raw            (raw),
    .restart        (realign),
    .delay_move     (delay_move),
    .delay_load_n   (delay_load_n),
    .word           (word),
    .up             (up)
  );

  sync_bit scan_request_sync (
    .clk(link_clk), .reset(link_reset), .d(scan_request), .q(scan_request_seen)
  );

  link_framer framer (
    .clk               (link_clk),
    .reset             (link_reset),
    .word              (word),
    .up                (up),
    .realign           (realign),
    .scan_request      (scan_request_seen),
    .scan_id           (active_id),
    .max_rows          (max_rows),
    .scan_open         (scan_open),
    .end_of_scan_seen  (end_of_scan_seen),
    .cause             (link_cause),
    .aborted           (link_aborted),
    .discard_toggle    (discard_toggle),
    .slot_free         (slot_free),
    .writing           (writing),
    .page_write        (page_write),
    .page_index        (page_index),
    .page_data         (page_word),
    .page_commit       (page_commit),
    .commit_row_count  (commit_row_count),
    .commit_end_of_scan(commit_end_of_scan)
  );

  always_ff @(posedge link_clk or posedge link_reset) begin
    if (link_reset) begin
      link_ready    <= 1'b0;
      link_in_reset <= 1'b1;
    end else begin
      link_ready    <= up && scan_open && target_free;
      link_in_reset <= 1'b0;
    end
  end

  // PAGE BUFFER
  link_page_buffer page_buffer (
    .write_clk         (link_clk),
    .write_reset       (link_reset),
    .write_enable      (page_write),
    .write_index       (page_index),
    .write_data        (page_word),
    .commit            (page_commit),
    .commit_row_count  (commit_row_count),
    .commit_end_of_scan(commit_end_of_scan),
    .writing           (writing),
    .slot_free         (slot_free),
    .target_free       (target_free),
    .write_pointer_gray(write_pointer_gray),
    .read_clk          (core_clk),
    .read_reset        (page_reset),
    .valid             (page_valid),
    .ready             (page_ready),
    .data              (page_data),
    .first             (page_first),
    .last              (page_last),
    .row_count         (page_row_count),
    .end_of_scan       (page_end_of_scan),
    .read_pointer_gray (read_pointer_gray)
  );

  // CORE_CLK RESETS
  // A core reset from outside holds the link's core logic until the
  // sequencer has taken the link_clk side into reset as well, so the page
  // buffer's pointers never restart on one side only.
  sync_bit #(.WIDTH(2)) core_request_sync (
    .clk(core_clk), .reset(core_reset),
    .d({page_reset_request, lane_reset_request}),
    .q({page_request_seen, lane_request_seen})
  );

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
      page_reset      <= 1'b1;
      core_link_reset <= 1'b1;
      page_in_reset   <= 1'b1;
      lane_in_reset   <= 1'b1;
    end else begin
      if (page_request_seen) core_reset_seen <= 1'b0;
      page_reset      <= core_reset_seen || page_request_seen;
      core_link_reset <= core_reset_seen || lane_request_seen;
      page_in_reset   <= core_reset_seen || page_request_seen;
      lane_in_reset   <= core_reset_seen || lane_request_seen;
    end
  end

  // CTRL_CLK
  link_monitor monitor (
    .link_clk  (link_clk),
    .ctrl_clk  (ctrl_clk),
    .ctrl_reset(ctrl_reset),
    .restart   (monitor_restart),
    .lost      (clock_lost),
    .present   (clock_present),
    .stable    (clock_stable)
  );

  link_control control (
    .ctrl_clk               (ctrl_clk),
    .ctrl_reset             (ctrl_reset),
    .soft_reset             (soft_reset),
    .scan_active            (scan_active),
    .scan_id                (scan_id),
    .row_width              (row_width),
    .host_abort             (host_abort),
    .domain_abort           (domain_abort),
    .scan_request           (scan_request),
    .scan_running           (scan_running),
    .active_id              (active_id),
    .max_rows               (max_rows),
    .clock_lost             (clock_lost),
    .clock_present          (clock_present),
    .clock_stable           (clock_stable),
    .monitor_restart        (monitor_restart),
    .link_up                (up),
    .link_aborted           (link_aborted),
    .link_cause             (link_cause),
    .link_end_of_scan       (end_of_scan_seen),
    .link_discard_toggle    (discard_toggle),
    .link_write_pointer_gray(write_pointer_gray),
    .link_in_reset          (link_in_reset),
    .page_in_reset          (page_in_reset),
    .lane_in_reset          (lane_in_reset),
    .core_reset_seen        (core_reset_seen),
    .read_pointer_gray      (read_pointer_gray),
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

  link_ready ready_driver (
    .ctrl_clk   (ctrl_clk),
    .reset      (ctrl_reset),
    .running    (running),
    .stopping   (stopping),
    .link_ready (link_ready),
    .scan_active(scan_running),
    .clock_lost (clock_lost),
    .ready      (pin_ready)
  );

  assign status_ready = pin_ready;

  // CLOCK STATE
  // The edge clock restart stops link_clk for six cycles and then clears the
  // monitor's history, so the monitor shows the clock gone for up to one
  // window although it never left. Present is held from the stop until the
  // first window after the restart has ended, so that only a real loss
  // shows as one.
  localparam logic [6:0] RESTART_HOLD = 7'd68;    // a 64-cycle window and its latency

  logic       restarting;
  logic [6:0] restart_count;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      restarting    <= 1'b0;
      restart_count <= '0;
    end else if (eclk_stop || monitor_restart) begin
      restarting    <= 1'b1;
      restart_count <= '0;
    end else if (restarting) begin
      restart_count <= restart_count + 1'b1;
      if (restart_count == RESTART_HOLD) restarting <= 1'b0;
    end
  end

  assign status_clock_present = clock_present || restarting;
  assign status_clock_stable  = clock_stable;

endmodule
