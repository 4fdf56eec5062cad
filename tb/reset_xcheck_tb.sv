// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Four-state check of control outputs around resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int PHASES  = 3;
  localparam int OUTPUTS = 8;
  localparam int CORE    = 0;
  localparam int CFG     = 1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         bus_in_valid = 1'b0;
  logic [11:0]  bus_in_tag = '0;
  logic [127:0] bus_in_data = '0;
  wire          bus_out_valid;
  wire  [11:0]  bus_out_tag;
  wire  [127:0] bus_out_data;
  wire          llr_tvalid;
  logic         llr_tready = 1'b1;
  wire  [127:0] llr_tdata;
  wire          llr_tlast;
  wire  [15:0]  llr_tuser;
  logic         cfg_awvalid = 1'b0;
  wire          cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  wire          cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  wire          cfg_bvalid;
  logic         cfg_bready = 1'b0;
  wire  [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  wire          cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  wire          cfg_rvalid;
  logic         cfg_rready = 1'b0;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   cfg_rresp;
  wire          cfg_irq;
  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;
  wire  [79:0]  scan_out;

  fuxin_sd dut (.*);

  // clk_cfg toggles in the same step as every clk_core rise, so that their
  // rising edges coincide without a delta between them.
  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  int  phase = 0;
  int  low_edges [2];
  int  high_edges [2];
  bit  in_window [2];
  bit  armed [2];
  int  core_edges = 0;

  // E2 opens the window of held handshakes and F2 closes it. From the first
  // F2 on, the domain's outputs must be known.
  task automatic count_edge(input int which, input logic port_n);
    if (!port_n) begin
      low_edges[which]++;
      high_edges[which] = 0;
      if (low_edges[which] == 2) in_window[which] = 1'b1;
    end else if (low_edges[which] > 0) begin
      high_edges[which]++;
      if (high_edges[which] == 2) begin
        in_window[which] = 1'b0;
        armed[which]     = 1'b1;
        low_edges[which] = 0;
      end
    end
  endtask

  always @(posedge clk_core) begin
    core_edges++;
    count_edge(CORE, rst_core_n);
  end

  always @(posedge clk_cfg) count_edge(CFG, rst_cfg_n);

  // ==========================================================================
  // Monitor
  // ==========================================================================

  string name [OUTPUTS] = '{"llr_tvalid", "bus_out_valid", "cfg_awready", "cfg_wready",
                            "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq"};
  int    domain [OUTPUTS] = '{CORE, CORE, CFG, CFG, CFG, CFG, CFG, CFG};
  bit    handshake [OUTPUTS] = '{1, 0, 1, 1, 1, 1, 1, 0};
  string phase_name [PHASES] = '{"power-up", "core reset", "cfg reset"};

  int    checked [PHASES][OUTPUTS];
  int    unknown [PHASES][OUTPUTS];
  int    held [PHASES][OUTPUTS];
  int    not_held [PHASES][OUTPUTS];
  real   first_unknown [PHASES][OUTPUTS];

  logic [OUTPUTS-1:0] value;
  assign value = {cfg_irq, cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready,
                  bus_out_valid, llr_tvalid};

  // Sampled in the middle of every clk_core cycle, where zero-delay values
  // have settled. The repeater is known two edges after the clock starts,
  // since its input is driven from time zero.
  always @(negedge clk_core) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      bit known_expected;
      known_expected = (i == 1) ? (core_edges >= 2) : armed[domain[i]];
      if (handshake[i] && in_window[domain[i]]) begin
        held[phase][i]++;
        if (value[i] !== 1'b0) not_held[phase][i]++;
      end
      if (known_expected) begin
        checked[phase][i]++;
        if ($isunknown(value[i])) begin
          if (unknown[phase][i] == 0) first_unknown[phase][i] = $realtime;
          unknown[phase][i]++;
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int reads [PHASES];
  int bad_reads [PHASES];
  string read_detail [PHASES];

  task automatic read_register(input logic [11:0] address);
    int cycles;
    @(posedge clk_cfg);
    #0.1;
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    cfg_rready  = 1'b1;
    for (cycles = 0; cycles < 20; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_arvalid && cfg_arready === 1'b1) begin
        #0.1;
        cfg_arvalid = 1'b0;
        continue;
      end
      if (!cfg_arvalid && cfg_rvalid === 1'b1) break;
    end
    reads[phase]++;
    if (cycles == 20) begin
      bad_reads[phase]++;
      read_detail[phase] = $sformatf("no response to 0x%03h", address);
    end else if ($isunknown(cfg_rdata)) begin
      bad_reads[phase]++;
      read_detail[phase] = $sformatf("0x%03h read %h", address, cfg_rdata);
    end
    #0.1;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge clk_cfg);
    #0.1;
    cfg_awaddr  = address;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hf;
    cfg_wvalid  = 1'b1;
    cfg_bready  = 1'b1;
    for (cycles = 0; cycles < 20; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_awready === 1'b1 || cfg_wready === 1'b1) begin
        #0.1;
        if (cfg_awready === 1'b1) cfg_awvalid = 1'b0;
        if (cfg_wready === 1'b1) cfg_wvalid = 1'b0;
      end
      if (cfg_bvalid === 1'b1) break;
    end
    #0.1;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
    cfg_wstrb   = '0;
  endtask

  task automatic read_all;
    for (int address = 0; address <= 'h24; address += 4) read_register(12'(address));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    phase = 0;
    repeat (6) @(posedge clk_cfg);
    #0.3 rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk_cfg);
    #0.3 rst_core_n = 1'b1;
    repeat (10) @(posedge clk_cfg);
    read_all();
    write_register(12'h004, 32'h0000_1234);
    write_register(12'h008, 32'h0000_00ff);
    write_register(12'h000, 32'h0000_0001);
    repeat (4) @(posedge clk_cfg);

    phase = 1;
    @(posedge clk_core);
    #0.3 rst_core_n = 1'b0;
    repeat (6) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    repeat (10) @(posedge clk_cfg);
    read_all();

    phase = 2;
    @(posedge clk_core);
    #0.3 rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #0.3 rst_cfg_n = 1'b1;
    repeat (10) @(posedge clk_cfg);
    read_all();
    repeat (4) @(posedge clk_cfg);

    report();
    $finish;
  end

  initial begin
    #5000;
    $display("reset_xcheck: FAIL (sequence stopped)");
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report;
    int failures = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        bit ok;
        string detail;
        ok = checked[p][i] > 0 && unknown[p][i] == 0 && not_held[p][i] == 0;
        if (unknown[p][i] > 0)
          detail = $sformatf("unknown in %0d of %0d samples, first at %.1f ns",
                             unknown[p][i], checked[p][i], first_unknown[p][i]);
        else
          detail = $sformatf("known in %0d samples", checked[p][i]);
        if (handshake[i])
          detail = {detail, $sformatf(", low in %0d of %0d window samples",
                                      held[p][i] - not_held[p][i], held[p][i])};
        $display("%-12s %-16s %-4s %s", phase_name[p], name[i], ok ? "ok" : "FAIL", detail);
        if (!ok) failures++;
      end
      begin
        bit ok;
        string detail;
        ok = reads[p] > 0 && bad_reads[p] == 0;
        detail = ok ? "cfg_rdata known" : "";
        if (!ok) detail = read_detail[p];
        $display("%-12s %-16s %-4s %0d reads, %s", phase_name[p], "register reads", ok ? "ok" : "FAIL",
                 reads[p], detail);
        if (!ok) failures++;
      end
    end
    if (failures) $display("reset_xcheck: FAIL (%0d)", failures);
    else $display("reset_xcheck: PASS");
  endtask

endmodule
