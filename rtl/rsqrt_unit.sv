// ----------------------------------------------------------------------------
// rsqrt_unit.sv  Exact reciprocal square root by radix-4 recurrence
// ----------------------------------------------------------------------------

module rsqrt_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] operand,
  output logic        done,
  output logic [19:0] result
);

  // The result u is the largest integer with u*u*x <= 2^38, built two bits
  // per step from bit 19 down. With p the weight of the current digit:
  //   excess = 2^38 - u*u*x
  //   linear = u*x * 2^(p+1)
  //   square = x * 2^(2p)
  // Digit d fits when d*linear + d*d*square <= excess.

  logic        busy;
  logic [3:0]  step;
  logic [38:0] excess;
  logic [39:0] linear;
  logic [60:0] square;
  logic        unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Digit selection
  // --------------------------------------------------------------------------

  // A square term at or above 2^39 cannot fit, so it is clamped there to keep
  // the compare narrow.
  logic [39:0] square_clamped;
  logic [44:0] remain [4];
  logic [41:0] linear_next [4];
  logic [1:0]  digit;

  assign square_clamped = (square[60:39] != 22'd0) ? 40'h80_0000_0000 : square[39:0];

  always_comb begin
    remain[0]      = 45'(excess);
    remain[1]      = 45'(excess) - 45'(linear) - 45'(square_clamped);
    remain[2]      = 45'(excess) - (45'(linear) << 1) - (45'(square_clamped) << 2);
    remain[3]      = 45'(excess) - 45'(linear) - (45'(linear) << 1) - 45'(square_clamped) - (45'(square_clamped) << 3);
    linear_next[0] = 42'(linear >> 2);
    linear_next[1] = 42'(linear >> 2) + 42'(square_clamped >> 1);
    linear_next[2] = 42'(linear >> 2) + 42'(square_clamped);
    linear_next[3] = 42'(linear >> 2) + 42'(square_clamped) + 42'(square_clamped >> 1);
  end

  always_comb begin
    if (!remain[3][44]) begin
      digit = 2'd3;
    end else if (!remain[2][44]) begin
      digit = 2'd2;
    end else if (!remain[1][44]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Recurrence registers
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (start) begin
      excess <= 39'h40_0000_0000;
      linear <= 40'd0;
      square <= 61'(operand) << 36;
      result <= 20'd0;
    end else if (busy) begin
      excess <= remain[digit][38:0];
      linear <= linear_next[digit][39:0];
      square <= square >> 4;
      result <= {result[17:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
      done <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
      busy <= (step != 4'd9);
      done <= (step == 4'd9);
    end else begin
      done <= 1'b0;
    end
  end

endmodule
