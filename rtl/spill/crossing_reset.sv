// Four-phase reset handshake that holds both sides of a clock crossing until each has seen the other in reset.
module crossing_reset (
  // SIDE A
  input  logic a_clk,
  input  logic a_reset,       // domain reset, asynchronous
  input  logic a_cause,       // reset of this crossing alone, synchronous
  input  logic a_defer,       // postpones entering reset on side B's request
  output logic a_held,

  // SIDE B
  input  logic b_clk,
  input  logic b_reset,
  input  logic b_cause,
  input  logic b_defer,
  output logic b_held
);

  // A side that is reset requests, and stays held until the other side has
  // acknowledged by entering reset itself and has then left it again. The
  // requester therefore leaves reset last, and every pointer that it sees
  // afterwards counts up from zero one step at a time.
  logic [1:0] clock;
  logic [1:0] domain_reset;
  logic [1:0] cause;
  logic [1:0] defer;
  logic [1:0] request;
  logic [1:0] acknowledge;
  logic [1:0] held;

  assign clock        = {b_clk, a_clk};
  assign domain_reset = {b_reset, a_reset};
  assign cause        = {b_cause, a_cause};
  assign defer        = {b_defer, a_defer};
  assign a_held       = held[0];
  assign b_held       = held[1];

  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int PEER = 1 - side;

    logic request_seen;
    logic acknowledge_seen;
    logic request_now;
    logic acknowledge_now;
    logic waiting_now;
    logic held_now;
    logic request_next;
    logic acknowledge_next;
    logic waiting_next;

    assign request[side]     = request_now;
    assign acknowledge[side] = acknowledge_now;
    assign held[side]        = held_now;

    sync_bit request_sync (
      .clk(clock[side]), .reset(domain_reset[side]), .d(request[PEER]), .q(request_seen)
    );
    sync_bit acknowledge_sync (
      .clk(clock[side]), .reset(domain_reset[side]), .d(acknowledge[PEER]), .q(acknowledge_seen)
    );

    always_comb begin
      request_next = request_now;
      waiting_next = waiting_now;
      if (cause[side]) begin
        request_next = 1'b1;
        waiting_next = 1'b0;
      end else if (request_now && acknowledge_seen) begin
        request_next = 1'b0;
        waiting_next = 1'b1;
      end else if (waiting_now && !acknowledge_seen) begin
        waiting_next = 1'b0;
      end
      acknowledge_next = request_seen && (acknowledge_now || !defer[side]);
    end

    always_ff @(posedge clock[side] or posedge domain_reset[side]) begin
      if (domain_reset[side]) begin
        request_now     <= 1'b1;
        acknowledge_now <= 1'b0;
        waiting_now     <= 1'b0;
        held_now        <= 1'b1;
      end else begin
        request_now     <= request_next;
        acknowledge_now <= acknowledge_next;
        waiting_now     <= waiting_next;
        held_now        <= request_next || acknowledge_next || waiting_next;
      end
    end
  end

endmodule
