// ----------------------------------------------------------------------------
// buffer_ctrl.sv  Per-channel event buffers with BIST collars
// ----------------------------------------------------------------------------

module buffer_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_event,
  output logic [7:0]  nonempty,
  input  logic        rd_req,
  input  logic [2:0]  rd_channel,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [7:0]  drop,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_din,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail,
  output logic        active
);

  localparam int BUFFERS = 8;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  // Pointers carry a wrap bit, so equal addresses with different wrap bits
  // mean a full buffer.
  logic [8:0]  write_pointer [BUFFERS];
  logic [8:0]  read_pointer  [BUFFERS];
  logic [7:0]  full;
  logic [7:0]  dropped;

  logic [2:0]  write_channel;
  logic [7:0]  write_select;
  logic [7:0]  write_hit;
  logic [7:0]  write_drop;

  logic        read_waiting;
  logic [2:0]  waiting_channel;
  logic        read_live;
  logic [2:0]  read_channel;
  logic [7:0]  read_select;
  logic        read_blocked;
  logic [7:0]  read_hit;
  logic [7:0]  read_take;

  assign write_channel = wr_event[62:60];

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      write_select[b] = wr_valid && (write_channel == 3'(b));
      write_hit[b]    = write_select[b] & ~full[b];
      write_drop[b]   = write_select[b] &  full[b];
    end
  end

  // read arbitration
  // A read that meets a write on its buffer waits one cycle in
  // read_waiting. The output unit keeps one read outstanding, so a new
  // rd_req never arrives while one is waiting.
  assign read_live    = rd_req | read_waiting;
  assign read_channel = rd_req ? rd_channel : waiting_channel;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      read_select[b] = read_live && (read_channel == 3'(b));
    end
  end

  assign read_blocked = |(read_select & write_hit);
  assign read_hit     = read_select & ~write_hit;
  assign read_take    = read_hit & nonempty;

  // ---------------------------------------------------------------------------
  // Pointers and flags
  // ---------------------------------------------------------------------------

  // The next pointers and flags come from the registers alone, so this
  // cycle's requests only select among them.
  logic [8:0] write_next [BUFFERS];
  logic [8:0] read_next  [BUFFERS];
  logic [7:0] one_free;
  logic [7:0] one_held;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      write_next[b] = write_pointer[b] + 9'd1;
      read_next[b]  = read_pointer[b] + 9'd1;
      one_free[b]   = (write_next[b] ^ read_pointer[b]) == 9'h100;
      one_held[b]   = read_next[b] == write_pointer[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer registers
  // ---------------------------------------------------------------------------

  // One set per buffer, to be placed next to its macro. A buffer is never
  // written and read in one cycle.
  logic [7:0]       access_men;
  logic [7:0]       access_wen;
  logic [7:0]       access_ren;
  logic [7:0][7:0]  access_addr;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic buffer_clk;

    // The gate stays open for one cycle after an access or a drop, so that
    // the pulse registers return to zero.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[b] || read_select[b] || access_men[b] || drop[b]),
      .test_enable (scan_en),
      .gclk        (buffer_clk)
    );

    logic [8:0] write_position;
    logic [8:0] read_position;
    logic       holding;
    logic       filled;
    logic       dropping;
    logic       drop_pulse;
    logic       access_enable;
    logic       access_write;
    logic       access_read;
    logic [7:0] address;

    always_ff @(posedge buffer_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        write_position <= '0;
        read_position  <= '0;
        holding        <= 1'b0;
        filled         <= 1'b0;
        dropping       <= 1'b0;
        drop_pulse     <= 1'b0;
      end else begin
        if (write_hit[b]) begin
          write_position <= write_next[b];
          holding        <= 1'b1;
          filled         <= one_free[b];
        end else if (read_take[b]) begin
          read_position <= read_next[b];
          holding       <= ~one_held[b];
          filled        <= 1'b0;
        end
        if (write_drop[b]) begin
          dropping <= 1'b1;
        end else if (write_hit[b]) begin
          dropping <= 1'b0;
        end
        drop_pulse <= write_drop[b];
      end
    end

    always_ff @(posedge buffer_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        access_enable <= 1'b0;
        access_write  <= 1'b0;
        access_read   <= 1'b0;
        address       <= '0;
      end else begin
        access_enable <= write_hit[b] | read_hit[b];
        access_write  <= write_hit[b];
        access_read   <= read_hit[b];
        if (write_hit[b]) begin
          address <= write_position[7:0];
        end else if (read_hit[b]) begin
          address <= read_position[7:0];
        end
      end
    end

    assign write_pointer[b] = write_position;
    assign read_pointer[b]  = read_position;
    assign nonempty[b]      = holding;
    assign full[b]          = filled;
    assign dropped[b]       = dropping;
    assign drop[b]          = drop_pulse;
    assign access_men[b]    = access_enable;
    assign access_wen[b]    = access_write;
    assign access_ren[b]    = access_read;
    assign access_addr[b]   = address;
  end

  // write data shared by all buffers
  logic [63:0] write_data;
  logic        write_data_clk;

  clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gclk        (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_data <= '0;
    end else begin
      write_data     <= wr_event;
      write_data[57] <= wr_event[57] | dropped[write_channel];
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  // These flags run on the core reset so that every rd_req gets its rd_valid,
  // even when a datapath reset falls between request and data.
  logic       read_issued;
  logic [2:0] issued_channel;
  logic       read_at_sram;
  logic [2:0] sram_channel;
  logic [2:0] data_channel;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_waiting    <= 1'b0;
      waiting_channel <= '0;
      read_issued     <= 1'b0;
      issued_channel  <= '0;
      read_at_sram    <= 1'b0;
      sram_channel    <= '0;
      rd_valid        <= 1'b0;
      data_channel    <= '0;
    end else begin
      read_waiting    <= read_live & read_blocked;
      waiting_channel <= read_channel;
      read_issued     <= read_live & ~read_blocked;
      issued_channel  <= read_channel;
      read_at_sram    <= read_issued;
      sram_channel    <= issued_channel;
      rd_valid        <= read_at_sram;
      data_channel    <= sram_channel;
    end
  end

  // read capture registers
  // The read data arrives late in the cycle, so it goes straight from the
  // macro pins to the flops with no enable. A macro changes its output only
  // after a read, functional or BIST, and each capture register is clocked
  // through a gate only in the cycle after a read of its buffer.
  logic [7:0][63:0] sram_dout;
  logic [7:0][63:0] capture;
  logic [7:0]       sram_read;

  logic [7:0]      sram_bist_en;
  logic [7:0]      sram_bist_men;
  logic [7:0]      sram_bist_wen;
  logic [7:0]      sram_bist_ren;
  logic [7:0][7:0] sram_bist_addr;
  logic [7:0]      sram_bist_din;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_read <= '0;
    end else begin
      sram_read <= (access_men & access_ren) | (sram_bist_en & sram_bist_men & sram_bist_ren);
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_capture
    logic capture_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sram_read[b]),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    logic [63:0] value;

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= '0;
      end else begin
        value <= sram_dout[b];
      end
    end

    assign capture[b] = value;
  end

  assign rd_data = capture[data_channel];

  // ---------------------------------------------------------------------------
  // Buffers and BIST collars
  // ---------------------------------------------------------------------------

  // Outside a BIST run the broadcast holds still, so the collars are clocked
  // only while BIST is enabled or clearing and until their last compare.
  logic       bist_clear_q;
  logic [1:0] bist_tail;
  logic       bist_active;
  logic       collar_clk;

  assign bist_active = bist_en | bist_clear | bist_clear_q | (|sram_bist_en) | (bist_tail != '0);

  clock_gate u_gate_collar (
    .clk         (clk),
    .enable      (bist_active),
    .test_enable (scan_en),
    .gclk        (collar_clk)
  );

  mbist_collar #(
    .WIDTH (64)
  ) u_collar [7:0] (
    .clk            (collar_clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .read_data      (capture),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .fail           (bist_fail)
  );

  sram_256x64 u_buffer [7:0] (
    .clk       (clk),
    .men       (access_men),
    .wen       (access_wen),
    .ren       (access_ren),
    .addr      (access_addr),
    .din       (write_data),
    .dout      (sram_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  // The collars compare a few cycles after their BIST enable drops, so the
  // clock is kept for three more cycles. The collar clear takes one cycle
  // after bist_clear.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_clear_q <= 1'b0;
      bist_tail    <= '0;
    end else begin
      bist_clear_q <= bist_clear;
      if (|sram_bist_en) begin
        bist_tail <= 2'd3;
      end else if (bist_tail != '0) begin
        bist_tail <= bist_tail - 2'd1;
      end
    end
  end

  assign active = wr_valid | rd_req | read_waiting | read_issued | read_at_sram
                | rd_valid | (|access_men) | (|drop) | bist_active;

endmodule
