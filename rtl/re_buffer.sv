// ----------------------------------------------------------------------------
// re_buffer.sv  Data RE buffer with bundle run queue
// ----------------------------------------------------------------------------

module re_buffer #(
  parameter int K = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         re_in_valid,
  input  logic [127:0] re_in_data,
  input  logic         re_in_bank,
  input  logic [7:0]   re_in_bundle,
  output logic [1:0]   bank_busy,
  input  logic         slot_start,
  input  logic         slot_bank,

  output logic         complete_query_bank,
  output logic [7:0]   complete_query_bundle,
  input  logic         complete_query_hit,
  output logic         ready_query_bank,
  output logic [7:0]   ready_query_bundle,
  input  logic         ready_query_hit,

  output logic         read_enable,
  output logic         read_bank,
  output logic [7:0]   read_bundle,

  input  logic [1:0]   set_two_layers,
  input  logic [3:0]   set_modulation,
  input  logic [7:0]   set_llr_shift,

  input  logic         issue_grant,
  output logic         issue,

  output logic         re_valid,
  output logic [127:0] re_data,
  output logic         re_bank,
  output logic [7:0]   re_bundle,
  output logic         re_two_layers,
  output logic [1:0]   re_modulation,
  output logic [3:0]   re_llr_shift,

  output logic         event_overflow,
  output logic         event_head_drop
);

  localparam int         RUNS           = 32;
  localparam logic [8:0] CAPACITY       = 9'd256;
  localparam logic [5:0] RUNS_FULL      = 6'd32;
  localparam logic [3:0] LAUNCH_SPACING = 4'(K - 1);

  // --------------------------------------------------------------------------
  // Run queue
  // --------------------------------------------------------------------------

  logic       run_bank   [RUNS];
  logic [7:0] run_bundle [RUNS];
  logic [8:0] run_count  [RUNS];

  logic [4:0] run_head;
  logic [4:0] run_last;
  logic [5:0] runs_held;
  logic [5:0] bank0_runs;
  logic [5:0] bank1_runs;
  logic [5:0] bank0_runs_next;
  logic [5:0] bank1_runs_next;
  logic [8:0] held;
  logic       tail_bank;
  logic [7:0] tail_bundle;

  logic       merge;
  logic       write;
  logic       push;
  logic       pop;
  logic       consume;
  logic       drop;
  logic       one_run;
  logic [4:0] push_slot;
  logic       head_bank;
  logic [8:0] head_count;

  assign one_run    = runs_held == 6'd1;
  assign push_slot  = run_last + 5'd1;
  assign head_bank  = run_bank[run_head];
  assign head_count = run_count[run_head];

  // An RE joins the newest run when it has the same bank and bundle
  assign merge = runs_held != 6'd0 && tail_bank == re_in_bank && tail_bundle == re_in_bundle;
  assign write = re_in_valid && held != CAPACITY && (merge || runs_held != RUNS_FULL);
  assign push  = write && !merge;

  // A merge into the run that is being emptied keeps it alive
  assign pop = consume && head_count == 9'd1 && !(write && merge && one_run);

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (write | consume | reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // The newest run is kept apart as well, so the merge needs no read of
  // the queue.
  always_ff @(posedge queue_clk) begin
    if (push) begin
      run_bank[push_slot]   <= re_in_bank;
      run_bundle[push_slot] <= re_in_bundle;
      run_count[push_slot]  <= 9'd1;
      tail_bank             <= re_in_bank;
      tail_bundle           <= re_in_bundle;
    end

    if (write && merge && !(consume && one_run))
      run_count[run_last] <= run_count[run_last] + 9'd1;

    if (consume && !pop && !(write && merge && one_run))
      run_count[run_head] <= head_count - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_head   <= 5'd0;
      run_last   <= 5'd31;
      runs_held  <= 6'd0;
      bank0_runs <= 6'd0;
      bank1_runs <= 6'd0;
      held       <= 9'd0;
    end else begin
      if (push)
        run_last <= push_slot;
      if (pop)
        run_head <= run_head + 5'd1;
      runs_held <= runs_held + {5'd0, push} - {5'd0, pop};

      bank0_runs <= bank0_runs_next;
      bank1_runs <= bank1_runs_next;

      held <= held + {8'd0, write} - {8'd0, consume};
    end
  end

  assign bank0_runs_next = bank0_runs + {5'd0, push && !re_in_bank} - {5'd0, pop && !head_bank};
  assign bank1_runs_next = bank1_runs + {5'd0, push && re_in_bank} - {5'd0, pop && head_bank};

  // A bank is busy if it holds an RE once this cycle's write and issue or
  // drop are done. The tap samples it in the cycle in which it decides a
  // SLOT_START, and the RE buffer re-checks every RE that it still holds
  // then (restart below), so the REs that SLOT_REUSE counts are exactly the
  // ones that the new slot's complete bits decide.
  assign bank_busy[0] = bank0_runs_next != 6'd0;
  assign bank_busy[1] = bank1_runs_next != 6'd0;

  // --------------------------------------------------------------------------
  // Head checks
  // --------------------------------------------------------------------------

  logic       query_bank;
  logic [7:0] query_bundle;
  logic       complete_hit;
  logic       ready_hit;
  logic [1:0] settle;
  logic [3:0] since_issue;
  logic       head_checked;
  logic       launch;
  logic       pending;
  logic       restart;

  // The lookups answer two cycles after the head is sampled, so a new head
  // waits until settle reaches two before it is dropped or launched.
  always_ff @(posedge clk) begin
    query_bank   <= head_bank;
    query_bundle <= run_bundle[run_head];
    complete_hit <= complete_query_hit;
    ready_hit    <= ready_query_hit;
  end

  assign complete_query_bank   = query_bank;
  assign complete_query_bundle = query_bundle;
  assign ready_query_bank      = query_bank;
  assign ready_query_bundle    = query_bundle;

  // The tap's slot_start is high in the cycle after it decides a SLOT_START,
  // and the bank's complete and ready bits are cleared at the edge that ends
  // that cycle. A head of that bank is then checked again from new lookups:
  // a launch is withdrawn before its issue, and settle starts over.
  assign restart = slot_start && (slot_bank == head_bank || slot_bank == query_bank);

  // An issue is decided one cycle ahead, so that read_enable and the SRAM
  // enables come from flops. The spacing count allows for that cycle.
  assign head_checked = runs_held != 6'd0 && settle == 2'd2 && !pending && !restart;
  assign drop         = head_checked && !complete_hit;
  assign launch       = head_checked && complete_hit && ready_hit && issue_grant && since_issue == LAUNCH_SPACING;

  // A write to the SRAMs wins, and the issue waits for the next free cycle
  assign issue   = pending && !re_in_valid && !restart;
  assign consume = drop || issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle      <= 2'd0;
      since_issue <= LAUNCH_SPACING;
      pending     <= 1'b0;
    end else begin
      if (runs_held == 6'd0 || pop || restart)
        settle <= 2'd0;
      else if (settle != 2'd2)
        settle <= settle + 2'd1;

      if (issue)
        since_issue <= 4'd1;
      else if (since_issue != LAUNCH_SPACING)
        since_issue <= since_issue + 4'd1;

      if (launch)
        pending <= 1'b1;
      else if (issue || restart)
        pending <= 1'b0;
    end
  end

  assign read_enable = issue;
  assign read_bank   = query_bank;
  assign read_bundle = query_bundle;

  // --------------------------------------------------------------------------
  // RE storage
  // --------------------------------------------------------------------------

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  ram_address;
  logic [63:0] low_data;
  logic [63:0] high_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (consume)
        read_pointer <= read_pointer + 8'd1;
    end
  end

  assign ram_address = write ? write_pointer : read_pointer;

  sram_256x64 u_low (
    .clk          (clk),
    .chip_enable  (write | issue),
    .write_enable (write),
    .address      (ram_address),
    .write_data   (re_in_data[63:0]),
    .read_data    (low_data)
  );

  sram_256x64 u_high (
    .clk          (clk),
    .chip_enable  (write | issue),
    .write_enable (write),
    .address      (ram_address),
    .write_data   (re_in_data[127:64]),
    .read_data    (high_data)
  );

  // --------------------------------------------------------------------------
  // Issued RE
  // --------------------------------------------------------------------------

  logic       issued;
  logic       issue_bank;
  logic [7:0] issue_bundle;
  logic       issue_two_layers;
  logic [1:0] issue_modulation;
  logic [3:0] issue_llr_shift;
  logic       re_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued          <= 1'b0;
      re_valid        <= 1'b0;
      event_overflow  <= 1'b0;
      event_head_drop <= 1'b0;
    end else begin
      issued          <= issue;
      re_valid        <= issued;
      event_overflow  <= re_in_valid && !write;
      event_head_drop <= drop;
    end
  end

  // The settings are taken in the issue cycle, with the matrix word's read:
  // a SLOT_START decided in that cycle loads its settings one edge later.
  always_ff @(posedge clk) begin
    issue_bank       <= query_bank;
    issue_bundle     <= query_bundle;
    issue_two_layers <= set_two_layers[query_bank];
    issue_modulation <= query_bank ? set_modulation[3:2] : set_modulation[1:0];
    issue_llr_shift  <= query_bank ? set_llr_shift[7:4] : set_llr_shift[3:0];
  end

  clock_gate u_re_gate (
    .clk         (clk),
    .enable      (issued | reset),
    .test_enable (scan_en),
    .gated_clk   (re_clk)
  );

  always_ff @(posedge re_clk) begin
    re_data       <= {high_data, low_data};
    re_bank       <= issue_bank;
    re_bundle     <= issue_bundle;
    re_two_layers <= issue_two_layers;
    re_modulation <= issue_modulation;
    re_llr_shift  <= issue_llr_shift;
  end

endmodule
