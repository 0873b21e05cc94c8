// Flash board model: serializes training idle and pages onto one link's LVDS pairs with a drifting clock.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
module link_board #(
  parameter int LINK = 0
) (
  output logic       clock,
  output logic [7:0] data,
  input  logic       ready,
  input  logic       clock_enable
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;

  localparam logic [31:0] IDLE_HIGH = 32'hFFFF_FFFF;
  localparam logic [31:0] IDLE_LOW  = 32'h0000_0000;
  localparam int PAGE_WORDS = 1029;
  localparam int BIT_RING = 256;
  localparam int WORD_RING = 64;
  localparam int LOOKAHEAD = 4;                 // words planned ahead of the pins
  localparam realtime BIT_TIME = 2.0;           // ns at 500 Mb/s
  localparam real PI = 3.141592653589793;

  // SETTINGS
  real     ppm = 0.0;
  real     wander_ppm = 0.0;
  realtime wander_period = 50000.0;
  realtime ready_delay = 200.0;
  realtime jitter = 0.0;
  realtime skew [8] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

  // PAGE QUEUE
  typedef struct {
    string       tag;
    int          scan_id;
    int          held;                          // 1 until the host starts the page's scan
    int          loss_ready;                    // 1: the loss waits, from loss_word on, for ready high
    realtime     pause;
    int          loss_word;
    realtime     loss_time;
    int          drop_word;
    logic [31:0] words [PAGE_WORDS];
  } page_t;

  page_t pages [$];

  // STATUS FOR THE SCRIPT
  int      pages_started = 0;
  int      pages_sent = 0;
  int      pages_lost = 0;
  bit      clock_running = 1'b0;
  realtime clock_stopped_at = -1.0;
  realtime clock_returned_at = -1.0;
  bit      queue_empty;

  assign queue_empty = pages.size() == 0;

  // FILE
  function automatic void load(string path);
    int    fd;
    int    count;
    string token;
    page_t page;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("board %0d cannot open %s", LINK, path));
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token == "config") begin
        int ppm_milli, wander_milli, wander_ns, delay_ns, jitter_ps;
        count = $fscanf(fd, "%d %d %d %d %d", ppm_milli, wander_milli, wander_ns, delay_ns, jitter_ps);
        if (count != 5) error($sformatf("board %0d: bad config line in %s", LINK, path));
        ppm = ppm_milli / 1000.0;
        wander_ppm = wander_milli / 1000.0;
        wander_period = wander_ns;
        ready_delay = delay_ns;
        jitter = jitter_ps / 1000.0;
        for (int p = 0; p < 8; p++) begin
          int skew_ps;
          if ($fscanf(fd, "%d", skew_ps) != 1) error($sformatf("board %0d: bad skew in %s", LINK, path));
          skew[p] = skew_ps / 1000.0;
        end
      end else if (token == "page") begin
        int pause_ns, loss_ns;
        count = $fscanf(fd, "%s %h %d %d %d %d %d %d", page.tag, page.scan_id, page.held, pause_ns, page.loss_word,
                        page.loss_ready, loss_ns, page.drop_word);
        if (count != 8) error($sformatf("board %0d: bad page line in %s", LINK, path));
        page.pause = pause_ns;
        page.loss_time = loss_ns;
        for (int w = 0; w < PAGE_WORDS; w++) begin
          if ($fscanf(fd, "%h", page.words[w]) != 1) begin
            error($sformatf("board %0d: page %s is short in %s", LINK, page.tag, path));
            break;
          end
        end
        pages.push_back(page);
      end else begin
        error($sformatf("board %0d: unknown item '%s' in %s", LINK, token, path));
        break;
      end
    end
    $fclose(fd);
  endfunction

  initial begin
    string path;
    if ($value$plusargs($sformatf("board%0d=%%s", LINK), path)) load(path);
    else error($sformatf("board %0d has no page file (+board%0d=)", LINK, LINK));
  end

  // READY AS THE BOARD SEES IT
  // The board acts on the level the pin had ready_delay earlier.
  realtime ready_change_time [$];
  logic    ready_change_value [$];
  logic    ready_seen = 1'b0;

  realtime ready_fell_at = 0.0;

  always @(ready) begin
    if (ready !== 1'b1) ready_fell_at = $realtime;
    event_line($sformatf("board %0d ready %b %0.3f", LINK, ready, $realtime));
    ready_change_time.push_back($realtime);
    ready_change_value.push_back(ready);
  end

  function automatic logic ready_at_delay();
    while (ready_change_time.size() > 0 && ready_change_time[0] <= $realtime - ready_delay) begin
      ready_seen = ready_change_value[0];
      void'(ready_change_time.pop_front());
      void'(ready_change_value.pop_front());
    end
    return ready_seen;
  endfunction

  // READY OBLIGATIONS
  always @(posedge ready) check_ready();

  always begin
    #(100.0);
    check_ready();
  end

  realtime reported_from = -1.0;

  function automatic void check_ready();
    if (ready === 1'b1 && ready_low_from[LINK] >= 0.0 && $realtime >= ready_low_from[LINK]
        && reported_from != ready_low_from[LINK]) begin
      reported_from = ready_low_from[LINK];
      error($sformatf("link %0d ready is high at %0.1f ns, but must be low since %0.1f ns (%s)",
                      LINK, $realtime, ready_low_from[LINK], ready_low_reason[LINK]));
    end
  endfunction

  // PLAN
  // The planner fixes each bit's time and each word's value a few words ahead;
  // the clock and the pairs follow the plan, each pair with its own skew.
  realtime     bit_time [BIT_RING];
  logic [31:0] word_plan [WORD_RING];
  longint      planned_words = 0;
  longint      driven_bits = 0;
  longint      gap_word = -1;                  // first word planned after a clock stop
  realtime     next_bit = 0.0;

  typedef enum {IDLE, SENDING} state_t;
  state_t  state = IDLE;
  bit      idle_high_next = 1'b1;
  int      idle_pairs = 0;
  int      word_index = 0;
  realtime last_page_end = 0.0;

  function automatic realtime period_at(realtime t);
    real offset;
    offset = ppm + wander_ppm * $sin(2.0 * PI * t / wander_period);
    return BIT_TIME * (1.0 + offset * 1.0e-6);
  endfunction

  task automatic stop_clock(realtime resume_after, string reason);
    gap_word = planned_words;
    clock_stopped_at = next_bit;
    event_line($sformatf("board %0d clock_stop %0.3f %s", LINK, next_bit, reason));
    require_ready_low(LINK, next_bit + READY_FALL_BOUND, $sformatf("clock stopped at %0.1f ns", next_bit));
    if (next_bit > $realtime) #(next_bit - $realtime);
    clock_running = 1'b0;
    board_clock_running[LINK] = 1'b0;
    if (resume_after > 0.0) #(resume_after);
    wait (clock_enable === 1'b1);
    next_bit = $realtime;
    clock_returned_at = next_bit;
    clock_running = 1'b1;
    board_clock_returned_at[LINK] = next_bit;
    board_clock_running[LINK] = 1'b1;
    event_line($sformatf("board %0d clock_return %0.3f", LINK, next_bit));
    state = IDLE;
    idle_high_next = 1'b1;
    idle_pairs = 0;
  endtask

  function automatic logic [31:0] idle_word();
    logic [31:0] word;
    word = idle_high_next ? IDLE_HIGH : IDLE_LOW;
    if (idle_high_next && idle_faults[LINK] > 0) begin
      word ^= idle_fault_mask[LINK];
      idle_faults[LINK]--;
      event_line($sformatf("board %0d idle_fault %0.3f %08x", LINK, next_bit, word));
    end
    if (!idle_high_next) idle_pairs++;
    idle_high_next = !idle_high_next;
    return word;
  endfunction

  task automatic plan_word();
    logic [31:0] word;
    realtime     start;
    realtime     period;

    if (clock_enable !== 1'b1) stop_clock(0.0, "clock disabled");

    if (state == SENDING && pages[0].loss_word >= 0 && word_index >= pages[0].loss_word
        && (pages[0].loss_ready == 0 || ready === 1'b1 || word_index == PAGE_WORDS - 1)) begin
      realtime outage;
      outage = pages[0].loss_time;
      event_line($sformatf("board %0d page %s lost %0.3f word %0d", LINK, pages[0].tag, next_bit, word_index));
      void'(pages.pop_front());
      pages_lost++;
      stop_clock(outage, "page loss");
    end

    // next word
    // A board has the pages of a scan only once the host has started it.
    if (state == IDLE && idle_high_next && idle_pairs > 0 && pages.size() > 0
        && (pages[0].held == 0 || scan_started.exists(pages[0].scan_id))
        && next_bit >= last_page_end + pages[0].pause && ready_at_delay() === 1'b1) begin
      if (ready !== 1'b1 && $realtime - ready_fell_at > ready_delay + 8.0)
        error($sformatf("board %0d started page %s on a ready that has been low since %0.1f ns",
                        LINK, pages[0].tag, ready_fell_at));
      state = SENDING;
      word_index = 0;
      pages_started++;
      board_pages_started[LINK] = pages_started;
      event_line($sformatf("board %0d page %s start %0.3f", LINK, pages[0].tag, next_bit));
    end

    start = next_bit;
    if (state == SENDING) begin
      word = pages[0].words[word_index];
    end else begin
      word = idle_word();
    end

    for (int k = 0; k < 4; k++) begin
      bit_time[(planned_words * 4 + k) % BIT_RING] = next_bit;
      period = period_at(next_bit);
      next_bit = next_bit + period;
    end
    word_plan[planned_words % WORD_RING] = word;
    planned_words++;

    if (state == SENDING) begin
      // A page of a scan that is no longer active is discarded, and ready may stay high.
      if (pages[0].drop_word == word_index && pages[0].scan_id == active_scan[LINK])
        require_ready_low(LINK, next_bit + READY_FALL_BOUND,
                          $sformatf("page %s word %0d ends its scan on the link", pages[0].tag, word_index));
      word_index++;
      if (word_index == PAGE_WORDS) begin
        event_line($sformatf("board %0d page %s end %0.3f", LINK, pages[0].tag, next_bit));
        void'(pages.pop_front());
        pages_sent++;
        board_pages_sent[LINK] = pages_sent;
        last_page_end = next_bit;
        state = IDLE;
        idle_high_next = 1'b1;
        idle_pairs = 0;
      end
    end
    if (start < 0.0) error("negative bit time");
  endtask

  initial begin
    clock = 1'b0;
    data = '0;
    #(1.0 + LINK * 0.7);
    wait (clock_enable === 1'b1);
    next_bit = $realtime;
    clock_running = 1'b1;
    board_clock_running[LINK] = 1'b1;
    forever begin
      wait (planned_words * 4 - driven_bits < LOOKAHEAD * 4);
      plan_word();
    end
  end

  // PINS
  // One process drives the clock and all eight pairs in time order. A pair's
  // skew can carry its last bit past the next word's first clock edge, so
  // changes due after that edge wait for the next word.
  typedef struct {
    realtime due;
    int      pin;            // 0 to 7 a pair, 8 the clock
    logic    value;
  } change_t;

  change_t pending [$];
  longint  driven_words = 0;

  initial begin
    longint  w;
    realtime limit;
    change_t change;
    logic [7:0] planned_level;
    planned_level = '0;
    w = 0;
    forever begin
      wait (planned_words > w + 1 || (planned_words == w + 1 && gap_word == w + 1));
      for (int k = 0; k < 4; k++) begin
        realtime start;
        start = bit_time[(w * 4 + k) % BIT_RING];
        change.due = start;
        change.pin = 8;
        change.value = (k % 2) == 0;
        pending.push_back(change);
        for (int p = 0; p < 8; p++) begin
          logic value;
          value = word_plan[w % WORD_RING][4 * p + k];
          if (value !== planned_level[p]) begin
            planned_level[p] = value;
            change.due = start + skew[p];
            if (jitter > 0.0) change.due = change.due + jitter * (($urandom % 2001) / 1000.0 - 1.0);
            change.pin = p;
            change.value = value;
            pending.push_back(change);
          end
        end
      end
      pending.sort() with (item.due);
      limit = planned_words > w + 1 ? bit_time[((w + 1) * 4) % BIT_RING] : 1.0e30;
      // Changes due together are written as one vector, because separate bit
      // writes in one time step were seen to be missed by the delay models'
      // sensitivity in Verilator.
      while (pending.size() > 0 && pending[0].due < limit) begin
        logic [7:0] next_data;
        logic       next_clock;
        realtime    due;
        due = pending[0].due;
        next_data = data;
        next_clock = clock;
        while (pending.size() > 0 && pending[0].due == due) begin
          change = pending.pop_front();
          if (change.pin == 8) next_clock = change.value;
          else                 next_data[change.pin] = change.value;
        end
        if (due > $realtime) #(due - $realtime);
        clock = next_clock;
        data = next_data;
      end
      w++;
      driven_words = w;
      driven_bits = w * 4;
    end
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
