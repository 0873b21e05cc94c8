// Link clock monitor: loss and stability of link_clk, judged from ctrl_clk.
module link_monitor #(
  parameter int LOSS_LIMIT = 8,         // ctrl cycles without an edge before the clock counts as lost
  parameter int WINDOW = 64,            // ctrl cycles per frequency window
  parameter int EDGES_MIN = 18,         // 20 edges expected at 125 MHz against 50 MHz
  parameter int EDGES_MAX = 22,
  parameter int STABLE_WINDOWS = 4
) (
  input  logic link_clk,

  input  logic ctrl_clk,
  input  logic ctrl_reset,
  input  logic restart,                 // forget the history, for the edge clock restart
  output logic lost,
  output logic present,                 // last window in range
  output logic stable                   // STABLE_WINDOWS windows in range in a row
);

  // LINK SIDE
  // Bit 3 of a free counter changes every 8 link_clk cycles (64 ns), long
  // enough for every level to be sampled at 50 MHz.
  logic       divider_reset;
  logic [3:0] divider;

  sync_reset divider_reset_bridge (
    .clk(link_clk), .reset(ctrl_reset), .q(divider_reset)
  );

  always_ff @(posedge link_clk or posedge divider_reset) begin
    if (divider_reset) divider <= '0;
    else               divider <= divider + 1'b1;
  end

  // CTRL SIDE
  localparam int GAP_BITS = $clog2(LOSS_LIMIT + 1);
  localparam int WINDOW_BITS = $clog2(WINDOW + 1);
  localparam int GOOD_BITS = $clog2(STABLE_WINDOWS + 1);
  localparam logic [GAP_BITS-1:0]    GAP_LIMIT = GAP_BITS'(LOSS_LIMIT);
  localparam logic [WINDOW_BITS-1:0] WINDOW_LAST = WINDOW_BITS'(WINDOW - 1);
  localparam logic [WINDOW_BITS-1:0] LOW_EDGES = WINDOW_BITS'(EDGES_MIN);
  localparam logic [WINDOW_BITS-1:0] HIGH_EDGES = WINDOW_BITS'(EDGES_MAX);
  localparam logic [GOOD_BITS-1:0]   GOOD_ENOUGH = GOOD_BITS'(STABLE_WINDOWS);

  logic                   level;
  logic                   level_last;
  logic                   edge_seen;
  logic [GAP_BITS-1:0]    gap;
  logic [WINDOW_BITS-1:0] window_count;
  logic [WINDOW_BITS-1:0] edge_count;
  logic [GOOD_BITS-1:0]   good_windows;
  logic                   in_range;
  logic                   window_end;
  logic                   window_good;

  sync_bit level_sync (
    .clk(ctrl_clk), .reset(ctrl_reset), .d(divider[3]), .q(level)
  );

  assign edge_seen   = level != level_last;
  assign in_range    = edge_count >= LOW_EDGES && edge_count <= HIGH_EDGES;
  assign window_end  = window_count == WINDOW_LAST;
  assign window_good = in_range && gap != GAP_LIMIT;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset) begin
    if (ctrl_reset) begin
      level_last   <= 1'b0;
      gap          <= '0;
      window_count <= '0;
      edge_count   <= '0;
      good_windows <= '0;
      lost         <= 1'b1;
      present      <= 1'b0;
      stable       <= 1'b0;
    end else if (restart) begin
      level_last   <= level;
      gap          <= '0;
      window_count <= '0;
      edge_count   <= '0;
      good_windows <= '0;
      lost         <= 1'b1;
      present      <= 1'b0;
      stable       <= 1'b0;
    end else begin
      level_last <= level;

      // gap between edges
      if (edge_seen)             gap <= '0;
      else if (gap != GAP_LIMIT) gap <= gap + 1'b1;

      // frequency window
      window_count <= window_end ? '0 : window_count + 1'b1;
      if (window_end) begin
        edge_count <= WINDOW_BITS'(edge_seen);
        if (window_good) begin
          present <= 1'b1;
          if (good_windows != GOOD_ENOUGH) good_windows <= good_windows + 1'b1;
        end else begin
          present      <= 1'b0;
          good_windows <= '0;
        end
      end else if (edge_seen) begin
        edge_count <= edge_count + 1'b1;
      end

      if (gap == GAP_LIMIT - 1'b1 && !edge_seen) begin
        lost         <= 1'b1;
        present      <= 1'b0;
        stable       <= 1'b0;
        good_windows <= '0;
      end else if (window_end) begin
        lost   <= !window_good;
        stable <= window_good && good_windows >= GOOD_ENOUGH - 1'b1;
      end
    end
  end

endmodule
