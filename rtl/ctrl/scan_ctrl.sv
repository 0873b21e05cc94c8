// Scan control: START with its descriptor checks, each link's scan state and cause, and the scan's handshakes.
module scan_ctrl
  import desc_pkg::*;
(
  input  logic                        ctrl_clk,
  input  logic                        ctrl_reset,

  // REGISTER FILE
  input  logic [DESC_WORDS-1:0][31:0] desc_words,
  input  logic [15:0]                 next_scan_id,
  input  logic                        start_request,
  output logic                        start_done,
  output logic [1:0]                  start_error,
  input  logic                        clear_status,
  input  logic [3:0]                  host_abort,
  output logic                        busy,
  output logic                        abort_seen,
  output logic [3:0][2:0]             status_state,
  output logic [3:0][3:0]             status_cause,

  // RESET CONTROL
  input  logic                        shared_in_reset,   // a shared domain is held in reset
  input  logic                        domain_abort,      // a shared domain has entered reset
  input  logic [3:0]                  link_soft_reset,

  // LINK RECEIVERS (ctrl_clk)
  input  logic [3:0]                  link_up,
  input  logic [3:0][2:0]             link_state,
  input  logic [3:0][3:0]             link_cause,
  output logic [3:0]                  scan_active,
  output logic [15:0]                 scan_id,           // quasi-static while scan_active
  output logic [8:0]                  row_width,         // quasi-static while scan_active
  output logic [3:0]                  link_host_abort,
  output logic [3:0]                  link_domain_abort, // pulse: a busy link's scan is aborted by a domain reset

  // CORE_CLK
  input  logic                        core_clk,
  input  logic                        core_reset,
  output desc_t                       core_desc,         // quasi-static
  output logic                        lane_clear_start,

  // SDRAM_CLK
  input  logic                        sdram_clk,
  input  logic                        sdram_reset,
  output logic [3:0][15:0]            stamp_scan_id,     // quasi-static
  output logic [3:0]                  drain_link_done,   // quasi-static
  output logic [3:0]                  drain_link_aborted,
  input  logic [3:0]                  end_written,       // pulse: the link's END record is in the log
  input  logic [3:0]                  end_acknowledged   // pulse: the host has acknowledged it
);

  localparam logic [2:0] STATE_IDLE        = 3'd0;
  localparam logic [2:0] STATE_ACTIVE      = 3'd1;
  localparam logic [2:0] STATE_FLUSHING    = 3'd2;
  localparam logic [2:0] STATE_DRAINING    = 3'd3;
  localparam logic [2:0] STATE_DONE        = 3'd4;
  localparam logic [2:0] STATE_ABORTED     = 3'd5;
  localparam logic [2:0] STATE_NOT_STARTED = 3'd6;

  localparam logic [3:0] CAUSE_NONE         = 4'd0;
  localparam logic [3:0] CAUSE_DOMAIN_RESET = 4'd7;

  localparam logic [1:0] ERROR_NONE       = 2'd0;
  localparam logic [1:0] ERROR_BUSY       = 2'd1;
  localparam logic [1:0] ERROR_DESCRIPTOR = 2'd2;

  // CROSSING RESETS
  // Both sides of a handshake are reset when either of its domains is.
  logic ctrl_core_reset;
  logic core_side_reset;
  logic ctrl_sdram_reset;
  logic sdram_side_reset;

  sync_reset ctrl_core_bridge  (.clk(ctrl_clk),  .reset(ctrl_reset | core_reset),  .q(ctrl_core_reset));
  sync_reset core_side_bridge  (.clk(core_clk),  .reset(ctrl_reset | core_reset),  .q(core_side_reset));
  sync_reset ctrl_sdram_bridge (.clk(ctrl_clk),  .reset(ctrl_reset | sdram_reset), .q(ctrl_sdram_reset));
  sync_reset sdram_side_bridge (.clk(sdram_clk), .reset(ctrl_reset | sdram_reset), .q(sdram_side_reset));

  // DESCRIPTOR CHECK
  desc_t desc;
  logic  desc_valid;

  assign desc = desc_decode(desc_words);

  function automatic logic field_outside(input logic [7:0] offset, input logic [1:0] size,
                                         input logic [8:0] width);
    logic [9:0] last;
    last = {2'b00, offset} + (10'd1 << size);
    return last > {1'b0, width};
  endfunction

  // The parser moves only a field's lowest two bytes within a half word.
  function automatic logic field_misaligned(input logic [1:0] offset, input logic [1:0] size);
    return size == WIDTH_2 ? offset[0] : size != WIDTH_1 && offset != 2'b00;
  endfunction

  // A source is the reader's own column, or the one product that the chain
  // hands it while that stage is enabled.
  function automatic logic source_bad(input logic [3:0] source, input logic [3:0] column,
                                      input logic [3:0] product, input logic product_enabled);
    return source != column && !(product_enabled && source == product);
  endfunction

  // Each item is checked on its own, with constant indices into the
  // descriptor, and the faults are gathered below.
  logic [STAGES-1:0]     stage_enabled;
  logic [KEY_FIELDS-1:0] key_bad;
  logic [COLUMNS-1:0]    column_bad;
  logic [PREDICATES-1:0] predicate_bad;
  logic [STAGES-1:0]     stage_bad;
  logic [SLOTS-1:0]      slot_bad;
  logic [4:0]            key_total;
  logic                  width_bad;

  for (genvar s = 0; s < STAGES; s++) begin : stage_check
    logic previous_enabled;

    assign stage_enabled[s] = desc.stage[s].enable;
    if (s == 0) begin : first
      assign previous_enabled = 1'b0;
    end else begin : chained
      assign previous_enabled = stage_enabled[s-1];
    end

    assign stage_bad[s] = desc.stage[s].enable
                          && (source_bad(desc.stage[s].a_source, 4'(s), SOURCE_PRODUCT + 4'(s - 1),
                                         previous_enabled)
                              || desc.stage[s].b_column > 3'd5);
  end

  for (genvar k = 0; k < KEY_FIELDS; k++) begin : key_check
    assign key_bad[k] = desc.key_bytes[k] != '0
                        && {2'b00, desc.key_offset[k]} + {6'd0, desc.key_bytes[k]} > {1'b0, desc.row_width};
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : column_check
    assign column_bad[j] = field_outside(desc.column[j].offset, desc.column[j].width, desc.row_width)
                           || field_misaligned(desc.column[j].offset[1:0], desc.column[j].width);
  end

  for (genvar k = 0; k < PREDICATES; k++) begin : predicate_check
    assign predicate_bad[k] = field_outside(desc.predicate[k].field.offset, desc.predicate[k].field.width,
                                            desc.row_width)
                              || field_misaligned(desc.predicate[k].field.offset[1:0], desc.predicate[k].field.width)
                              || desc.predicate[k].compare > COMPARE_GE;
  end

  // COUNT and NONE ignore their source.
  for (genvar t = 0; t < SLOTS; t++) begin : slot_check
    assign slot_bad[t] = desc.slot[t].operation > OPERATION_MAX
                         || (desc.slot[t].operation == OPERATION_SUM || desc.slot[t].operation == OPERATION_MIN
                             || desc.slot[t].operation == OPERATION_MAX)
                            && source_bad(desc.slot[t].source, 4'(t), SOURCE_PRODUCT + 4'(t), stage_enabled[t]);
  end

  assign key_total = {1'b0, desc.key_bytes[0]} + {1'b0, desc.key_bytes[1]}
                     + {1'b0, desc.key_bytes[2]} + {1'b0, desc.key_bytes[3]};
  assign width_bad = desc.row_width < 9'd8 || desc.row_width > 9'd256 || desc.row_width[1:0] != 2'b00;

  always_ff @(posedge ctrl_clk) begin
    desc_valid <= !width_bad && key_total <= 5'd8 && key_bad == '0 && column_bad == '0
                  && predicate_bad == '0 && stage_bad == '0 && slot_bad == '0;
  end

  // HANDSHAKES OF A SCAN
  logic            descriptor_load;
  logic            descriptor_busy;
  logic            descriptor_valid;
  logic [3:0]      stamp_load;
  logic [3:0]      stamp_busy;
  logic [3:0]      stamp_valid;
  logic [3:0][15:0] stamp_seen;

  toggle_sync #(.WIDTH($bits(desc_t))) descriptor_sync (
    .source_clk       (ctrl_clk),
    .source_reset     (ctrl_core_reset),
    .load             (descriptor_load),
    .d                (desc),
    .busy             (descriptor_busy),
    .destination_clk  (core_clk),
    .destination_reset(core_side_reset),
    .q                (core_desc),
    .valid            (descriptor_valid)
  );

  // Every lane clears at START, started or not.
  assign lane_clear_start = descriptor_valid;

  for (genvar i = 0; i < 4; i++) begin : stamp
    toggle_sync #(.WIDTH(16)) scan_id_sync (
      .source_clk       (ctrl_clk),
      .source_reset     (ctrl_sdram_reset),
      .load             (stamp_load[i]),
      .d                (next_scan_id),
      .busy             (stamp_busy[i]),
      .destination_clk  (sdram_clk),
      .destination_reset(sdram_side_reset),
      .q                (stamp_seen[i]),
      .valid            (stamp_valid[i])
    );

    always_ff @(posedge sdram_clk or posedge sdram_side_reset) begin
      if (sdram_side_reset)    stamp_scan_id[i] <= '0;
      else if (stamp_valid[i]) stamp_scan_id[i] <= stamp_seen[i];
    end
  end

  // START
  // START waits for every handshake to be acknowledged, so the core side
  // holds the descriptor before any link of the scan raises ready.
  typedef enum logic [1:0] {START_IDLE, START_WAIT, START_COMMIT} start_t;

  start_t     start;
  logic [3:0] links_started;
  logic       start_commit;

  assign start_commit = start == START_COMMIT;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      start           <= START_IDLE;
      start_done      <= 1'b0;
      start_error     <= ERROR_NONE;
      links_started   <= '0;
      descriptor_load <= 1'b0;
      stamp_load      <= '0;
      scan_id         <= '0;
      row_width       <= '0;
    end else begin
      start_done      <= 1'b0;
      descriptor_load <= 1'b0;
      stamp_load      <= '0;

      case (start)
        START_IDLE: begin
          if (start_request) begin
            if (busy || shared_in_reset || descriptor_busy || stamp_busy != '0) begin
              start_done  <= 1'b1;
              start_error <= ERROR_BUSY;
            end else if (!desc_valid) begin
              start_done  <= 1'b1;
              start_error <= ERROR_DESCRIPTOR;
            end else begin
              links_started   <= link_up;
              scan_id         <= next_scan_id;
              row_width       <= desc.row_width;
              descriptor_load <= 1'b1;
              stamp_load      <= link_up;
              start           <= START_WAIT;
            end
          end
        end

        START_WAIT: begin
          if (!descriptor_load && !descriptor_busy && stamp_load == '0 && stamp_busy == '0)
            start <= START_COMMIT;
        end

        START_COMMIT: begin
          start_done  <= 1'b1;
          start_error <= ERROR_NONE;
          start       <= START_IDLE;
        end

        default: start <= START_IDLE;
      endcase
    end
  end

  // EVENTS INTO CTRL_CLK
  // Each event flips a toggle in sdram_clk, and the toggle crosses through a
  // two-flop synchronizer. A link's two events are a drain frame apart at
  // least, and a scan apart from the next pair.
  logic [1:0][3:0] event_input;
  logic [1:0][3:0] event_input_last;
  logic [1:0][3:0] event_toggle;
  logic [1:0][3:0] event_seen;
  logic [1:0][3:0] event_last;
  logic [3:0]      written_event;
  logic [3:0]      acked_event;

  assign event_input = {end_acknowledged, end_written};

  always_ff @(posedge sdram_clk or posedge sdram_side_reset) begin
    if (sdram_side_reset) begin
      event_input_last <= '0;
      event_toggle     <= '0;
    end else begin
      event_input_last <= event_input;
      event_toggle     <= event_toggle ^ (event_input & ~event_input_last);
    end
  end

  sync_bit #(.WIDTH(8)) event_sync (
    .clk(ctrl_clk), .reset(ctrl_sdram_reset), .d(event_toggle), .q(event_seen)
  );

  always_ff @(posedge ctrl_clk) event_last <= event_seen;

  // A reset of either side clears both ends of the toggles together, which
  // is no event.
  assign written_event = (event_seen[0] ^ event_last[0]) & {4{!ctrl_sdram_reset}};
  assign acked_event   = (event_seen[1] ^ event_last[1]) & {4{!ctrl_sdram_reset}};

  // LINK STATES
  // The states start at IDLE from configuration. A later ctrl_clk reset
  // turns a busy scan into ABORTED with cause DOMAIN_RESET instead of
  // clearing it, so the abort stays visible to the host. That reset is
  // therefore taken synchronously here.
  /* verilator lint_off PROCASSINIT */
  logic [3:0][2:0] state = {4{STATE_IDLE}};
  logic [3:0][3:0] cause = {4{CAUSE_NONE}};
  logic [3:0]      written = '0;
  logic [3:0]      acked = '0;
  logic            abort_flag = 1'b0;
  logic [3:0]      link_busy;
  logic [3:0]      link_running;
  logic [3:0]      link_done;
  logic [3:0]      link_aborted;
  logic [3:0]      entering_abort = '0;
  /* verilator lint_on PROCASSINIT */

  for (genvar i = 0; i < 4; i++) begin : link
    assign link_busy[i]    = state[i] == STATE_ACTIVE || state[i] == STATE_FLUSHING
                             || state[i] == STATE_DRAINING;
    assign link_running[i] = state[i] == STATE_ACTIVE || state[i] == STATE_FLUSHING;
    assign link_done[i]    = state[i] == STATE_DONE;
    assign link_aborted[i] = state[i] == STATE_ABORTED;

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge ctrl_clk) begin
      entering_abort[i] <= 1'b0;

      if (ctrl_reset) begin
        if (link_busy[i]) begin
          state[i]          <= STATE_ABORTED;
          cause[i]          <= CAUSE_DOMAIN_RESET;
          entering_abort[i] <= 1'b1;
        end
        written[i] <= 1'b0;
        acked[i]   <= 1'b0;
      end else if (start_commit) begin
        state[i]   <= links_started[i] ? STATE_ACTIVE : STATE_NOT_STARTED;
        cause[i]   <= CAUSE_NONE;
        written[i] <= 1'b0;
        acked[i]   <= 1'b0;
      end else begin
        if (written_event[i] && link_running[i]) written[i] <= 1'b1;
        if (acked_event[i] && link_busy[i])      acked[i]   <= 1'b1;

        // The receiver's own abort wins over a domain reset seen in the same
        // cycle, since it names the earlier cause.
        if (link_running[i] && link_state[i] == STATE_ABORTED) begin
          state[i]          <= STATE_ABORTED;
          cause[i]          <= link_cause[i];
          entering_abort[i] <= 1'b1;
        end else if (link_busy[i] && (domain_abort || link_soft_reset[i])) begin
          state[i]          <= STATE_ABORTED;
          cause[i]          <= CAUSE_DOMAIN_RESET;
          entering_abort[i] <= 1'b1;
        end else begin
          case (state[i])
            STATE_ACTIVE:   if (link_state[i] == STATE_FLUSHING) state[i] <= STATE_FLUSHING;
            STATE_FLUSHING: if (written[i])                      state[i] <= STATE_DRAINING;
            STATE_DRAINING: if (acked[i])                        state[i] <= STATE_DONE;
            default:        ;
          endcase
        end
      end
    end
    /* verilator lint_on SYNCASYNCNET */
  end

  always_ff @(posedge ctrl_clk) begin
    if (clear_status && !ctrl_reset) abort_flag <= 1'b0;
    if (entering_abort != '0)        abort_flag <= 1'b1;
  end

  // OUTPUTS
  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      scan_active       <= '0;
      link_host_abort   <= '0;
      link_domain_abort <= '0;
      busy              <= 1'b0;
    end else begin
      scan_active       <= link_running;
      link_host_abort   <= host_abort & link_running;
      link_domain_abort <= {4{domain_abort}} & link_busy;
      busy              <= link_busy != '0;
    end
  end

  assign status_state = state;
  assign status_cause = cause;
  assign abort_seen   = abort_flag;

  // DRAIN FRAME FLAGS
  logic [7:0] flags_seen;
  logic       flags_valid;

  toggle_sync #(.WIDTH(8)) link_flags_sync (
    .source_clk       (ctrl_clk),
    .source_reset     (ctrl_sdram_reset),
    .load             (1'b1),
    .d                ({link_aborted, link_done}),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy             (),
    /* verilator lint_on PINCONNECTEMPTY */
    .destination_clk  (sdram_clk),
    .destination_reset(sdram_side_reset),
    .q                (flags_seen),
    .valid            (flags_valid)
  );

  always_ff @(posedge sdram_clk or posedge sdram_side_reset) begin
    if (sdram_side_reset) begin
      drain_link_done    <= '0;
      drain_link_aborted <= '0;
    end else if (flags_valid) begin
      {drain_link_aborted, drain_link_done} <= flags_seen;
    end
  end

endmodule
