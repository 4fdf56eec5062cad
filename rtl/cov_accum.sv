// ----------------------------------------------------------------------------
// cov_accum.sv  Residual covariance accumulator with count scaling
// ----------------------------------------------------------------------------

module cov_accum (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         res_valid,
  input  logic         res_first,
  input  logic [127:0] res_data,
  input  logic         chan_valid,
  input  logic         chan_layer,
  input  logic [127:0] chan_data,
  input  logic         done_valid,
  input  logic         done_bank,
  input  logic [7:0]   done_bundle,
  input  logic         done_two_layers,
  input  logic [15:0]  done_loading,
  output logic         cov_valid,
  output logic [383:0] cov_matrix,
  output logic [223:0] cov_channel,
  output logic         cov_bank,
  output logic [7:0]   cov_bundle,
  output logic         cov_two_layers,
  input  logic         cov_ready
);

  // --------------------------------------------------------------------------
  // Residual capture
  // --------------------------------------------------------------------------

  logic         residual_take;
  logic [127:0] residual;
  logic         residual_first;
  logic [7:0]   residual_count;
  logic         residual_clk;

  // Residuals beyond 255 in one bundle are ignored, as in the tap.
  assign residual_take = res_valid & (res_first | (residual_count != 8'd255));

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (residual_take | reset),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual       <= res_data;
    residual_first <= res_first;
  end

  always_ff @(posedge residual_clk) begin
    if (reset) begin
      residual_count <= 8'd0;
    end else if (res_first) begin
      residual_count <= 8'd1;
    end else begin
      residual_count <= residual_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation sequencer
  // --------------------------------------------------------------------------

  // Eight steps per residual, one ring slot each, in the order of the
  // hand-off word: (c00, c11) (c22, c33) c10 c20 c30 c21 c31 c32.
  logic       step_busy;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_busy <= 1'b0;
      step      <= 3'd0;
    end else if (residual_take) begin
      step_busy <= 1'b1;
      step      <= 3'd0;
    end else if (step_busy) begin
      step      <= step + 3'd1;
      step_busy <= (step != 3'd7);
    end
  end

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------

  logic signed [15:0] antenna_i [4];
  logic signed [15:0] antenna_q [4];
  logic [1:0]         pair_a;
  logic [1:0]         pair_b;
  logic               step_diagonal;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      antenna_i[a] = residual[32*a +: 16];
      antenna_q[a] = residual[32*a+16 +: 16];
    end
  end

  always_comb begin
    step_diagonal = 1'b0;
    pair_a        = 2'd0;
    pair_b        = 2'd0;
    case (step)
      3'd0: begin
        step_diagonal = 1'b1;
        pair_a        = 2'd0;
        pair_b        = 2'd1;
      end
      3'd1: begin
        step_diagonal = 1'b1;
        pair_a        = 2'd2;
        pair_b        = 2'd3;
      end
      3'd2: begin
        pair_a = 2'd1;
        pair_b = 2'd0;
      end
      3'd3: begin
        pair_a = 2'd2;
        pair_b = 2'd0;
      end
      3'd4: begin
        pair_a = 2'd3;
        pair_b = 2'd0;
      end
      3'd5: begin
        pair_a = 2'd2;
        pair_b = 2'd1;
      end
      3'd6: begin
        pair_a = 2'd3;
        pair_b = 2'd1;
      end
      default: begin
        pair_a = 2'd3;
        pair_b = 2'd2;
      end
    endcase
  end

  logic signed [15:0] operand_a [4];
  logic signed [15:0] operand_b [4];

  always_comb begin
    if (step_diagonal) begin
      operand_a[0] = antenna_i[pair_a];
      operand_b[0] = antenna_i[pair_a];
      operand_a[1] = antenna_q[pair_a];
      operand_b[1] = antenna_q[pair_a];
      operand_a[2] = antenna_i[pair_b];
      operand_b[2] = antenna_i[pair_b];
      operand_a[3] = antenna_q[pair_b];
      operand_b[3] = antenna_q[pair_b];
    end else begin
      operand_a[0] = antenna_i[pair_a];
      operand_b[0] = antenna_i[pair_b];
      operand_a[1] = antenna_q[pair_a];
      operand_b[1] = antenna_q[pair_b];
      operand_a[2] = antenna_q[pair_a];
      operand_b[2] = antenna_i[pair_b];
      operand_a[3] = antenna_i[pair_a];
      operand_b[3] = antenna_q[pair_b];
    end
  end

  // --------------------------------------------------------------------------
  // Operand, product and sum stages
  // --------------------------------------------------------------------------

  // Each 16x16 product is taken as two registered 16x8 partial products
  // (upper byte signed, lower byte unsigned) and the pair sums keep the two
  // weights apart. The ring adds them with the byte shift. A 16x8 product
  // is built over two stages from four-bit slices of factor_b, because one
  // multiplier stage missed the clock by 150 ps after placement.
  logic               pipe_clk;
  logic               factor_valid;
  logic               factor_first;
  logic               factor_diagonal;
  logic signed [15:0] factor_a [4];
  logic signed [15:0] factor_b [4];
  logic               slice_valid;
  logic               slice_first;
  logic               slice_diagonal;
  logic signed [19:0] slice_product [4][4];
  logic               product_valid;
  logic               product_first;
  logic               product_diagonal;
  logic signed [23:0] product_upper [4];
  logic signed [23:0] product_lower [4];
  logic signed [24:0] sum_upper [2];
  logic signed [24:0] sum_lower [2];
  logic [4:0]         swap_delay;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (step_busy | factor_valid | slice_valid | product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Operands are registered so that the multiply stage holds nothing else.
  always_ff @(posedge pipe_clk) begin
    factor_a        <= operand_a;
    factor_b        <= operand_b;
    factor_first    <= residual_first;
    factor_diagonal <= step_diagonal;
  end

  // Slices 3 to 0 of factor_b, and only slice 3 is signed
  always_ff @(posedge pipe_clk) begin
    for (int m = 0; m < 4; m++) begin
      slice_product[m][3] <= 20'(signed'(factor_b[m][15:12]) * factor_a[m]);
      slice_product[m][2] <= 20'(signed'({1'b0, factor_b[m][11:8]}) * factor_a[m]);
      slice_product[m][1] <= 20'(signed'({1'b0, factor_b[m][7:4]}) * factor_a[m]);
      slice_product[m][0] <= 20'(signed'({1'b0, factor_b[m][3:0]}) * factor_a[m]);
    end
    slice_first    <= factor_first;
    slice_diagonal <= factor_diagonal;
  end

  always_ff @(posedge pipe_clk) begin
    for (int m = 0; m < 4; m++) begin
      product_upper[m] <= (24'(slice_product[m][3]) <<< 4) + 24'(slice_product[m][2]);
      product_lower[m] <= (24'(slice_product[m][1]) <<< 4) + 24'(slice_product[m][0]);
    end
    product_first    <= slice_first;
    product_diagonal <= slice_diagonal;
  end

  // The cross pair subtracts through an inverted operand and a carry into
  // an extra low bit, so that each sum stays a plain two-operand add.
  logic        product_negate;
  logic [24:0] subtrahend_upper;
  logic [24:0] subtrahend_lower;
  logic [25:0] difference_upper;
  logic [25:0] difference_lower;

  assign product_negate   = ~product_diagonal;
  assign subtrahend_upper = 25'(product_upper[3]) ^ {25{product_negate}};
  assign subtrahend_lower = 25'(product_lower[3]) ^ {25{product_negate}};
  assign difference_upper = {25'(product_upper[2]), 1'b1} + {subtrahend_upper, product_negate};
  assign difference_lower = {25'(product_lower[2]), 1'b1} + {subtrahend_lower, product_negate};

  always_ff @(posedge pipe_clk) begin
    sum_upper[0] <= 25'(product_upper[0]) + 25'(product_upper[1]);
    sum_lower[0] <= 25'(product_lower[0]) + 25'(product_lower[1]);
    sum_upper[1] <= difference_upper[25:1];
    sum_lower[1] <= difference_lower[25:1];
  end

  // The swap marker trails done_valid by the pipeline depth, so the ring
  // changes role only after the last residual has been added.
  always_ff @(posedge clk) begin
    if (reset) begin
      factor_valid  <= 1'b0;
      slice_valid   <= 1'b0;
      product_valid <= 1'b0;
      swap_delay    <= 5'd0;
    end else begin
      factor_valid  <= step_busy;
      slice_valid   <= factor_valid;
      product_valid <= slice_valid;
      swap_delay    <= {swap_delay[3:0], done_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator rings
  // --------------------------------------------------------------------------

  // One ring accumulates the open bundle while the other is scaled. Each
  // ring has its own adders and its own registered controls, which keeps
  // the ring select out of the update path.
  // A slot holds two values, each as a 20-bit low half, a 20-bit high half
  // and the 2-bit carry out of the low half. That carry is added into the
  // high half on the next pass of the slot, so no add spans 40 bits, and
  // the read-out adds any carry still pending.
  logic        active_ring;
  logic        scale_ring;
  logic [1:0]  ring_accumulate;
  logic [1:0]  ring_restart;
  logic [19:0] ring_low [2][2];
  logic [19:0] ring_high [2][2];
  logic [1:0]  ring_carry [2][2];
  logic        final_rotate;
  logic [1:0]  ring_clk;
  logic        next_ring;

  assign next_ring = active_ring ^ swap_delay[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_accumulate <= 2'b00;
      ring_restart    <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        ring_accumulate[r] <= product_valid & (next_ring == 1'(r));
        ring_restart[r]    <= product_valid & product_first & (next_ring == 1'(r));
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic        rotate;
    logic [19:0] slot_low [2][8];
    logic [19:0] slot_high [2][8];
    logic [1:0]  slot_carry [2][8];
    logic [19:0] update_low [2];
    logic [19:0] update_high [2];
    logic [1:0]  update_carry [2];

    assign rotate = final_rotate & (scale_ring == 1'(r));

    for (genvar v = 0; v < 2; v++) begin : g_value
      logic [39:0] upper;
      logic [39:0] lower;
      logic [19:0] base_low;
      logic [19:0] base_high;
      logic [1:0]  base_carry;
      logic [19:0] low_sum;
      logic [19:0] low_carry;
      logic [19:0] high_sum;
      logic [19:0] high_carry;
      logic [21:0] low_total;
      logic [20:0] high_total;

      assign upper      = {32'(sum_upper[v]), 8'd0};
      assign lower      = 40'(sum_lower[v]);
      assign base_low   = ring_restart[r] ? 20'd0 : slot_low[v][0];
      assign base_high  = ring_restart[r] ? 20'd0 : slot_high[v][0];
      assign base_carry = ring_restart[r] ? 2'd0 : slot_carry[v][0];

      // Carry-save step, then one add per half. The pending carry (0..2)
      // enters as bit 0 of the shifted carry word and as the carry in.
      assign low_sum    = base_low ^ upper[19:0] ^ lower[19:0];
      assign low_carry  = (base_low & upper[19:0]) | (base_low & lower[19:0]) | (upper[19:0] & lower[19:0]);
      assign high_sum   = base_high ^ upper[39:20] ^ lower[39:20];
      assign high_carry = (base_high & upper[39:20]) | (base_high & lower[39:20]) | (upper[39:20] & lower[39:20]);
      assign low_total  = 22'(low_sum) + {1'b0, low_carry, 1'b0};
      assign high_total = {high_sum, 1'b1} + {high_carry[18:0], |base_carry, base_carry[1]};

      assign {update_carry[v], update_low[v]} = low_total;
      assign update_high[v] = high_total[20:1];

      assign ring_low[r][v]   = slot_low[v][0];
      assign ring_high[r][v]  = slot_high[v][0];
      assign ring_carry[r][v] = slot_carry[v][0];
    end

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_accumulate[r] | rotate | reset),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[r])
    );

    always_ff @(posedge ring_clk[r]) begin
      for (int v = 0; v < 2; v++) begin
        for (int i = 0; i < 7; i++) begin
          slot_low[v][i]   <= slot_low[v][i+1];
          slot_high[v][i]  <= slot_high[v][i+1];
          slot_carry[v][i] <= slot_carry[v][i+1];
        end
        if (ring_accumulate[r]) begin
          slot_low[v][7]   <= update_low[v];
          slot_high[v][7]  <= update_high[v];
          slot_carry[v][7] <= update_carry[v];
        end else begin
          slot_low[v][7]   <= slot_low[v][0];
          slot_high[v][7]  <= slot_high[v][0];
          slot_carry[v][7] <= slot_carry[v][0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_ring <= 1'b0;
      scale_ring  <= 1'b1;
    end else if (swap_delay[4]) begin
      active_ring <= ~active_ring;
      scale_ring  <= active_ring;
    end
  end

  // --------------------------------------------------------------------------
  // Channel columns and bundle settings
  // --------------------------------------------------------------------------

  logic [223:0] channel_stage;
  logic         channel_clk;
  logic [7:0]   pending_count;
  logic         pending_bank;
  logic [7:0]   pending_bundle;
  logic         pending_two_layers;
  logic [15:0]  pending_loading;
  logic         pending_clk;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (chan_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  // The layer is picked by an if and not by a variable part-select base.
  // Yosys writes such a base as a 224-bit select of a 14-bit value, and a
  // simulation of that Verilog in Verilator reads it as zero.
  always_ff @(posedge channel_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (chan_layer == 1'(l)) begin
        for (int a = 0; a < 4; a++) begin
          channel_stage[112*l + 28*a +: 14]      <= chan_data[32*a +: 14];
          channel_stage[112*l + 28*a + 14 +: 14] <= chan_data[32*a+16 +: 14];
        end
      end
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (done_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_count      <= residual_count;
    pending_bank       <= done_bank;
    pending_bundle     <= done_bundle;
    pending_two_layers <= done_two_layers;
    pending_loading    <= done_loading;
  end

  // --------------------------------------------------------------------------
  // Scaling sequencer
  // --------------------------------------------------------------------------

  // The division needs only the count, so it starts with done_valid and
  // runs while the last residuals drain into the ring.
  typedef enum logic [1:0] {
    FINAL_IDLE,
    FINAL_DIVIDE,
    FINAL_WAIT,
    FINAL_MULTIPLY
  } final_state_t;

  final_state_t final_state;
  logic [3:0]   divide_step;
  logic [5:0]   pass;
  logic         pass_valid;
  logic         final_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_state <= FINAL_IDLE;
      divide_step <= 4'd0;
      pass        <= 6'd0;
    end else begin
      case (final_state)
        FINAL_IDLE: begin
          if (done_valid) begin
            final_state <= FINAL_DIVIDE;
            divide_step <= 4'd0;
          end
        end
        FINAL_DIVIDE: begin
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd10) begin
            final_state <= FINAL_WAIT;
          end
        end
        FINAL_WAIT: begin
          if (!cov_valid) begin
            final_state <= FINAL_MULTIPLY;
            pass        <= 6'd0;
          end
        end
        default: begin
          pass <= pass + 6'd1;
          if (pass == 6'd63) begin
            final_state <= FINAL_IDLE;
          end
        end
      endcase
    end
  end

  assign pass_valid   = (final_state == FINAL_MULTIPLY);
  assign final_rotate = pass_valid & (pass[2:0] == 3'd7);

  // --------------------------------------------------------------------------
  // Reciprocal of the residual count
  // --------------------------------------------------------------------------

  // Radix-4 division of 2^24 by the count. The two leading quotient digits
  // are zero for any count above 4, so the remainder starts at 4 and eleven
  // digits remain.
  logic [9:0]  remainder;
  logic [21:0] recip;
  logic        select_valid;
  logic        chunk_valid;
  logic        horner_valid;
  logic        resolve_valid;
  logic [11:0] remainder_shift;
  logic [11:0] trial [4];
  logic [1:0]  digit;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      ((final_state != FINAL_IDLE) | done_valid | select_valid | chunk_valid | horner_valid |
                  resolve_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  assign remainder_shift = {remainder, 2'b00};

  always_comb begin
    for (int d = 1; d < 4; d++) begin
      trial[d] = remainder_shift - 12'(d) * 12'(pending_count);
    end
    trial[0] = remainder_shift;
    if (!trial[3][11]) begin
      digit = 2'd3;
    end else if (!trial[2][11]) begin
      digit = 2'd2;
    end else if (!trial[1][11]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  always_ff @(posedge final_clk) begin
    if (final_state == FINAL_IDLE) begin
      remainder <= 10'd4;
      recip     <= 22'd0;
    end else if (final_state == FINAL_DIVIDE) begin
      remainder <= trial[digit][9:0];
      recip     <= {recip[19:0], digit};
    end
  end

  // --------------------------------------------------------------------------
  // Scaling datapath
  // --------------------------------------------------------------------------

  // Pass p multiplies 10-bit chunk 3 - p%4 of value p/4 by the reciprocal,
  // and the chunks are combined by Horner's rule.
  logic [19:0]        final_low;
  logic [19:0]        final_high;
  logic [1:0]         final_carry;
  logic [39:0]        final_value;
  logic [1:0]         chunk_index;
  logic signed [10:0] chunk;
  logic signed [10:0] select_chunk;
  logic               select_head;
  logic               select_tail;
  logic [3:0]         select_value;
  logic signed [21:0] chunk_lower;
  logic signed [22:0] chunk_upper;
  logic               chunk_head;
  logic               chunk_tail;
  logic [3:0]         chunk_value;

  always_comb begin
    final_low   = ring_low[scale_ring][pass[2]];
    final_high  = ring_high[scale_ring][pass[2]];
    final_carry = ring_carry[scale_ring][pass[2]];
  end

  assign final_value = {final_high + 20'(final_carry), final_low};
  assign chunk_index = 2'd3 - pass[1:0];

  always_comb begin
    case (chunk_index)
      2'd3:    chunk = 11'(signed'(final_value[39:30]));
      2'd2:    chunk = {1'b0, final_value[29:20]};
      2'd1:    chunk = {1'b0, final_value[19:10]};
      default: chunk = {1'b0, final_value[9:0]};
    endcase
  end

  // The reciprocal is split into two 11-bit halves, and each product is
  // registered before the Horner step.
  always_ff @(posedge final_clk) begin
    select_chunk <= chunk;
    select_head  <= (pass[1:0] == 2'd0);
    select_tail  <= (pass[1:0] == 2'd3);
    select_value <= pass[5:2];
    chunk_lower  <= select_chunk * signed'({1'b0, recip[10:0]});
    chunk_upper  <= select_chunk * signed'({1'b0, recip[21:11]});
    chunk_head   <= select_head;
    chunk_tail   <= select_tail;
    chunk_value  <= select_value;
  end

  // Horner's rule in carry-save form, so each step is two full-adder levels.
  // The first chunk of a value brings the rounding half (2^31 after three
  // 10-bit shifts) and, for a diagonal value, the loading in units of 2^32.
  // A diagonal product is never negative, so adding the loading before the
  // saturation gives min(C_aa + loading, 2^23 - 1) exactly.
  logic [61:0] horner_sum;
  logic [61:0] horner_carry;
  logic [61:0] horner_in [4];
  logic [61:0] partial_sum;
  logic [61:0] partial_carry;
  logic [3:0]  horner_value;

  always_comb begin
    if (chunk_head) begin
      horner_in[0] = (chunk_value < 4'd4) ? 62'({pending_loading, 2'b10}) : 62'd2;
      horner_in[1] = 62'd0;
    end else begin
      horner_in[0] = horner_sum << 10;
      horner_in[1] = horner_carry << 10;
    end
    horner_in[2] = 62'(chunk_upper) << 11;
    horner_in[3] = 62'(chunk_lower);
    partial_sum   = horner_in[0] ^ horner_in[1] ^ horner_in[2];
    partial_carry = ((horner_in[0] & horner_in[1]) | (horner_in[0] & horner_in[2]) |
                     (horner_in[1] & horner_in[2])) << 1;
  end

  always_ff @(posedge final_clk) begin
    horner_sum   <= partial_sum ^ partial_carry ^ horner_in[3];
    horner_carry <= ((partial_sum & partial_carry) | (partial_sum & horner_in[3]) |
                     (partial_carry & horner_in[3])) << 1;
    horner_value <= chunk_value;
  end

  // Round and saturate, with the two sum halves resolved in separate stages
  logic [29:0]        resolve_upper;
  logic               resolve_carry;
  logic signed [29:0] rounded;
  logic signed [23:0] scaled;
  logic               scaled_valid;
  logic [3:0]         resolve_value;
  logic [3:0]         scaled_value;
  logic [32:0]        lower_total;

  assign lower_total = 33'(horner_sum[31:0]) + 33'(horner_carry[31:0]);

  always_ff @(posedge final_clk) begin
    resolve_upper <= horner_sum[61:32] + horner_carry[61:32];
    resolve_carry <= lower_total[32];
    resolve_value <= horner_value;
  end

  assign rounded = signed'(resolve_upper + 30'(resolve_carry));

  always_ff @(posedge final_clk) begin
    if (rounded > 30'sd8388607) begin
      scaled <= 24'sd8388607;
    end else if (rounded < -30'sd8388608) begin
      scaled <= -24'sd8388608;
    end else begin
      scaled <= 24'(rounded);
    end
    scaled_value <= resolve_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid  <= 1'b0;
      chunk_valid   <= 1'b0;
      horner_valid  <= 1'b0;
      resolve_valid <= 1'b0;
      scaled_valid  <= 1'b0;
    end else begin
      select_valid  <= pass_valid;
      chunk_valid   <= select_valid;
      horner_valid  <= chunk_valid & chunk_tail;
      resolve_valid <= horner_valid;
      scaled_valid  <= resolve_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Hand-off register
  // --------------------------------------------------------------------------

  logic output_clk;
  logic output_last;

  assign output_last = scaled_valid & (scaled_value == 4'd15);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (scaled_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Value 0 enters first and ends at the bottom.
  always_ff @(posedge output_clk) begin
    cov_matrix <= {scaled, cov_matrix[383:24]};
    if (output_last) begin
      cov_channel    <= pending_two_layers ? channel_stage : {112'd0, channel_stage[111:0]};
      cov_bank       <= pending_bank;
      cov_bundle     <= pending_bundle;
      cov_two_layers <= pending_two_layers;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cov_valid <= 1'b0;
    end else if (output_last) begin
      cov_valid <= 1'b1;
    end else if (cov_ready) begin
      cov_valid <= 1'b0;
    end
  end

endmodule
