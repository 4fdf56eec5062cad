// ----------------------------------------------------------------------------
// fuxin_sd_tb.sv  Self-checking top-level testbench of fuxin_sd
// ----------------------------------------------------------------------------

module fuxin_sd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map and bench constants
  // ==========================================================================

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
  localparam logic [11:0] ADDR_UNUSED        = 12'h030;
  localparam logic [11:0] ADDR_TOP           = 12'hFFC;

  localparam logic [31:0] ID_BASE            = 32'h4653_0100;
  localparam logic [31:0] STATUS_SPACING     = 32'h0000_0001;
  localparam logic [31:0] STATUS_ACTIVE      = 32'h0000_0100;

  localparam logic [1:0]  KIND_DATA          = 2'd2;
  localparam logic [1:0]  KIND_CONTROL       = 2'd3;
  localparam logic [7:0]  OPCODE_SLOT_START  = 8'h01;
  localparam logic [7:0]  OPCODE_NONE        = 8'h02;

  localparam int READY_LOW        = 0;
  localparam int READY_HIGH       = 1;
  localparam int READY_RANDOM     = 2;
  localparam int READY_MANUAL     = 3;

  localparam int EXPECT_EQUAL     = 0;
  localparam int EXPECT_SUM       = 1;
  localparam int EXPECT_RANGE     = 2;

  // A subsequence phase ends after QUIET_CYCLES without a beat, which
  // outlasts the matrix unit's 1,000-cycle latency. The workload gathers
  // HOLD_DATA_BEATS REs, just under the 256-entry RE buffer, and counts
  // throughput only while more than BACKLOG_MIN REs wait, well above the
  // number that can be in flight inside the search.
  localparam int ERROR_LIMIT      = 10;
  localparam int DRAIN_IDLE_LIMIT = 6000;
  localparam int QUIET_CYCLES     = 1500;
  localparam int EXTRA_CYCLES     = 200;
  localparam int PHASE_GAP        = 2000;
  localparam int BACKLOG_MIN      = 32;
  localparam int WINDOW_MIN_BEATS = 50;
  localparam int HOLD_DATA_BEATS  = 232;
  localparam int CORE_RESET_EDGES = 20;
  localparam int CFG_RESET_EDGES  = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

  logic         bus_in_valid = 1'b0;
  logic [11:0]  bus_in_tag = '0;
  logic [127:0] bus_in_data = '0;
  logic         bus_out_valid;
  logic [11:0]  bus_out_tag;
  logic [127:0] bus_out_data;

  logic         llr_tvalid;
  logic         llr_tready = 1'b0;
  logic [127:0] llr_tdata;
  logic         llr_tlast;
  logic [15:0]  llr_tuser;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = ADDR_TOP;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;
  logic [79:0]  scan_out;

  fuxin_sd dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .bus_in_valid  (bus_in_valid),
    .bus_in_tag    (bus_in_tag),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_tag   (bus_out_tag),
    .bus_out_data  (bus_out_data),
    .llr_tvalid    (llr_tvalid),
    .llr_tready    (llr_tready),
    .llr_tdata     (llr_tdata),
    .llr_tlast     (llr_tlast),
    .llr_tuser     (llr_tuser),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings, errors and random numbers
  // ==========================================================================

  real         period_ns = 1.0;
  string       test_name = "";
  string       case_dir = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;

  int          error_count = 0;
  string       first_error = "";
  bit          run_ended = 1'b0;

  int          design_k = 0;
  logic [1:0]  own_carrier = 2'd0;
  bit          own_enable = 1'b0;
  bit          random_axi_ready = 1'b0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    $display("FIGURE cycles %0d", core_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint unsigned core_edge = 0;
  longint unsigned cfg_edge = 0;

  // Both clocks change in one process so that clk_cfg rises in exactly the
  // same time step as every other clk_core rising edge, with no delta skew.
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  always @(posedge clk_cfg)
    cfg_edge <= cfg_edge + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  int           case_k = 0;
  string        phase_name[$];
  bit           phase_prefix[$];
  bit           phase_subsequence[$];
  bit           phase_reset[$];
  int           phase_write_first[$];
  int           phase_beat_first[$];
  int           phase_llr_first[$];
  int           phase_expect_first[$];

  logic [11:0]  write_addr[$];
  logic [31:0]  write_data[$];
  int           beat_cycle[$];
  logic [11:0]  beat_tag[$];
  logic [127:0] beat_data[$];
  logic [15:0]  llr_user[$];
  logic [127:0] llr_data[$];
  int           expect_kind[$];
  logic [11:0]  expect_addr[$];
  logic [11:0]  expect_other[$];
  logic [31:0]  expect_data[$];
  logic [31:0]  expect_limit[$];

  function automatic bit known_phase_flag(input string flag);
    return flag == "" || flag == "prefix" || flag == "subsequence" || flag == "reset";
  endfunction

  task automatic read_case(input string path);
    int           file;
    int           line_number;
    int           count;
    string        line;
    string        keyword;
    string        name;
    string        flag_one;
    string        flag_two;
    int           wanted;
    int           cycle;
    logic [11:0]  tag;
    logic [11:0]  other;
    logic [127:0] wide;
    logic [31:0]  word;
    logic [31:0]  limit;
    logic [15:0]  user;

    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      end_run();
    end

    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      keyword = "";
      count = $sscanf(line, "%s", keyword);
      if (count < 1 || keyword.len() == 0 || keyword.substr(0, 0) == "#")
        continue;

      if (keyword == "k") begin
        count = $sscanf(line, "k %d", case_k);
        wanted = 1;
      end else if (keyword == "phase") begin
        flag_one = "";
        flag_two = "";
        name = "";
        void'($sscanf(line, "phase %s %s %s", name, flag_one, flag_two));
        count = name == "" ? 0 : 1;
        wanted = 1;
        phase_name.push_back(name);
        phase_prefix.push_back(flag_one == "prefix" || flag_two == "prefix");
        phase_subsequence.push_back(flag_one == "subsequence" || flag_two == "subsequence");
        phase_reset.push_back(flag_one == "reset" || flag_two == "reset");
        phase_write_first.push_back(write_addr.size());
        phase_beat_first.push_back(beat_cycle.size());
        phase_llr_first.push_back(llr_user.size());
        phase_expect_first.push_back(expect_addr.size());
        if (!known_phase_flag(flag_one) || !known_phase_flag(flag_two))
          report_error($sformatf("%s line %0d: unknown phase flag", path, line_number));
      end else if (phase_name.size() == 0) begin
        report_error($sformatf("%s line %0d: %s before the first phase", path, line_number, keyword));
        wanted = 0;
      end else if (keyword == "reg_write") begin
        count = $sscanf(line, "reg_write %h %h", tag, word);
        wanted = 2;
        write_addr.push_back(tag);
        write_data.push_back(word);
      end else if (keyword == "beat") begin
        count = $sscanf(line, "beat %d %h %h", cycle, tag, wide);
        wanted = 3;
        if (beat_cycle.size() > phase_beat_first[$] && cycle <= beat_cycle[$])
          report_error($sformatf("%s line %0d: beat cycles not increasing", path, line_number));
        beat_cycle.push_back(cycle);
        beat_tag.push_back(tag);
        beat_data.push_back(wide);
      end else if (keyword == "llr") begin
        count = $sscanf(line, "llr %h %h", user, wide);
        wanted = 2;
        llr_user.push_back(user);
        llr_data.push_back(wide);
      end else if (keyword == "reg_expect") begin
        count = $sscanf(line, "reg_expect %h %h", tag, word);
        wanted = 2;
        expect_kind.push_back(EXPECT_EQUAL);
        expect_addr.push_back(tag);
        expect_other.push_back(tag);
        expect_data.push_back(word);
        expect_limit.push_back(word);
      end else if (keyword == "reg_sum") begin
        count = $sscanf(line, "reg_sum %h %h %h", tag, other, word);
        wanted = 3;
        expect_kind.push_back(EXPECT_SUM);
        expect_addr.push_back(tag);
        expect_other.push_back(other);
        expect_data.push_back(word);
        expect_limit.push_back(word);
      end else if (keyword == "reg_range") begin
        count = $sscanf(line, "reg_range %h %h %h", tag, word, limit);
        wanted = 3;
        expect_kind.push_back(EXPECT_RANGE);
        expect_addr.push_back(tag);
        expect_other.push_back(tag);
        expect_data.push_back(word);
        expect_limit.push_back(limit);
      end else begin
        report_error($sformatf("%s line %0d: unknown keyword %s", path, line_number, keyword));
        wanted = 0;
      end

      if (count < wanted)
        report_error($sformatf("%s line %0d: cannot read '%s'", path, line_number, keyword));
    end
    $fclose(file);

    // Closing entries so that phase p ends where phase p+1 begins
    phase_write_first.push_back(write_addr.size());
    phase_beat_first.push_back(beat_cycle.size());
    phase_llr_first.push_back(llr_user.size());
    phase_expect_first.push_back(expect_addr.size());

    if (phase_name.size() == 0)
      report_error($sformatf("%s holds no phase", path));
    $display("case %s: K %0d, %0d phases, %0d beats, %0d LLR beats, %0d register checks",
             path, case_k, phase_name.size(), beat_cycle.size(), llr_user.size(), expect_addr.size());
  endtask

  // ==========================================================================
  // Bus driver
  // ==========================================================================

  // The driver walks beat_index up to beat_stop and places each beat so that
  // it is sampled at edge beat_start + cycle. Idle cycles carry random tag and
  // data with valid low, so that the repeater check sees every bit move.
  int              beat_index = 0;
  int              beat_stop = 0;
  longint unsigned beat_start = 0;
  longint unsigned last_beat_edge = 0;
  int              own_data_sent = 0;

  function automatic bit is_own_data(input logic [11:0] tag);
    return tag[11:10] == own_carrier && tag[9:8] == KIND_DATA;
  endfunction

  always @(posedge clk_core) begin
    if (beat_index < beat_stop && core_edge + 1 >= beat_start + longint'(beat_cycle[beat_index])) begin
      if (core_edge + 1 > beat_start + longint'(beat_cycle[beat_index]))
        report_error($sformatf("bus beat %0d placed late", beat_index));
      bus_in_valid <= 1'b1;
      bus_in_tag <= beat_tag[beat_index];
      bus_in_data <= beat_data[beat_index];
      if (is_own_data(beat_tag[beat_index]))
        own_data_sent++;
      last_beat_edge = core_edge + 1;
      beat_index++;
    end else begin
      bus_in_valid <= 1'b0;
      bus_in_tag <= 12'(next_random());
      bus_in_data <= {next_random(), next_random(), next_random(), next_random()};
    end
  end

  // Schedule beats first..last-1 with cycle 0 sampled two edges from now
  task automatic start_beats(input int first, input int last, input int first_cycle_edge_offset);
    beat_start = core_edge + longint'(first_cycle_edge_offset);
    if (first < last)
      beat_start = beat_start - longint'(beat_cycle[first]);
    beat_index = first;
    beat_stop = last;
  endtask

  task automatic wait_beats_done();
    while (beat_index < beat_stop)
      @(posedge clk_core);
  endtask

  function automatic logic [11:0] control_tag(input logic [1:0] carrier, input logic [7:0] opcode);
    return {carrier, KIND_CONTROL, opcode};
  endfunction

  // Append one bench-made beat and return its index
  function automatic int add_beat(input int cycle, input logic [11:0] tag, input logic [127:0] data);
    beat_cycle.push_back(cycle);
    beat_tag.push_back(tag);
    beat_data.push_back(data);
    return beat_cycle.size() - 1;
  endfunction

  // ==========================================================================
  // Bus repeater check
  // ==========================================================================

  logic [140:0] bus_seen_1;
  logic [140:0] bus_seen_2;

  always @(posedge clk_core) begin
    if (core_edge >= 3 && {bus_out_valid, bus_out_tag, bus_out_data} !== bus_seen_2)
      report_error($sformatf("bus_out at edge %0d is %b/%03h/%032h, expected bus_in of edge %0d (%b/%03h/%032h)",
                             core_edge, bus_out_valid, bus_out_tag, bus_out_data, core_edge - 2,
                             bus_seen_2[140], bus_seen_2[139:128], bus_seen_2[127:0]));
    bus_seen_2 = bus_seen_1;
    bus_seen_1 = {bus_in_valid, bus_in_tag, bus_in_data};
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // A port sampled low at E1 keeps every transfer from E3 up to and
  // including F2, the second edge that samples it high again. Each monitor
  // updates its own domain's state first thing at the edge, so that no
  // other process reads it half way.
  //
  // Outputs of a domain are judged only once its first reset window has
  // opened (core_started, cfg_started). Before that its flops may hold any
  // value, as they do from the random starts of a gate-level simulation.
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  bit  core_window = 1'b0;
  bit  core_ready = 1'b0;
  bit  core_started = 1'b0;
  int  cfg_low_edges = 0;
  int  cfg_high_edges = 0;
  bit  cfg_window = 1'b0;
  bit  cfg_ready = 1'b0;
  bit  cfg_started = 1'b0;

  function automatic void step_core_window();
    if (!rst_core_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_high_edges = 0;
      core_low_edges++;
      core_window = core_low_edges >= 3;
      core_ready = 1'b0;
    end else begin
      core_high_edges++;
      core_window = core_low_edges >= 2 && core_high_edges <= 2;
      if (core_high_edges >= 3)
        core_ready = 1'b1;
    end
    if (core_window || core_ready)
      core_started = 1'b1;
  endfunction

  function automatic void step_cfg_window();
    if (!rst_cfg_n) begin
      if (cfg_high_edges > 0)
        cfg_low_edges = 0;
      cfg_high_edges = 0;
      cfg_low_edges++;
      cfg_window = cfg_low_edges >= 3;
      cfg_ready = 1'b0;
    end else begin
      cfg_high_edges++;
      cfg_window = cfg_low_edges >= 2 && cfg_high_edges <= 2;
      if (cfg_high_edges >= 3)
        cfg_ready = 1'b1;
    end
    if (cfg_window || cfg_ready)
      cfg_started = 1'b1;
  endfunction

  // ==========================================================================
  // LLR stream: ready policy
  // ==========================================================================

  int ready_mode = READY_LOW;
  int stall_left = 0;

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_LOW:
        llr_tready <= 1'b0;
      READY_HIGH:
        llr_tready <= 1'b1;
      READY_RANDOM:
        if (stall_left > 0) begin
          stall_left--;
          llr_tready <= 1'b0;
        end else if (next_random() % 1000 < 3) begin
          stall_left = 50 + int'(next_random() % 250);
          llr_tready <= 1'b0;
        end else begin
          llr_tready <= next_random() % 100 < 65;
        end
      default: ;
    endcase
  end

  // ==========================================================================
  // LLR stream: beat check
  // ==========================================================================

  int              check_phase = -1;
  bit              loose_sequence = 1'b0;
  int              llr_pos = 0;
  int              phase_transfers = 0;
  int              transfers = 0;
  int              detected_model = 0;
  longint unsigned transfer_edge[$];
  int              idle_ready_cycles = 0;
  longint unsigned last_transfer_edge = 0;

  bit              stream_pending = 1'b0;
  logic [144:0]    stream_held;

  bit              measure_on = 1'b0;
  longint unsigned measure_edge = 0;
  int              window_beats = 0;
  real             window_first_ns = 0.0;
  real             window_last_ns = 0.0;
  int              best_beats = 0;
  real             best_first_ns = 0.0;
  real             best_last_ns = 0.0;

  function automatic string phase_label();
    if (check_phase < 0)
      return "between phases";
    return $sformatf("phase %s", phase_name[check_phase]);
  endfunction

  // After a prefix or subsequence phase the sequence number in tuser[15:12]
  // cannot be taken from the case file, so only the bench's own count of
  // transfers since the last clk_core reset is held against it.
  function automatic bit beat_matches(input int index);
    if (loose_sequence)
      return llr_user[index][11:0] === llr_tuser[11:0] && llr_data[index] === llr_tdata;
    return llr_user[index] === llr_tuser && llr_data[index] === llr_tdata;
  endfunction

  function automatic void check_beat();
    int last;
    int found;

    if (llr_tuser[15:12] !== 4'(transfers))
      report_error($sformatf("%s: LLR beat at edge %0d has sequence number %0d, %0d beats were transferred since reset",
                             phase_label(), core_edge, llr_tuser[15:12], transfers));
    if (llr_tlast !== 1'b1)
      report_error($sformatf("%s: tlast is %b on LLR beat %0d", phase_label(), llr_tlast, phase_transfers));
    if (check_phase < 0) begin
      report_error($sformatf("unexpected LLR beat %04h/%032h at edge %0d %s",
                             llr_tuser, llr_tdata, core_edge, phase_label()));
      return;
    end

    last = phase_llr_first[check_phase + 1];
    if (phase_subsequence[check_phase]) begin
      found = llr_pos;
      while (found < last && !beat_matches(found))
        found++;
      if (found == last)
        report_error($sformatf("%s: LLR beat %0d at edge %0d (%04h/%032h) matches no expected beat from %0d on (next %04h/%032h)",
                               phase_label(), phase_transfers, core_edge, llr_tuser, llr_tdata,
                               llr_pos - phase_llr_first[check_phase],
                               llr_pos < last ? llr_user[llr_pos] : 16'h0, llr_pos < last ? llr_data[llr_pos] : 128'h0));
      else
        llr_pos = found + 1;
    end else if (llr_pos >= last) begin
      report_error($sformatf("%s: extra LLR beat %0d at edge %0d (%04h/%032h)",
                             phase_label(), phase_transfers, core_edge, llr_tuser, llr_tdata));
    end else begin
      if (!beat_matches(llr_pos))
        report_error($sformatf("%s: LLR beat %0d at edge %0d expected %04h/%032h got %04h/%032h",
                               phase_label(), llr_pos - phase_llr_first[check_phase], core_edge,
                               llr_user[llr_pos], llr_data[llr_pos], llr_tuser, llr_tdata));
      llr_pos++;
    end
  endfunction

  always @(posedge clk_core) begin
    step_core_window();
    if (core_window) begin
      transfers = 0;
      own_data_sent = 0;
      detected_model = 0;
      transfer_edge.delete();
      loose_sequence = 1'b0;
    end
    if (core_ready && $isunknown(llr_tvalid))
      report_error($sformatf("llr_tvalid unknown at edge %0d", core_edge));

    if (core_window && llr_tready && llr_tvalid !== 1'b0)
      report_error($sformatf("LLR beat offered at edge %0d inside a clk_core reset", core_edge));

    // Handshake
    if (core_started && llr_tvalid === 1'b1 && llr_tready) begin
      if ($isunknown({llr_tdata, llr_tuser, llr_tlast}))
        report_error($sformatf("LLR beat at edge %0d carries unknown bits", core_edge));

      // Throughput window while the RE buffer holds a backlog. It opens
      // after the burst of beats that waited in the output FIFO.
      if (measure_on && own_data_sent - transfers >= BACKLOG_MIN
          && (window_beats > 0 || (last_transfer_edge >= measure_edge && core_edge > last_transfer_edge + 1))) begin
        if (window_beats == 0)
          window_first_ns = $realtime;
        window_beats++;
        window_last_ns = $realtime;
        if (window_beats > best_beats) begin
          best_beats = window_beats;
          best_first_ns = window_first_ns;
          best_last_ns = window_last_ns;
        end
      end else begin
        window_beats = 0;
      end

      check_beat();
      transfer_edge.push_back(core_edge);
      last_transfer_edge = core_edge;
      transfers++;
      phase_transfers++;
      detected_model++;
      idle_ready_cycles = 0;
    end else if (core_started && llr_tready) begin
      idle_ready_cycles++;
    end

    // A presented beat stays until taken, apart from a clk_core reset
    if (stream_pending && !core_window)
      if (llr_tvalid !== 1'b1 || {llr_tdata, llr_tuser, llr_tlast} !== stream_held)
        report_error($sformatf("LLR beat withdrawn or changed before tready at edge %0d", core_edge));
    stream_pending = core_started && llr_tvalid === 1'b1 && !llr_tready;
    stream_held = {llr_tdata, llr_tuser, llr_tlast};
  end

  always @(posedge clk_core)
    if (error_count >= ERROR_LIMIT)
      end_run();

  // ==========================================================================
  // AXI4-Lite checks
  // ==========================================================================

  int   aw_taken = 0;
  int   w_taken = 0;
  int   b_taken = 0;
  int   ar_taken = 0;
  int   r_taken = 0;
  bit   b_pending = 1'b0;
  bit   r_pending = 1'b0;
  logic [1:0]  b_held;
  logic [33:0] r_held;

  always @(posedge clk_cfg) begin
    step_cfg_window();
    if (cfg_ready && $isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq}))
      report_error($sformatf("AXI4-Lite control output unknown at cfg edge %0d", cfg_edge));

    if (cfg_window) begin
      if ((cfg_awvalid && cfg_awready !== 1'b0) || (cfg_wvalid && cfg_wready !== 1'b0)
          || (cfg_bvalid !== 1'b0 && cfg_bready) || (cfg_arvalid && cfg_arready !== 1'b0)
          || (cfg_rvalid !== 1'b0 && cfg_rready))
        report_error($sformatf("AXI4-Lite transfer at cfg edge %0d inside a clk_cfg reset", cfg_edge));
      aw_taken = 0;
      w_taken = 0;
      b_taken = 0;
      ar_taken = 0;
      r_taken = 0;
    end else if (cfg_started) begin
      if (cfg_awvalid && cfg_awready === 1'b1)
        aw_taken++;
      if (cfg_wvalid && cfg_wready === 1'b1)
        w_taken++;
      if (((cfg_awvalid && cfg_awready === 1'b1) || (cfg_wvalid && cfg_wready === 1'b1)) && cfg_bvalid !== 1'b0)
        report_error($sformatf("write address or data taken at cfg edge %0d while a write response is pending", cfg_edge));
      if (cfg_arvalid && cfg_arready === 1'b1)
        ar_taken++;
      if (cfg_bvalid === 1'b1 && cfg_bready) begin
        b_taken++;
        if (b_taken > aw_taken || b_taken > w_taken)
          report_error($sformatf("write response without a write at cfg edge %0d", cfg_edge));
        if (cfg_bresp !== 2'b00)
          report_error($sformatf("write response %b at cfg edge %0d", cfg_bresp, cfg_edge));
      end
      if (cfg_rvalid === 1'b1 && cfg_rready) begin
        r_taken++;
        if (r_taken > ar_taken)
          report_error($sformatf("read response without a read at cfg edge %0d", cfg_edge));
        if (cfg_rresp !== 2'b00)
          report_error($sformatf("read response %b at cfg edge %0d", cfg_rresp, cfg_edge));
      end
      if (b_pending && (cfg_bvalid !== 1'b1 || cfg_bresp !== b_held))
        report_error($sformatf("write response withdrawn or changed before bready at cfg edge %0d", cfg_edge));
      if (r_pending && (cfg_rvalid !== 1'b1 || {cfg_rresp, cfg_rdata} !== r_held))
        report_error($sformatf("read response withdrawn or changed before rready at cfg edge %0d", cfg_edge));
    end

    b_pending = cfg_started && cfg_bvalid === 1'b1 && !cfg_bready;
    b_held = cfg_bresp;
    r_pending = cfg_started && cfg_rvalid === 1'b1 && !cfg_rready;
    r_held = {cfg_rresp, cfg_rdata};
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Outputs are sampled at the clock edge and inputs change a quarter
  // period after it. Verilator runs a non-blocking assignment in an initial
  // block as a blocking one, so a change at the edge itself would race.
  real         drive_skew_ns = 0.25;
  int unsigned last_write_edge;
  int unsigned last_read_edge;
  longint unsigned read_core_edge;
  longint unsigned rvalid_core_edge;

  task automatic after_edge();
    #(drive_skew_ns);
  endtask

  // Outside a transfer the address and data point at an unmapped word, so
  // that a write built from an idle bus is lost and seen at the read-back.
  localparam logic [11:0] IDLE_ADDRESS = ADDR_TOP;
  localparam logic [31:0] IDLE_DATA    = 32'hDEAD_BEEF;

  // Every task starts at the next clk_cfg edge. The accepted edge of a write
  // is the later of its AW and W transfers.
  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data,
                                 input int aw_delay, input int w_delay, input logic [3:0] strobe);
    bit aw_shown = 1'b0;
    bit w_shown = 1'b0;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    bit b_seen;
    int aw_edge = -1;
    int w_edge = -1;
    int b_wait = 0;
    int b_delay = random_axi_ready ? int'(next_random() % 4) : 0;
    int cycle = 0;

    @(posedge clk_cfg);
    after_edge();
    cfg_bready = b_delay == 0;

    forever begin
      if (!aw_shown && cycle >= aw_delay) begin
        cfg_awaddr = address;
        cfg_awvalid = 1'b1;
        aw_shown = 1'b1;
      end
      if (!w_shown && cycle >= w_delay) begin
        cfg_wdata = data;
        cfg_wstrb = strobe;
        cfg_wvalid = 1'b1;
        w_shown = 1'b1;
      end

      @(posedge clk_cfg);
      cycle++;
      aw_hit = cfg_awvalid && cfg_awready === 1'b1;
      w_hit = cfg_wvalid && cfg_wready === 1'b1;
      b_hit = cfg_bvalid === 1'b1 && cfg_bready;
      b_seen = cfg_bvalid === 1'b1;
      if (aw_hit)
        aw_edge = int'(cfg_edge);
      if (w_hit)
        w_edge = int'(cfg_edge);
      after_edge();

      if (aw_hit) begin
        cfg_awvalid = 1'b0;
        cfg_awaddr = IDLE_ADDRESS;
      end
      if (w_hit) begin
        cfg_wvalid = 1'b0;
        cfg_wdata = IDLE_DATA;
      end
      if (b_hit) begin
        cfg_bready = 1'b0;
        break;
      end
      if (b_seen) begin
        b_wait++;
        if (b_wait >= b_delay)
          cfg_bready = 1'b1;
      end
      if (cycle > 200) begin
        report_error($sformatf("AXI write to %03h not finished after 200 cfg cycles", address));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_bready = 1'b0;
        break;
      end
    end
    last_write_edge = aw_edge > w_edge ? aw_edge : w_edge;

    if (address == ADDR_CTRL) begin
      if (!own_enable)
        own_carrier = data[5:4];
      own_enable = data[0];
    end
    if (address == ADDR_COUNTER_CLEAR && data[0])
      detected_model = 0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_write_timed(address, data, 0, 0, 4'hF);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit ar_hit;
    bit r_hit;
    bit r_seen;
    int r_wait = 0;
    int r_delay = random_axi_ready ? int'(next_random() % 4) : 0;
    int cycle = 0;

    data = 'x;
    @(posedge clk_cfg);
    after_edge();
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = r_delay == 0;

    forever begin
      @(posedge clk_cfg);
      cycle++;
      ar_hit = cfg_arvalid && cfg_arready === 1'b1;
      r_hit = cfg_rvalid === 1'b1 && cfg_rready;
      r_seen = cfg_rvalid === 1'b1;
      if (ar_hit) begin
        last_read_edge = int'(cfg_edge);
        read_core_edge = core_edge;
      end
      if (r_seen && r_wait == 0)
        rvalid_core_edge = core_edge - 2;
      if (r_hit)
        data = cfg_rdata;
      after_edge();

      if (ar_hit)
        cfg_arvalid = 1'b0;
      if (r_hit) begin
        cfg_rready = 1'b0;
        break;
      end
      if (r_seen) begin
        r_wait++;
        if (r_wait >= r_delay)
          cfg_rready = 1'b1;
      end
      if (cycle > 200) begin
        report_error($sformatf("AXI read of %03h not finished after 200 cfg cycles", address));
        cfg_arvalid = 1'b0;
        cfg_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %03h reads %08h, expected %08h", context_text, address, value, expected));
  endtask

  // ==========================================================================
  // Phase playback
  // ==========================================================================

  task automatic phase_writes(input int p);
    for (int i = phase_write_first[p]; i < phase_write_first[p + 1]; i++)
      axi_write(write_addr[i], write_data[i]);
  endtask

  task automatic check_expect(input int i, input string label);
    logic [31:0] value;
    logic [31:0] other;

    axi_read(expect_addr[i], value);
    case (expect_kind[i])
      EXPECT_SUM: begin
        axi_read(expect_other[i], other);
        if (value + other !== expect_data[i])
          report_error($sformatf("%s: registers %03h and %03h read %08h and %08h, their sum should be %08h",
                                 label, expect_addr[i], expect_other[i], value, other, expect_data[i]));
      end
      EXPECT_RANGE:
        if ($isunknown(value) || value < expect_data[i] || value > expect_limit[i])
          report_error($sformatf("%s: register %03h reads %08h, outside %08h to %08h",
                                 label, expect_addr[i], value, expect_data[i], expect_limit[i]));
      default:
        if (value !== expect_data[i])
          report_error($sformatf("%s: register %03h reads %08h, expected %08h",
                                 label, expect_addr[i], value, expect_data[i]));
    endcase
  endtask

  // DETECTED follows every transferred beat since the last clear
  task automatic check_detected(input string label);
    logic [31:0] value;
    axi_read(ADDR_DETECTED, value);
    if (value !== 32'(detected_model))
      report_error($sformatf("%s: DETECTED reads %0d, %0d beats were transferred", label, value, detected_model));
  endtask

  function automatic int transfers_before(input longint unsigned edge_number);
    int count = transfer_edge.size();
    while (count > 0 && transfer_edge[count - 1] >= edge_number)
      count--;
    return count;
  endfunction

  // DETECTED read over and over while beats are transferred. A read may
  // only return a count that held between its AR edge and the edge at which
  // cfg_rvalid rose, so a transfer at the AR edge itself is not yet counted.
  bit watch_on = 1'b0;
  bit watch_busy = 1'b0;

  task automatic watch_detected();
    logic [31:0] value;
    int          reads = 0;
    int          same_edge = 0;
    int          low;
    int          high;

    watch_busy = 1'b1;
    while (watch_on) begin
      axi_read(ADDR_DETECTED, value);
      low = transfers_before(read_core_edge);
      high = transfers_before(rvalid_core_edge);
      if (low != transfers_before(read_core_edge + 1))
        same_edge++;
      if ($isunknown(value) || value < 32'(low) || value > 32'(high))
        report_error($sformatf("DETECTED reads %0d with AR at edge %0d and rvalid from edge %0d, %0d to %0d beats were transferred",
                               value, read_core_edge, rvalid_core_edge, low, high));
      reads++;
    end
    $display("DETECTED read %0d times during transfers, %0d of them at the edge of a transfer", reads, same_edge);
    if (same_edge == 0)
      report_error("no DETECTED read was taken at the edge of a transfer");
    watch_busy = 1'b0;
  endtask

  task automatic phase_expects(input int p);
    string label;
    label = $sformatf("phase %s", phase_name[p]);
    for (int i = phase_expect_first[p]; i < phase_expect_first[p + 1]; i++)
      check_expect(i, label);
    check_detected(label);
  endtask

  task automatic open_phase(input int p);
    check_phase = p;
    if (phase_prefix[p] || phase_subsequence[p])
      loose_sequence = 1'b1;
    llr_pos = phase_llr_first[p];
    phase_transfers = 0;
    idle_ready_cycles = 0;
  endtask

  // Beats of phase p, at least PHASE_GAP cycles after the last beat sent
  task automatic start_phase_beats(input int p);
    while (core_edge + 2 < last_beat_edge + PHASE_GAP)
      @(posedge clk_core);
    open_phase(p);
    start_beats(phase_beat_first[p], phase_beat_first[p + 1], 2);
  endtask

  function automatic longint unsigned phase_edge(input int cycle);
    return beat_start + longint'(cycle);
  endfunction

  // Wait until every expected beat has come, or until the stream has been
  // quiet for long enough in a subsequence phase
  task automatic drain_phase(input int p);
    int last = phase_llr_first[p + 1];
    int limit = phase_subsequence[p] ? QUIET_CYCLES : DRAIN_IDLE_LIMIT;

    wait_beats_done();
    while (llr_pos < last && idle_ready_cycles < limit)
      @(posedge clk_core);
    if (llr_pos < last && !phase_subsequence[p])
      report_error($sformatf("phase %s: %0d of %0d LLR beats missing, next expected %04h/%032h",
                             phase_name[p], last - llr_pos, last - phase_llr_first[p],
                             llr_user[llr_pos], llr_data[llr_pos]));
    core_cycles(EXTRA_CYCLES);
    $display("phase %s: %0d of %0d LLR beats seen", phase_name[p], phase_transfers, last - phase_llr_first[p]);
  endtask

  // A subsequence phase is sent against a low tready, which goes high once
  // its last beat is out
  task automatic play_phase(input int p, input int mode);
    if (phase_reset[p])
      core_reset_between_phases();
    phase_writes(p);
    if (phase_subsequence[p])
      ready_mode = READY_LOW;
    start_phase_beats(p);
    if (phase_subsequence[p])
      wait_beats_done();
    ready_mode = mode;
    if (mode == READY_RANDOM) begin
      watch_on = 1'b1;
      fork
        watch_detected();
      join_none
    end
    drain_phase(p);
    watch_on = 1'b0;
    while (watch_busy)
      @(posedge clk_cfg);
    phase_expects(p);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_cycles(16);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    while (!core_ready || !cfg_ready)
      @(posedge clk_core);
    core_cycles(4);
  endtask

  // clk_core reset with the block quiet, ahead of a phase flagged reset
  task automatic core_reset_between_phases();
    check_phase = -1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(CORE_RESET_EDGES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    while (!core_ready)
      @(posedge clk_core);
    core_cycles(4);
  endtask

  // clk_core reset in mid-traffic: hold one LLR beat on the stream, assert the
  // port, and raise tready from E3 so that any transfer inside the window is
  // seen. Returns at F1.
  task automatic core_reset_mid_traffic();
    int waited = 0;

    ready_mode = READY_MANUAL;
    @(posedge clk_core);
    after_edge();
    llr_tready = 1'b0;
    while (llr_tvalid !== 1'b1 && waited < 4 * design_k) begin
      @(posedge clk_core);
      waited++;
    end
    if (llr_tvalid !== 1'b1)
      $display("note: no LLR beat was waiting when clk_core reset was asserted");

    @(negedge clk_core);
    rst_core_n = 1'b0;
    beat_stop = beat_index;
    $display("clk_core reset asserted at %0.1f ns, %0d beats of the phase transferred", $realtime, phase_transfers);
    @(posedge clk_core);
    @(posedge clk_core);
    after_edge();
    llr_tready = 1'b1;
    core_cycles(CORE_RESET_EDGES - 2);

    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    check_phase = -1;
  endtask

  // clk_cfg reset in mid-traffic with a read response waiting. From E2 the
  // master offers every channel so that a transfer inside the window is
  // seen, and the first real access is offered in the first cycle after F2.
  task automatic cfg_reset_mid_traffic();
    int          cycle;
    bit          aw_done;
    bit          w_done;
    bit          b_done;
    bit          ar_done;
    bit          r_done;
    bit          aw_hit;
    bit          w_hit;
    bit          b_hit;
    bit          ar_hit;
    bit          r_hit;
    logic [31:0] id_value;

    // Read left waiting
    @(posedge clk_cfg);
    after_edge();
    cfg_araddr = ADDR_STATUS;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b0;
    cycle = 0;
    do begin
      @(posedge clk_cfg);
      cycle++;
    end while (cfg_arready !== 1'b1 && cycle < 100);
    after_edge();
    cfg_arvalid = 1'b0;
    cycle = 0;
    while (cfg_rvalid !== 1'b1 && cycle < 100) begin
      @(posedge clk_cfg);
      cycle++;
    end
    if (cfg_rvalid !== 1'b1)
      $display("note: no read response was waiting when clk_cfg reset was asserted");

    // Reset with every channel offered
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    $display("clk_cfg reset asserted at %0.1f ns", $realtime);
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    after_edge();
    cfg_awaddr = ADDR_UNUSED;
    cfg_awvalid = 1'b1;
    cfg_wdata = 32'hFFFF_FFFF;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    cfg_araddr = ADDR_ID;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    cfg_cycles(CFG_RESET_EDGES - 2);

    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    own_enable = 1'b0;
    own_carrier = 2'd0;
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    after_edge();

    // First access, offered right after F2
    cfg_awaddr = ADDR_IRQ_ENABLE;
    cfg_wdata = 32'h0000_005A;
    cfg_araddr = ADDR_ID;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    cycle = 0;
    while (!(b_done && r_done) && cycle < 200) begin
      @(posedge clk_cfg);
      cycle++;
      aw_hit = cfg_awvalid && cfg_awready === 1'b1;
      w_hit = cfg_wvalid && cfg_wready === 1'b1;
      ar_hit = cfg_arvalid && cfg_arready === 1'b1;
      b_hit = cfg_bvalid === 1'b1 && cfg_bready;
      r_hit = cfg_rvalid === 1'b1 && cfg_rready;
      if (r_hit)
        id_value = cfg_rdata;
      if (cycle == 1 && !(aw_hit && w_hit && ar_hit))
        $display("note: first access after clk_cfg reset not taken at F3 (aw %b w %b ar %b)", aw_hit, w_hit, ar_hit);
      after_edge();
      if (aw_hit) begin
        aw_done = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (w_hit) begin
        w_done = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (ar_hit) begin
        ar_done = 1'b1;
        cfg_arvalid = 1'b0;
      end
      if (b_hit) begin
        b_done = 1'b1;
        cfg_bready = 1'b0;
      end
      if (r_hit) begin
        r_done = 1'b1;
        cfg_rready = 1'b0;
      end
    end
    if (!(b_done && r_done))
      report_error("first access after clk_cfg reset did not finish");
    else if (id_value !== ID_BASE + 32'(design_k))
      report_error($sformatf("first read after clk_cfg reset returns %08h", id_value));

    // Configuration back at reset values, apart from the access above
    expect_register(ADDR_CTRL, 32'h0, "after clk_cfg reset");
    expect_register(ADDR_LOADING, 32'h0, "after clk_cfg reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h5A, "first write after clk_cfg reset");
    axi_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_plain(input int mode);
    for (int p = 0; p < phase_name.size(); p++)
      play_phase(p, mode);
  endtask

  // Sustained workload: REs gather behind a low tready, then the detector
  // drains them at full rate while later REs keep arriving
  task automatic run_workload();
    real rate;
    real floor_rate;
    int  sent_at_start;

    for (int p = 0; p < phase_name.size(); p++) begin
      phase_writes(p);
      ready_mode = READY_LOW;
      start_phase_beats(p);
      sent_at_start = own_data_sent;
      while (beat_index < beat_stop && own_data_sent - sent_at_start < HOLD_DATA_BEATS)
        @(posedge clk_core);
      $display("llr_tready raised at phase cycle %0d with %0d REs sent", core_edge + 1 - beat_start,
               own_data_sent - sent_at_start);
      ready_mode = READY_HIGH;
      measure_edge = core_edge;
      measure_on = 1'b1;
      drain_phase(p);
      measure_on = 1'b0;
      phase_expects(p);
    end

    floor_rate = 0.98 * 1000.0 / (real'(design_k) * period_ns);
    if (best_beats < WINDOW_MIN_BEATS || best_last_ns <= best_first_ns) begin
      report_error($sformatf("busy window holds only %0d beats", best_beats));
    end else begin
      rate = real'(best_beats - 1) * 1000.0 / (best_last_ns - best_first_ns);
      $display("busy window %0.1f to %0.1f ns, %0d beats", best_first_ns, best_last_ns, best_beats);
      $display("FIGURE busy_from_ns %0.1f", best_first_ns);
      $display("FIGURE busy_to_ns %0.1f", best_last_ns);
      $display("FIGURE re_per_us %0.2f", rate);
      if (rate < floor_rate)
        report_error($sformatf("throughput %0.2f RE/us is below %0.2f", rate, floor_rate));
    end
  endtask

  // The clk_core reset starts between cycles 1,000 and 2,000 of the prefix
  // phase. Its register checks are read from E4 on, STATUS first, while the
  // next phase sends its first beat at F3.
  bit expects_done = 1'b1;

  task automatic prefix_expects(input int p);
    string label;

    while (!(rst_core_n === 1'b0 && core_low_edges >= 4))
      @(posedge clk_core);
    label = $sformatf("phase %s after clk_core reset", phase_name[p]);
    for (int i = phase_expect_first[p]; i < phase_expect_first[p + 1]; i++)
      if (expect_addr[i] == ADDR_STATUS)
        check_expect(i, label);
    for (int i = phase_expect_first[p]; i < phase_expect_first[p + 1]; i++)
      if (expect_addr[i] != ADDR_STATUS)
        check_expect(i, label);
    expects_done = 1'b1;
  endtask

  task automatic run_core_reset();
    int reset_cycle;
    int transfers_seen;

    ready_mode = READY_HIGH;
    for (int p = 0; p < phase_name.size(); p++) begin
      if (!expects_done) begin
        if (phase_write_first[p] != phase_write_first[p + 1])
          report_error($sformatf("phase %s writes registers right after a clk_core reset", phase_name[p]));
        open_phase(p);
        start_beats(phase_beat_first[p], phase_beat_first[p + 1], 2);
        ready_mode = READY_HIGH;
        while (!expects_done)
          @(posedge clk_core);
      end else begin
        phase_writes(p);
        start_phase_beats(p);
      end

      if (!phase_prefix[p]) begin
        drain_phase(p);
        phase_expects(p);
        continue;
      end

      // Reset right after a transfer, so that the next beat is on its way
      reset_cycle = 1000 + int'(next_random() % 500);
      while (core_edge + 1 < phase_edge(reset_cycle))
        @(posedge clk_core);
      transfers_seen = phase_transfers;
      while (phase_transfers == transfers_seen && core_edge + 1 < phase_edge(1900))
        @(posedge clk_core);
      if (phase_transfers == transfers_seen)
        report_error($sformatf("phase %s: no LLR beat between cycles %0d and 1900", phase_name[p], reset_cycle));
      expects_done = 1'b0;
      fork
        prefix_expects(p);
      join_none
      core_reset_mid_traffic();
    end
    while (!expects_done)
      @(posedge clk_core);
  endtask

  // The clk_cfg reset falls between cycles 300 and 900 of the first phase,
  // whose slot must still complete with its own settings
  task automatic run_cfg_reset();
    int reset_cycle;

    ready_mode = READY_HIGH;
    for (int p = 0; p < phase_name.size(); p++) begin
      phase_writes(p);
      start_phase_beats(p);
      if (p == 0) begin
        reset_cycle = 300 + int'(next_random() % 500);
        while (core_edge + 1 < phase_edge(reset_cycle))
          @(posedge clk_core);
        cfg_reset_mid_traffic();
      end
      drain_phase(p);
      phase_expects(p);
    end
  endtask

  // ==========================================================================
  // Register run
  // ==========================================================================

  // Two own-carrier control beats one edge apart, so that the second breaks
  // the spacing rule at edge event_edge. The opcode is not SLOT_START, so
  // the first beat changes nothing else.
  task automatic spacing_event(input longint unsigned event_edge);
    int first;
    first = add_beat(0, control_tag(own_carrier, OPCODE_NONE), 128'h0);
    void'(add_beat(1, control_tag(own_carrier, OPCODE_NONE), 128'h0));
    beat_start = event_edge - 1;
    beat_index = first;
    beat_stop = first + 2;
  endtask

  task automatic spacing_event_now();
    @(posedge clk_cfg);
    spacing_event(core_edge + 4);
    core_cycles(40);
  endtask

  // Read and write of one address offered with the read from two cycles
  // early to two cycles late, so that some pair is taken at one edge. A read
  // taken at or before the write's edge must return the old value.
  task automatic collision(input logic [11:0] address, input logic [31:0] write_value,
                           input logic [31:0] old_value, input bit arm_spacing, output bit same_edge);
    logic [31:0] value;

    same_edge = 1'b0;
    for (int offset = -2; offset <= 2; offset++) begin
      if (arm_spacing)
        spacing_event_now();
      else
        axi_write(address, old_value);
      fork
        axi_write_timed(address, write_value, offset < 0 ? -offset : 0, offset < 0 ? -offset : 0, 4'hF);
        begin
          cfg_cycles(offset > 0 ? offset : 0);
          axi_read(address, value);
        end
      join
      if (last_read_edge == last_write_edge)
        same_edge = 1'b1;
      if (last_read_edge <= last_write_edge && value !== old_value)
        report_error($sformatf("read of %03h taken at cfg edge %0d, write at %0d: got %08h, expected the old %08h",
                               address, last_read_edge, last_write_edge, value, old_value));
    end
  endtask

  // One sweep trial: a status event at event_offset edges from the edge that
  // offers the clearing write. Returns the register read after it.
  task automatic clear_trial(input logic [11:0] clear_address, input logic [31:0] clear_value,
                             input logic [11:0] read_address, input int event_offset,
                             output logic [31:0] value);
    longint unsigned offer_edge;

    spacing_event_now();
    @(posedge clk_cfg);
    offer_edge = core_edge + 16;
    spacing_event(offer_edge + longint'(event_offset));
    cfg_cycles(7);
    axi_write(clear_address, clear_value);
    core_cycles(40);
    axi_read(read_address, value);
  endtask

  // Writes offered with both valids held high, so that each is taken in the
  // first cycle after the previous response
  task automatic axi_write_back_to_back(input logic [11:0] address[$], input logic [31:0] data[$]);
    int aw_count = 0;
    int w_count = 0;
    int b_count = 0;
    int cycle = 0;
    bit aw_hit;
    bit w_hit;
    bit b_hit;

    @(posedge clk_cfg);
    after_edge();
    cfg_awaddr = address[0];
    cfg_awvalid = 1'b1;
    cfg_wdata = data[0];
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;

    while (b_count < address.size() && cycle < 200) begin
      @(posedge clk_cfg);
      cycle++;
      aw_hit = cfg_awvalid && cfg_awready === 1'b1;
      w_hit = cfg_wvalid && cfg_wready === 1'b1;
      b_hit = cfg_bvalid === 1'b1 && cfg_bready;
      after_edge();

      if (aw_hit) begin
        aw_count++;
        cfg_awvalid = aw_count < address.size();
        cfg_awaddr = cfg_awvalid ? address[aw_count] : IDLE_ADDRESS;
      end
      if (w_hit) begin
        w_count++;
        cfg_wvalid = w_count < data.size();
        cfg_wdata = cfg_wvalid ? data[w_count] : IDLE_DATA;
      end
      if (b_hit)
        b_count++;
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    if (b_count < address.size())
      report_error($sformatf("%0d of %0d back-to-back writes finished", b_count, address.size()));
    if (cycle > 3 * address.size() + 2)
      $display("note: %0d back-to-back writes took %0d cfg cycles", address.size(), cycle);
  endtask

  // A write whose response waits for six cycles while the next write's data,
  // and later its address, are offered. Neither may be taken before the
  // response (checked by the AXI4-Lite monitor).
  task automatic write_behind_response(input logic [11:0] address, input logic [31:0] first,
                                       input logic [31:0] second);
    int cycle = 0;
    int held = -1;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    int b_count = 0;

    @(posedge clk_cfg);
    after_edge();
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = first;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b0;

    while (b_count < 2 && cycle < 200) begin
      @(posedge clk_cfg);
      cycle++;
      aw_hit = cfg_awvalid && cfg_awready === 1'b1;
      w_hit = cfg_wvalid && cfg_wready === 1'b1;
      b_hit = cfg_bvalid === 1'b1 && cfg_bready;
      after_edge();

      if (aw_hit) begin
        cfg_awvalid = 1'b0;
        cfg_awaddr = IDLE_ADDRESS;
      end
      if (w_hit) begin
        cfg_wvalid = 1'b0;
        cfg_wdata = IDLE_DATA;
      end
      if (b_hit) begin
        b_count++;
        cfg_bready = 1'b0;
      end

      // Second write behind the held response
      if (held >= 0)
        held++;
      if (held < 0 && cfg_bvalid === 1'b1 && !cfg_wvalid && !cfg_awvalid) begin
        cfg_wdata = second;
        cfg_wvalid = 1'b1;
        held = 0;
      end
      if (held == 3) begin
        cfg_awaddr = address;
        cfg_awvalid = 1'b1;
      end
      if (held >= 6)
        cfg_bready = 1'b1;
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    if (b_count < 2)
      report_error("write behind a held response did not finish");
  endtask

  // Checks made inside the first phase's slot, with the tap active on the
  // own carrier. CTRL is left alone, and STATUS and the counters are
  // cleared again at the end.
  task automatic register_checks();
    logic [31:0] value;
    logic [31:0] saved;
    bit          same_edge;
    int          status_step;
    int          counter_step;

    check_phase = -1;
    axi_write(ADDR_STATUS, 32'hFF);
    expect_register(ADDR_STATUS, STATUS_ACTIVE, "STATUS in a slot");

    // Map edges
    expect_register(ADDR_ID, ID_BASE + 32'(design_k), "ID");
    expect_register(ADDR_UNUSED, 32'h0, "unused address");
    axi_write(ADDR_UNUSED, 32'hFFFF_FFFF);
    expect_register(ADDR_UNUSED, 32'h0, "unused address after a write");
    expect_register(ADDR_TOP, 32'h0, "last address");
    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    axi_read(ADDR_DETECTED, saved);
    axi_write(ADDR_DETECTED, saved + 32'h1234);
    expect_register(ADDR_DETECTED, saved, "DETECTED after a write");
    axi_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_BASE + 32'(design_k), "ID after a write");

    // Strobes ignored, AW and W in either order
    axi_read(ADDR_LOADING, saved);
    axi_write_timed(ADDR_LOADING, 32'h0000_1234, 0, 0, 4'h0);
    expect_register(ADDR_LOADING, 32'h0000_1234, "LOADING written with wstrb 0");
    axi_write_timed(ADDR_LOADING, 32'hFFFF_A5C3, 3, 0, 4'h1);
    expect_register(ADDR_LOADING, 32'h0000_A5C3, "LOADING written W before AW");
    axi_write_timed(ADDR_LOADING, 32'h0000_3C5A, 0, 4, 4'hF);
    expect_register(ADDR_LOADING, 32'h0000_3C5A, "LOADING written AW before W");

    // Write channel order
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_005A);
    axi_write_timed(ADDR_LOADING, 32'h0000_1E01, 0, 6, 4'hF);
    expect_register(ADDR_LOADING, 32'h0000_1E01, "LOADING written AW six cycles before W");
    axi_write_timed(ADDR_LOADING, 32'h0000_1E02, 5, 0, 4'hF);
    expect_register(ADDR_LOADING, 32'h0000_1E02, "LOADING written W five cycles before AW");
    axi_write_back_to_back('{ADDR_LOADING, ADDR_UNUSED, ADDR_COUNTER_CLEAR, ADDR_LOADING, ADDR_STATUS},
                           '{32'h0000_2B01, 32'h0000_FFFF, 32'h0000_0000, 32'h0000_2B02, 32'h0000_0000});
    expect_register(ADDR_LOADING, 32'h0000_2B02, "LOADING after back-to-back writes");
    write_behind_response(ADDR_LOADING, 32'h0000_4C01, 32'h0000_4C02);
    expect_register(ADDR_LOADING, 32'h0000_4C02, "LOADING written behind a held response");
    expect_register(ADDR_IRQ_ENABLE, 32'h0000_005A, "IRQ_ENABLE after writes to other registers");
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0000);

    // Read and write at one edge
    collision(ADDR_LOADING, 32'h0000_0F0F, 32'h0000_3C5A, 1'b0, same_edge);
    if (!same_edge)
      report_error("a read and a write of LOADING were never taken at one edge");
    axi_write(ADDR_LOADING, saved);
    expect_register(ADDR_LOADING, saved, "LOADING restored");
    collision(ADDR_STATUS, STATUS_SPACING, STATUS_ACTIVE | STATUS_SPACING, 1'b1, same_edge);
    if (!same_edge)
      report_error("a read and a W1C of STATUS were never taken at one edge");

    // Interrupt
    axi_write(ADDR_STATUS, 32'hFF);
    axi_write(ADDR_IRQ_ENABLE, 32'h01);
    cfg_cycles(3);
    if (cfg_irq !== 1'b0)
      report_error("cfg_irq high with STATUS clear");
    spacing_event_now();
    expect_register(ADDR_STATUS, STATUS_ACTIVE | STATUS_SPACING, "STATUS after a spacing break");
    if (cfg_irq !== 1'b1)
      report_error("cfg_irq low with SPACING set and enabled");
    axi_write(ADDR_IRQ_ENABLE, 32'h00);
    cfg_cycles(3);
    if (cfg_irq !== 1'b0)
      report_error("cfg_irq high with every interrupt disabled");
    axi_write(ADDR_IRQ_ENABLE, 32'h01);
    axi_write(ADDR_STATUS, STATUS_SPACING);
    cfg_cycles(3);
    if (cfg_irq !== 1'b0)
      report_error("cfg_irq high after SPACING was cleared");
    axi_write(ADDR_IRQ_ENABLE, 32'h00);

    // Event against W1C, then against COUNTER_CLEAR, at every offset. An
    // early event is cleared in both. Some offset must exist at which the
    // event meets both clear levels, so that it keeps its STATUS bit while
    // RULE_BREAKS is held at 0.
    status_step = 1000;
    counter_step = 1000;
    for (int offset = -6; offset <= 30; offset++) begin
      clear_trial(ADDR_STATUS, STATUS_SPACING, ADDR_STATUS, offset, value);
      if (value[0] && status_step == 1000)
        status_step = offset;
      if (!value[0] && status_step != 1000)
        report_error($sformatf("SPACING cleared by W1C at offset %0d after staying set at %0d", offset, status_step));
    end
    for (int offset = -6; offset <= 30; offset++) begin
      clear_trial(ADDR_COUNTER_CLEAR, 32'h1, ADDR_RULE_BREAKS, offset, value);
      if (value > 1)
        report_error($sformatf("RULE_BREAKS %0d after COUNTER_CLEAR and one event", value));
      if (value != 0 && counter_step == 1000)
        counter_step = offset;
      if (value == 0 && counter_step != 1000)
        report_error($sformatf("RULE_BREAKS cleared at offset %0d after counting at %0d", offset, counter_step));
    end
    $display("clear sweep: STATUS keeps the event from offset %0d, RULE_BREAKS counts it from offset %0d",
             status_step, counter_step);
    if (status_step == 1000 || counter_step == 1000 || status_step == -6 || counter_step == -6)
      report_error("clear sweep found no change of outcome within its offsets");
    else if (counter_step <= status_step)
      report_error($sformatf("no edge at which an event meets a clear and wins (STATUS from %0d, RULE_BREAKS from %0d)",
                             status_step, counter_step));

    // Clean up
    axi_write(ADDR_STATUS, 32'hFF);
    axi_write(ADDR_COUNTER_CLEAR, 32'h1);
    core_cycles(8);
    expect_register(ADDR_STATUS, STATUS_ACTIVE, "STATUS after W1C of every bit");
    expect_register(ADDR_DETECTED, 32'h0, "DETECTED after COUNTER_CLEAR");
    expect_register(ADDR_DROPPED, 32'h0, "DROPPED after COUNTER_CLEAR");
    expect_register(ADDR_BUNDLES, 32'h0, "BUNDLES after COUNTER_CLEAR");
    expect_register(ADDR_RULE_BREAKS, 32'h0, "RULE_BREAKS after COUNTER_CLEAR");
  endtask

  task automatic run_registers();
    random_axi_ready = 1'b1;
    for (int p = 0; p < phase_name.size(); p++) begin
      play_phase(p, READY_HIGH);
      if (p == 0)
        register_checks();
    end
  endtask

  // ==========================================================================
  // Carrier switch run
  // ==========================================================================

  task automatic check_irq(input string label);
    logic [31:0] status;
    logic [31:0] enables;

    axi_read(ADDR_STATUS, status);
    axi_read(ADDR_IRQ_ENABLE, enables);
    cfg_cycles(2);
    if (cfg_irq !== |(status[7:0] & enables[7:0]))
      report_error($sformatf("%s: cfg_irq is %b with STATUS %08h and IRQ_ENABLE %08h",
                             label, cfg_irq, status, enables));
  endtask

  task automatic run_carrier_switch();
    for (int p = 0; p < phase_name.size(); p++) begin
      play_phase(p, READY_HIGH);
      check_irq($sformatf("phase %s", phase_name[p]));
    end
  endtask

  // ==========================================================================
  // Slot reuse run
  // ==========================================================================

  // Trials place the restart SLOT_START at REUSE_FIRST_OFFSET to
  // REUSE_LAST_OFFSET edges from the first edge that samples llr_tready high.
  // REUSE_SETTLE outlasts the issue-to-FIFO latency at every K, so the stall
  // is complete before tready rises. The late trial lowers tready again with
  // REUSE_LATE_LEFT REs to go, few enough for the output FIFO at every K.
  localparam int REUSE_FIRST_OFFSET = -3;
  localparam int REUSE_LAST_OFFSET  = 8;
  localparam int REUSE_LEAD         = 12;
  localparam int REUSE_SETTLE       = 300;
  localparam int REUSE_QUIET        = 400;
  localparam int REUSE_TRIAL_GAP    = 100;
  localparam int REUSE_BUNDLE_WAIT  = 3000;
  localparam int REUSE_LATE_LEFT    = 6;

  localparam logic [31:0] STATUS_NO_BUNDLE  = 32'h0000_0020;
  localparam logic [31:0] STATUS_SLOT_REUSE = 32'h0000_0040;

  int              reuse_first_data = 0;
  int              reuse_restart = 0;
  int              reuse_count = 0;
  bit              edge_watch = 1'b0;
  longint unsigned ready_seen_edge = 0;
  longint unsigned restart_seen_edge = 0;

  // Edges as the design samples them, counted like core_edge after the edge
  always @(posedge clk_core) begin
    if (edge_watch) begin
      if (llr_tready && ready_seen_edge == 0)
        ready_seen_edge = core_edge + 1;
      if (bus_in_valid && bus_in_tag == beat_tag[reuse_restart] && bus_in_data == beat_data[reuse_restart])
        restart_seen_edge = core_edge + 1;
    end
  end

  task automatic wait_bundles(input logic [31:0] count, input string label);
    logic [31:0]     value;
    longint unsigned limit = core_edge + REUSE_BUNDLE_WAIT;

    do
      axi_read(ADDR_BUNDLES, value);
    while (value !== count && core_edge < limit);
    if (value !== count)
      report_error($sformatf("%s: BUNDLES reads %0d after %0d cycles, expected %0d",
                             label, value, REUSE_BUNDLE_WAIT, count));
  endtask

  // One trial with the first count data REs. With late clear, the restart
  // reaches the pins offset edges after the edge at which tready is first
  // sampled high. With late set, it comes while the slot's last REs wait
  // behind a low tready.
  task automatic reuse_trial(input int offset, input bit late, input int count, output int detected, output int dropped);
    string           label;
    longint unsigned rise_edge;
    logic [31:0]     status;
    logic [31:0]     detected_count;
    logic [31:0]     dropped_count;
    logic [31:0]     rule_breaks;
    logic [31:0]     bundles;
    bit              reuse;

    label = late ? "slot_reuse late trial" : $sformatf("slot_reuse %0d REs, offset %0d", count, offset);
    ready_mode = READY_MANUAL;
    @(posedge clk_core);
    after_edge();
    llr_tready = 1'b0;
    axi_write(ADDR_STATUS, 32'hFF);
    axi_write(ADDR_COUNTER_CLEAR, 32'h1);

    // Slot start and bundle 9
    while (core_edge + 2 < last_beat_edge + REUSE_TRIAL_GAP)
      @(posedge clk_core);
    open_phase(0);
    loose_sequence = 1'b1;
    start_beats(phase_beat_first[0], reuse_first_data, 2);
    wait_beats_done();
    wait_bundles(32'd1, label);

    // Data REs behind a low tready
    start_beats(reuse_first_data, reuse_first_data + count, 2);
    wait_beats_done();
    core_cycles(REUSE_SETTLE);
    if (llr_tvalid !== 1'b1)
      report_error($sformatf("%s: no LLR beat presented after %0d REs behind a low tready", label, count));

    edge_watch = 1'b1;
    ready_seen_edge = 0;
    restart_seen_edge = 0;
    @(posedge clk_core);
    after_edge();
    if (!late) begin
      rise_edge = core_edge + longint'(REUSE_LEAD) + 1;
      start_beats(reuse_restart, reuse_restart + 1, REUSE_LEAD + offset);
      while (core_edge + 1 < rise_edge) begin
        @(posedge clk_core);
        after_edge();
      end
      llr_tready = 1'b1;
      wait_beats_done();
      core_cycles(2);
      if (restart_seen_edge != ready_seen_edge + longint'(offset))
        report_error($sformatf("%s: SLOT_START sampled at edge %0d, tready first high at edge %0d",
                               label, restart_seen_edge, ready_seen_edge));
    end else begin
      rise_edge = core_edge + 1;
      llr_tready = 1'b1;
      while (phase_transfers < count - REUSE_LATE_LEFT && core_edge < rise_edge + REUSE_BUNDLE_WAIT) begin
        @(posedge clk_core);
        after_edge();
      end
      llr_tready = 1'b0;
      core_cycles(REUSE_SETTLE);
      if (phase_transfers != count - REUSE_LATE_LEFT || llr_tvalid !== 1'b1)
        report_error($sformatf("%s: %0d beats taken and llr_tvalid %b before the SLOT_START",
                               label, phase_transfers, llr_tvalid));
      start_beats(reuse_restart, reuse_restart + 1, 2);
      wait_beats_done();
      core_cycles(REUSE_LEAD);
      @(posedge clk_core);
      after_edge();
      llr_tready = 1'b1;
    end
    edge_watch = 1'b0;

    // Drain
    idle_ready_cycles = 0;
    while (llr_pos < phase_llr_first[0] + count && idle_ready_cycles < REUSE_QUIET)
      @(posedge clk_core);
    core_cycles(EXTRA_CYCLES);
    check_phase = -1;

    // Outcome
    axi_read(ADDR_STATUS, status);
    axi_read(ADDR_DETECTED, detected_count);
    axi_read(ADDR_DROPPED, dropped_count);
    axi_read(ADDR_RULE_BREAKS, rule_breaks);
    axi_read(ADDR_BUNDLES, bundles);
    check_detected(label);
    detected = int'(detected_count);
    dropped = int'(dropped_count);
    reuse = status[6];
    $display("%s: %0d detected, %0d dropped, STATUS %03h, RULE_BREAKS %0d",
             label, detected, dropped, status, rule_breaks);

    if (detected_count + dropped_count !== 32'(count))
      report_error($sformatf("%s: DETECTED %0d + DROPPED %0d, %0d REs were sent", label, detected, dropped, count));
    if (reuse !== (dropped_count != 0) || status[5] !== (dropped_count != 0))
      report_error($sformatf("%s: STATUS %03h with %0d REs dropped", label, status, dropped));
    if ((status & ~(STATUS_ACTIVE | STATUS_NO_BUNDLE | STATUS_SLOT_REUSE)) !== 32'h0 || !status[8])
      report_error($sformatf("%s: STATUS %03h holds other events or is not ACTIVE", label, status));
    if (rule_breaks !== dropped_count + 32'(reuse))
      report_error($sformatf("%s: RULE_BREAKS %0d with %0d dropped and SLOT_REUSE %b", label, rule_breaks, dropped, reuse));
    if (bundles !== 32'd1)
      report_error($sformatf("%s: BUNDLES reads %0d", label, bundles));
    if (late && dropped_count !== 32'd0)
      report_error($sformatf("%s: %0d REs dropped that had left the RE buffer", label, dropped));
  endtask

  // The first sweep leaves many REs queued. Its first trial, whose
  // SLOT_START is decided before tready rises, shows how many REs had left
  // the RE buffer during the stall, and the second sweep sends one more, so
  // that the SLOT_START meets the last queued RE as it is issued.
  task automatic reuse_sweep(input int count, output int held);
    int detected;
    int dropped;
    int fewest;
    int most;

    held = 0;
    fewest = count;
    most = 0;
    for (int offset = REUSE_FIRST_OFFSET; offset <= REUSE_LAST_OFFSET; offset++) begin
      reuse_trial(offset, 1'b0, count, detected, dropped);
      if (offset == REUSE_FIRST_OFFSET) begin
        held = detected;
        if (dropped == 0)
          report_error($sformatf("slot_reuse %0d REs: none was still queued at a SLOT_START before llr_tready rose", count));
      end
      fewest = detected < fewest ? detected : fewest;
      most = detected > most ? detected : most;
    end
    $display("slot_reuse %0d REs: %0d to %0d detected over offsets %0d to %0d",
             count, fewest, most, REUSE_FIRST_OFFSET, REUSE_LAST_OFFSET);
    if (fewest == most)
      report_error($sformatf("slot_reuse %0d REs: no RE was issued within offsets %0d to %0d, so no trial met an issue",
                             count, REUSE_FIRST_OFFSET, REUSE_LAST_OFFSET));
  endtask

  task automatic run_slot_reuse();
    int held;
    int unused;
    int detected;
    int dropped;

    // Phase slot holds the slot start, bundle 9 and its data REs, phase
    // restart the one SLOT_START that each trial places
    reuse_first_data = phase_beat_first[0];
    while (reuse_first_data < phase_beat_first[1] && beat_tag[reuse_first_data][9:8] != KIND_DATA)
      reuse_first_data++;
    reuse_restart = phase_beat_first[1];
    reuse_count = reuse_restart - reuse_first_data;
    if (phase_name.size() != 2 || phase_beat_first[2] != reuse_restart + 1 || reuse_count == 0
        || reuse_count != phase_llr_first[1] - phase_llr_first[0]
        || beat_tag[reuse_restart][9:0] != {KIND_CONTROL, OPCODE_SLOT_START}) begin
      report_error("slot_reuse case does not hold one slot with its REs and one restart SLOT_START");
      end_run();
    end

    phase_writes(0);
    reuse_sweep(reuse_count, held);
    if (held + 1 >= reuse_count || held == 0)
      report_error($sformatf("slot_reuse: %0d of %0d REs left the RE buffer during the stall", held, reuse_count));
    else
      reuse_sweep(held + 1, unused);
    reuse_trial(0, 1'b1, reuse_count, detected, dropped);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  real watchdog_ns;
  int  watchdog_cycles;

  initial begin
    logic [31:0] id_value;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    drive_skew_ns = period_ns / 4.0;
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    fork
      run_clocks();
    join_none

    if (test_name == "") begin
      report_error("no +test given");
      end_run();
    end
    read_case({case_dir, "/", test_name, "/case.txt"});

    // Watchdog from the size of the case
    watchdog_cycles = 40000;
    for (int p = 0; p < phase_name.size(); p++) begin
      watchdog_cycles += PHASE_GAP + 12000;
      if (phase_beat_first[p + 1] > phase_beat_first[p])
        watchdog_cycles += beat_cycle[phase_beat_first[p + 1] - 1];
    end
    watchdog_ns = period_ns * real'(watchdog_cycles);
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        end_run();
      end
    join_none

    power_on_reset();

    axi_read(ADDR_ID, id_value);
    design_k = int'(id_value[7:0]);
    if (id_value[31:8] !== ID_BASE[31:8] || design_k < 4 || design_k > 8)
      report_error($sformatf("ID reads %08h", id_value));
    else if (case_k != design_k)
      report_error($sformatf("case was made for K=%0d, the design has K=%0d", case_k, design_k));

    if (test_name == "workload")
      run_workload();
    else if (test_name == "backpressure")
      run_plain(READY_RANDOM);
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "cfg_reset")
      run_cfg_reset();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "carrier_switch")
      run_carrier_switch();
    else if (test_name == "slot_reuse")
      run_slot_reuse();
    else
      run_plain(READY_HIGH);

    check_phase = -1;
    core_cycles(100);
    end_run();
  end

endmodule
