// ----------------------------------------------------------------------------
// cfg_regs_tb.sv  Clear-against-event collisions of the register file
// ----------------------------------------------------------------------------

module cfg_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map and constants
  // ==========================================================================

  localparam int K = 4;

  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_DETECTED      = 12'h010;
  localparam logic [11:0] ADDR_DROPPED       = 12'h014;
  localparam logic [11:0] ADDR_BUNDLES       = 12'h018;
  localparam logic [11:0] ADDR_RULE_BREAKS   = 12'h01C;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h020;
  localparam logic [11:0] ADDR_ID            = 12'h024;
  localparam logic [11:0] ADDR_UNUSED        = 12'hFFC;

  localparam int SOURCES          = 11;
  localparam int SOURCE_OVERFLOW  = 7;
  localparam int SOURCE_HEAD_DROP = 8;
  localparam int SOURCE_BUNDLE    = 9;
  localparam int SOURCE_DETECTED  = 10;

  localparam real PERIOD_NS      = 1.0;
  localparam real SKEW_NS        = 0.25;
  localparam real WATCHDOG_NS    = 200000.0;
  localparam int  SWEEP_BEFORE   = 4;
  localparam int  SWEEP_AFTER    = 4;
  localparam int  SWEEP_MIN      = 8;
  localparam int  LEAD_EDGES     = 12;

  // ==========================================================================
  // Event sources and what each one sets
  // ==========================================================================

  // STATUS bit of each source (-1: none) and the counters it adds to
  string      source_name[SOURCES] = '{"spacing", "order", "few_residuals", "incomplete", "bad_channel",
                                       "no_bundle", "slot_reuse", "overflow", "head_drop",
                                       "bundle_written", "detected"};
  int         source_bit[SOURCES]  = '{0, 1, 2, 3, 4, 5, 6, 7, 5, -1, -1};
  logic [3:0] source_counts[SOURCES];

  // Counter order in source_counts
  localparam int COUNT_DETECTED    = 0;
  localparam int COUNT_DROPPED     = 1;
  localparam int COUNT_BUNDLES     = 2;
  localparam int COUNT_RULE_BREAKS = 3;

  logic [11:0] counter_address[4] = '{ADDR_DETECTED, ADDR_DROPPED, ADDR_BUNDLES, ADDR_RULE_BREAKS};
  string       counter_name[4]    = '{"DETECTED", "DROPPED", "BUNDLES", "RULE_BREAKS"};

  initial begin
    for (int s = 0; s < SOURCES; s++)
      source_counts[s] = 4'b1000;
    source_counts[5] = 4'b1010;
    source_counts[SOURCE_OVERFLOW] = 4'b0010;
    source_counts[SOURCE_HEAD_DROP] = 4'b1010;
    source_counts[SOURCE_BUNDLE] = 4'b0100;
    source_counts[SOURCE_DETECTED] = 4'b0001;
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        reset_core = 1'b1;
  logic        reset_cfg = 1'b1;

  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = ADDR_UNUSED;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = ADDR_UNUSED;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;
  logic        cfg_enable;
  logic [1:0]  cfg_carrier;
  logic [15:0] cfg_loading;

  logic [SOURCES-1:0] event_pulse = '0;
  logic               tap_active = 1'b0;

  cfg_regs #(
    .K (K)
  ) dut (
    .clk_cfg              (clk_cfg),
    .reset_cfg            (reset_cfg),
    .clk_core             (clk_core),
    .reset_core           (reset_core),
    .scan_en              (1'b0),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (4'hF),
    .cfg_bvalid           (cfg_bvalid),
    .cfg_bready           (cfg_bready),
    .cfg_bresp            (cfg_bresp),
    .cfg_arvalid          (cfg_arvalid),
    .cfg_arready          (cfg_arready),
    .cfg_araddr           (cfg_araddr),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rready           (cfg_rready),
    .cfg_rdata            (cfg_rdata),
    .cfg_rresp            (cfg_rresp),
    .cfg_irq              (cfg_irq),
    .cfg_enable           (cfg_enable),
    .cfg_carrier          (cfg_carrier),
    .cfg_loading          (cfg_loading),
    .event_spacing        (event_pulse[0]),
    .event_order          (event_pulse[1]),
    .event_few_residuals  (event_pulse[2]),
    .event_incomplete     (event_pulse[3]),
    .event_bad_channel    (event_pulse[4]),
    .event_no_bundle      (event_pulse[5]),
    .event_slot_reuse     (event_pulse[6]),
    .event_overflow       (event_pulse[SOURCE_OVERFLOW]),
    .event_head_drop      (event_pulse[SOURCE_HEAD_DROP]),
    .event_bundle_written (event_pulse[SOURCE_BUNDLE]),
    .event_detected       (event_pulse[SOURCE_DETECTED]),
    .tap_active           (tap_active)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // edge_count numbers the clk_core rising edges and is advanced just before
  // the edge, so that it always names the latest edge. clk_cfg rises with
  // every odd-numbered edge, in the same time step.
  longint edge_count = 0;

  initial
    forever begin
      #(PERIOD_NS / 2.0);
      edge_count++;
      clk_core = 1'b1;
      if (edge_count % 2 == 1)
        clk_cfg = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      if (edge_count % 2 == 1)
        clk_cfg = 1'b0;
    end

  function automatic bit is_cfg_edge(input longint number);
    return number % 2 == 1;
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  int failures = 0;
  int passes = 0;

  function automatic void pass(input string name);
    passes++;
    $display("PASS %s", name);
  endfunction

  function automatic void fail(input string name, input string detail);
    failures++;
    $display("FAIL %s: %s", name, detail);
  endfunction

  function automatic void check(input bit condition, input string name, input string detail);
    if (condition)
      pass(name);
    else
      fail(name, detail);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog", $sformatf("no verdict after %0.0f ns", WATCHDOG_NS));
    $display("cfg_regs_tb: FAIL");
    $fatal(1, "watchdog expired");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change a quarter period after the edge that samples them.
  task automatic after_edge();
    #(SKEW_NS);
  endtask

  task automatic wait_edge(input longint number);
    while (edge_count < number)
      @(posedge clk_core);
  endtask

  // A write offered just after cfg edge start_edge with both valids high.
  // accept_edge is the edge that completes the later of AW and W, and
  // bvalid_edge the edge that raises cfg_bvalid.
  task automatic axi_write(input longint start_edge, input logic [11:0] address, input logic [31:0] data,
                           output longint accept_edge, output longint bvalid_edge);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int cycles = 0;

    accept_edge = -1;
    bvalid_edge = -1;
    if (!is_cfg_edge(start_edge) || edge_count >= start_edge)
      fail("write timing", $sformatf("write to %03h cannot start at edge %0d", address, start_edge));
    wait_edge(start_edge);
    after_edge();
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;

    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (cfg_awvalid && cfg_awready === 1'b1)
        aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready === 1'b1)
        w_done = 1'b1;
      if (aw_done && w_done && accept_edge < 0)
        accept_edge = edge_count;
      if (cfg_bvalid === 1'b1 && bvalid_edge < 0)
        bvalid_edge = edge_count - 2;
      after_edge();
      if (aw_done)
        cfg_awvalid = 1'b0;
      if (w_done)
        cfg_wvalid = 1'b0;
      if (bvalid_edge >= 0) begin
        cfg_bready = 1'b0;
        break;
      end
      if (cycles > 50) begin
        fail("write handshake", $sformatf("write to %03h not answered in 50 cycles", address));
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = ADDR_UNUSED;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data);
    longint accept_edge;
    longint bvalid_edge;
    @(posedge clk_cfg);
    axi_write(edge_count + 2, address, data, accept_edge, bvalid_edge);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit ar_done = 1'b0;
    int cycles = 0;

    data = 'x;
    @(posedge clk_cfg);
    after_edge();
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (cfg_arvalid && cfg_arready === 1'b1)
        ar_done = 1'b1;
      if (cfg_rvalid === 1'b1 && cfg_rready) begin
        data = cfg_rdata;
        break;
      end
      after_edge();
      if (ar_done)
        cfg_arvalid = 1'b0;
      if (cycles > 50) begin
        fail("read handshake", $sformatf("read of %03h not answered in 50 cycles", address));
        break;
      end
    end
    after_edge();
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    cfg_araddr = ADDR_UNUSED;
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================

  // One pulse of the source, sampled by clk_core edge number sample_edge
  task automatic raise_event(input int source, input longint sample_edge);
    if (edge_count >= sample_edge)
      fail("event timing", $sformatf("event %s for edge %0d is late", source_name[source], sample_edge));
    wait_edge(sample_edge - 1);
    after_edge();
    event_pulse[source] = 1'b1;
    @(posedge clk_core);
    after_edge();
    event_pulse[source] = 1'b0;
  endtask

  task automatic clear_all();
    logic [31:0] value;
    axi_write_now(ADDR_STATUS, 32'hFF);
    axi_write_now(ADDR_COUNTER_CLEAR, 32'h1);
    repeat (4) @(posedge clk_cfg);
    axi_read(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail("clear", $sformatf("STATUS reads %08h after clearing", value));
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Write timing of the clearing write, the same in every trial
  longint accept_offset = -1;
  longint bvalid_offset = -1;

  // One event of source at offset edges from the clearing write's accept
  // edge. Returns STATUS and the four counters read afterwards.
  task automatic clear_trial(input logic [11:0] clear_address, input logic [31:0] clear_value,
                             input int source, input int offset,
                             output logic [31:0] status, output logic [31:0] counts[4]);
    longint start_edge;
    longint accept_edge;
    longint bvalid_edge;

    clear_all();
    @(posedge clk_cfg);
    start_edge = edge_count + LEAD_EDGES;
    fork
      axi_write(start_edge, clear_address, clear_value, accept_edge, bvalid_edge);
      raise_event(source, start_edge + accept_offset + offset);
    join
    if (accept_edge - start_edge != accept_offset || bvalid_edge - start_edge != bvalid_offset)
      fail("write timing", $sformatf("write to %03h accepted %0d and answered %0d edges after its start, first write %0d and %0d",
                                     clear_address, accept_edge - start_edge, bvalid_edge - start_edge,
                                     accept_offset, bvalid_offset));
    repeat (4) @(posedge clk_cfg);
    axi_read(ADDR_STATUS, status);
    for (int c = 0; c < 4; c++)
      axi_read(counter_address[c], counts[c]);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] counts[4];
  longint      start_edge;
  longint      accept_edge;
  longint      bvalid_edge;
  int          first_offset;
  int          last_offset;
  int          clear_first;
  int          counter_first;
  int          timing_first;
  int          timing_candidates;
  longint      irq_fall;
  bit          survived[$];
  int          counted[$];
  bit          ok;
  string       name;
  string       detail;

  initial begin
    // Reset, both domains
    repeat (8) @(posedge clk_core);
    after_edge();
    reset_core = 1'b0;
    reset_cfg = 1'b0;
    repeat (4) @(posedge clk_cfg);

    axi_read(ADDR_ID, value);
    check(value === 32'h4653_0100 + K, "id", $sformatf("ID reads %08h", value));
    axi_read(ADDR_STATUS, value);
    check(value === 32'h0, "status after reset", $sformatf("STATUS reads %08h", value));

    // Timing of the clearing write
    @(posedge clk_cfg);
    start_edge = edge_count + LEAD_EDGES;
    axi_write(start_edge, ADDR_STATUS, 32'hFF, accept_edge, bvalid_edge);
    accept_offset = accept_edge - start_edge;
    bvalid_offset = bvalid_edge - start_edge;
    $display("clearing write: offered after edge S, accepted at S+%0d, cfg_bvalid raised at S+%0d",
             accept_offset, bvalid_offset);
    $display("offsets below count from the accept edge");
    check(accept_offset > 0 && bvalid_offset >= accept_offset, "write timing",
          "write not accepted or answered before its acceptance");

    // The clear level is a clk_cfg register held for one clk_cfg cycle. It
    // rises at a clk_cfg edge no earlier than the accept edge, and the
    // register it clears must have changed by the edge that raises
    // cfg_bvalid, so it rises at the latest two edges before that one. Its
    // two clk_core cycles are the two edges after it rises.
    timing_candidates = 0;
    timing_first = 0;
    for (longint rise = accept_offset; rise <= accept_offset || rise <= bvalid_offset - 2; rise++)
      if (is_cfg_edge(start_edge + rise)) begin
        timing_candidates++;
        if (timing_candidates == 1)
          timing_first = int'(rise) + 1;
      end

    // cfg_irq falls at the first clk_cfg edge after the enabled bits are
    // cleared, so a W1C of a set bit shows the edge of the STATUS clear: it
    // is the edge before the one that loads cfg_irq low, or the one before
    // that.
    axi_write_now(ADDR_IRQ_ENABLE, 32'hFF);
    clear_all();
    @(posedge clk_cfg);
    raise_event(0, edge_count + 4);
    repeat (4) @(posedge clk_cfg);
    check(cfg_irq === 1'b1, "irq set by an enabled event", $sformatf("cfg_irq is %b", cfg_irq));
    @(posedge clk_cfg);
    start_edge = edge_count + LEAD_EDGES;
    irq_fall = -1;
    fork
      axi_write(start_edge, ADDR_STATUS, 32'h1, accept_edge, bvalid_edge);
      begin
        wait_edge(start_edge);
        repeat (20) begin
          @(posedge clk_cfg);
          if (cfg_irq === 1'b0 && irq_fall < 0)
            irq_fall = edge_count - 2 - start_edge;
        end
      end
    join
    axi_write_now(ADDR_IRQ_ENABLE, 32'h0);
    check(accept_edge - start_edge == accept_offset && irq_fall >= accept_offset, "irq cleared by the W1C",
          $sformatf("write accepted %0d and cfg_irq loaded low %0d edges after its start",
                    accept_edge - start_edge, irq_fall));
    clear_first = int'(irq_fall) - 1;
    $display("STATUS clear: cfg_irq loaded low at accept+%0d, so the clear acts at accept+%0d or one edge earlier",
             irq_fall - accept_offset, clear_first - accept_offset);
    if (timing_candidates == 1) begin
      $display("clear cycles from the write timing: accept+%0d and accept+%0d",
               timing_first - accept_offset, timing_first + 1 - accept_offset);
      check(timing_first == clear_first, "clear cycles agree with cfg_irq",
            $sformatf("write timing gives accept+%0d, cfg_irq accept+%0d",
                      timing_first - accept_offset, clear_first - accept_offset));
    end else begin
      $display("clear cycles: %0d candidates from the write timing, accept+%0d and accept+%0d taken from cfg_irq",
               timing_candidates, clear_first - accept_offset, clear_first + 1 - accept_offset);
    end
    counter_first = timing_candidates == 1 ? timing_first : clear_first;

    first_offset = -SWEEP_BEFORE;
    last_offset = int'(bvalid_offset - accept_offset) + SWEEP_AFTER;
    if (last_offset - first_offset + 1 < SWEEP_MIN)
      last_offset = first_offset + SWEEP_MIN - 1;

    // ------------------------------------------------------------------------
    // STATUS W1C against each event source
    // ------------------------------------------------------------------------

    for (int source = 0; source < SOURCES; source++) begin
      if (source_bit[source] < 0)
        continue;
      survived.delete();
      ok = 1'b1;
      detail = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        clear_trial(ADDR_STATUS, 32'h1 << source_bit[source], source, offset, status, counts);
        survived.push_back(status[source_bit[source]]);
        if (status !== (32'(status[source_bit[source]]) << source_bit[source])) begin
          ok = 1'b0;
          detail = {detail, $sformatf(" offset %0d STATUS %08h;", offset, status)};
        end
        for (int c = 0; c < 4; c++)
          if (counts[c] !== 32'(source_counts[source][c])) begin
            ok = 1'b0;
            detail = {detail, $sformatf(" offset %0d %s %0d;", offset, counter_name[c], counts[c])};
          end
      end
      check(ok, $sformatf("w1c %s other bits and counters", source_name[source]), detail);

      // Outcome per offset, relative to the accept edge
      detail = "";
      foreach (survived[i])
        detail = {detail, survived[i] ? "1" : "0"};
      $display("w1c %-14s offsets %0d..%0d: %s", source_name[source], first_offset, last_offset, detail);

      for (int offset = first_offset; offset <= last_offset; offset++) begin
        name = $sformatf("w1c %s event at accept%s%0d", source_name[source], offset < 0 ? "" : "+", offset);
        if (int'(accept_offset) + offset < clear_first)
          check(!survived[offset - first_offset], {name, " (before the clear) cleared"}, "bit still set");
        else if (int'(accept_offset) + offset <= clear_first + 1)
          check(survived[offset - first_offset], {name, " (clear cycle) kept"},
                "event lost to the clear");
        else
          check(survived[offset - first_offset], {name, " (after the clear) kept"}, "event lost");
      end
    end

    // ------------------------------------------------------------------------
    // COUNTER_CLEAR against each counted event
    // ------------------------------------------------------------------------

    $display("COUNTER_CLEAR cycles: accept+%0d and accept+%0d",
             counter_first - accept_offset, counter_first + 1 - accept_offset);
    for (int source = 0; source < SOURCES; source++) begin
      int counter;
      if (!(source == 0 || source == SOURCE_OVERFLOW || source == SOURCE_HEAD_DROP
            || source == SOURCE_BUNDLE || source == SOURCE_DETECTED))
        continue;
      counter = source == SOURCE_DETECTED ? COUNT_DETECTED
              : source == SOURCE_BUNDLE ? COUNT_BUNDLES
              : source == 0 ? COUNT_RULE_BREAKS : COUNT_DROPPED;
      counted.delete();
      ok = 1'b1;
      detail = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        clear_trial(ADDR_COUNTER_CLEAR, 32'h1, source, offset, status, counts);
        counted.push_back(int'(counts[counter]));
        for (int c = 0; c < 4; c++)
          if (source_counts[source][c] ? counts[c] !== counts[counter] : counts[c] !== 32'h0) begin
            ok = 1'b0;
            detail = {detail, $sformatf(" offset %0d %s %0d, %s %0d;", offset, counter_name[c], counts[c],
                                        counter_name[counter], counts[counter])};
          end
        if (status !== (source_bit[source] >= 0 ? 32'h1 << source_bit[source] : 32'h0)) begin
          ok = 1'b0;
          detail = {detail, $sformatf(" offset %0d STATUS %08h;", offset, status)};
        end
      end
      check(ok, $sformatf("counter clear %s STATUS and sibling counters", source_name[source]), detail);

      detail = "";
      foreach (counted[i])
        detail = {detail, $sformatf("%0d", counted[i])};
      $display("counter clear %-14s %s offsets %0d..%0d: %s", source_name[source], counter_name[counter],
               first_offset, last_offset, detail);

      for (int offset = first_offset; offset <= last_offset; offset++) begin
        name = $sformatf("counter clear %s %s event at accept%s%0d", source_name[source], counter_name[counter],
                         offset < 0 ? "" : "+", offset);
        if (int'(accept_offset) + offset < counter_first)
          check(counted[offset - first_offset] == 0, {name, " (before the clear) reads 0"},
                $sformatf("reads %0d", counted[offset - first_offset]));
        else if (int'(accept_offset) + offset <= counter_first + 1)
          check(counted[offset - first_offset] == 0, {name, " (clear cycle) reads 0"},
                $sformatf("reads %0d, the clear must win", counted[offset - first_offset]));
        else
          check(counted[offset - first_offset] == 1, {name, " (after the clear) reads 1"},
                $sformatf("reads %0d", counted[offset - first_offset]));
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0) begin
      $display("cfg_regs_tb: PASS");
      $finish;
    end else begin
      $display("cfg_regs_tb: FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  end

endmodule
