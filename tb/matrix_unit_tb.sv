// ----------------------------------------------------------------------------
// matrix_unit_tb.sv  Interval and latency of the matrix path
// ----------------------------------------------------------------------------

module matrix_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Budgets and bench constants
  // ==========================================================================

  localparam int  INTERVAL_BUDGET = 104;
  localparam int  LATENCY_BUDGET  = 1000;
  localparam int  SPACING         = 8;
  localparam int  DRAIN_CYCLES    = 3000;
  localparam int  RESET_CYCLES    = 8;
  localparam int  ERROR_LIMIT     = 10;
  localparam int  RESULT_WINDOW   = 2;
  localparam real PERIOD_NS       = 1.0;
  localparam real WATCHDOG_NS     = 500000.0;

  localparam int PHASE_BUS     = 0;
  localparam int PHASE_HANDOFF = 1;

  string phase_name[2] = '{"bus", "handoff"};
  string kind_name[2]  = '{"one-layer", "two-layer"};

  // ==========================================================================
  // Bundles and beats
  // ==========================================================================

  // Cycle stamps hold -1 until the event is seen
  typedef struct {
    bit           bank;
    logic [7:0]   index;
    bit           two_layers;
    logic [383:0] cov_matrix;
    logic [223:0] cov_channel;
    logic [383:0] word;
    longint       first_beat;
    longint       offer;
    longint       written;
    longint       ready;
  } bundle_t;

  typedef struct {
    logic [11:0]  tag;
    logic [127:0] data;
    int           bundle;
    bit           first;
  } beat_t;

  bundle_t bundles[$];
  beat_t   beats[$];
  int      phase_first[2];
  int      phase_end[2];

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("FAIL %s", message);
    else if (errors == ERROR_LIMIT + 1)
      $display("FAIL further errors not printed");
  endfunction

  // Summary failures are printed whatever the count, because the verdict
  // rests on them.
  function automatic void fail_summary(input string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog: no verdict after %0.0f ns", WATCHDOG_NS);
    $display("matrix_unit_tb: FAIL");
    $fatal(1, "watchdog expired");
  end

  // ==========================================================================
  // Matrix path
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic         bus_in_valid = 1'b0;
  logic [11:0]  bus_in_tag = '0;
  logic [127:0] bus_in_data = '0;
  logic [1:0]   cfg_carrier = '0;
  logic [15:0]  cfg_loading = '0;

  logic         res_valid;
  logic         res_first;
  logic [127:0] res_data;
  logic         chan_valid;
  logic         chan_layer;
  logic [127:0] chan_data;
  logic         done_valid;
  logic         done_bank;
  logic [7:0]   done_bundle;
  logic         done_two_layers;
  logic [15:0]  done_loading;
  logic         slot_start;
  logic         slot_bank;
  logic [6:0]   tap_events;

  logic         cov_valid;
  logic [383:0] cov_matrix;
  logic [223:0] cov_channel;
  logic         cov_bank;
  logic [7:0]   cov_bundle;
  logic         cov_two_layers;
  logic         accum_cov_ready;

  logic         unit_cov_valid;
  logic [383:0] unit_cov_matrix;
  logic [223:0] unit_cov_channel;
  logic         unit_cov_bank;
  logic [7:0]   unit_cov_bundle;
  logic         unit_cov_two_layers;
  logic         unit_cov_ready;

  logic         store_write_valid;
  logic         store_write_bank;
  logic [7:0]   store_write_bundle;
  logic [383:0] store_write_word;
  logic         store_write_ready;

  logic         read_enable = 1'b0;
  logic         read_bank = 1'b0;
  logic [7:0]   read_bundle = '0;
  logic [383:0] read_word;
  logic         ready_query_bank = 1'b0;
  logic [7:0]   ready_query_bundle = '0;
  logic         ready_query_hit;
  logic         event_bundle_written;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  bus_tap u_bus_tap (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .bus_in_valid          (bus_in_valid),
    .bus_in_tag            (bus_in_tag),
    .bus_in_data           (bus_in_data),
    .bus_out_valid         (),
    .bus_out_tag           (),
    .bus_out_data          (),
    .cfg_enable            (1'b1),
    .cfg_carrier           (cfg_carrier),
    .cfg_loading           (cfg_loading),
    .bank_busy             (2'b00),
    .complete_query_bank   (1'b0),
    .complete_query_bundle (8'd0),
    .complete_query_hit    (),
    .res_valid             (res_valid),
    .res_first             (res_first),
    .res_data              (res_data),
    .chan_valid            (chan_valid),
    .chan_layer            (chan_layer),
    .chan_data             (chan_data),
    .done_valid            (done_valid),
    .done_bank             (done_bank),
    .done_bundle           (done_bundle),
    .done_two_layers       (done_two_layers),
    .done_loading          (done_loading),
    .re_in_valid           (),
    .re_in_data            (),
    .re_in_bank            (),
    .re_in_bundle          (),
    .slot_start            (slot_start),
    .slot_bank             (slot_bank),
    .set_two_layers        (),
    .set_modulation        (),
    .set_llr_shift         (),
    .tap_active            (),
    .event_spacing         (tap_events[0]),
    .event_order           (tap_events[1]),
    .event_few_residuals   (tap_events[2]),
    .event_incomplete      (tap_events[3]),
    .event_bad_channel     (tap_events[4]),
    .event_no_bundle       (tap_events[5]),
    .event_slot_reuse      (tap_events[6])
  );

  cov_accum u_cov_accum (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .res_valid       (res_valid),
    .res_first       (res_first),
    .res_data        (res_data),
    .chan_valid      (chan_valid),
    .chan_layer      (chan_layer),
    .chan_data       (chan_data),
    .done_valid      (done_valid),
    .done_bank       (done_bank),
    .done_bundle     (done_bundle),
    .done_two_layers (done_two_layers),
    .done_loading    (done_loading),
    .cov_valid       (cov_valid),
    .cov_matrix      (cov_matrix),
    .cov_channel     (cov_channel),
    .cov_bank        (cov_bank),
    .cov_bundle      (cov_bundle),
    .cov_two_layers  (cov_two_layers),
    .cov_ready       (accum_cov_ready)
  );

  matrix_unit u_matrix_unit (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .cov_valid          (unit_cov_valid),
    .cov_matrix         (unit_cov_matrix),
    .cov_channel        (unit_cov_channel),
    .cov_bank           (unit_cov_bank),
    .cov_bundle         (unit_cov_bundle),
    .cov_two_layers     (unit_cov_two_layers),
    .cov_ready          (unit_cov_ready),
    .store_write_valid  (store_write_valid),
    .store_write_bank   (store_write_bank),
    .store_write_bundle (store_write_bundle),
    .store_write_word   (store_write_word),
    .store_write_ready  (store_write_ready)
  );

  matrix_store u_matrix_store (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .store_write_valid    (store_write_valid),
    .store_write_bank     (store_write_bank),
    .store_write_bundle   (store_write_bundle),
    .store_write_word     (store_write_word),
    .store_write_ready    (store_write_ready),
    .read_enable          (read_enable),
    .read_bank            (read_bank),
    .read_bundle          (read_bundle),
    .read_word            (read_word),
    .ready_query_bank     (ready_query_bank),
    .ready_query_bundle   (ready_query_bundle),
    .ready_query_hit      (ready_query_hit),
    .slot_start           (slot_start),
    .slot_bank            (slot_bank),
    .event_bundle_written (event_bundle_written)
  );

  // ==========================================================================
  // Hand-off source
  // ==========================================================================

  // In the hand-off phase the bench takes the accumulator's place and keeps
  // a bundle waiting at the matrix unit in every cycle, so the unit's own
  // interval is measured and not the bus spacing.
  bit           direct = 1'b0;
  int           direct_next;
  logic         direct_valid = 1'b0;
  logic [383:0] direct_matrix;
  logic [223:0] direct_channel;
  logic         direct_bank;
  logic [7:0]   direct_bundle;
  logic         direct_two_layers;

  assign unit_cov_valid      = direct ? direct_valid : cov_valid;
  assign unit_cov_matrix     = direct ? direct_matrix : cov_matrix;
  assign unit_cov_channel    = direct ? direct_channel : cov_channel;
  assign unit_cov_bank       = direct ? direct_bank : cov_bank;
  assign unit_cov_bundle     = direct ? direct_bundle : cov_bundle;
  assign unit_cov_two_layers = direct ? direct_two_layers : cov_two_layers;
  assign accum_cov_ready     = direct ? 1'b0 : unit_cov_ready;

  always @(posedge clk) begin
    if (reset || !direct) begin
      direct_valid <= 1'b0;
    end else if (!direct_valid || unit_cov_ready) begin
      if (direct_next < phase_end[PHASE_HANDOFF]) begin
        direct_valid      <= 1'b1;
        direct_matrix     <= bundles[direct_next].cov_matrix;
        direct_channel    <= bundles[direct_next].cov_channel;
        direct_bank       <= bundles[direct_next].bank;
        direct_bundle     <= bundles[direct_next].index;
        direct_two_layers <= bundles[direct_next].two_layers;
        direct_next++;
      end else begin
        direct_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  task automatic read_vectors(input string path);
    int      file;
    int      line_number;
    int      count;
    int      phase;
    int      bank;
    int      two_layers;
    bit      first_pending;
    string   line;
    string   keyword;
    string   name;
    bundle_t bundle;
    beat_t   beat;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL vectors: cannot open %s", path);
      $display("matrix_unit_tb: FAIL");
      $fatal(1, "no vectors");
    end

    phase = PHASE_BUS;
    first_pending = 1'b0;
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      keyword = "";
      count = $sscanf(line, "%s", keyword);
      if (count < 1)
        continue;

      if (keyword == "loading") begin
        count = $sscanf(line, "loading %h", cfg_loading);
      end else if (keyword == "carrier") begin
        count = $sscanf(line, "carrier %d", cfg_carrier);
      end else if (keyword == "phase") begin
        count = $sscanf(line, "phase %s", name);
        if (name == phase_name[PHASE_BUS] || name == phase_name[PHASE_HANDOFF]) begin
          phase = (name == phase_name[PHASE_BUS]) ? PHASE_BUS : PHASE_HANDOFF;
          phase_first[phase] = bundles.size();
        end else begin
          count = 0;
        end
      end else if (keyword == "slot") begin
        count = $sscanf(line, "slot %h %h", beat.tag, beat.data) - 1;
        beat.bundle = -1;
        beat.first = 1'b0;
        beats.push_back(beat);
      end else if (keyword == "bundle") begin
        count = $sscanf(line, "bundle %d %h %d %h %h %h", bank, bundle.index, two_layers,
                        bundle.cov_matrix, bundle.cov_channel, bundle.word) - 5;
        bundle.bank = 1'(bank);
        bundle.two_layers = 1'(two_layers);
        bundle.first_beat = -1;
        bundle.offer = -1;
        bundle.written = -1;
        bundle.ready = -1;
        bundles.push_back(bundle);
        phase_end[phase] = bundles.size();
        first_pending = 1'b1;
      end else if (keyword == "beat") begin
        count = $sscanf(line, "beat %h %h", beat.tag, beat.data) - 1;
        beat.bundle = bundles.size() - 1;
        beat.first = first_pending;
        beats.push_back(beat);
        first_pending = 1'b0;
      end else begin
        count = 0;
      end
      if (count != 1)
        error($sformatf("vectors line %0d: cannot read '%s'", line_number, keyword));
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  longint cycle = 0;
  int     current_phase = PHASE_BUS;
  int     offer_next;
  int     write_next;
  bit     offer_open;
  int     probe_bundle = -1;
  int     written_events[2] = '{0, 0};
  bit     beat_first = 1'b0;
  int     beat_bundle = -1;

  // First match at or after a position, within the current phase
  function automatic int find_bundle(input int from, input bit bank, input logic [7:0] index);
    for (int n = from; n < phase_end[current_phase]; n++) begin
      if (bundles[n].bank == bank && bundles[n].index == index)
        return n;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int n;

    cycle++;
    if (reset) begin
      offer_open = 1'b0;
      probe_bundle <= -1;
    end else begin

      // Bus beats
      if (bus_in_valid && beat_first)
        bundles[beat_bundle].first_beat = cycle;

      // The stimulus keeps the bus contract, so the tap must raise no event
      if (tap_events != '0)
        error($sformatf("bus contract: tap event %b at cycle %0d", tap_events, cycle));

      // Hand-off offers
      if (unit_cov_valid && !offer_open) begin
        offer_open = 1'b1;
        n = find_bundle(offer_next, unit_cov_bank, unit_cov_bundle);
        if (n < 0) begin
          error($sformatf("hand-off: unexpected bundle, bank %0d index %0d at cycle %0d",
                          unit_cov_bank, unit_cov_bundle, cycle));
        end else begin
          bundles[n].offer = cycle;
          offer_next = n + 1;
          if (unit_cov_two_layers != bundles[n].two_layers || unit_cov_matrix !== bundles[n].cov_matrix
              || unit_cov_channel !== bundles[n].cov_channel)
            error($sformatf("hand-off word: bundle %0d (bank %0d index %0d) differs from the model",
                            n, bundles[n].bank, bundles[n].index));
        end
      end
      if (unit_cov_valid && unit_cov_ready)
        offer_open = 1'b0;

      // Store writes, and the ready bit that the consumer sees one cycle later
      probe_bundle <= -1;
      if (store_write_valid && store_write_ready) begin
        n = find_bundle(write_next, store_write_bank, store_write_bundle);
        if (n < 0) begin
          error($sformatf("write: unexpected bundle, bank %0d index %0d at cycle %0d",
                          store_write_bank, store_write_bundle, cycle));
        end else begin
          bundles[n].written = cycle;
          write_next = n + 1;
          ready_query_bank <= store_write_bank;
          ready_query_bundle <= store_write_bundle;
          probe_bundle <= n;
          if (store_write_word !== bundles[n].word)
            error($sformatf("store word: bundle %0d (bank %0d index %0d) differs from the model",
                            n, bundles[n].bank, bundles[n].index));
        end
      end
      if (probe_bundle >= 0) begin
        if (ready_query_hit === 1'b1)
          bundles[probe_bundle].ready = cycle;
        else
          error($sformatf("ready bit: bundle %0d not ready the cycle after its write", probe_bundle));
      end

      if (event_bundle_written)
        written_events[current_phase]++;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  // Bench inputs change on the falling edge, half a cycle from any edge
  // that samples them.
  task automatic apply_reset();
    @(negedge clk);
    reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic start_phase(input int phase);
    current_phase = phase;
    offer_next = phase_first[phase];
    write_next = phase_first[phase];
  endtask

  task automatic drain(input int phase);
    int waited = 0;
    while (bundles[phase_end[phase] - 1].ready < 0 && waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  // The last word written to each address is read back as the consumer
  // would read it.
  task automatic read_back(input int phase);
    bit checked [2][256];

    for (int n = phase_end[phase] - 1; n >= phase_first[phase]; n--) begin
      if (checked[bundles[n].bank][bundles[n].index] || bundles[n].written < 0)
        continue;
      checked[bundles[n].bank][bundles[n].index] = 1'b1;
      @(negedge clk);
      read_enable = 1'b1;
      read_bank = bundles[n].bank;
      read_bundle = bundles[n].index;
      @(negedge clk);
      read_enable = 1'b0;
      @(negedge clk);
      if (read_word !== bundles[n].word)
        error($sformatf("store read: bank %0d index %0d holds another word than bundle %0d",
                        bundles[n].bank, bundles[n].index, n));
    end
  endtask

  // Own-carrier beats leave exactly SPACING cycles apart
  task automatic run_bus_phase();
    start_phase(PHASE_BUS);
    foreach (beats[b]) begin
      @(negedge clk);
      bus_in_valid = 1'b1;
      bus_in_tag = beats[b].tag;
      bus_in_data = beats[b].data;
      beat_first = beats[b].first;
      beat_bundle = beats[b].bundle;
      @(negedge clk);
      bus_in_valid = 1'b0;
      beat_first = 1'b0;
      repeat (SPACING - 2) @(negedge clk);
    end
    drain(PHASE_BUS);
    read_back(PHASE_BUS);
  endtask

  task automatic run_handoff_phase();
    apply_reset();
    start_phase(PHASE_HANDOFF);
    direct_next = phase_first[PHASE_HANDOFF];
    direct = 1'b1;
    wait (direct_next == phase_end[PHASE_HANDOFF]);
    drain(PHASE_HANDOFF);
    read_back(PHASE_HANDOFF);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Text is padded here and not with a '-' flag, which Verilator 5 carries
  // over to every later field of the same and later displays.
  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // The two engines of the matrix unit finish in pairs when it is kept
  // busy, so single result intervals alternate between 1 cycle and almost a
  // whole engine pass. The interval of a result is therefore the mean over
  // the last RESULT_WINDOW results.
  task automatic report_phase(input int phase);
    longint result_time[$];
    int     result_bundle[$];

    for (int n = phase_first[phase]; n < phase_end[phase]; n++) begin
      if (bundles[n].ready >= 0) begin
        result_time.push_back(bundles[n].ready);
        result_bundle.push_back(n);
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      int     count = 0;
      int     lost = 0;
      int     late = 0;
      int     intervals = 0;
      real    interval;
      real    interval_min = 0.0;
      real    interval_max = 0.0;
      real    interval_sum = 0.0;
      longint latency;
      longint latency_min = 0;
      longint latency_max = 0;
      longint latency_sum = 0;
      longint handoff_max = 0;
      string  first_lost = "";

      for (int n = phase_first[phase]; n < phase_end[phase]; n++) begin
        if (bundles[n].two_layers != 1'(kind))
          continue;
        count++;
        if (bundles[n].ready < 0) begin
          if (lost == 0)
            first_lost = $sformatf("bundle %0d, bank %0d index %0d", n, bundles[n].bank, bundles[n].index);
          lost++;
          continue;
        end
        latency = bundles[n].ready - (phase == PHASE_BUS ? bundles[n].first_beat : bundles[n].offer);
        latency_min = (count - lost == 1 || latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_sum += latency;
        late += (latency > LATENCY_BUDGET);
        if (bundles[n].ready - bundles[n].offer > handoff_max)
          handoff_max = bundles[n].ready - bundles[n].offer;
      end

      for (int k = RESULT_WINDOW; k < result_time.size(); k++) begin
        if (bundles[result_bundle[k]].two_layers != 1'(kind))
          continue;
        interval = real'(result_time[k] - result_time[k - RESULT_WINDOW]) / RESULT_WINDOW;
        interval_min = (intervals == 0 || interval < interval_min) ? interval : interval_min;
        interval_max = (interval > interval_max) ? interval : interval_max;
        interval_sum += interval;
        intervals++;
      end

      if (count == 0)
        continue;
      $display("%s %s %7d %5d  %7.1f %7.1f %7.1f  %6d %7.1f %6d  %8d",
               pad(phase_name[phase], 8), pad(kind_name[kind], 10), count, lost,
               interval_min, intervals > 0 ? interval_sum / intervals : 0.0, interval_max,
               latency_min, count > lost ? real'(latency_sum) / (count - lost) : 0.0, latency_max,
               handoff_max);

      if (lost > 0)
        fail_summary($sformatf("lost %s %s: %0d of %0d bundles never ready (first %s)",
                               phase_name[phase], kind_name[kind], lost, count, first_lost));
      if (late > 0)
        fail_summary($sformatf("latency %s %s: worst %0d cycles, over %0d in %0d of %0d bundles",
                               phase_name[phase], kind_name[kind], latency_max, LATENCY_BUDGET, late, count));
      if (phase == PHASE_HANDOFF && interval_max > INTERVAL_BUDGET)
        fail_summary($sformatf("interval %s %s: worst %0.1f cycles, mean %0.1f, over %0d",
                               phase_name[phase], kind_name[kind], interval_max,
                               intervals > 0 ? interval_sum / intervals : 0.0, INTERVAL_BUDGET));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL vectors: no +vectors=PATH");
      $display("matrix_unit_tb: FAIL");
      $fatal(1, "no vectors");
    end
    read_vectors(path);

    apply_reset();
    run_bus_phase();
    run_handoff_phase();

    $display("budget   interval %0d cycles in the hand-off phase, latency %0d cycles",
             INTERVAL_BUDGET, LATENCY_BUDGET);
    $display("                                 interval per result       latency to ready   from hand-off");
    $display("phase    kind       bundles  lost      min    mean     max     min    mean    max       max");
    report_phase(PHASE_BUS);
    report_phase(PHASE_HANDOFF);
    for (int phase = 0; phase < 2; phase++) begin
      int written;
      written = 0;
      for (int n = phase_first[phase]; n < phase_end[phase]; n++)
        written += (bundles[n].written >= 0);
      if (written_events[phase] != written)
        fail_summary($sformatf("count %s: %0d store write events for %0d written bundles",
                               phase_name[phase], written_events[phase], written));
    end

    if (errors == 0) begin
      $display("matrix_unit_tb: PASS");
      $finish;
    end else begin
      $display("matrix_unit_tb: FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
