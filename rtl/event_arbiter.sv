// ----------------------------------------------------------------------------
// event_arbiter.sv  Round-robin event issue to the pipeline
// ----------------------------------------------------------------------------

module event_arbiter
  import askim_pkg::*;
#(
  parameter int TAIL_DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        queue_valid,
  input  chan_event_t [7:0] queue_head,
  output logic [7:0]        grant,
  output logic              issue_valid,
  output logic [2:0]        issue_channel,
  output chan_event_t       issue_event,
  input  logic [7:0]        retire,
  input  logic              table_hold,
  output logic              busy
);

  localparam int II           = 2 * TAIL_DEPTH;
  localparam int SPACING_BITS = $clog2(II);

  logic [7:0]              in_flight;
  logic [7:0]              eligible;
  logic [2:0]              last;
  logic [2:0]              winner;
  logic [2:0]              candidate;
  logic                    found;
  logic                    issue;
  logic [SPACING_BITS-1:0] spacing;

  // ------------------------------------------------------------------------
  // Round robin
  // ------------------------------------------------------------------------

  assign eligible = queue_valid & ~in_flight;

  always_comb begin
    found  = 1'b0;
    winner = last;
    for (int step = 1; step <= 8; step++) begin
      candidate = last + step[2:0];
      if (!found && eligible[candidate]) begin
        found  = 1'b1;
        winner = candidate;
      end
    end
  end

  assign issue = found && spacing == '0 && !table_hold;

  // ------------------------------------------------------------------------
  // Issue registers
  // ------------------------------------------------------------------------

  logic issue_clk;
  logic control_clk;
  logic control_load;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_channel <= '0;
      issue_event   <= '0;
      last          <= 3'd7;
    end else begin
      issue_channel <= winner;
      issue_event   <= queue_head[winner];
      last          <= winner;
    end
  end

  // ------------------------------------------------------------------------
  // Grant, spacing and in-flight flags
  // ------------------------------------------------------------------------

  // Without an issue, a pending grant, a spacing count or a retire, none of
  // these registers changes
  assign control_load = issue | issue_valid | (spacing != '0) | (retire != 8'd0);

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant       <= '0;
      issue_valid <= 1'b0;
      spacing     <= '0;
    end else begin
      grant       <= '0;
      issue_valid <= 1'b0;
      if (issue) begin
        grant[winner] <= 1'b1;
        issue_valid   <= 1'b1;
        spacing       <= SPACING_BITS'(II - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int ch = 0; ch < 8; ch++) begin
        if (issue && winner == ch[2:0]) begin
          in_flight[ch] <= 1'b1;
        end else if (retire[ch]) begin
          in_flight[ch] <= 1'b0;
        end
      end
    end
  end

  assign busy = |in_flight;

endmodule
