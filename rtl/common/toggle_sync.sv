// Toggle handshake carrying a pulse and a bus from one clock to another.
module toggle_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             load,         // accepted only while busy is low
  input  logic [WIDTH-1:0] d,
  output logic             busy,

  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] q,
  output logic             valid         // one destination cycle per accepted load
);

  // SOURCE SIDE
  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge_seen;

  // The bus is frozen from load until the acknowledge returns, so the
  // destination samples it long after it settled.
  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      request <= 1'b0;
      held    <= '0;
    end else if (load && !busy) begin
      request <= ~request;
      held    <= d;
    end
  end

  // DESTINATION SIDE
  logic request_seen;
  logic request_last;
  logic acknowledge;

  sync_bit #(.STAGES(STAGES)) request_sync (
    .clk(destination_clk), .reset(destination_reset), .d(request), .q(request_seen)
  );

  always_ff @(posedge destination_clk or posedge destination_reset) begin
    if (destination_reset) begin
      request_last <= 1'b0;
      acknowledge  <= 1'b0;
      q            <= '0;
      valid        <= 1'b0;
    end else begin
      request_last <= request_seen;
      valid        <= request_seen != request_last;
      if (request_seen != request_last) begin
        q           <= held;
        acknowledge <= request_seen;
      end
    end
  end

  // RETURN PATH
  sync_bit #(.STAGES(STAGES)) acknowledge_sync (
    .clk(source_clk), .reset(source_reset), .d(acknowledge), .q(acknowledge_seen)
  );

  assign busy = request != acknowledge_seen;

endmodule
