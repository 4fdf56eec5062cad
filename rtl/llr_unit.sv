// ----------------------------------------------------------------------------
// llr_unit.sv  Max-log LLRs, output FIFO and stream master
// ----------------------------------------------------------------------------

module llr_unit #(
  parameter int K = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         survivor_valid,
  input  logic         survivor_first,
  input  logic         survivor_alive,
  input  logic [19:0]  survivor_ped,
  input  logic [19:0]  survivor_symbols,

  input  logic         in_two_layers,
  input  logic [1:0]   in_modulation,
  input  logic [3:0]   in_llr_shift,
  input  logic         in_bank,
  input  logic [7:0]   in_bundle,

  input  logic         issue,
  output logic         issue_grant,

  output logic         llr_tvalid,
  output logic [127:0] llr_tdata,
  output logic         llr_tlast,
  output logic [15:0]  llr_tuser,
  input  logic         llr_tready,

  output logic         event_detected
);

  // Cycles from issue to the FIFO write: 2 to re_valid, 8 in whiten, 7 in
  // level 1, 10 + K in level 2, 11 + K in levels 3 and 4, and K + 6 here. The
  // FIFO holds every RE that can be in flight over that time, plus two.
  localparam int ISSUE_TO_FIFO = 2 + 8 + 7 + (10 + K) + 2 * (11 + K) + K + 6;
  localparam int IN_FLIGHT     = (ISSUE_TO_FIFO + K) / K;
  localparam int DEPTH         = IN_FLIGHT + 2;
  localparam int POINTER       = $clog2(DEPTH);

  localparam logic [20:0] NONE = 21'h100000;
  localparam logic [2:0]  LAST = 3'(K - 1);

  // --------------------------------------------------------------------------
  // Survivor bits
  // --------------------------------------------------------------------------

  // Gray-mapped PAM bits of one component, c_0 first
  function automatic logic [3:0] pam_bits(input logic signed [4:0] x, input logic [1:0] modulation);
    logic [4:0] u;
    logic [4:0] threshold;
    logic [3:0] bits;
    bits    = '0;
    bits[0] = x[4];
    u       = x[4] ? 5'(-x) : 5'(x);
    for (int k = 1; k < 4; k++) begin
      if (k <= int'(modulation)) begin
        threshold = 5'd1 << (int'(modulation) + 1 - k);
        bits[k]   = u > threshold;
        u         = (u > threshold) ? u - threshold : threshold - u;
      end
    end
    return bits;
  endfunction

  // Bits of the arriving survivor
  logic       arrive_in;
  logic [1:0] entry_modulation;
  logic [1:0] current_modulation;

  assign arrive_in          = survivor_valid && survivor_first;
  assign current_modulation = arrive_in ? in_modulation : entry_modulation;

  always_ff @(posedge clk) begin
    if (arrive_in)
      entry_modulation <= in_modulation;
  end

  // Field n = 8l + j holds bit j of layer l, where layer 0 is s0 (levels 3, 4)
  logic [15:0] bit_value;
  logic [3:0]  bits_x0_re;
  logic [3:0]  bits_x0_im;
  logic [3:0]  bits_x1_re;
  logic [3:0]  bits_x1_im;

  assign bits_x1_re = pam_bits(survivor_symbols[4:0],   current_modulation);
  assign bits_x1_im = pam_bits(survivor_symbols[9:5],   current_modulation);
  assign bits_x0_re = pam_bits(survivor_symbols[14:10], current_modulation);
  assign bits_x0_im = pam_bits(survivor_symbols[19:15], current_modulation);

  for (genvar k = 0; k < 4; k++) begin : g_bits
    assign bit_value[2*k]       = bits_x0_re[k];
    assign bit_value[2*k+1]     = bits_x0_im[k];
    assign bit_value[8 + 2*k]   = bits_x1_re[k];
    assign bit_value[8 + 2*k+1] = bits_x1_im[k];
  end

  // Input stage
  // The survivors are registered with their bits here, because the last
  // level's output select and the minima update do not fit in one cycle.
  logic        stage_clk;
  logic        stage_valid;
  logic        stage_first;
  logic        stage_alive;
  logic [19:0] stage_ped;
  logic [15:0] stage_bits;
  logic        stage_two_layers;
  logic [1:0]  stage_modulation;
  logic [3:0]  stage_llr_shift;
  logic        stage_bank;
  logic [7:0]  stage_bundle;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (survivor_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= survivor_valid;
  end

  always_ff @(posedge stage_clk) begin
    stage_first      <= survivor_first;
    stage_alive      <= survivor_alive;
    stage_ped        <= survivor_ped;
    stage_bits       <= bit_value;
    stage_two_layers <= in_two_layers;
    stage_modulation <= in_modulation;
    stage_llr_shift  <= in_llr_shift;
    stage_bank       <= in_bank;
    stage_bundle     <= in_bundle;
  end

  // Context of the RE in the minima
  logic       context_clk;
  logic       two_layers;
  logic [1:0] modulation;
  logic [3:0] llr_shift;
  logic       bank;
  logic [7:0] bundle;
  logic [2:0] survivor_count;
  logic       arrive;

  assign arrive = stage_valid && stage_first;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (arrive | reset),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    two_layers <= stage_two_layers;
    modulation <= stage_modulation;
    llr_shift  <= stage_llr_shift;
    bank       <= stage_bank;
    bundle     <= stage_bundle;
  end

  // --------------------------------------------------------------------------
  // Running minima
  // --------------------------------------------------------------------------

  // The least PED of the RE and its bits decide one side of every bit, so
  // only the least PED of the other side is kept per bit.
  logic        minimum_clk;
  logic [20:0] best;
  logic [15:0] best_bits;
  logic [20:0] other [16];
  logic        better;
  logic        last_survivor;
  logic        minima_done;

  clock_gate u_minimum_gate (
    .clk         (clk),
    .enable      (stage_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  assign better = stage_alive && ({1'b0, stage_ped} < best);

  always_ff @(posedge minimum_clk) begin
    if (stage_first) begin
      best      <= stage_alive ? {1'b0, stage_ped} : NONE;
      best_bits <= stage_bits;
    end else if (better) begin
      best      <= {1'b0, stage_ped};
      best_bits <= stage_bits;
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_field
    logic differs;

    assign differs = stage_bits[n] != best_bits[n];

    always_ff @(posedge minimum_clk) begin
      if (stage_first)
        other[n] <= NONE;
      else if (better && differs)
        other[n] <= best;
      else if (!better && stage_alive && differs && {1'b0, stage_ped} < other[n])
        other[n] <= {1'b0, stage_ped};
    end
  end

  assign last_survivor = stage_valid && (stage_first ? LAST == 3'd0 : survivor_count == LAST - 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      survivor_count <= '0;
      minima_done    <= 1'b0;
    end else begin
      if (stage_valid)
        survivor_count <= stage_first ? 3'd0 : survivor_count + 3'd1;
      minima_done <= last_survivor;
    end
  end

  // --------------------------------------------------------------------------
  // Result copy
  // --------------------------------------------------------------------------

  // The minima take the next RE at the edge that ends this cycle, so they are
  // copied along with the context.
  logic        result_clk;
  logic [20:0] result_best;
  logic [15:0] result_bits;
  logic [20:0] result_other [16];
  logic        result_two_layers;
  logic [1:0]  result_modulation;
  logic [3:0]  result_llr_shift;
  logic        result_bank;
  logic [7:0]  result_bundle;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (minima_done | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_best       <= best;
    result_bits       <= best_bits;
    result_other      <= other;
    result_two_layers <= two_layers;
    result_modulation <= modulation;
    result_llr_shift  <= llr_shift;
    result_bank       <= bank;
    result_bundle     <= bundle;
  end

  // --------------------------------------------------------------------------
  // LLRs
  // --------------------------------------------------------------------------

  // Four fields per cycle over four cycles, which REs at least K >= 4 apart
  // allow: d1 - d0 in the first stage, shift and saturation in the second.
  logic [4:0]  group;
  logic        lane_clk;
  logic        group_clk;
  logic [1:0]  number;
  logic [1:0]  lane_number;
  logic [71:0] early_fields;
  logic [23:0] group_fields;
  logic [95:0] llr_fields;

  always_ff @(posedge clk) begin
    if (reset)
      group <= '0;
    else
      group <= {group[3:0], minima_done};
  end

  assign number = {group[2] | group[3], group[1] | group[3]};

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((|group[3:0]) | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The second stage and the FIFO write run one cycle past the next result
  // copy when K = 4, so they take the context from their own copy.
  logic       lane_two_layers;
  logic [1:0] lane_modulation;
  logic       lane_shift_zero;
  logic [3:0] lane_shift_less;
  logic       lane_bank;
  logic [7:0] lane_bundle;

  always_ff @(posedge lane_clk) begin
    lane_number <= number;
    if (group[0]) begin
      lane_two_layers <= result_two_layers;
      lane_modulation <= result_modulation;
      lane_shift_zero <= result_llr_shift == 4'd0;
      lane_shift_less <= result_llr_shift - 4'd1;
      lane_bank       <= result_bank;
      lane_bundle     <= result_bundle;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]         field;
    logic [20:0]        other_ped;
    logic               bit_one;
    logic signed [20:0] difference;
    logic               seen_both;
    logic               seen_zero;
    logic [3:0]         lane_field;
    logic signed [21:0] scaled;
    logic               high;
    logic               low;
    logic [5:0]         rounded;
    logic signed [5:0]  value;
    logic               used;

    assign field     = {number, 2'(lane)};
    assign other_ped = result_other[field];
    assign bit_one   = result_bits[field];

    // The sign of d1 - d0 comes from the bit of the least PED
    always_ff @(posedge lane_clk) begin
      difference <= bit_one ? $signed(result_best) - $signed(other_ped) : $signed(other_ped) - $signed(result_best);
      seen_both  <= !result_best[20] && !other_ped[20];
      seen_zero  <= !result_best[20] && !bit_one;
    end

    assign lane_field = {lane_number, 2'(lane)};

    // rs(v, s) = (v + 2^(s-1)) >>> s is formed as ((v >>> (s-1)) + 1) >>> 1.
    // The clamp is decided on the shifted value, so the rounding add is only
    // seven bits wide and runs beside the compares.
    always_comb begin
      if (lane_shift_zero) begin
        scaled  = 22'(difference);
        high    = scaled > 22'sd31;
        low     = scaled < -22'sd31;
        rounded = 6'(scaled);
      end else begin
        scaled  = 22'(difference) >>> lane_shift_less;
        high    = scaled >= 22'sd63;
        low     = scaled <= -22'sd64;
        rounded = 6'((7'(scaled) + 7'd1) >> 1);
      end

      if (seen_both)
        value = high ? 6'sd31 : low ? -6'sd31 : rounded;
      else if (seen_zero)
        value = 6'sd31;
      else
        value = -6'sd31;
    end

    assign used = ({1'b0, lane_field[2:0]} < 4'(2 * (int'(lane_modulation) + 1))) && (!lane_field[3] || lane_two_layers);

    assign group_fields[6*lane +: 6] = used ? value : 6'd0;
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((|group[3:1]) | reset),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk)
    early_fields <= {group_fields, early_fields[71:24]};

  assign llr_fields = {group_fields, early_fields};

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  // The last of the DEPTH places is a head register that drives the stream
  // ports directly. A beat goes straight to it when the FIFO behind is empty,
  // so the register adds no cycle.
  localparam int ENTRIES = DEPTH - 1;

  logic [107:0]       fifo_entry [ENTRIES];
  logic [107:0]       fifo_input;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   fifo_count;
  logic [POINTER:0]   committed;
  logic               push;
  logic               pop;
  logic               head_free;
  logic               bypass;
  logic               fifo_push;
  logic               fifo_pop;
  logic               head_valid;
  logic               head_clk;
  logic [107:0]       head;

  assign push       = group[4];
  assign pop        = llr_tvalid && llr_tready;
  assign fifo_input = {lane_modulation, lane_two_layers, lane_bank, lane_bundle, llr_fields};
  assign head_free  = !head_valid || pop;
  assign bypass     = push && fifo_count == '0 && head_free;
  assign fifo_push  = push && !bypass;
  assign fifo_pop   = fifo_count != '0 && head_free;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [107:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((fifo_push && write_pointer == POINTER'(e)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= fifo_input;

    assign fifo_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (fifo_push)
        write_pointer <= (write_pointer == POINTER'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      if (fifo_pop)
        read_pointer <= (read_pointer == POINTER'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      fifo_count <= fifo_count + (POINTER+1)'(fifo_push) - (POINTER+1)'(fifo_pop);
    end
  end

  // Head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (bypass | fifo_pop | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head <= bypass ? fifo_input : fifo_entry[read_pointer];

  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else
      head_valid <= !head_free || bypass || fifo_pop;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A credit is taken at issue and returned when the beat leaves, so the FIFO
  // always has room for every RE between issue and the stream.
  always_ff @(posedge clk) begin
    if (reset)
      committed <= '0;
    else
      committed <= committed + (POINTER+1)'(issue) - (POINTER+1)'(pop);
  end

  assign issue_grant = !reset && committed < (POINTER+1)'(DEPTH);

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  logic [3:0] sequence_number;

  always_ff @(posedge clk) begin
    if (reset)
      sequence_number <= '0;
    else if (pop)
      sequence_number <= sequence_number + 4'd1;
  end

  assign llr_tvalid     = !reset && head_valid;
  assign llr_tdata      = {32'd0, head[95:0]};
  assign llr_tuser      = {sequence_number, head[107:96]};
  assign llr_tlast      = 1'b1;
  assign event_detected = pop;

endmodule
