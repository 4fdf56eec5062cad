// ----------------------------------------------------------------------------
// kbest_merge.sv  Fill-and-drain sorted lists of one search level
// ----------------------------------------------------------------------------

module kbest_merge #(
  parameter int K      = 6,
  parameter int LEVEL  = 1,
  parameter bit SHARED = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic [2:0]        in_index,
  input  logic [1:0]        in_slot,
  input  logic [1:0]        in_modulation,
  input  logic [19:0]       in_symbols,
  input  logic [20:0]       in_key0,
  input  logic [20:0]       in_key1,
  // Rest of the own child keys, or parent PED and two shared increments
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [(K-2)*21-1:0] in_rest,
  input  logic              in_alive,
  input  logic [19:0]       in_ped,
  input  logic [41:0]       in_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [4:0] in_x0,
  input  logic              in_up,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_alive,
  output logic [19:0]       out_ped,
  output logic [19:0]       out_symbols,
  output logic [1:0]        out_slot
);

  localparam logic [20:0] INVALID_KEY = 21'h100000;
  localparam logic [19:0] PED_MAX     = 20'hFFFFF;
  localparam int          SHIFT       = 5 * (LEVEL - 1);
  localparam logic [19:0] KEEP        = 20'((64'd1 << SHIFT) - 64'd1);
  localparam logic [2:0]  LAST        = 3'(K - 1);
  localparam int          ROW_BITS    = $clog2(K);

  // --------------------------------------------------------------------------
  // Child order
  // --------------------------------------------------------------------------

  // Same order as kbest_children, split in two: the distances to the range ends depend on
  // the parent only and are registered ahead of the step that uses them.
  function automatic logic [17:0] child_span(
    input logic signed [4:0] x0,
    input logic              up,
    input logic [1:0]        modulation
  );
    logic signed [5:0] half;
    logic signed [5:0] grid;
    logic signed [5:0] above;
    logic signed [5:0] below;
    logic signed [5:0] ahead;
    logic signed [5:0] behind;
    logic signed [5:0] nearest;
    half    = 6'sd1 <<< modulation;
    grid    = 6'(x0 >>> 1);
    above   = half - 6'sd1 - grid;
    below   = grid + half;
    ahead   = up ? above : below;
    behind  = up ? below : above;
    nearest = (ahead < behind) ? ahead : behind;
    return {ahead, behind, nearest};
  endfunction

  function automatic logic signed [4:0] span_symbol(
    input logic signed [4:0] x0,
    input logic              up,
    input logic [17:0]       span,
    input logic [3:0]        k
  );
    logic signed [5:0] ahead;
    logic signed [5:0] behind;
    logic signed [5:0] nearest;
    logic signed [5:0] number;
    logic signed [5:0] offset;
    logic signed [4:0] x;
    {ahead, behind, nearest} = span;
    number = 6'(k);
    if (number <= 2 * nearest)
      offset = number[0] ? (number + 6'sd1) >>> 1 : -(number >>> 1);
    else if (ahead < behind)
      offset = -(number - ahead);
    else
      offset = number - behind;
    x = up ? x0 + 5'(2 * offset) : x0 - 5'(2 * offset);
    return x;
  endfunction

  // Key of a child from its parent and the shared increment
  function automatic logic [20:0] ped_key(input logic alive, input logic [19:0] ped, input logic [20:0] increment);
    logic [20:0] sum;
    sum = 21'(ped) + 21'(increment[19:0]);
    if (!alive || increment[20])
      return INVALID_KEY;
    else if (sum[20])
      return {1'b0, PED_MAX};
    else
      return sum;
  endfunction

  // --------------------------------------------------------------------------
  // List control
  // --------------------------------------------------------------------------

  logic       fill_list;
  logic       target;
  logic [1:0] fill;
  logic [1:0] draining;
  logic [2:0] drain_step [2];

  assign target = in_first ? !fill_list : fill_list;

  for (genvar list = 0; list < 2; list++) begin : g_control
    assign fill[list] = in_valid && (target == 1'(list));

    always_ff @(posedge clk) begin
      if (reset) begin
        draining[list]   <= 1'b0;
        drain_step[list] <= '0;
      end else if (fill[list] && in_index == LAST) begin
        draining[list]   <= 1'b1;
        drain_step[list] <= '0;
      end else if (draining[list]) begin
        draining[list]   <= drain_step[list] != LAST;
        drain_step[list] <= drain_step[list] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      fill_list <= 1'b1;
    else if (in_valid && in_first)
      fill_list <= !fill_list;
  end

  // --------------------------------------------------------------------------
  // Lists and child tables
  // --------------------------------------------------------------------------

  logic [20:0]       head_key        [2];
  logic [2:0]        head_child      [2];
  logic signed [4:0] head_x0         [2];
  logic              head_up         [2];
  logic [19:0]       head_symbols    [2];
  logic [1:0]        list_slot       [2];
  logic [1:0]        list_modulation [2];

  for (genvar list = 0; list < 2; list++) begin : g_list
    logic              list_clk;
    logic              table_clk;

    // Entry: key of its child, key of the next child of the same parent,
    // parent number and child number
    logic [20:0]       entry_key    [K];
    logic [20:0]       entry_next   [K];
    logic [2:0]        entry_parent [K];
    logic [2:0]        entry_child  [K];

    // Rows shift in at every fill, so parent j sits in row K-1-j once the list is full
    logic [19:0]       row_symbols  [K];
    logic [1:0]        slot;
    logic [1:0]        modulation;

    logic [ROW_BITS-1:0] head_row;
    logic [3:0]        lookup_child;
    logic [20:0]       lookup;

    logic [20:0]       new_key;
    logic [20:0]       new_next;
    logic [2:0]        new_parent;
    logic [2:0]        new_child;

    logic [20:0]       held_key    [K];
    logic [20:0]       held_next   [K];
    logic [2:0]        held_parent [K];
    logic [2:0]        held_child  [K];
    logic [K-1:0]      precedes;

    clock_gate u_list_gate (
      .clk         (clk),
      .enable      (fill[list] | draining[list] | reset),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    clock_gate u_table_gate (
      .clk         (clk),
      .enable      (fill[list] | reset),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    // Head and its parent's row
    assign head_row              = ROW_BITS'(LAST - entry_parent[0]);
    assign head_key[list]        = entry_key[0];
    assign head_child[list]      = entry_child[0];
    assign head_symbols[list]    = row_symbols[head_row];
    assign list_slot[list]       = slot;
    assign list_modulation[list] = modulation;

    // Key of the child after the next one, for the entry that replaces the head
    assign lookup_child = 4'(entry_child[0]) + 4'd2;

    // Keys of children 2 and up, one row per parent
    logic [20:0]       row_key [K][K-2];

    always_comb begin
      lookup = INVALID_KEY;
      for (int c = 2; c < K; c++)
        if (lookup_child == 4'(c))
          lookup = row_key[head_row][c-2];
    end

    if (SHARED) begin : g_shared
      logic [20:0]       increment [K-2];
      logic              row_alive [K];
      logic [19:0]       row_ped   [K];
      logic signed [4:0] x0;
      logic              up;

      // Fill i brings the increments of children 2i and 2i+1. The keys are
      // added here rather than in the lookup, to keep the adder out of the
      // insertion loop: the new row takes the increments that have arrived
      // and the older rows add the two that arrive now.
      always_ff @(posedge table_clk) begin
        for (int c = 2; c < K; c++) begin
          if (in_index == 3'(c / 2))
            increment[c-2] <= in_pair[21*(c%2) +: 21];
          row_key[0][c-2] <= ped_key(in_alive, in_ped, (in_index == 3'(c / 2)) ? in_pair[21*(c%2) +: 21] : increment[c-2]);
          for (int r = 1; r < K; r++)
            row_key[r][c-2] <= (in_index == 3'(c / 2)) ? ped_key(row_alive[r-1], row_ped[r-1], in_pair[21*(c%2) +: 21]) : row_key[r-1][c-2];
        end
        row_alive[0] <= in_alive;
        row_ped[0]   <= in_ped;
        for (int r = 1; r < K; r++) begin
          row_alive[r] <= row_alive[r-1];
          row_ped[r]   <= row_ped[r-1];
        end
        if (in_index == 3'd0) begin
          x0 <= in_x0;
          up <= in_up;
        end
      end

      assign head_x0[list] = x0;
      assign head_up[list] = up;
    end else begin : g_own
      logic signed [4:0] row_x0  [K];
      logic              row_up  [K];

      always_ff @(posedge table_clk) begin
        for (int c = 2; c < K; c++)
          row_key[0][c-2] <= in_rest[21*(c-2) +: 21];
        row_x0[0] <= in_x0;
        row_up[0] <= in_up;
        for (int r = 1; r < K; r++) begin
          for (int c = 2; c < K; c++)
            row_key[r][c-2] <= row_key[r-1][c-2];
          row_x0[r] <= row_x0[r-1];
          row_up[r] <= row_up[r-1];
        end
      end

      assign head_x0[list] = row_x0[head_row];
      assign head_up[list] = row_up[head_row];
    end

    // New entry
    always_comb begin
      if (!draining[list]) begin
        new_key    = in_key0;
        new_next   = in_key1;
        new_parent = in_index;
        new_child  = 3'd0;
      end else if (entry_key[0][20]) begin
        new_key    = INVALID_KEY;
        new_next   = INVALID_KEY;
        new_parent = entry_parent[0];
        new_child  = entry_child[0];
      end else begin
        new_key    = entry_next[0];
        new_next   = lookup;
        new_parent = entry_parent[0];
        new_child  = entry_child[0] + 3'd1;
      end
    end

    // Held entries: all but the head while draining, the filled ones while filling
    for (genvar m = 0; m < K; m++) begin : g_held
      if (m < K - 1) begin : g_inner
        assign held_key[m]    = draining[list] ? entry_key[m+1]    : entry_key[m];
        assign held_next[m]   = draining[list] ? entry_next[m+1]   : entry_next[m];
        assign held_parent[m] = draining[list] ? entry_parent[m+1] : entry_parent[m];
        assign held_child[m]  = draining[list] ? entry_child[m+1]  : entry_child[m];
      end else begin : g_end
        assign held_key[m]    = entry_key[m];
        assign held_next[m]   = entry_next[m];
        assign held_parent[m] = entry_parent[m];
        assign held_child[m]  = entry_child[m];
      end
    end

    // Both compares run side by side and draining only picks the result, so
    // the key muxes stay out of the insertion loop. An invalid head inserts
    // INVALID_KEY, which every held key precedes.
    logic head_invalid;

    assign head_invalid = entry_key[0][20];

    for (genvar m = 0; m < K; m++) begin : g_compare
      logic fill_precedes;
      logic drain_precedes;

      if (m < K - 1) begin : g_inner
        assign fill_precedes  = (3'(m) < in_index) && (entry_key[m] <= in_key0);
        assign drain_precedes = head_invalid || (entry_key[m+1] <= entry_next[0]);
      end else begin : g_end
        assign fill_precedes  = 1'b0;
        assign drain_precedes = 1'b0;
      end

      assign precedes[m] = draining[list] ? drain_precedes : fill_precedes;
    end

    // Sorted insertion: the new entry goes after every held entry with key <= its own
    always_ff @(posedge list_clk) begin
      if (precedes[0]) begin
        entry_key[0]    <= held_key[0];
        entry_next[0]   <= held_next[0];
        entry_parent[0] <= held_parent[0];
        entry_child[0]  <= held_child[0];
      end else begin
        entry_key[0]    <= new_key;
        entry_next[0]   <= new_next;
        entry_parent[0] <= new_parent;
        entry_child[0]  <= new_child;
      end
    end

    for (genvar m = 1; m < K; m++) begin : g_insert
      always_ff @(posedge list_clk) begin
        if (precedes[m]) begin
          entry_key[m]    <= held_key[m];
          entry_next[m]   <= held_next[m];
          entry_parent[m] <= held_parent[m];
          entry_child[m]  <= held_child[m];
        end else if (precedes[m-1]) begin
          entry_key[m]    <= new_key;
          entry_next[m]   <= new_next;
          entry_parent[m] <= new_parent;
          entry_child[m]  <= new_child;
        end else begin
          entry_key[m]    <= held_key[m-1];
          entry_next[m]   <= held_next[m-1];
          entry_parent[m] <= held_parent[m-1];
          entry_child[m]  <= held_child[m-1];
        end
      end
    end

    // Parent rows
    always_ff @(posedge table_clk) begin
      row_symbols[0] <= in_symbols & KEEP;
      for (int r = 1; r < K; r++)
        row_symbols[r] <= row_symbols[r-1];
      if (in_index == 3'd0) begin
        slot       <= in_slot;
        modulation <= in_modulation;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Survivor output
  // --------------------------------------------------------------------------

  // The head is registered first and its symbol is formed in the next cycle,
  // to keep the list mux and the child order out of one stage.
  logic              pop_list;
  logic              popping;
  logic              pop_valid;
  logic              pop_first;
  logic              pop_alive;
  logic [19:0]       pop_ped;
  logic [19:0]       pop_symbols;
  logic signed [4:0] pop_x0;
  logic              pop_up;
  logic [17:0]       pop_span;
  logic [2:0]        pop_child;
  logic [1:0]        pop_slot;
  logic signed [4:0] pop_symbol;

  assign pop_list = draining[1];
  assign popping  = draining[0] | draining[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pop_valid <= popping;
      out_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (popping) begin
      pop_first      <= drain_step[pop_list] == 3'd0;
      pop_alive      <= !head_key[pop_list][20];
      pop_ped        <= head_key[pop_list][19:0];
      pop_symbols    <= head_symbols[pop_list];
      pop_x0         <= head_x0[pop_list];
      pop_up         <= head_up[pop_list];
      pop_span       <= child_span(head_x0[pop_list], head_up[pop_list], list_modulation[pop_list]);
      pop_child      <= head_child[pop_list];
      pop_slot       <= list_slot[pop_list];
    end
  end

  assign pop_symbol = span_symbol(pop_x0, pop_up, pop_span, 4'(pop_child));

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      out_first   <= pop_first;
      out_alive   <= pop_alive;
      out_ped     <= pop_ped;
      out_symbols <= pop_symbols | (20'($unsigned(pop_symbol)) << SHIFT);
      out_slot    <= pop_slot;
    end
  end

endmodule
