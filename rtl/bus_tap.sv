// ----------------------------------------------------------------------------
// bus_tap.sv  Bus repeater, carrier tap and bundle checks
// ----------------------------------------------------------------------------

module bus_tap (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         bus_in_valid,
  input  logic [11:0]  bus_in_tag,
  input  logic [127:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [11:0]  bus_out_tag,
  output logic [127:0] bus_out_data,

  input  logic         cfg_enable,
  input  logic [1:0]   cfg_carrier,
  input  logic [15:0]  cfg_loading,
  input  logic [1:0]   bank_busy,

  input  logic         complete_query_bank,
  input  logic [7:0]   complete_query_bundle,
  output logic         complete_query_hit,

  output logic         res_valid,
  output logic         res_first,
  output logic [127:0] res_data,
  output logic         chan_valid,
  output logic         chan_layer,
  output logic [127:0] chan_data,
  output logic         done_valid,
  output logic         done_bank,
  output logic [7:0]   done_bundle,
  output logic         done_two_layers,
  output logic [15:0]  done_loading,

  output logic         re_in_valid,
  output logic [127:0] re_in_data,
  output logic         re_in_bank,
  output logic [7:0]   re_in_bundle,

  output logic         slot_start,
  output logic         slot_bank,
  output logic [1:0]   set_two_layers,
  output logic [3:0]   set_modulation,
  output logic [7:0]   set_llr_shift,
  output logic         tap_active,

  output logic         event_spacing,
  output logic         event_order,
  output logic         event_few_residuals,
  output logic         event_incomplete,
  output logic         event_bad_channel,
  output logic         event_no_bundle,
  output logic         event_slot_reuse
);

  localparam logic [1:0] KIND_CHANNEL      = 2'd0;
  localparam logic [1:0] KIND_RESIDUAL     = 2'd1;
  localparam logic [1:0] KIND_DATA         = 2'd2;
  localparam logic [1:0] KIND_CONTROL      = 2'd3;
  localparam logic [7:0] OPCODE_SLOT_START = 8'h01;
  localparam logic [2:0] SPACED            = 3'd7;
  localparam logic [7:0] MIN_RESIDUALS     = 8'd12;
  localparam logic [7:0] MAX_RESIDUALS     = 8'd255;

  // --------------------------------------------------------------------------
  // Bus repeater
  // --------------------------------------------------------------------------

  logic         west_valid;
  logic [11:0]  west_tag;
  logic [127:0] west_data;

  always_ff @(posedge clk) begin
    west_valid    <= bus_in_valid;
    west_tag      <= bus_in_tag;
    west_data     <= bus_in_data;
    bus_out_valid <= west_valid;
    bus_out_tag   <= west_tag;
    bus_out_data  <= west_data;
  end

  // --------------------------------------------------------------------------
  // Decode and complete-bit lookup
  // --------------------------------------------------------------------------

  logic         active;
  logic [1:0]   slot_carrier;
  logic         current_bank;
  logic [255:0] complete_bank0;
  logic [255:0] complete_bank1;

  logic         candidate;
  logic         west_complete;

  logic         beat_valid;
  logic         beat_live_match;
  logic         beat_slot_match;
  logic [1:0]   beat_carrier;
  logic [1:0]   beat_kind;
  logic [7:0]   beat_index;
  logic [127:0] beat_data;
  logic         beat_complete;
  logic         beat_clk;

  // A beat is a candidate if it matches the live or the latched carrier. The
  // match that decides it is made at the decision stage, against the values
  // that hold there, so a slot start or a CTRL change one cycle ahead of the
  // beat is seen exactly.
  assign candidate     = west_valid && (west_tag[11:10] == cfg_carrier || west_tag[11:10] == slot_carrier);
  assign west_complete = current_bank ? complete_bank1[west_tag[7:0]] : complete_bank0[west_tag[7:0]];

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= candidate;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (candidate | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_carrier  <= west_tag[11:10];
    beat_kind     <= west_tag[9:8];
    beat_index    <= west_tag[7:0];
    beat_data     <= west_data;
    beat_complete <= west_complete;
  end

  // --------------------------------------------------------------------------
  // Bundle rules
  // --------------------------------------------------------------------------

  logic         open_valid;
  logic [7:0]   open_index;
  logic [7:0]   open_residuals;
  logic         open_has_channel;
  logic [1:0]   open_layers;
  logic         open_broken;
  logic         last_valid;
  logic [7:0]   last_index;
  logic [2:0]   gap;

  logic [1:0]       two_layers_setting;
  logic [1:0][1:0]  modulation_setting;
  logic [1:0][3:0]  llr_shift_setting;
  logic [1:0][15:0] loading_setting;

  logic         own;
  logic         spaced;
  logic         accepted;
  logic         is_slot_start;
  logic         slot_start_beat;
  logic         residual_beat;
  logic         channel_beat;
  logic         data_beat;
  logic         same_open;
  logic         two_layers_now;
  logic         beat_layer;
  logic         beat_bank;
  logic [1:0]   layers_after;
  logic         last_valid_closed;
  logic [7:0]   last_index_closed;

  logic         accumulate;
  logic         count_residual;
  logic         open_new;
  logic         close_open;
  logic         channel_to_open;
  logic         bad_channel;
  logic         few_residuals;
  logic         record_channel;
  logic         bundle_done;
  logic         pass_re;
  logic         move_slot;
  logic         start_slot;
  logic         stop_slot;
  logic         emit_any;

  assign beat_live_match = beat_carrier == cfg_carrier;
  assign beat_slot_match = beat_carrier == slot_carrier;
  assign own             = beat_valid && (active ? beat_slot_match : beat_live_match);
  assign spaced          = gap == SPACED;
  assign accepted        = own && active && spaced;
  assign is_slot_start   = beat_kind == KIND_CONTROL && beat_index == OPCODE_SLOT_START;
  assign slot_start_beat = accepted && is_slot_start;
  assign residual_beat   = accepted && beat_kind == KIND_RESIDUAL;
  assign channel_beat    = accepted && beat_kind == KIND_CHANNEL;
  assign data_beat       = accepted && beat_kind == KIND_DATA;
  assign same_open       = open_valid && open_index == beat_index;
  assign two_layers_now  = two_layers_setting[current_bank];
  assign beat_layer      = beat_data[127];
  assign beat_bank       = beat_data[0];

  // Residuals
  assign accumulate        = residual_beat && same_open && !open_has_channel;
  assign count_residual    = accumulate && open_residuals != MAX_RESIDUALS;
  assign last_valid_closed = last_valid || open_valid;
  assign last_index_closed = open_valid ? open_index : last_index;
  assign open_new          = residual_beat && !accumulate && (!last_valid_closed || beat_index > last_index_closed);

  // Channel
  assign channel_to_open = channel_beat && same_open && !open_broken;
  assign bad_channel     = channel_to_open && ((beat_layer && !two_layers_now) || open_layers[beat_layer]);
  assign few_residuals   = channel_to_open && !bad_channel && !open_has_channel && open_residuals < MIN_RESIDUALS;
  assign record_channel  = channel_to_open && !bad_channel && !few_residuals;
  assign layers_after    = open_layers | (beat_layer ? 2'b10 : 2'b01);
  assign bundle_done     = record_channel && (!two_layers_now || layers_after == 2'b11);

  // A moved instance leaves its slot at the first SLOT_START of the live
  // carrier, because the latched carrier may never send another one.
  assign move_slot = beat_valid && active && beat_live_match && !beat_slot_match && is_slot_start && cfg_enable;

  // Data and control
  assign pass_re    = data_beat && beat_complete;
  assign close_open = open_valid && (slot_start_beat || move_slot || (residual_beat && !accumulate) || (channel_beat && !same_open) || data_beat);
  assign start_slot = (own && is_slot_start && cfg_enable && (!active || spaced)) || move_slot;
  assign stop_slot  = slot_start_beat && !cfg_enable;
  assign emit_any   = count_residual || open_new || record_channel || pass_re;

  // Slot and spacing state
  always_ff @(posedge clk) begin
    if (reset) begin
      active       <= 1'b0;
      slot_carrier <= 2'd0;
      current_bank <= 1'b0;
      gap          <= SPACED;
    end else begin
      if (start_slot) begin
        active       <= 1'b1;
        slot_carrier <= beat_carrier;
        current_bank <= beat_bank;
      end else if (stop_slot) begin
        active <= 1'b0;
      end

      // gap holds the cycles since the last accepted beat, less one
      if (accepted || start_slot)
        gap <= 3'd0;
      else if (!spaced)
        gap <= gap + 3'd1;
    end
  end

  // Open bundle
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid       <= 1'b0;
      open_index       <= 8'd0;
      open_residuals   <= 8'd0;
      open_has_channel <= 1'b0;
      open_layers      <= 2'b00;
      open_broken      <= 1'b0;
      last_valid       <= 1'b0;
      last_index       <= 8'd0;
    end else begin
      if (open_new) begin
        open_valid       <= 1'b1;
        open_index       <= beat_index;
        open_residuals   <= 8'd1;
        open_has_channel <= 1'b0;
        open_layers      <= 2'b00;
        open_broken      <= 1'b0;
      end else begin
        if (close_open || bundle_done)
          open_valid <= 1'b0;
        if (count_residual)
          open_residuals <= open_residuals + 8'd1;
        if (channel_to_open)
          open_has_channel <= 1'b1;
        if (record_channel)
          open_layers <= layers_after;
        if (bad_channel || few_residuals)
          open_broken <= 1'b1;
      end

      if (start_slot) begin
        last_valid <= 1'b0;
      end else if (close_open || bundle_done) begin
        last_valid <= 1'b1;
        last_index <= open_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot settings per bank
  // --------------------------------------------------------------------------

  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start_slot | reset),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (start_slot) begin
      two_layers_setting[beat_bank] <= beat_data[1];
      modulation_setting[beat_bank] <= beat_data[3:2];
      llr_shift_setting[beat_bank]  <= beat_data[7:4];
      loading_setting[beat_bank]    <= cfg_loading;
    end
  end

  assign set_two_layers = two_layers_setting;
  assign set_modulation = modulation_setting;
  assign set_llr_shift  = llr_shift_setting;

  // --------------------------------------------------------------------------
  // Outputs to the accumulator, RE buffer and registers
  // --------------------------------------------------------------------------

  logic [127:0] out_data;
  logic         out_bank;
  logic [7:0]   out_bundle;
  logic         out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid           <= 1'b0;
      res_first           <= 1'b0;
      chan_valid          <= 1'b0;
      done_valid          <= 1'b0;
      re_in_valid         <= 1'b0;
      slot_start          <= 1'b0;
      slot_bank           <= 1'b0;
      event_spacing       <= 1'b0;
      event_order         <= 1'b0;
      event_few_residuals <= 1'b0;
      event_incomplete    <= 1'b0;
      event_bad_channel   <= 1'b0;
      event_no_bundle     <= 1'b0;
      event_slot_reuse    <= 1'b0;
    end else begin
      res_valid           <= count_residual || open_new;
      res_first           <= open_new;
      chan_valid          <= record_channel;
      done_valid          <= bundle_done;
      re_in_valid         <= pass_re;
      slot_start          <= start_slot;
      slot_bank           <= beat_bank;
      event_spacing       <= own && active && !spaced;
      event_order         <= (residual_beat && !accumulate && !open_new) || (channel_beat && !same_open);
      event_few_residuals <= few_residuals;
      event_incomplete    <= close_open && !open_broken;
      event_bad_channel   <= bad_channel;
      event_no_bundle     <= data_beat && !beat_complete;
      event_slot_reuse    <= start_slot && bank_busy[beat_bank];
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit_any | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data        <= beat_data;
    out_bank        <= current_bank;
    out_bundle      <= beat_index;
    chan_layer      <= beat_layer;
    done_two_layers <= two_layers_now;
    done_loading    <= loading_setting[current_bank];
  end

  assign tap_active   = active;
  assign res_data     = out_data;
  assign chan_data    = out_data;
  assign re_in_data   = out_data;
  assign done_bank    = out_bank;
  assign done_bundle  = out_bundle;
  assign re_in_bank   = out_bank;
  assign re_in_bundle = out_bundle;

  // --------------------------------------------------------------------------
  // Complete bits
  // --------------------------------------------------------------------------

  logic complete_clk;

  clock_gate u_complete_gate (
    .clk         (clk),
    .enable      (done_valid | slot_start | reset),
    .test_enable (scan_en),
    .gated_clk   (complete_clk)
  );

  // The bit is set one cycle after the decision. The next beat that could
  // read it is at least eight cycles later, or it is discarded for spacing.
  always_ff @(posedge complete_clk) begin
    if (reset) begin
      complete_bank0 <= '0;
      complete_bank1 <= '0;
    end else if (slot_start) begin
      if (slot_bank)
        complete_bank1 <= '0;
      else
        complete_bank0 <= '0;
    end else if (done_valid) begin
      if (done_bank)
        complete_bank1[done_bundle] <= 1'b1;
      else
        complete_bank0[done_bundle] <= 1'b1;
    end
  end

  assign complete_query_hit = complete_query_bank ? complete_bank1[complete_query_bundle] : complete_bank0[complete_query_bundle];

endmodule
