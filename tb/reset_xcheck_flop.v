// ----------------------------------------------------------------------------
// reset_xcheck_flop.v  RTL register with gate-level clock pessimism
// ----------------------------------------------------------------------------

// An edge to or from an unknown clock leaves every bit unknown whose D
// differs from Q, as the kit flop does. A plain always @(posedge) would take
// 0 to X as a clean edge and reset a register that a closed gate never clocks.
module reset_xcheck_flop #(
  parameter WIDTH = 1
) (
  input                  CLK,
  input      [WIDTH-1:0] D,
  output reg [WIDTH-1:0] Q
);

  // Clocks start low, and a gated clock is low while its source is.
  reg previous = 1'b0;
  integer i;

  always @(CLK) begin
    if (previous === 1'b0 && CLK === 1'b1)
      Q <= D;
    else if (previous !== 1'b1 && CLK !== 1'b0)
      for (i = 0; i < WIDTH; i = i + 1)
        Q[i] <= (Q[i] === D[i]) ? Q[i] : 1'bx;
    previous = CLK;
  end

endmodule
