// ----------------------------------------------------------------------------
// sample_fifo.sv  Sample word crossing from ADC clock to core clock
// ----------------------------------------------------------------------------

module sample_fifo
  import askim_pkg::*;
(
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_valid,
  input  logic [WORD_BITS-1:0] wr_data,
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [CHANNELS-1:0]  rd_open,
  output logic [CHANNELS-1:0]  rd_valid,
  output logic [WORD_BITS-1:0] rd_data,
  output logic                 rd_mark,
  output logic [31:0]          rd_timestamp,
  output logic [31:0]          rd_step_timestamp,
  output logic [CHANNELS-1:0]  rd_step_valid
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // ------------------------------------------------------------ reset crossing
  logic read_alive;
  logic write_alive;
  logic write_side_rst_n;
  logic read_side_rst_n;

  reset_sync u_read_reset (
    .clk       (wr_clk),
    .rst_n     (rd_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_alive)
  );

  reset_sync u_write_reset (
    .clk       (rd_clk),
    .rst_n     (wr_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_alive)
  );

  assign write_side_rst_n = wr_rst_n & read_alive;
  assign read_side_rst_n  = rd_rst_n & write_alive;

  // ------------------------------------------------------------ pointer synchronizers
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_gray_synced;

  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_cell u_write_pointer (
      .clk   (rd_clk),
      .rst_n (read_side_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );

    sync_cell u_read_pointer (
      .clk   (wr_clk),
      .rst_n (write_side_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // ------------------------------------------------------------ write side
  logic [3:0] write_count;
  logic       write_running;
  logic       mark_pending;
  logic       full;
  logic       write;

  assign write_count = from_gray(write_gray);
  assign full        = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write       = wr_valid & write_running & ~full;

  // A word refused while full breaks the sample sequence, so the next word is marked
  always_ff @(posedge wr_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_gray    <= '0;
      write_running <= 1'b0;
      mark_pending  <= 1'b1;
    end else begin
      write_running <= 1'b1;
      if (write) begin
        write_gray   <= to_gray(write_count + 4'd1);
        mark_pending <= 1'b0;
      end else if (wr_valid & write_running) begin
        mark_pending <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ entries
  // Entries take the read-side reset only. A write-side reset must not disturb
  // the word that the read side is delivering in that cycle.
  logic [WORD_BITS:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic mark;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && write_count[2:0] == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        mark <= 1'b0;
      end else begin
        mark <= mark_pending;
      end
    end

    assign entry[i][WORD_BITS] = mark;

    // Each channel lane of the entry loads only when the written lane differs
    for (genvar n = 0; n < CHANNELS; n++) begin : g_lane
      logic        lane_clk;
      logic [11:0] value;

      clock_gate u_gate (
        .clk         (entry_clk),
        .enable      (wr_data[12*n +: 12] != value),
        .test_enable (scan_en),
        .gclk        (lane_clk)
      );

      always_ff @(posedge lane_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
          value <= '0;
        end else begin
          value <= wr_data[12*n +: 12];
        end
      end

      assign entry[i][12*n +: 12] = value;
    end
  end

  // ------------------------------------------------------------ read side
  logic [3:0]  read_count;
  logic [2:0]  read_index;
  logic        available;
  logic        strobe;
  logic        strobe_last;
  logic [31:0] delivered;

  assign read_count = from_gray(read_gray);
  assign available  = read_gray != write_gray_synced;

  always_ff @(posedge rd_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_gray <= '0;
    end else if (available) begin
      read_gray <= to_gray(read_count + 4'd1);
    end
  end

  // Strobe and timestamp take the datapath reset only, so a write-side reset
  // never cuts a strobe short
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      strobe      <= 1'b0;
      strobe_last <= 1'b0;
      read_index  <= '0;
    end else begin
      strobe      <= available;
      strobe_last <= strobe;
      if (available) begin
        read_index <= read_count[2:0];
      end
    end
  end

  // ------------------------------------------------------------ channel read ports
  // The select lines and strobes of a channel move only while it is open.
  // rd_open is high from the cycle before a channel becomes active, so every
  // strobe that the channel takes comes with the right entry.
  for (genvar n = 0; n < CHANNELS; n++) begin : g_read
    logic [2:0] select;

    assign select              = read_index & {3{rd_open[n]}};
    assign rd_data[12*n +: 12] = entry[select][12*n +: 12];
    assign rd_valid[n]         = strobe & rd_open[n];
    assign rd_step_valid[n]    = strobe_last & rd_open[n];
  end

  // The entry under read_index stays still while the strobe is high
  assign rd_mark = entry[read_index][WORD_BITS];

  // ------------------------------------------------------------ timestamp
  // The upper 28 bits have their own gate and move once every 16 words
  logic        count_low_clk;
  logic        count_high_clk;
  logic [3:0]  count_low;
  logic [27:0] count_high;

  clock_gate u_gate_count_low (
    .clk         (rd_clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .gclk        (count_low_clk)
  );

  clock_gate u_gate_count_high (
    .clk         (rd_clk),
    .enable      (strobe & (count_low == 4'hf)),
    .test_enable (scan_en),
    .gclk        (count_high_clk)
  );

  always_ff @(posedge count_low_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      count_low <= '0;
    end else begin
      count_low <= count_low + 4'd1;
    end
  end

  always_ff @(posedge count_high_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      count_high <= '0;
    end else begin
      count_high <= count_high + 28'd1;
    end
  end

  assign delivered = {count_high, count_low};

  assign rd_timestamp = delivered;

  // The channels take a word's time two cycles after its strobe. By then the
  // count has passed that word, and the next word too if its strobe followed
  // at once.
  assign rd_step_timestamp = delivered - {30'd0, strobe_last, ~strobe_last};

endmodule
