// ----------------------------------------------------------------------------
// ring_if.sv  Register ring shift register and core handshake
// ----------------------------------------------------------------------------

module ring_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        req_valid,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  output logic        frame_seen
);

  // ---------------------------------------------------------------------------
  // Ring clock domain
  // ---------------------------------------------------------------------------

  logic [47:0] shift;
  logic        load_seen;
  logic [47:0] frame;
  logic        request_toggle;
  logic        acknowledge_seen;
  logic        return_pending;

  logic        acknowledge_toggle;
  logic [31:0] read_data;

  logic execute;
  logic idle;

  // execute condition
  // load_seen resets high so that a ring_load held through reset executes
  // nothing until it has been seen low once.
  assign execute = ring_load & ~load_seen;
  assign idle    = request_toggle == acknowledge_seen;

  // acknowledge synchronizer
  sync_cell u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // shift register and data return
  // The core side holds read_data from the toggle of acknowledge_toggle on, and
  // the ring side reads it only after that toggle has passed its synchronizer.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift          <= '0;
      load_seen      <= 1'b1;
      return_pending <= 1'b0;
    end else begin
      load_seen <= ring_load;
      if (!ring_load) begin
        shift          <= {shift[46:0], ring_din};
        return_pending <= 1'b0;
      end else if (execute) begin
        return_pending <= idle;
      end else if (return_pending && idle) begin
        shift[31:0]    <= frame[47] ? frame[31:0] : read_data;
        return_pending <= 1'b0;
      end
    end
  end

  assign ring_dout = shift[47];

  // frame in progress
  // Set by the first shift edge of a frame and held until the frame has been
  // executed and acknowledged, so that the ADC lanes of every channel run
  // before any frame can make a channel active.
  logic frame_open;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_open <= 1'b0;
    end else if (!ring_load) begin
      frame_open <= 1'b1;
    end else if (load_seen && idle) begin
      frame_open <= 1'b0;
    end
  end

  // frame holding register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame          <= '0;
      request_toggle <= 1'b0;
    end else if (execute && idle) begin
      frame          <= shift;
      request_toggle <= ~request_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock domain
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic issued;
  logic pending;
  logic response_clk;

  // request synchronizer
  // No frame can reach this side while it is in reset, because the core reset
  // always ends within two clk_core cycles, well before the ring reset.
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign pending = request_seen ^ acknowledge_toggle;

  // frame synchronizer
  sync_cell u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_open),
    .q     (frame_seen)
  );

  // request pulse and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid          <= 1'b0;
      issued             <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      req_valid <= pending & ~issued;
      if (pending && !issued) begin
        issued <= 1'b1;
      end
      if (resp_valid) begin
        issued             <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // response data
  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (resp_valid),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= resp_rdata;
    end
  end

  // Frame fields are read straight from the ring-domain holding register,
  // which is stable from before the request toggle until the acknowledge.
  assign req_write = frame[47];
  assign req_addr  = frame[46:32];
  assign req_wdata = frame[31:0];

endmodule
