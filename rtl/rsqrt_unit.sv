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
  // per step j from bit 19 down. With U the digits chosen so far, the
  // scaled remainder and the trial term of digit k are
  //   remain   = 4 * (2^38 / 16^j - U*U*x)
  //   trial[k] = k * 32*U*x + 4*k*k*x
  // and digit k fits when 16*remain - trial[k] >= 0. Each step forms the
  // next trial terms for all four digits beside the compare, so only a
  // two-operand subtract and a select sit on the loop.

  logic        busy;
  logic        first;
  logic [3:0]  step;
  logic [23:0] x;
  logic [27:0] x_times_3;
  logic [27:0] x_times_5;
  logic [27:0] x_times_9;
  logic [34:0] remain;
  logic [36:0] trial [1:3];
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

  // Wide adds are split at bit 20, and the upper part is formed for both
  // carries so that the two halves run side by side.
  function automatic logic [38:0] split_add(input logic [38:0] a, input logic [38:0] b,
                                            input logic carry_in);
    logic [20:0] low;
    logic [18:0] high [2];
    low     = 21'(a[19:0]) + 21'(b[19:0]) + 21'(carry_in);
    high[0] = 19'(a[38:20]) + 19'(b[38:20]);
    high[1] = 19'(a[38:20]) + 19'(b[38:20]) + 19'd1;
    return {low[20] ? high[1] : high[0], low[19:0]};
  endfunction

  logic [38:0] difference [1:3];
  logic [1:0]  digit;

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      difference[k] = split_add({remain, 4'd0}, ~39'(trial[k]), 1'b1);
    end
  end

  always_comb begin
    if (!difference[3][38]) begin
      digit = 2'd3;
    end else if (!difference[2][38]) begin
      digit = 2'd2;
    end else if (!difference[1][38]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Next trial terms
  // --------------------------------------------------------------------------

  // trial'[k] = 4*trial[k] + 4*(8*k*d - 3*k*k)*x for digit d, from shifted
  // copies of x, 3x, 5x and 9x.
  logic [36:0] x1;
  logic [36:0] x3;
  logic [36:0] x5;
  logic [36:0] x9;
  logic [36:0] trial_next [1:3][4];

  assign x1 = 37'(x);
  assign x3 = 37'(x_times_3);
  assign x5 = 37'(x_times_5);
  assign x9 = 37'(x_times_9);

  // Three-term sum with up to two subtracted terms, whose +1 go in the
  // free carry bit and the carry input.
  function automatic logic [36:0] sum3(input logic [36:0] a, input logic [36:0] b,
                                       input logic [36:0] c, input logic [1:0] ones);
    logic [36:0] sum_bits;
    logic [36:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = {((a & b) | (a & c) | (b & c)), ones[0]};
    return 37'(split_add(39'(sum_bits), 39'(carry_bits), ones[1]));
  endfunction

  always_comb begin
    trial_next[1][0] = sum3(trial[1] << 2, ~(x3 << 2), 37'd0, 2'b01);
    trial_next[1][1] = sum3(trial[1] << 2, x5 << 2, 37'd0, 2'b00);
    trial_next[1][2] = sum3(trial[1] << 2, x9 << 2, x1 << 4, 2'b00);
    trial_next[1][3] = sum3(trial[1] << 2, x5 << 4, x1 << 2, 2'b00);
    trial_next[2][0] = sum3(trial[2] << 2, ~(x3 << 4), 37'd0, 2'b01);
    trial_next[2][1] = sum3(trial[2] << 2, x1 << 4, 37'd0, 2'b00);
    trial_next[2][2] = sum3(trial[2] << 2, x5 << 4, 37'd0, 2'b00);
    trial_next[2][3] = sum3(trial[2] << 2, x9 << 4, 37'd0, 2'b00);
    trial_next[3][0] = sum3(trial[3] << 2, ~(x3 << 5), ~(x3 << 2), 2'b11);
    trial_next[3][1] = sum3(trial[3] << 2, ~(x3 << 2), 37'd0, 2'b01);
    trial_next[3][2] = sum3(trial[3] << 2, x5 << 4, x1 << 2, 2'b00);
    trial_next[3][3] = sum3(trial[3] << 2, x9 << 4, x9 << 2, 2'b00);
  end

  // The first step starts from trial = 4x, 16x and 32x, loaded without an
  // adder on the operand path. Digit 3 never fits there for x >= 1, and
  // digits 1 and 2 fit only for x <= 4, so the trial terms after it are
  // 4x, 16x and 36x or a small table.
  logic [36:0] trial_first [1:3];
  logic [36:0] x36;

  assign x36 = 37'(split_add(39'(x1) << 5, 39'(x1) << 2, 1'b0));

  always_comb begin
    case (x)
      24'd0:   trial_first = '{37'd0, 37'd0, 37'd0};
      24'd1:   trial_first = '{37'd68, 37'd144, 37'd228};
      24'd2:   trial_first = '{37'd72, 37'd160, 37'd264};
      24'd3:   trial_first = '{37'd108, 37'd240, 37'd396};
      24'd4:   trial_first = '{37'd144, 37'd320, 37'd528};
      default: trial_first = '{x1 << 2, x1 << 4, x36};
    endcase
  end

  // --------------------------------------------------------------------------
  // Recurrence registers
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (start) begin
      x        <= operand;
      remain   <= 35'd1;
      trial[1] <= 37'(operand) << 2;
      trial[2] <= 37'(operand) << 4;
      trial[3] <= 37'(operand) << 5;
      result   <= 20'd0;
    end else if (busy) begin
      remain <= (digit == 2'd0) ? {remain[30:0], 4'd0} : difference[digit][34:0];
      for (int k = 1; k <= 3; k++) begin
        trial[k] <= first ? trial_first[k] : trial_next[k][digit];
      end
      result <= {result[17:0], digit};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (first) begin
      x_times_3 <= 28'(split_add(39'(x) << 1, 39'(x), 1'b0));
      x_times_5 <= 28'(split_add(39'(x) << 2, 39'(x), 1'b0));
      x_times_9 <= 28'(split_add(39'(x) << 3, 39'(x), 1'b0));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      first <= 1'b0;
      step  <= 4'd0;
      done  <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      first <= 1'b1;
      step  <= 4'd0;
      done  <= 1'b0;
    end else if (busy) begin
      first <= 1'b0;
      step  <= step + 4'd1;
      busy  <= (step != 4'd9);
      done  <= (step == 4'd9);
    end else begin
      done  <= 1'b0;
    end
  end

endmodule
