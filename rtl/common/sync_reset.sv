// Reset bridge: asserts at once, releases after STAGES edges of clk.
module sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset,    // asynchronous, active high
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) chain <= '1;
    else       chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign q = chain[STAGES-1];

endmodule
