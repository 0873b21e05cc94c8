// Link scan state, abort causes, status counters and the link's reset sequencer, on ctrl_clk.
module link_control #(
  parameter int HOLD_CYCLES = 512,        // 10.24 us, longer than one page on the wire
  parameter int STABLE_TIMEOUT = 1024     // cycles allowed to reach a stable clock after the restart
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,
  input  logic        soft_reset,

  // SCAN
  input  logic        scan_active,
  input  logic [15:0] scan_id,
  input  logic [8:0]  row_width,
  input  logic        host_abort,
  input  logic        domain_abort,       // pulse: a shared domain's reset has aborted the scan
  output logic        scan_request,       // to link_clk, level
  output logic        scan_running,       // started, no end-of-scan page and no abort yet
  output logic [15:0] active_id,          // quasi-static for link_clk
  output logic [12:0] max_rows,           // quasi-static for link_clk

  // CLOCK MONITOR
  input  logic        clock_lost,
  input  logic        clock_present,
  input  logic        clock_stable,
  output logic        monitor_restart,

  // FROM LINK_CLK, unsynchronized
  input  logic        link_up,
  input  logic        link_aborted,
  input  logic [2:0]  link_cause,         // set a link_clk cycle before link_aborted, held until read
  input  logic        link_end_of_scan,
  input  logic        link_discard_toggle,
  input  logic [1:0]  link_write_pointer_gray,
  input  logic        link_in_reset,

  // FROM CORE_CLK, unsynchronized
  input  logic        page_in_reset,
  input  logic        lane_in_reset,
  input  logic        core_reset_seen,
  input  logic [1:0]  read_pointer_gray,

  // RESET REQUESTS
  output logic        lane_reset_request,
  output logic        page_reset_request,
  output logic        link_reset_request,
  output logic        gearing_reset_request,
  output logic        eclk_stop,
  output logic        divider_reset,
  output logic        running,            // every link reset released
  output logic        stopping,           // a reset of the link starts this cycle

  // STATUS
  output logic        status_up,
  output logic [2:0]  status_state,
  output logic [3:0]  status_cause,
  output logic [15:0] status_relocks,
  output logic [31:0] status_discards
);

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_ACTIVE   = 3'd1;
  localparam logic [2:0] STATE_FLUSHING = 3'd2;
  localparam logic [2:0] STATE_ABORTED  = 3'd5;

  localparam logic [3:0] CAUSE_CLOCK        = 4'd4;
  localparam logic [3:0] CAUSE_HOST         = 4'd6;
  localparam logic [3:0] CAUSE_DOMAIN_RESET = 4'd7;

  localparam logic [10:0] HOLD    = 11'(HOLD_CYCLES);
  localparam logic [10:0] TIMEOUT = 11'(STABLE_TIMEOUT);

  // SYNCHRONIZERS
  logic       up_seen;
  logic       aborted_seen;
  logic       aborted_settled;
  logic [2:0] cause_seen;
  logic       end_of_scan_seen;
  logic       discard_seen;
  logic [1:0] write_gray_seen;
  logic       link_reset_seen;
  logic       page_reset_seen;
  logic       lane_reset_seen;
  logic       core_reset_noticed;
  logic [1:0] read_gray_seen;

  sync_bit #(.WIDTH(9)) link_status_sync (
    .clk(ctrl_clk), .reset(ctrl_reset),
    .d({link_up, link_aborted, link_cause, link_end_of_scan, link_discard_toggle, link_write_pointer_gray}),
    .q({up_seen, aborted_seen, cause_seen, end_of_scan_seen, discard_seen, write_gray_seen})
  );

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) link_reset_sync (
    .clk(ctrl_clk), .reset(ctrl_reset), .d(link_in_reset), .q(link_reset_seen)
  );

  sync_bit #(.WIDTH(5), .RESET_VALUE(5'b11000)) core_status_sync (
    .clk(ctrl_clk), .reset(ctrl_reset),
    .d({page_in_reset, lane_in_reset, core_reset_seen, read_pointer_gray}),
    .q({page_reset_seen, lane_reset_seen, core_reset_noticed, read_gray_seen})
  );

  // The cause is a bus qualified by the abort level, so it is read a cycle
  // after the level is seen. By then each cause bit has had a whole ctrl_clk
  // period more than the level to arrive.
  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) aborted_settled <= 1'b0;
    else            aborted_settled <= aborted_seen;
  end

  // SCAN STATE
  typedef enum logic [2:0] {IDLE, PREPARE, ACTIVE, FLUSHING, ABORTED} scan_t;

  scan_t       scan;
  logic        scan_active_last;
  logic [3:0]  abort_cause;
  logic        abort_now;
  logic [3:0]  step;
  logic [8:0]  remainder;
  logic [8:0]  divisor;
  logic [11:0] quotient;
  logic [9:0]  trial;
  logic        quotient_bit;

  // Causes in priority order: the link's own, clock, domain reset, host.
  // A clock lost after the end-of-scan page has arrived aborts nothing.
  always_comb begin
    abort_cause = '0;
    if (scan == ACTIVE && aborted_settled)
      abort_cause = {1'b0, cause_seen};
    else if ((scan == PREPARE || scan == ACTIVE && !end_of_scan_seen) && (clock_lost || !running))
      abort_cause = CAUSE_CLOCK;
    else if ((scan == PREPARE || scan == ACTIVE || scan == FLUSHING)
             && (soft_reset || core_reset_noticed || domain_abort))
      abort_cause = CAUSE_DOMAIN_RESET;
    else if ((scan == PREPARE || scan == ACTIVE) && (host_abort || !scan_active))
      abort_cause = CAUSE_HOST;
    else if (scan == FLUSHING && host_abort)
      abort_cause = CAUSE_HOST;
    abort_now = abort_cause != 0;
  end

  // 4,096 divided by the row width, one quotient bit per cycle
  assign trial        = {remainder, step == 4'd0};
  assign quotient_bit = trial >= {1'b0, divisor};

  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      scan             <= IDLE;
      scan_active_last <= 1'b0;
      active_id        <= '0;
      max_rows         <= '0;
      status_cause     <= '0;
      step             <= '0;
      remainder        <= '0;
      divisor          <= '0;
      quotient         <= '0;
    end else begin
      scan_active_last <= scan_active;

      case (scan)
        IDLE: begin
          if (scan_active && !scan_active_last) begin
            active_id    <= scan_id;
            divisor      <= row_width;
            status_cause <= '0;
            step         <= '0;
            remainder    <= '0;
            quotient     <= '0;
            scan         <= PREPARE;
          end
        end

        // max_rows settles a cycle before the request that lets link_clk sample it
        PREPARE: begin
          step      <= step + 1'b1;
          remainder <= 9'(quotient_bit ? trial - {1'b0, divisor} : trial);
          quotient  <= {quotient[10:0], quotient_bit};
          if (step == 4'd12) max_rows <= {quotient, quotient_bit};
          if (step == 4'd13) scan <= ACTIVE;
        end

        ACTIVE: begin
          if (end_of_scan_seen) scan <= FLUSHING;
        end

        FLUSHING, ABORTED: begin
          if (!scan_active) scan <= IDLE;
        end

        default: scan <= IDLE;
      endcase

      if (abort_now) begin
        status_cause <= abort_cause;
        scan         <= ABORTED;
      end
    end
  end

  // The request crosses into link_clk, so it leaves a flip-flop, not the
  // state decode, which could glitch as the state changes.
  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) scan_request <= 1'b0;
    else            scan_request <= scan == ACTIVE || scan == FLUSHING;
  end

  assign scan_running = scan == ACTIVE;

  always_comb begin
    case (scan)
      PREPARE, ACTIVE: status_state = STATE_ACTIVE;
      FLUSHING:        status_state = STATE_FLUSHING;
      ABORTED:         status_state = STATE_ABORTED;
      default:         status_state = STATE_IDLE;
    endcase
  end

  // RESET SEQUENCER
  // Every reset of the link asserts both sides of the page buffer and the
  // link_clk logic together, and an abort adds the lane. They release from
  // the lane back to the pins, each after the one before is seen out.
  typedef enum logic [3:0] {
    ASSERT, WAIT_CLOCK, RESTART, WAIT_STABLE,
    RELEASE_LANE, RELEASE_PAGE, RELEASE_LINK, RELEASE_GEARING, RUN, DRAIN
  } sequence_t;

  sequence_t   sequencer;
  logic        with_lane;
  logic [10:0] wait_count;
  logic        full_trigger;
  logic        drained;
  logic        releasing;

  // A domain reset also reaches a link whose scan is DRAINING, which this
  // unit already counts as IDLE.
  assign full_trigger = abort_now || soft_reset || core_reset_noticed || domain_abort;
  assign stopping     = full_trigger;
  assign drained      = write_gray_seen == read_gray_seen;
  assign releasing    = sequencer == RELEASE_LANE || sequencer == RELEASE_PAGE
                        || sequencer == RELEASE_LINK || sequencer == RELEASE_GEARING;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      sequencer             <= ASSERT;
      running               <= 1'b0;
      with_lane             <= 1'b1;
      wait_count            <= '0;
      lane_reset_request    <= 1'b1;
      page_reset_request    <= 1'b1;
      link_reset_request    <= 1'b1;
      gearing_reset_request <= 1'b1;
      eclk_stop             <= 1'b0;
      divider_reset         <= 1'b0;
      monitor_restart       <= 1'b0;
    end else begin
      monitor_restart <= 1'b0;
      running         <= 1'b0;
      if (wait_count != '1) wait_count <= wait_count + 1'b1;

      case (sequencer)
        ASSERT: begin
          lane_reset_request    <= with_lane;
          page_reset_request    <= 1'b1;
          link_reset_request    <= 1'b1;
          gearing_reset_request <= 1'b1;
          eclk_stop             <= 1'b0;
          divider_reset         <= 1'b0;
          if (wait_count >= HOLD && page_reset_seen && link_reset_seen
              && (lane_reset_seen || !with_lane)) begin
            sequencer <= WAIT_CLOCK;
          end
        end

        WAIT_CLOCK: begin
          wait_count <= '0;
          if (clock_present) sequencer <= RESTART;
        end

        // stop the edge clock, reset the divider under it, restart both
        RESTART: begin
          eclk_stop     <= wait_count < 11'd6;
          divider_reset <= wait_count >= 11'd2 && wait_count < 11'd4;
          if (wait_count == 11'd7) begin
            monitor_restart <= 1'b1;
            wait_count      <= '0;
            sequencer       <= WAIT_STABLE;
          end
        end

        // the monitor forgets its history a cycle after the restart pulse
        WAIT_STABLE: begin
          if (wait_count >= 11'd4 && clock_stable) begin
            wait_count <= '0;
            if (with_lane) sequencer <= RELEASE_LANE;
            else           sequencer <= RELEASE_PAGE;
          end else if (wait_count >= TIMEOUT) begin
            wait_count <= '0;
            sequencer  <= ASSERT;
          end
        end

        RELEASE_LANE: begin
          lane_reset_request <= 1'b0;
          if (wait_count >= 11'd2 && !lane_reset_seen) begin
            wait_count <= '0;
            sequencer  <= RELEASE_PAGE;
          end
        end

        RELEASE_PAGE: begin
          page_reset_request <= 1'b0;
          if (wait_count >= 11'd2 && !page_reset_seen) begin
            wait_count <= '0;
            sequencer  <= RELEASE_LINK;
          end
        end

        RELEASE_LINK: begin
          link_reset_request <= 1'b0;
          if (wait_count >= 11'd2 && !link_reset_seen) sequencer <= RELEASE_GEARING;
        end

        RELEASE_GEARING: begin
          gearing_reset_request <= 1'b0;
          with_lane             <= 1'b0;
          running               <= 1'b1;
          sequencer             <= RUN;
        end

        RUN: begin
          running <= !clock_lost;
          if (clock_lost) sequencer <= DRAIN;
        end

        // A lost clock with no scan to abort: pages already released still
        // reach the parser before both sides of the buffer are reset.
        DRAIN: begin
          wait_count <= '0;
          if (drained) sequencer <= ASSERT;
        end

        default: sequencer <= ASSERT;
      endcase

      if (clock_lost && releasing) begin
        wait_count <= '0;
        running    <= 1'b0;
        sequencer  <= ASSERT;
      end

      if (full_trigger) begin
        with_lane          <= 1'b1;
        lane_reset_request <= 1'b1;
        page_reset_request <= 1'b1;
        link_reset_request <= 1'b1;
        wait_count         <= '0;
        running            <= 1'b0;
        sequencer          <= ASSERT;
      end
    end
  end

  // STATUS
  logic up_last;
  logic discard_last;
  logic ever_up;

  assign status_up = up_seen && running && !clock_lost;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      up_last         <= 1'b0;
      discard_last    <= 1'b0;
      ever_up         <= 1'b0;
      status_relocks  <= '0;
      status_discards <= '0;
    end else begin
      up_last      <= status_up;
      discard_last <= discard_seen;

      if (status_up && !up_last) begin
        ever_up <= 1'b1;
        if (ever_up) status_relocks <= status_relocks + 1'b1;
      end

      // the toggle returns to zero with the link's reset, which is no discard
      if (running && discard_seen != discard_last) status_discards <= status_discards + 1'b1;
    end
  end

endmodule
