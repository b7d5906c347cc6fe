// ----------------------------------------------------------------------------
// output_unit.sv  Event port framing, prefetch and hold
// ----------------------------------------------------------------------------

module output_unit (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        dp_reset,
  input  logic        evt_hold,
  input  logic [7:0]  nonempty,
  output logic        rd_req,
  output logic [2:0]  rd_channel,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic [15:0] evt_data,
  output logic        evt_clk,
  output logic        active
);

  // ---------------------------------------------------------------------------
  // Hold synchronizer
  // ---------------------------------------------------------------------------

  logic hold;

  sync_cell u_hold_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (evt_hold),
    .q     (hold)
  );

  // ---------------------------------------------------------------------------
  // Round robin over non-empty buffers
  // ---------------------------------------------------------------------------

  logic [2:0] first_channel;
  logic [7:0] rotated;
  logic [2:0] offset;
  logic [2:0] next_channel;

  // rotated[i] is buffer first_channel + i
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = nonempty[first_channel + 3'(i)];
    end
  end

  always_comb begin
    offset = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 3'(i);
      end
    end
  end

  assign next_channel = first_channel + offset;

  // ---------------------------------------------------------------------------
  // Prefetch
  // ---------------------------------------------------------------------------

  logic        held_valid;
  logic [63:0] held_event;
  logic        fetching;
  logic        fetch_stale;
  logic        reset_pending;
  logic        reset_request;
  logic        boundary;
  logic        sending;
  logic        apply_reset;
  logic        start_event;

  logic fetch_clk;
  logic held_clk;
  logic fetch_load;

  // With every buffer empty and no read or reset under way, the fetch state
  // stands still
  assign fetch_load = rd_req | (nonempty != 8'd0) | rd_valid | reset_request | start_event;

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_event <= '0;
    end else begin
      held_event <= rd_data;
    end
  end

  // One event is fetched ahead into held_event. The fetch issued as an event
  // starts is back within six cycles, ahead of the end of that eight-cycle
  // event, so the port never idles while a buffer holds an event.
  always_ff @(posedge fetch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_req        <= 1'b0;
      rd_channel    <= '0;
      first_channel <= '0;
      fetching      <= 1'b0;
      fetch_stale   <= 1'b0;
      reset_pending <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      rd_req <= 1'b0;
      if (!held_valid && !fetching && !reset_request && (|nonempty)) begin
        rd_req        <= 1'b1;
        rd_channel    <= next_channel;
        first_channel <= next_channel + 3'd1;
        fetching      <= 1'b1;
      end

      // A fetch cut by the datapath reset still returns its data, which is
      // then dropped.
      if (rd_valid) begin
        fetching    <= 1'b0;
        fetch_stale <= 1'b0;
        if (!fetch_stale && !apply_reset) begin
          held_valid <= 1'b1;
        end
      end

      if (apply_reset) begin
        reset_pending <= 1'b0;
        first_channel <= '0;
        fetch_stale   <= fetching & ~rd_valid;
        held_valid    <= 1'b0;
      end else if (dp_reset) begin
        reset_pending <= 1'b1;
      end else if (start_event) begin
        held_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word sequencing
  // ---------------------------------------------------------------------------

  logic [1:0]  words_left;
  logic [47:0] remaining;

  // Words change only where evt_clk falls. An event is never cut by the
  // datapath reset or by hold, which act only between events. A reset that
  // ends within an event is kept pending, so the prefetched event from
  // before it is still dropped.
  assign boundary      = evt_clk;
  assign sending       = words_left != '0;
  assign reset_request = dp_reset | reset_pending;
  assign apply_reset   = boundary && !sending && reset_request;
  assign start_event   = boundary && !sending && !reset_request && !hold && held_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_clk <= 1'b0;
    end else begin
      evt_clk <= ~evt_clk;
    end
  end

  // The word registers are clocked only at a boundary where a word goes out
  // or an event word gives way to the idle word
  logic word_clk;
  logic word_load;

  assign word_load = boundary & (sending | start_event | (evt_data != 16'h0000));

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_data   <= '0;
      words_left <= '0;
      remaining  <= '0;
    end else begin
      if (sending) begin
        evt_data   <= remaining[47:32];
        remaining  <= {remaining[31:0], 16'h0000};
        words_left <= words_left - 2'd1;
      end else begin
        evt_data  <= start_event ? held_event[63:48] : 16'h0000;
        remaining <= held_event[47:0];
        if (start_event) begin
          words_left <= 2'd3;
        end
      end
    end
  end

  assign active = rd_req | fetching;

endmodule
