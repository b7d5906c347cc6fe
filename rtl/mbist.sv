// ----------------------------------------------------------------------------
// mbist.sv  March C- sequencer for all memories
// ----------------------------------------------------------------------------

module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_din,
  output logic       bist_expect,
  output logic       bist_clear,
  output logic       active
);

  // ---------------------------------------------------------------------------
  // Sequence states
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    FINISH,
    LEAVE,
    RELEASE,
    DRAIN
  } state_t;

  // The last read is compared four cycles after it leaves this block
  // (collar register, macro, read capture, compare). Two spare cycles cover
  // a deeper collar.
  localparam logic [2:0] DRAIN_CYCLES = 3'd2;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [2:0] drain;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------

  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  logic op_write;
  logic op_data;
  logic paired;
  logic downward;
  logic element_end;
  logic last_op;

  always_comb begin
    paired   = (element != 3'd0) && (element != 3'd5);
    downward = (element == 3'd3) || (element == 3'd4);
    op_write = (element == 3'd0) || second;
    case (element)
      3'd0:    op_data = 1'b0;
      3'd1:    op_data = second;
      3'd2:    op_data = ~second;
      3'd3:    op_data = second;
      3'd4:    op_data = ~second;
      default: op_data = 1'b0;
    endcase
  end

  assign element_end = (!paired || second) && (address == (downward ? 8'h00 : 8'hff));
  assign last_op     = element_end && (element == 3'd5);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // The macros must see no access for one cycle on each side of a change of
  // bist_en. ENTER and the first MARCH cycle give that on entry, LEAVE and
  // RELEASE on exit. The collars delay every signal by the same register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      second      <= 1'b0;
      address     <= '0;
      drain       <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_clear  <= 1'b0;
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_din    <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= ENTER;
            busy       <= 1'b1;
            done       <= 1'b0;
            bist_clear <= 1'b1;
            element    <= '0;
            second     <= 1'b0;
            address    <= '0;
          end
        end

        ENTER: begin
          bist_en <= 1'b1;
          state   <= MARCH;
        end

        MARCH: begin
          bist_men    <= 1'b1;
          bist_wen    <= op_write;
          bist_ren    <= ~op_write;
          bist_addr   <= address;
          bist_din    <= op_data;
          bist_expect <= op_data;

          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hff : 8'h00;
            end else if (downward) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end

          if (last_op) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= LEAVE;
        end

        LEAVE: begin
          bist_en <= 1'b0;
          state   <= RELEASE;
        end

        RELEASE: begin
          drain <= DRAIN_CYCLES;
          state <= DRAIN;
        end

        DRAIN: begin
          if (drain == '0) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= IDLE;
          end else begin
            drain <= drain - 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign active = start | (state != IDLE);

endmodule
