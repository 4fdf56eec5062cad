// ----------------------------------------------------------------------------
// matrix_unit.sv  Two factorization engines with in-order store writes
// ----------------------------------------------------------------------------

module matrix_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cov_valid,
  input  logic [383:0] cov_matrix,
  input  logic [223:0] cov_channel,
  input  logic         cov_bank,
  input  logic [7:0]   cov_bundle,
  input  logic         cov_two_layers,
  output logic         cov_ready,
  output logic         store_write_valid,
  output logic         store_write_bank,
  output logic [7:0]   store_write_bundle,
  output logic [383:0] store_write_word,
  input  logic         store_write_ready
);

  // Bundles go to the engines in turn and their words leave in the same
  // turn, so store writes keep the hand-off order.
  logic         dispatch;
  logic         drain;
  logic [1:0]   engine_start;
  logic [1:0]   engine_busy;
  logic [1:0]   engine_valid;
  logic [1:0]   engine_release;
  logic [1:0]   engine_bank;
  logic [7:0]   engine_bundle [2];
  logic [383:0] engine_word [2];

  assign cov_ready = ~engine_busy[dispatch];

  for (genvar e = 0; e < 2; e++) begin : g_engine
    assign engine_start[e]   = cov_valid & cov_ready & (dispatch == 1'(e));
    assign engine_release[e] = store_write_valid & store_write_ready & (drain == 1'(e));

    matrix_engine u_engine (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .start          (engine_start[e]),
      .cov_matrix     (cov_matrix),
      .cov_channel    (cov_channel),
      .cov_bank       (cov_bank),
      .cov_bundle     (cov_bundle),
      .cov_two_layers (cov_two_layers),
      .busy           (engine_busy[e]),
      .result_valid   (engine_valid[e]),
      .result_bank    (engine_bank[e]),
      .result_bundle  (engine_bundle[e]),
      .result_word    (engine_word[e]),
      .release_word   (engine_release[e])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch <= 1'b0;
      drain    <= 1'b0;
    end else begin
      if (cov_valid && cov_ready) begin
        dispatch <= ~dispatch;
      end
      if (store_write_valid && store_write_ready) begin
        drain <= ~drain;
      end
    end
  end

  assign store_write_valid  = engine_valid[drain];
  assign store_write_bank   = engine_bank[drain];
  assign store_write_bundle = engine_bundle[drain];
  assign store_write_word   = engine_word[drain];

endmodule
