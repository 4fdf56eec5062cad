// ----------------------------------------------------------------------------
// kbest_level.sv  K-best search level with sorted insertion
// ----------------------------------------------------------------------------

module kbest_level #(
  parameter int K     = 6,
  parameter int LEVEL = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        parent_valid,
  input  logic        parent_first,
  input  logic        parent_alive,
  input  logic [19:0] parent_ped,
  input  logic [19:0] parent_symbols,

  input  logic [63:0] in_ytilde,
  input  logic [15:0] in_r00,
  input  logic [15:0] in_r11,
  input  logic [31:0] in_r01,
  input  logic [19:0] in_inv_r00,
  input  logic [19:0] in_inv_r11,
  input  logic        in_two_layers,
  input  logic [1:0]  in_modulation,
  input  logic [3:0]  in_llr_shift,
  input  logic        in_bank,
  input  logic [7:0]  in_bundle,

  output logic        survivor_valid,
  output logic        survivor_first,
  output logic        survivor_alive,
  output logic [19:0] survivor_ped,
  output logic [19:0] survivor_symbols,

  output logic [63:0] out_ytilde,
  output logic [15:0] out_r00,
  output logic [15:0] out_r11,
  output logic [31:0] out_r01,
  output logic [19:0] out_inv_r00,
  output logic [19:0] out_inv_r11,
  output logic        out_two_layers,
  output logic [1:0]  out_modulation,
  output logic [3:0]  out_llr_shift,
  output logic        out_bank,
  output logic [7:0]  out_bundle
);

  // Level 2 shares one child list among all parents of an RE, which costs one
  // cycle for the PED addition ahead of the merge. Level 1 has the root as its
  // only live parent, so its survivors are the root's children in order and
  // it needs no merge.
  localparam bit          ROOT        = LEVEL == 1;
  localparam bit          SHARED      = LEVEL == 2;
  localparam logic [20:0] INVALID_KEY = 21'h100000;
  localparam logic [19:0] PED_MAX     = 20'hFFFFF;

  // The context of an RE is held from its first parent to its first survivor,
  // which is LATENCY cycles. REs are at least K cycles apart.
  localparam int         LATENCY   = ROOT ? 7 : SHARED ? 10 + K : 11 + K;
  localparam int SLOTS     = (LATENCY + K - 1) / K;
  localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  // Context fields that this level or a later one reads; the rest are dropped
  localparam logic [63:0] YTILDE_KEEP = (LEVEL == 1) ? 64'hFFFF_FFFF_FFFF_FFFF :
                                        (LEVEL == 2) ? 64'hFFFF_0000_FFFF_FFFF :
                                        (LEVEL == 3) ? 64'h0000_0000_FFFF_FFFF :
                                                       64'h0000_0000_FFFF_0000;
  localparam bit          LAYER1_KEEP = LEVEL <= 2;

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
  // Context slots
  // --------------------------------------------------------------------------

  logic [63:0] slot_ytilde     [SLOTS];
  logic [15:0] slot_r00        [SLOTS];
  logic [15:0] slot_r11        [SLOTS];
  logic [31:0] slot_r01        [SLOTS];
  logic [19:0] slot_inv_r00    [SLOTS];
  logic [19:0] slot_inv_r11    [SLOTS];
  logic        slot_two_layers [SLOTS];
  logic [1:0]  slot_modulation [SLOTS];
  logic [3:0]  slot_llr_shift  [SLOTS];
  logic        slot_bank       [SLOTS];
  logic [7:0]  slot_bundle     [SLOTS];

  logic [SLOT_BITS-1:0] write_slot;
  logic        arrive;

  assign arrive = parent_valid && parent_first;

  always_ff @(posedge clk) begin
    if (reset)
      write_slot <= '0;
    else if (arrive)
      write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [63:0] ytilde;
    logic [15:0] r00;
    logic [15:0] r11;
    logic [31:0] r01;
    logic [19:0] inv_r00;
    logic [19:0] inv_r11;
    logic        two_layers;
    logic [1:0]  modulation;
    logic [3:0]  llr_shift;
    logic        bank;
    logic [7:0]  bundle;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((arrive && write_slot == SLOT_BITS'(s)) | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      ytilde     <= in_ytilde & YTILDE_KEEP;
      r00        <= in_r00;
      r11        <= LAYER1_KEEP ? in_r11 : 16'd0;
      r01        <= in_r01;
      inv_r00    <= in_inv_r00;
      inv_r11    <= LAYER1_KEEP ? in_inv_r11 : 20'd0;
      two_layers <= in_two_layers;
      modulation <= in_modulation;
      llr_shift  <= in_llr_shift;
      bank       <= in_bank;
      bundle     <= in_bundle;
    end

    assign slot_ytilde[s]     = ytilde;
    assign slot_r00[s]        = r00;
    assign slot_r11[s]        = r11;
    assign slot_r01[s]        = r01;
    assign slot_inv_r00[s]    = inv_r00;
    assign slot_inv_r11[s]    = inv_r11;
    assign slot_two_layers[s] = two_layers;
    assign slot_modulation[s] = modulation;
    assign slot_llr_shift[s]  = llr_shift;
    assign slot_bank[s]       = bank;
    assign slot_bundle[s]     = bundle;
  end

  // --------------------------------------------------------------------------
  // Parent pipeline
  // --------------------------------------------------------------------------

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        front_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (parent_valid | valid_1 | valid_2 | valid_3 | reset),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= parent_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // Stage 1: parent number and context slot
  logic        first_1;
  logic [2:0]  index_1;
  logic [SLOT_BITS-1:0] slot_1;

  always_ff @(posedge front_clk) begin
    first_1   <= parent_first;
    index_1   <= parent_first ? 3'd0 : index_1 + 3'd1;
    slot_1    <= parent_first ? write_slot : slot_1;
  end

  // Level operands, picked from the context slot one stage ahead so that no
  // slot mux sits in front of a multiplier. The first parent of an RE reads
  // the context inputs because its slot is written at the same edge.
  localparam int B_FIELD = (LEVEL == 1) ? 32 : (LEVEL == 2) ? 48 : (LEVEL == 3) ? 0 : 16;

  logic signed [15:0] pick_b;
  logic signed [15:0] pick_r;
  logic [19:0]        pick_rr;
  logic [31:0]        pick_r01;
  logic [1:0]         pick_modulation;
  logic               pick_two_layers;

  always_comb begin
    if (arrive) begin
      pick_b          = in_ytilde[B_FIELD +: 16];
      pick_r          = (LEVEL <= 2) ? in_r11 : in_r00;
      pick_rr         = (LEVEL <= 2) ? in_inv_r11 : in_inv_r00;
      pick_r01        = in_r01;
      pick_modulation = in_modulation;
      pick_two_layers = in_two_layers;
    end else begin
      pick_b          = slot_ytilde[slot_1][B_FIELD +: 16];
      pick_r          = (LEVEL <= 2) ? slot_r11[slot_1] : slot_r00[slot_1];
      pick_rr         = (LEVEL <= 2) ? slot_inv_r11[slot_1] : slot_inv_r00[slot_1];
      pick_r01        = slot_r01[slot_1];
      pick_modulation = slot_modulation[slot_1];
      pick_two_layers = slot_two_layers[slot_1];
    end
  end

  logic signed [15:0] level_b_1;
  logic signed [15:0] level_r_1;
  logic [19:0]        level_rr_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        level_r01_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         level_modulation_1;
  logic               level_two_layers_1;

  always_ff @(posedge front_clk) begin
    level_b_1          <= pick_b;
    level_r_1          <= pick_r;
    level_rr_1         <= pick_rr;
    level_r01_1        <= pick_r01;
    level_modulation_1 <= pick_modulation;
    level_two_layers_1 <= pick_two_layers;
  end

  logic [SLOT_BITS-1:0] survivor_slot;

  if (ROOT) begin : g_root
    // The root is always live with PED 0 and no symbols
    /* verilator lint_off UNUSEDSIGNAL */
    logic        unused_parent;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [20:0] key;
    logic [4:0]  symbol;
    logic [SLOT_BITS-1:0] tag_slot;

    // Parent number i of the RE asks for child i of the root
    /* verilator lint_off PINCONNECTEMPTY */
    kbest_children #(
      .LANES     (1),
      .TAG_WIDTH (1 + SLOT_BITS)
    ) u_children (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .in_valid      (valid_1),
      .in_alive      (1'b1),
      .in_single     (!level_two_layers_1),
      .in_child      ({1'b0, index_1}),
      .in_b          (22'(level_b_1)),
      .in_r          (level_r_1),
      .in_rr         (level_rr_1),
      .in_modulation (level_modulation_1),
      .in_ped        (20'd0),
      .in_tag        ({first_1, slot_1}),
      .out_valid     (survivor_valid),
      .out_tag       ({survivor_first, tag_slot}),
      .out_key       (key),
      .out_x0        (),
      .out_up        (),
      .out_symbol    (symbol)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign survivor_slot    = tag_slot;
    assign survivor_alive   = !key[20];
    assign survivor_ped     = key[19:0];
    assign survivor_symbols = {15'd0, symbol};
    assign unused_parent    = ^{parent_alive, parent_ped, parent_symbols};
  end else begin : g_search
    logic        alive_1;
    logic [19:0] ped_1;
    logic [19:0] symbols_1;

    always_ff @(posedge front_clk) begin
      alive_1   <= parent_alive;
      ped_1     <= parent_ped;
      symbols_1 <= parent_symbols;
    end

    logic        first_3;
    logic        alive_3;
    logic [19:0] ped_3;
    logic [19:0] symbols_3;
    logic [2:0]  index_3;
    logic [1:0]  slot_3;
    logic signed [21:0] b_3;
    logic signed [15:0] level_r_3;
    logic [19:0]        level_rr_3;
    logic [1:0]         level_modulation_3;

    // Level 2 has no interference term, so its parents go straight to the children
    if (SHARED) begin : g_direct
      assign first_3   = first_1;
      assign alive_3   = alive_1;
      assign ped_3     = ped_1;
      assign symbols_3 = symbols_1;
      assign index_3   = index_1;
      assign slot_3    = slot_1;
      assign level_r_3          = level_r_1;
      assign level_rr_3         = level_rr_1;
      assign level_modulation_3 = level_modulation_1;
      assign b_3       = 22'(level_b_1);
    end else begin : g_front
      // Stage 2: interference terms of the layer-1 symbols
      logic        first_2;
      logic        alive_2;
      logic [19:0] ped_2;
      logic [19:0] symbols_2;
      logic [2:0]  index_2;
      logic [1:0]  slot_2;

      logic signed [18:0] term_a_low_2;
      logic signed [18:0] term_a_high_2;
      logic signed [18:0] term_b_low_2;
      logic signed [18:0] term_b_high_2;

      logic signed [15:0] level_b_2;
      logic signed [15:0] level_r_2;
      logic [19:0]        level_rr_2;
      logic [1:0]         level_modulation_2;

      always_ff @(posedge front_clk) begin
        first_2            <= first_1;
        alive_2            <= alive_1;
        ped_2              <= ped_1;
        symbols_2          <= symbols_1;
        index_2            <= index_1;
        slot_2             <= slot_1;
        level_b_2          <= level_b_1;
        level_r_2          <= level_r_1;
        level_rr_2         <= level_rr_1;
        level_modulation_2 <= level_modulation_1;
      end

      logic signed [15:0] r01_re;
      logic signed [15:0] r01_im;
      logic signed [4:0]  x1_re;
      logic signed [4:0]  x1_im;
      logic signed [15:0] factor_a;
      logic signed [15:0] factor_b;

      assign r01_re = level_r01_1[15:0];
      assign r01_im = level_r01_1[31:16];
      assign x1_re  = symbols_1[4:0];
      assign x1_im  = symbols_1[9:5];

      // Level 3 takes Re r01 x1I - Im r01 x1Q, level 4 Im r01 x1I + Re r01 x1Q
      assign factor_a = (LEVEL == 3) ? r01_re : r01_im;
      assign factor_b = (LEVEL == 3) ? r01_im : r01_re;

      // Each term is kept as two partial products, x1 split into its low two
      // bits and its signed high three bits, and summed in the next stage.
      always_ff @(posedge front_clk) begin
        term_a_low_2  <= factor_a * $signed({1'b0, x1_re[1:0]});
        term_a_high_2 <= factor_a * $signed(x1_re[4:2]);
        term_b_low_2  <= factor_b * $signed({1'b0, x1_im[1:0]});
        term_b_high_2 <= factor_b * $signed(x1_im[4:2]);
      end

      // Stage 3: level target b
      logic signed [15:0] observation;
      logic signed [21:0] target;

      assign observation = level_b_2;

      if (LEVEL == 3) begin : g_minus
        assign target = 22'(observation) - 22'(term_a_low_2) - (22'(term_a_high_2) <<< 2)
                                         + 22'(term_b_low_2) + (22'(term_b_high_2) <<< 2);
      end else begin : g_plus
        assign target = 22'(observation) - 22'(term_a_low_2) - (22'(term_a_high_2) <<< 2)
                                         - 22'(term_b_low_2) - (22'(term_b_high_2) <<< 2);
      end

      always_ff @(posedge front_clk) begin
        first_3   <= first_2;
        alive_3   <= alive_2;
        ped_3     <= ped_2;
        symbols_3 <= symbols_2;
        index_3   <= index_2;
        slot_3    <= slot_2;
        b_3       <= target;
        level_r_3          <= level_r_2;
        level_rr_3         <= level_rr_2;
        level_modulation_3 <= level_modulation_2;
      end
    end

    // --------------------------------------------------------------------------
    // Child lists
    // --------------------------------------------------------------------------

    logic signed [15:0] level_r;
    logic [19:0]        level_rr;
    logic               single;

    assign level_r  = level_r_3;
    assign level_rr = level_rr_3;
    assign single   = SHARED && !level_two_layers_1;

    // Fill side of the merge
    logic                  fill_valid;
    logic                  fill_first;
    logic [2:0]            fill_index;
    logic [1:0]            fill_slot;
    logic [19:0]           fill_symbols;
    logic                  fill_alive;
    logic [19:0]           fill_ped;
    logic [20:0]           fill_key0;
    logic [20:0]           fill_key1;
    logic [(K-2)*21-1:0]   fill_rest;
    logic [41:0]           fill_pair;
    logic signed [4:0]     fill_x0;
    logic                  fill_up;

    if (SHARED) begin : g_shared
      // b, r and rr are the same for every parent, so each parent carries two
      // of the common increments (children 2i and 2i+1) and its own PED is
      // added here and in the merge.
      localparam int TAG_WIDTH = 47;

      logic                 children_valid;
      logic [TAG_WIDTH-1:0] children_tag;
      logic [41:0]          children_key;
      logic signed [4:0]    children_x0;
      logic                 children_up;

      logic                 parent_alive_6;
      logic [19:0]          parent_ped_6;
      logic                 first_6;
      logic [2:0]           index_6;
      logic [1:0]           slot_6;
      logic [19:0]          symbols_6;
      logic [41:0]          first_pair;
      logic [20:0]          key0;
      logic [20:0]          key1;
      logic                 key_clk;
      logic                 key_valid;

      /* verilator lint_off PINCONNECTEMPTY */
      kbest_children #(
        .LANES     (2),
        .TAG_WIDTH (TAG_WIDTH)
      ) u_children (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .in_valid      (SHARED ? valid_1 : valid_3),
        .in_alive      (1'b1),
        .in_single     (single),
        .in_child      ({index_3, 1'b0}),
        .in_b          (b_3),
        .in_r          (level_r),
        .in_rr         (level_rr),
        .in_modulation (level_modulation_3),
        .in_ped        (20'd0),
        .in_tag        ({alive_3, ped_3, first_3, index_3, slot_3, symbols_3}),
        .out_valid     (children_valid),
        .out_tag       (children_tag),
        .out_key       (children_key),
        .out_x0        (children_x0),
        .out_up        (children_up),
        .out_symbol    ()
      );
      /* verilator lint_on PINCONNECTEMPTY */

      assign {parent_alive_6, parent_ped_6, first_6, index_6, slot_6, symbols_6} = children_tag;

      clock_gate u_key_gate (
        .clk         (clk),
        .enable      (children_valid | key_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      always_ff @(posedge key_clk) begin
        if (reset)
          key_valid <= 1'b0;
        else
          key_valid <= children_valid;
      end

      // Increments of children 0 and 1 come with parent 0 and are kept for the rest
      always_ff @(posedge key_clk)
        if (children_valid && index_6 == 3'd0)
          first_pair <= children_key;

      // Both sums run from registers and the pair is picked after them
      assign key0 = (index_6 == 3'd0) ? ped_key(parent_alive_6, parent_ped_6, children_key[20:0])
                                      : ped_key(parent_alive_6, parent_ped_6, first_pair[20:0]);
      assign key1 = (index_6 == 3'd0) ? ped_key(parent_alive_6, parent_ped_6, children_key[41:21])
                                      : ped_key(parent_alive_6, parent_ped_6, first_pair[41:21]);

      always_ff @(posedge key_clk) begin
        fill_first   <= first_6;
        fill_index   <= index_6;
        fill_slot    <= slot_6;
        fill_symbols <= symbols_6;
        fill_alive   <= parent_alive_6;
        fill_ped     <= parent_ped_6;
        fill_key0    <= key0;
        fill_key1    <= key1;
        fill_pair    <= children_key;
        fill_x0      <= children_x0;
        fill_up      <= children_up;
      end

      assign fill_valid = key_valid;
      assign fill_rest  = '0;
    end else begin : g_own
      localparam int TAG_WIDTH = 26;

      logic [TAG_WIDTH-1:0] children_tag;
      logic [K*21-1:0]      children_key;

      /* verilator lint_off PINCONNECTEMPTY */
      kbest_children #(
        .LANES     (K),
        .TAG_WIDTH (TAG_WIDTH)
      ) u_children (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .in_valid      (valid_3),
        .in_alive      (alive_3),
        .in_single     (single),
        .in_child      (4'd0),
        .in_b          (b_3),
        .in_r          (level_r),
        .in_rr         (level_rr),
        .in_modulation (level_modulation_3),
        .in_ped        (ped_3),
        .in_tag        ({first_3, index_3, slot_3, symbols_3}),
        .out_valid     (fill_valid),
        .out_tag       (children_tag),
        .out_key       (children_key),
        .out_x0        (fill_x0),
        .out_up        (fill_up),
        .out_symbol    ()
      );
      /* verilator lint_on PINCONNECTEMPTY */

      assign {fill_first, fill_index, fill_slot, fill_symbols} = children_tag;
      assign fill_key0  = children_key[20:0];
      assign fill_key1  = children_key[41:21];
      assign fill_rest  = children_key[K*21-1:42];
      assign fill_alive = 1'b1;
      assign fill_ped   = '0;
      assign fill_pair  = '0;
    end

    // --------------------------------------------------------------------------
    // Merge
    // --------------------------------------------------------------------------

    kbest_merge #(
      .K      (K),
      .LEVEL  (LEVEL),
      .SHARED (SHARED)
    ) u_merge (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .in_valid      (fill_valid),
      .in_first      (fill_first),
      .in_index      (fill_index),
      .in_slot       (fill_slot),
      .in_modulation (slot_modulation[fill_slot]),
      .in_symbols    (fill_symbols),
      .in_alive      (fill_alive),
      .in_ped        (fill_ped),
      .in_key0       (fill_key0),
      .in_key1       (fill_key1),
      .in_rest       (fill_rest),
      .in_pair       (fill_pair),
      .in_x0         (fill_x0),
      .in_up         (fill_up),
      .out_valid     (survivor_valid),
      .out_first     (survivor_first),
      .out_alive     (survivor_alive),
      .out_ped       (survivor_ped),
      .out_symbols   (survivor_symbols),
      .out_slot      (survivor_slot)
    );
  end

  // --------------------------------------------------------------------------
  // Context to the next level
  // --------------------------------------------------------------------------

  assign out_ytilde     = slot_ytilde[survivor_slot];
  assign out_r00        = slot_r00[survivor_slot];
  assign out_r11        = slot_r11[survivor_slot];
  assign out_r01        = slot_r01[survivor_slot];
  assign out_inv_r00    = slot_inv_r00[survivor_slot];
  assign out_inv_r11    = slot_inv_r11[survivor_slot];
  assign out_two_layers = slot_two_layers[survivor_slot];
  assign out_modulation = slot_modulation[survivor_slot];
  assign out_llr_shift  = slot_llr_shift[survivor_slot];
  assign out_bank       = slot_bank[survivor_slot];
  assign out_bundle     = slot_bundle[survivor_slot];

endmodule
