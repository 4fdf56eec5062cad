// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 80;
  localparam int MAX_EDGES = 4096;
  localparam int CHECKED   = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [79:0]  scan_in = '0;
  wire  [79:0]  scan_out;

  fuxin_sd dut (.*);

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // One line a chain: index, flops, parity (1 when scan_out is the inverse
  // of the bit shifted in).
  int length [CHAINS];
  bit parity [CHAINS];
  bit listed [CHAINS];
  int longest = 0;
  int table_errors = 0;

  initial begin
    string path;
    int handle;
    int index, flops, odd;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL (no +chains=FILE)");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan_shift: FAIL (cannot open %s)", path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d\n", index, flops, odd) == 3) begin
      if (index < 0 || index >= CHAINS || listed[index] || flops < 1 || flops > MAX_EDGES - CHECKED)
        table_errors++;
      else begin
        length[index] = flops;
        parity[index] = odd[0];
        listed[index] = 1'b1;
        if (flops > longest) longest = flops;
      end
    end
    if (!$feof(handle)) table_errors++;
    $fclose(handle);
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both clocks run together at the shift rate. Each chain is driven by
  // clk_core or clk_cfg alone, so they need no fixed phase in shift.
  logic [MAX_EDGES:1] shifted [CHAINS];
  int  compared [CHAINS];
  int  wrong [CHAINS];
  int  first_known [CHAINS];
  int  first_wrong [CHAINS];

  initial begin
    int edges;
    #1;
    edges = longest + CHECKED;
    for (int c = 0; c < CHAINS; c++) begin
      shifted[c] = '0;
      for (int e = 1; e <= edges; e++) shifted[c][e] = $urandom;
    end

    for (int e = 1; e <= edges; e++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = shifted[c][e];
      #5;
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #5;
      clk_core = 1'b0;
      clk_cfg  = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (!listed[c]) continue;
        if (first_known[c] == 0 && !$isunknown(scan_out[c])) first_known[c] = e;
        if (e >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (shifted[c][e - length[c] + 1] ^ parity[c])) begin
            if (wrong[c] == 0) first_wrong[c] = e;
            wrong[c]++;
          end
        end
      end
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report;
    int failures = 0;
    int flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      string known;
      if (!listed[c]) begin
        $display("chain %2d  FAIL not in the chain table", c);
        failures++;
        continue;
      end
      ok = wrong[c] == 0 && compared[c] >= CHECKED && first_known[c] == length[c];
      known = "never known";
      if (first_known[c] > 0) known = $sformatf("first known at edge %0d", first_known[c]);
      $display("chain %2d  %-4s %3d flops, parity %0d, %s, %0d of %0d bits right",
               c, ok ? "ok" : "FAIL", length[c], parity[c], known, compared[c] - wrong[c], compared[c]);
      if (wrong[c]) $display("chain %2d  first wrong bit at edge %0d", c, first_wrong[c]);
      if (!ok) failures++;
      flops += length[c];
    end
    if (table_errors) begin
      $display("chain table FAIL %0d lines unreadable or out of range", table_errors);
      failures++;
    end
    if (failures) $display("scan_shift: FAIL (%0d)", failures);
    else $display("scan_shift: PASS (%0d chains, %0d flops, longest %0d)", CHAINS, flops, longest);
  endtask

endmodule
