// ----------------------------------------------------------------------------
// fuxin_sd.sv  K-best MU-MIMO sphere detector top level
// ----------------------------------------------------------------------------

module fuxin_sd #(
  parameter int K = 4
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // Broadcast bus, west in and east out
  input  logic         bus_in_valid,
  input  logic [11:0]  bus_in_tag,
  input  logic [127:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [11:0]  bus_out_tag,
  output logic [127:0] bus_out_data,

  // LLR stream
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [127:0] llr_tdata,
  output logic         llr_tlast,
  output logic [15:0]  llr_tuser,

  // Configuration, AXI4-Lite
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [79:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic reset_core;
  logic reset_cfg;

  reset_sync u_reset_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .reset (reset_core)
  );

  reset_sync u_reset_cfg (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .reset (reset_cfg)
  );

  // --------------------------------------------------------------------------
  // Bus repeater and tap
  // --------------------------------------------------------------------------

  logic         cfg_enable;
  logic [1:0]   cfg_carrier;
  logic [15:0]  cfg_loading;
  logic [1:0]   bank_busy;
  logic         complete_query_bank;
  logic [7:0]   complete_query_bundle;
  logic         complete_query_hit;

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

  logic         re_in_valid;
  logic [127:0] re_in_data;
  logic         re_in_bank;
  logic [7:0]   re_in_bundle;

  logic         slot_start;
  logic         slot_bank;
  logic [1:0]   set_two_layers;
  logic [3:0]   set_modulation;
  logic [7:0]   set_llr_shift;
  logic         tap_active;

  logic         event_spacing;
  logic         event_order;
  logic         event_few_residuals;
  logic         event_incomplete;
  logic         event_bad_channel;
  logic         event_no_bundle;
  logic         event_slot_reuse;

  bus_tap u_bus_tap (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .scan_en               (scan_en),
    .bus_in_valid          (bus_in_valid),
    .bus_in_tag            (bus_in_tag),
    .bus_in_data           (bus_in_data),
    .bus_out_valid         (bus_out_valid),
    .bus_out_tag           (bus_out_tag),
    .bus_out_data          (bus_out_data),
    .cfg_enable            (cfg_enable),
    .cfg_carrier           (cfg_carrier),
    .cfg_loading           (cfg_loading),
    .bank_busy             (bank_busy),
    .complete_query_bank   (complete_query_bank),
    .complete_query_bundle (complete_query_bundle),
    .complete_query_hit    (complete_query_hit),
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
    .re_in_valid           (re_in_valid),
    .re_in_data            (re_in_data),
    .re_in_bank            (re_in_bank),
    .re_in_bundle          (re_in_bundle),
    .slot_start            (slot_start),
    .slot_bank             (slot_bank),
    .set_two_layers        (set_two_layers),
    .set_modulation        (set_modulation),
    .set_llr_shift         (set_llr_shift),
    .tap_active            (tap_active),
    .event_spacing         (event_spacing),
    .event_order           (event_order),
    .event_few_residuals   (event_few_residuals),
    .event_incomplete      (event_incomplete),
    .event_bad_channel     (event_bad_channel),
    .event_no_bundle       (event_no_bundle),
    .event_slot_reuse      (event_slot_reuse)
  );

  // --------------------------------------------------------------------------
  // Covariance accumulator and matrix unit
  // --------------------------------------------------------------------------

  logic         cov_valid;
  logic [383:0] cov_matrix;
  logic [223:0] cov_channel;
  logic         cov_bank;
  logic [7:0]   cov_bundle;
  logic         cov_two_layers;
  logic         cov_ready;

  logic         store_write_valid;
  logic         store_write_bank;
  logic [7:0]   store_write_bundle;
  logic [383:0] store_write_word;
  logic         store_write_ready;

  cov_accum u_cov_accum (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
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
    .cov_ready       (cov_ready)
  );

  matrix_unit u_matrix_unit (
    .clk                (clk_core),
    .reset              (reset_core),
    .scan_en            (scan_en),
    .cov_valid          (cov_valid),
    .cov_matrix         (cov_matrix),
    .cov_channel        (cov_channel),
    .cov_bank           (cov_bank),
    .cov_bundle         (cov_bundle),
    .cov_two_layers     (cov_two_layers),
    .cov_ready          (cov_ready),
    .store_write_valid  (store_write_valid),
    .store_write_bank   (store_write_bank),
    .store_write_bundle (store_write_bundle),
    .store_write_word   (store_write_word),
    .store_write_ready  (store_write_ready)
  );

  // --------------------------------------------------------------------------
  // Matrix store and RE buffer
  // --------------------------------------------------------------------------

  logic         read_enable;
  logic         read_bank;
  logic [7:0]   read_bundle;
  logic [383:0] read_word;
  logic         ready_query_bank;
  logic [7:0]   ready_query_bundle;
  logic         ready_query_hit;
  logic         event_bundle_written;

  logic         issue_grant;
  logic         issue;
  logic         re_valid;
  logic [127:0] re_data;
  logic         re_bank;
  logic [7:0]   re_bundle;
  logic         re_two_layers;
  logic [1:0]   re_modulation;
  logic [3:0]   re_llr_shift;
  logic         event_overflow;
  logic         event_head_drop;

  matrix_store u_matrix_store (
    .clk                  (clk_core),
    .reset                (reset_core),
    .scan_en              (scan_en),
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

  re_buffer #(
    .K (K)
  ) u_re_buffer (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .scan_en               (scan_en),
    .re_in_valid           (re_in_valid),
    .re_in_data            (re_in_data),
    .re_in_bank            (re_in_bank),
    .re_in_bundle          (re_in_bundle),
    .bank_busy             (bank_busy),
    .slot_start            (slot_start),
    .slot_bank             (slot_bank),
    .complete_query_bank   (complete_query_bank),
    .complete_query_bundle (complete_query_bundle),
    .complete_query_hit    (complete_query_hit),
    .ready_query_bank      (ready_query_bank),
    .ready_query_bundle    (ready_query_bundle),
    .ready_query_hit       (ready_query_hit),
    .read_enable           (read_enable),
    .read_bank             (read_bank),
    .read_bundle           (read_bundle),
    .set_two_layers        (set_two_layers),
    .set_modulation        (set_modulation),
    .set_llr_shift         (set_llr_shift),
    .issue_grant           (issue_grant),
    .issue                 (issue),
    .re_valid              (re_valid),
    .re_data               (re_data),
    .re_bank               (re_bank),
    .re_bundle             (re_bundle),
    .re_two_layers         (re_two_layers),
    .re_modulation         (re_modulation),
    .re_llr_shift          (re_llr_shift),
    .event_overflow        (event_overflow),
    .event_head_drop       (event_head_drop)
  );

  // --------------------------------------------------------------------------
  // Whitening, search and LLR unit
  // --------------------------------------------------------------------------

  logic         path0_valid;
  logic         path0_first;
  logic         path0_alive;
  logic [19:0]  path0_ped;
  logic [19:0]  path0_symbols;
  logic [63:0]  context0_ytilde;
  logic [15:0]  context0_r00;
  logic [15:0]  context0_r11;
  logic [31:0]  context0_r01;
  logic [19:0]  context0_inv_r00;
  logic [19:0]  context0_inv_r11;
  logic         context0_two_layers;
  logic [1:0]   context0_modulation;
  logic [3:0]   context0_llr_shift;
  logic         context0_bank;
  logic [7:0]   context0_bundle;

  logic         path1_valid;
  logic         path1_first;
  logic         path1_alive;
  logic [19:0]  path1_ped;
  logic [19:0]  path1_symbols;
  logic [63:0]  context1_ytilde;
  logic [15:0]  context1_r00;
  logic [15:0]  context1_r11;
  logic [31:0]  context1_r01;
  logic [19:0]  context1_inv_r00;
  logic [19:0]  context1_inv_r11;
  logic         context1_two_layers;
  logic [1:0]   context1_modulation;
  logic [3:0]   context1_llr_shift;
  logic         context1_bank;
  logic [7:0]   context1_bundle;

  logic         path2_valid;
  logic         path2_first;
  logic         path2_alive;
  logic [19:0]  path2_ped;
  logic [19:0]  path2_symbols;
  logic [63:0]  context2_ytilde;
  logic [15:0]  context2_r00;
  logic [15:0]  context2_r11;
  logic [31:0]  context2_r01;
  logic [19:0]  context2_inv_r00;
  logic [19:0]  context2_inv_r11;
  logic         context2_two_layers;
  logic [1:0]   context2_modulation;
  logic [3:0]   context2_llr_shift;
  logic         context2_bank;
  logic [7:0]   context2_bundle;

  logic         path3_valid;
  logic         path3_first;
  logic         path3_alive;
  logic [19:0]  path3_ped;
  logic [19:0]  path3_symbols;
  logic [63:0]  context3_ytilde;
  logic [15:0]  context3_r00;
  logic [15:0]  context3_r11;
  logic [31:0]  context3_r01;
  logic [19:0]  context3_inv_r00;
  logic [19:0]  context3_inv_r11;
  logic         context3_two_layers;
  logic [1:0]   context3_modulation;
  logic [3:0]   context3_llr_shift;
  logic         context3_bank;
  logic [7:0]   context3_bundle;

  logic         path4_valid;
  logic         path4_first;
  logic         path4_alive;
  logic [19:0]  path4_ped;
  logic [19:0]  path4_symbols;
  logic         context4_two_layers;
  logic [1:0]   context4_modulation;
  logic [3:0]   context4_llr_shift;
  logic         context4_bank;
  logic [7:0]   context4_bundle;

  logic         event_detected;

  // The root of the search has no distance and no symbols yet
  assign path0_ped     = 20'd0;
  assign path0_symbols = 20'd0;

  whiten #(
    .K (K)
  ) u_whiten (
    .clk            (clk_core),
    .reset          (reset_core),
    .scan_en        (scan_en),
    .re_valid       (re_valid),
    .re_data        (re_data),
    .re_bank        (re_bank),
    .re_bundle      (re_bundle),
    .re_two_layers  (re_two_layers),
    .re_modulation  (re_modulation),
    .re_llr_shift   (re_llr_shift),
    .word           (read_word),
    .root_valid     (path0_valid),
    .root_first     (path0_first),
    .root_alive     (path0_alive),
    .out_ytilde     (context0_ytilde),
    .out_r00        (context0_r00),
    .out_r11        (context0_r11),
    .out_r01        (context0_r01),
    .out_inv_r00    (context0_inv_r00),
    .out_inv_r11    (context0_inv_r11),
    .out_two_layers (context0_two_layers),
    .out_modulation (context0_modulation),
    .out_llr_shift  (context0_llr_shift),
    .out_bank       (context0_bank),
    .out_bundle     (context0_bundle)
  );

  kbest_level #(
    .K     (K),
    .LEVEL (1)
  ) u_level1 (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
    .parent_valid    (path0_valid),
    .parent_first    (path0_first),
    .parent_alive    (path0_alive),
    .parent_ped      (path0_ped),
    .parent_symbols  (path0_symbols),
    .in_ytilde       (context0_ytilde),
    .in_r00          (context0_r00),
    .in_r11          (context0_r11),
    .in_r01          (context0_r01),
    .in_inv_r00      (context0_inv_r00),
    .in_inv_r11      (context0_inv_r11),
    .in_two_layers   (context0_two_layers),
    .in_modulation   (context0_modulation),
    .in_llr_shift    (context0_llr_shift),
    .in_bank         (context0_bank),
    .in_bundle       (context0_bundle),
    .survivor_valid  (path1_valid),
    .survivor_first  (path1_first),
    .survivor_alive  (path1_alive),
    .survivor_ped    (path1_ped),
    .survivor_symbols(path1_symbols),
    .out_ytilde      (context1_ytilde),
    .out_r00         (context1_r00),
    .out_r11         (context1_r11),
    .out_r01         (context1_r01),
    .out_inv_r00     (context1_inv_r00),
    .out_inv_r11     (context1_inv_r11),
    .out_two_layers  (context1_two_layers),
    .out_modulation  (context1_modulation),
    .out_llr_shift   (context1_llr_shift),
    .out_bank        (context1_bank),
    .out_bundle      (context1_bundle)
  );

  kbest_level #(
    .K     (K),
    .LEVEL (2)
  ) u_level2 (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
    .parent_valid    (path1_valid),
    .parent_first    (path1_first),
    .parent_alive    (path1_alive),
    .parent_ped      (path1_ped),
    .parent_symbols  (path1_symbols),
    .in_ytilde       (context1_ytilde),
    .in_r00          (context1_r00),
    .in_r11          (context1_r11),
    .in_r01          (context1_r01),
    .in_inv_r00      (context1_inv_r00),
    .in_inv_r11      (context1_inv_r11),
    .in_two_layers   (context1_two_layers),
    .in_modulation   (context1_modulation),
    .in_llr_shift    (context1_llr_shift),
    .in_bank         (context1_bank),
    .in_bundle       (context1_bundle),
    .survivor_valid  (path2_valid),
    .survivor_first  (path2_first),
    .survivor_alive  (path2_alive),
    .survivor_ped    (path2_ped),
    .survivor_symbols(path2_symbols),
    .out_ytilde      (context2_ytilde),
    .out_r00         (context2_r00),
    .out_r11         (context2_r11),
    .out_r01         (context2_r01),
    .out_inv_r00     (context2_inv_r00),
    .out_inv_r11     (context2_inv_r11),
    .out_two_layers  (context2_two_layers),
    .out_modulation  (context2_modulation),
    .out_llr_shift   (context2_llr_shift),
    .out_bank        (context2_bank),
    .out_bundle      (context2_bundle)
  );

  kbest_level #(
    .K     (K),
    .LEVEL (3)
  ) u_level3 (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
    .parent_valid    (path2_valid),
    .parent_first    (path2_first),
    .parent_alive    (path2_alive),
    .parent_ped      (path2_ped),
    .parent_symbols  (path2_symbols),
    .in_ytilde       (context2_ytilde),
    .in_r00          (context2_r00),
    .in_r11          (context2_r11),
    .in_r01          (context2_r01),
    .in_inv_r00      (context2_inv_r00),
    .in_inv_r11      (context2_inv_r11),
    .in_two_layers   (context2_two_layers),
    .in_modulation   (context2_modulation),
    .in_llr_shift    (context2_llr_shift),
    .in_bank         (context2_bank),
    .in_bundle       (context2_bundle),
    .survivor_valid  (path3_valid),
    .survivor_first  (path3_first),
    .survivor_alive  (path3_alive),
    .survivor_ped    (path3_ped),
    .survivor_symbols(path3_symbols),
    .out_ytilde      (context3_ytilde),
    .out_r00         (context3_r00),
    .out_r11         (context3_r11),
    .out_r01         (context3_r01),
    .out_inv_r00     (context3_inv_r00),
    .out_inv_r11     (context3_inv_r11),
    .out_two_layers  (context3_two_layers),
    .out_modulation  (context3_modulation),
    .out_llr_shift   (context3_llr_shift),
    .out_bank        (context3_bank),
    .out_bundle      (context3_bundle)
  );

  kbest_level #(
    .K     (K),
    .LEVEL (4)
  ) u_level4 (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
    .parent_valid    (path3_valid),
    .parent_first    (path3_first),
    .parent_alive    (path3_alive),
    .parent_ped      (path3_ped),
    .parent_symbols  (path3_symbols),
    .in_ytilde       (context3_ytilde),
    .in_r00          (context3_r00),
    .in_r11          (context3_r11),
    .in_r01          (context3_r01),
    .in_inv_r00      (context3_inv_r00),
    .in_inv_r11      (context3_inv_r11),
    .in_two_layers   (context3_two_layers),
    .in_modulation   (context3_modulation),
    .in_llr_shift    (context3_llr_shift),
    .in_bank         (context3_bank),
    .in_bundle       (context3_bundle),
    .survivor_valid  (path4_valid),
    .survivor_first  (path4_first),
    .survivor_alive  (path4_alive),
    .survivor_ped    (path4_ped),
    .survivor_symbols(path4_symbols),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_ytilde      (),
    .out_r00         (),
    .out_r11         (),
    .out_r01         (),
    .out_inv_r00     (),
    .out_inv_r11     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_two_layers  (context4_two_layers),
    .out_modulation  (context4_modulation),
    .out_llr_shift   (context4_llr_shift),
    .out_bank        (context4_bank),
    .out_bundle      (context4_bundle)
  );

  llr_unit #(
    .K (K)
  ) u_llr_unit (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
    .survivor_valid  (path4_valid),
    .survivor_first  (path4_first),
    .survivor_alive  (path4_alive),
    .survivor_ped    (path4_ped),
    .survivor_symbols(path4_symbols),
    .in_two_layers   (context4_two_layers),
    .in_modulation   (context4_modulation),
    .in_llr_shift    (context4_llr_shift),
    .in_bank         (context4_bank),
    .in_bundle       (context4_bundle),
    .issue           (issue),
    .issue_grant     (issue_grant),
    .llr_tvalid      (llr_tvalid),
    .llr_tdata       (llr_tdata),
    .llr_tlast       (llr_tlast),
    .llr_tuser       (llr_tuser),
    .llr_tready      (llr_tready),
    .event_detected  (event_detected)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  cfg_regs #(
    .K (K)
  ) u_cfg_regs (
    .clk_cfg              (clk_cfg),
    .reset_cfg            (reset_cfg),
    .clk_core             (clk_core),
    .reset_core           (reset_core),
    .scan_en              (scan_en),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (cfg_wstrb),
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
    .event_spacing        (event_spacing),
    .event_order          (event_order),
    .event_few_residuals  (event_few_residuals),
    .event_incomplete     (event_incomplete),
    .event_bad_channel    (event_bad_channel),
    .event_no_bundle      (event_no_bundle),
    .event_slot_reuse     (event_slot_reuse),
    .event_overflow       (event_overflow),
    .event_head_drop      (event_head_drop),
    .event_bundle_written (event_bundle_written),
    .event_detected       (event_detected),
    .tap_active           (tap_active)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis, so scan_out is tied low here
  assign scan_out = '0;

endmodule
