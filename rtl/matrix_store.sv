// ----------------------------------------------------------------------------
// matrix_store.sv  Two-bank store of R and W per bundle
// ----------------------------------------------------------------------------

module matrix_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         store_write_valid,
  input  logic         store_write_bank,
  input  logic [7:0]   store_write_bundle,
  input  logic [383:0] store_write_word,
  output logic         store_write_ready,

  input  logic         read_enable,
  input  logic         read_bank,
  input  logic [7:0]   read_bundle,
  output logic [383:0] read_word,

  input  logic         ready_query_bank,
  input  logic [7:0]   ready_query_bundle,
  output logic         ready_query_hit,

  input  logic         slot_start,
  input  logic         slot_bank,
  output logic         event_bundle_written
);

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------

  logic       write_fire;
  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [7:0] bank0_address;
  logic [7:0] bank1_address;

  // A read and a write of one bank meet: the read wins and the write waits.
  assign store_write_ready = !reset && !(read_enable && read_bank == store_write_bank);
  assign write_fire        = store_write_valid && store_write_ready;

  assign bank_read[0]  = read_enable && !read_bank;
  assign bank_read[1]  = read_enable && read_bank;
  assign bank_write[0] = write_fire && !store_write_bank;
  assign bank_write[1] = write_fire && store_write_bank;
  assign bank_enable   = bank_read | bank_write;
  assign bank0_address = bank_read[0] ? read_bundle : store_write_bundle;
  assign bank1_address = bank_read[1] ? read_bundle : store_write_bundle;

  // --------------------------------------------------------------------------
  // SRAM slices
  // --------------------------------------------------------------------------

  logic [127:0] bank0_data [3];
  logic [127:0] bank1_data [3];

  sram_256x128 u_bank0_slice0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank0_address),
    .write_data   (store_write_word[127:0]),
    .read_data    (bank0_data[0])
  );

  sram_256x128 u_bank0_slice1 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank0_address),
    .write_data   (store_write_word[255:128]),
    .read_data    (bank0_data[1])
  );

  sram_256x128 u_bank0_slice2 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank0_address),
    .write_data   (store_write_word[383:256]),
    .read_data    (bank0_data[2])
  );

  sram_256x128 u_bank1_slice0 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank1_address),
    .write_data   (store_write_word[127:0]),
    .read_data    (bank1_data[0])
  );

  sram_256x128 u_bank1_slice1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank1_address),
    .write_data   (store_write_word[255:128]),
    .read_data    (bank1_data[1])
  );

  sram_256x128 u_bank1_slice2 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank1_address),
    .write_data   (store_write_word[383:256]),
    .read_data    (bank1_data[2])
  );

  // --------------------------------------------------------------------------
  // Registered bank mux
  // --------------------------------------------------------------------------

  logic read_pending;
  logic read_pending_bank;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= read_bank;
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // The macro output is unknown after an idle cycle, so the word is captured
  // once and held here until the next read.
  always_ff @(posedge word_clk) begin
    if (read_pending_bank)
      read_word <= {bank1_data[2], bank1_data[1], bank1_data[0]};
    else
      read_word <= {bank0_data[2], bank0_data[1], bank0_data[0]};
  end

  // --------------------------------------------------------------------------
  // Ready bits
  // --------------------------------------------------------------------------

  logic [255:0] ready_bank0;
  logic [255:0] ready_bank1;
  logic         ready_clk;

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (write_fire | slot_start | reset),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  // A slot start wins over a write to its bank in the same cycle, because
  // that word belongs to the slot that has just ended.
  always_ff @(posedge ready_clk) begin
    if (reset) begin
      ready_bank0 <= '0;
      ready_bank1 <= '0;
    end else begin
      if (slot_start && !slot_bank)
        ready_bank0 <= '0;
      else if (bank_write[0])
        ready_bank0[store_write_bundle] <= 1'b1;

      if (slot_start && slot_bank)
        ready_bank1 <= '0;
      else if (bank_write[1])
        ready_bank1[store_write_bundle] <= 1'b1;
    end
  end

  assign ready_query_hit = ready_query_bank ? ready_bank1[ready_query_bundle] : ready_bank0[ready_query_bundle];

  always_ff @(posedge clk) begin
    if (reset)
      event_bundle_written <= 1'b0;
    else
      event_bundle_written <= write_fire;
  end

endmodule
