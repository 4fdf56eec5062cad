// ----------------------------------------------------------------------------
// cfg_regs.sv  AXI4-Lite register file, status and counters
// ----------------------------------------------------------------------------

module cfg_regs #(
  parameter int K = 6
) (
  input  logic        clk_cfg,
  input  logic        reset_cfg,
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        scan_en,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  output logic        cfg_enable,
  output logic [1:0]  cfg_carrier,
  output logic [15:0] cfg_loading,

  input  logic        event_spacing,
  input  logic        event_order,
  input  logic        event_few_residuals,
  input  logic        event_incomplete,
  input  logic        event_bad_channel,
  input  logic        event_no_bundle,
  input  logic        event_slot_reuse,
  input  logic        event_overflow,
  input  logic        event_head_drop,
  input  logic        event_bundle_written,
  input  logic        event_detected,
  input  logic        tap_active
);

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_LOADING       = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_DETECTED      = 12'h010;
  localparam logic [11:0] ADDR_DROPPED       = 12'h014;
  localparam logic [11:0] ADDR_BUNDLES       = 12'h018;
  localparam logic [11:0] ADDR_RULE_BREAKS   = 12'h01C;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h020;
  localparam logic [11:0] ADDR_ID            = 12'h024;
  localparam logic [31:0] ID_VALUE           = 32'h4653_0100 + 32'(K);

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        address_held;
  logic        data_held;
  logic [11:0] held_address;
  logic [15:0] held_data;

  logic        address_take;
  logic        data_take;
  logic        have_address;
  logic        have_data;
  logic        write_fire;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic [11:0] write_address;
  logic [15:0] write_data;

  // Handshake outputs are forced low while the domain is in reset
  assign cfg_awready = awready_q && !reset_cfg;
  assign cfg_wready  = wready_q && !reset_cfg;
  assign cfg_bvalid  = bvalid_q && !reset_cfg;
  assign cfg_bresp   = 2'b00;

  assign address_take      = cfg_awvalid && cfg_awready;
  assign data_take         = cfg_wvalid && cfg_wready;
  assign have_address      = address_held || address_take;
  assign have_data         = data_held || data_take;
  assign write_fire        = have_address && have_data;
  assign write_address     = address_held ? held_address : cfg_awaddr;
  assign write_data        = data_held ? held_data : cfg_wdata[15:0];
  assign address_held_next = have_address && !write_fire;
  assign data_held_next    = have_data && !write_fire;
  assign bvalid_next       = write_fire || (bvalid_q && !cfg_bready);

  // Readies come from flops, computed from the next state
  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      awready_q    <= 1'b1;
      wready_q     <= 1'b1;
      bvalid_q     <= 1'b0;
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      awready_q    <= !address_held_next && !bvalid_next;
      wready_q     <= !data_held_next && !bvalid_next;
      bvalid_q     <= bvalid_next;
      address_held <= address_held_next;
      data_held    <= data_held_next;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk_cfg),
    .enable      (address_take | data_take | reset_cfg),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // No register is wider than 16 bits, and write strobes are ignored
  always_ff @(posedge hold_clk) begin
    if (address_take)
      held_address <= cfg_awaddr;
    if (data_take)
      held_data <= cfg_wdata[15:0];
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [7:0] irq_enable;
  logic       counter_clear;
  logic       config_clk;

  clock_gate u_config_gate (
    .clk         (clk_cfg),
    .enable      (write_fire | reset_cfg),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // CARRIER is taken only while ENABLE still reads 0
  always_ff @(posedge config_clk) begin
    if (reset_cfg) begin
      cfg_enable  <= 1'b0;
      cfg_carrier <= 2'd0;
      cfg_loading <= 16'd0;
      irq_enable  <= 8'd0;
    end else begin
      if (write_address == ADDR_CTRL) begin
        cfg_enable <= write_data[0];
        if (!cfg_enable)
          cfg_carrier <= write_data[5:4];
      end
      if (write_address == ADDR_LOADING)
        cfg_loading <= write_data[15:0];
      if (write_address == ADDR_IRQ_ENABLE)
        irq_enable <= write_data[7:0];
    end
  end

  // A STATUS write flips status_toggle and leaves its mask behind, so the
  // core applies it in exactly one cycle. COUNTER_CLEAR stays a level that
  // the core sees in both cycles of its clk_cfg cycle.
  logic [7:0] status_mask;
  logic       status_toggle;

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      status_mask   <= 8'd0;
      status_toggle <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (write_fire && write_address == ADDR_STATUS) begin
        status_mask   <= write_data[7:0];
        status_toggle <= ~status_toggle;
      end
      counter_clear <= write_fire && write_address == ADDR_COUNTER_CLEAR && write_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status and counters (clk_core)
  // --------------------------------------------------------------------------

  logic [7:0]  status_events;
  logic [7:0]  sticky;
  logic [3:0]  rule_break_count;
  logic [1:0]  drop_count;
  logic [31:0] detected;
  logic [31:0] dropped;
  logic [31:0] bundles;
  logic [31:0] rule_breaks;

  assign status_events[0] = event_spacing;
  assign status_events[1] = event_order;
  assign status_events[2] = event_few_residuals;
  assign status_events[3] = event_incomplete;
  assign status_events[4] = event_bad_channel;
  assign status_events[5] = event_no_bundle || event_head_drop;
  assign status_events[6] = event_slot_reuse;
  assign status_events[7] = event_overflow;

  assign rule_break_count = 4'(event_spacing) + 4'(event_order) + 4'(event_few_residuals) + 4'(event_incomplete)
                          + 4'(event_bad_channel) + 4'(event_no_bundle) + 4'(event_head_drop) + 4'(event_slot_reuse);
  assign drop_count       = 2'(event_no_bundle) + 2'(event_overflow) + 2'(event_head_drop);

  // The toggle copy follows without a reset, so a core reset alone never
  // replays the last clear after its release.
  logic       status_toggle_seen;
  logic [7:0] status_clear;

  always_ff @(posedge clk_core)
    status_toggle_seen <= status_toggle;

  assign status_clear = (status_toggle != status_toggle_seen) ? status_mask : 8'd0;

  // A status event wins over a clear in the same cycle
  always_ff @(posedge clk_core) begin
    if (reset_core)
      sticky <= 8'd0;
    else
      sticky <= (sticky & ~status_clear) | status_events;
  end

  logic detected_clk;
  logic dropped_clk;
  logic bundles_clk;
  logic rule_breaks_clk;

  clock_gate u_detected_gate (
    .clk         (clk_core),
    .enable      (event_detected | counter_clear | reset_core),
    .test_enable (scan_en),
    .gated_clk   (detected_clk)
  );

  clock_gate u_dropped_gate (
    .clk         (clk_core),
    .enable      ((drop_count != 2'd0) | counter_clear | reset_core),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  clock_gate u_bundles_gate (
    .clk         (clk_core),
    .enable      (event_bundle_written | counter_clear | reset_core),
    .test_enable (scan_en),
    .gated_clk   (bundles_clk)
  );

  clock_gate u_rule_breaks_gate (
    .clk         (clk_core),
    .enable      ((rule_break_count != 4'd0) | counter_clear | reset_core),
    .test_enable (scan_en),
    .gated_clk   (rule_breaks_clk)
  );

  // A clear wins over the events of its two core cycles
  always_ff @(posedge detected_clk) begin
    if (reset_core || counter_clear)
      detected <= 32'd0;
    else
      detected <= detected + 32'd1;
  end

  always_ff @(posedge dropped_clk) begin
    if (reset_core || counter_clear)
      dropped <= 32'd0;
    else
      dropped <= dropped + 32'(drop_count);
  end

  always_ff @(posedge bundles_clk) begin
    if (reset_core || counter_clear)
      bundles <= 32'd0;
    else
      bundles <= bundles + 32'd1;
  end

  always_ff @(posedge rule_breaks_clk) begin
    if (reset_core || counter_clear)
      rule_breaks <= 32'd0;
    else
      rule_breaks <= rule_breaks + 32'(rule_break_count);
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic        read_take;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_clk;

  assign cfg_arready = arready_q && !reset_cfg;
  assign cfg_rvalid  = rvalid_q && !reset_cfg;
  assign cfg_rresp   = 2'b00;

  assign read_take   = cfg_arvalid && cfg_arready;
  assign rvalid_next = read_take || (rvalid_q && !cfg_rready);

  always_comb begin
    case (cfg_araddr)
      ADDR_CTRL:        read_value = {26'd0, cfg_carrier, 3'd0, cfg_enable};
      ADDR_LOADING:     read_value = {16'd0, cfg_loading};
      ADDR_IRQ_ENABLE:  read_value = {24'd0, irq_enable};
      ADDR_STATUS:      read_value = {23'd0, tap_active, sticky};
      ADDR_DETECTED:    read_value = detected;
      ADDR_DROPPED:     read_value = dropped;
      ADDR_BUNDLES:     read_value = bundles;
      ADDR_RULE_BREAKS: read_value = rule_breaks;
      ADDR_ID:          read_value = ID_VALUE;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= !rvalid_next;
      rvalid_q  <= rvalid_next;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk_cfg),
    .enable      (read_take | reset_cfg),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The read samples the registers before a write that lands on the same edge
  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_value;
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg)
      cfg_irq <= 1'b0;
    else
      cfg_irq <= |(sticky & irq_enable);
  end

endmodule
