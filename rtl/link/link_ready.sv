// Return pair driver on ctrl_clk, so ready stays defined without the link clock.
module link_ready (
  input  logic ctrl_clk,
  input  logic reset,
  input  logic running,        // every link reset released
  input  logic stopping,       // a reset of the link starts this cycle
  input  logic link_ready,     // link_clk flop: up, scan open, target slot free
  input  logic scan_active,    // scan started, no end-of-scan page and no abort yet
  input  logic clock_lost,
  output logic ready
);

  logic link_ready_seen;

  sync_bit link_ready_sync (
    .clk(ctrl_clk), .reset(reset), .d(link_ready), .q(link_ready_seen)
  );

  always_ff @(posedge ctrl_clk or posedge reset) begin
    if (reset) ready <= 1'b0;
    else       ready <= running && !stopping && link_ready_seen && scan_active && !clock_lost;
  end

endmodule
