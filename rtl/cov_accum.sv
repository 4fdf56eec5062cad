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

  logic               pipe_clk;
  logic               factor_valid;
  logic               factor_first;
  logic               factor_diagonal;
  logic signed [15:0] factor_a [4];
  logic signed [15:0] factor_b [4];
  logic               product_valid;
  logic               product_first;
  logic               product_diagonal;
  logic signed [31:0] product [4];
  logic               sum_valid;
  logic               sum_first;
  logic signed [39:0] sum_low;
  logic signed [39:0] sum_high;
  logic [3:0]         swap_delay;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (step_busy | factor_valid | product_valid | reset),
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

  always_ff @(posedge pipe_clk) begin
    for (int m = 0; m < 4; m++) begin
      product[m] <= factor_a[m] * factor_b[m];
    end
    product_first    <= factor_first;
    product_diagonal <= factor_diagonal;
  end

  always_ff @(posedge pipe_clk) begin
    sum_low   <= 40'(product[0]) + 40'(product[1]);
    sum_first <= product_first;
    if (product_diagonal) begin
      sum_high <= 40'(product[2]) + 40'(product[3]);
    end else begin
      sum_high <= 40'(product[2]) - 40'(product[3]);
    end
  end

  // The swap marker trails done_valid by the pipeline depth, so the ring
  // changes role only after the last residual has been added.
  always_ff @(posedge clk) begin
    if (reset) begin
      factor_valid  <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      swap_delay    <= 4'd0;
    end else begin
      factor_valid  <= step_busy;
      product_valid <= factor_valid;
      sum_valid     <= product_valid;
      swap_delay    <= {swap_delay[2:0], done_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator rings
  // --------------------------------------------------------------------------

  // One ring accumulates the open bundle while the other is scaled. Each
  // ring has its own adder to keep the ring select out of the update path.
  logic        active_ring;
  logic [79:0] ring_heads [2];
  logic        final_rotate;
  logic [1:0]  ring_clk;

  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic        accumulate;
    logic        rotate;
    logic [79:0] slots [8];
    logic [79:0] ring_update;

    always_comb begin
      if (sum_first) begin
        ring_update = {sum_high, sum_low};
      end else begin
        ring_update = {slots[0][79:40] + sum_high, slots[0][39:0] + sum_low};
      end
    end

    assign accumulate = sum_valid & (active_ring == 1'(r));
    assign rotate     = final_rotate & (active_ring != 1'(r));

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (accumulate | rotate | reset),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[r])
    );

    always_ff @(posedge ring_clk[r]) begin
      for (int i = 0; i < 7; i++) begin
        slots[i] <= slots[i+1];
      end
      if (accumulate) begin
        slots[7] <= ring_update;
      end else begin
        slots[7] <= slots[0];
      end
    end

    assign ring_heads[r] = slots[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_ring <= 1'b0;
    end else if (swap_delay[3]) begin
      active_ring <= ~active_ring;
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
          if (swap_delay[3]) begin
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
  logic [11:0] remainder_shift;
  logic [11:0] trial [4];
  logic [1:0]  digit;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      ((final_state != FINAL_IDLE) | swap_delay[3] | select_valid | chunk_valid | horner_valid | reset),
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
  logic [79:0]        final_head;
  logic [39:0]        final_value;
  logic [1:0]         chunk_index;
  logic signed [10:0] chunk;
  logic signed [10:0] select_chunk;
  logic               select_head;
  logic               select_tail;
  logic [3:0]         select_value;
  logic signed [32:0] chunk_product;
  logic               chunk_head;
  logic               chunk_tail;
  logic [3:0]         chunk_value;
  logic signed [61:0] horner;
  logic [3:0]         horner_value;
  logic signed [23:0] scaled;
  logic               scaled_valid;
  logic [3:0]         scaled_value;
  logic [23:0]        value_in;

  assign final_head  = ring_heads[~active_ring];
  assign final_value = pass[2] ? final_head[79:40] : final_head[39:0];
  assign chunk_index = 2'd3 - pass[1:0];

  always_comb begin
    case (chunk_index)
      2'd3:    chunk = 11'(signed'(final_value[39:30]));
      2'd2:    chunk = {1'b0, final_value[29:20]};
      2'd1:    chunk = {1'b0, final_value[19:10]};
      default: chunk = {1'b0, final_value[9:0]};
    endcase
  end

  // The selected chunk is registered so that the multiply stage holds only
  // the multiply.
  always_ff @(posedge final_clk) begin
    select_chunk  <= chunk;
    select_head   <= (pass[1:0] == 2'd0);
    select_tail   <= (pass[1:0] == 2'd3);
    select_value  <= pass[5:2];
    chunk_product <= select_chunk * signed'(recip);
    chunk_head    <= select_head;
    chunk_tail    <= select_tail;
    chunk_value   <= select_value;
  end

  always_ff @(posedge final_clk) begin
    if (chunk_head) begin
      horner <= 62'(chunk_product);
    end else begin
      horner <= (horner <<< 10) + 62'(chunk_product);
    end
    horner_value <= chunk_value;
  end

  // Round, saturate and load
  logic signed [29:0] rounded;

  assign rounded = 30'((horner + 62'sd2147483648) >>> 32);

  always_ff @(posedge final_clk) begin
    if (rounded > 30'sd8388607) begin
      scaled <= 24'sd8388607;
    end else if (rounded < -30'sd8388608) begin
      scaled <= -24'sd8388608;
    end else begin
      scaled <= 24'(rounded);
    end
    scaled_value <= horner_value;
  end

  logic [24:0] loaded;

  assign loaded = 25'(scaled) + 25'(pending_loading);

  always_comb begin
    value_in = scaled;
    if (scaled_value < 4'd4) begin
      if (loaded > 25'd8388607) begin
        value_in = 24'd8388607;
      end else begin
        value_in = loaded[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      chunk_valid  <= 1'b0;
      horner_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      select_valid <= pass_valid;
      chunk_valid  <= select_valid;
      horner_valid <= chunk_valid & chunk_tail;
      scaled_valid <= horner_valid;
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
    cov_matrix <= {value_in, cov_matrix[383:24]};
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
