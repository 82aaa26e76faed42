// ----------------------------------------------------------------------------
// mkc_bist_ctrl.sv
// March C- BIST controller for every collar
// ----------------------------------------------------------------------------

module mkc_bist_ctrl
  import mkc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_mode,
  input  logic               start,
  output logic [BIST_W-1:0]  bist_ctl,
  input  logic [COLLARS-1:0] fail,
  output logic               running,
  output logic               done,
  output logic               pass,
  output logic [COLLARS-1:0] fail_sticky
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Idle words after the last operation. A collar returns its fail bit four
  // cycles after it receives a word, so 32 cycles leave 27 for the broadcast
  // stages and the fail return path together.
  localparam int DRAIN_CYCLES = 32;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  state_t     state_q;
  logic [1:0] bg_q;
  logic [2:0] element_q;
  logic [7:0] index_q;
  logic       second_q;
  logic [4:0] drain_q;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic       two_ops;
  logic       down;
  logic       op_read;
  logic       op_inv;
  logic [7:0] op_addr;
  logic       last_op;
  logic       last_index;
  logic       last_element;
  logic       last_bg;

  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign down    = element_q == 3'd3 || element_q == 3'd4;

  always_comb begin
    case (element_q)
      3'd0: begin
        op_read = 1'b0;
        op_inv  = 1'b0;
      end
      3'd1,
      3'd3: begin
        op_read = !second_q;
        op_inv  = second_q;
      end
      3'd2,
      3'd4: begin
        op_read = !second_q;
        op_inv  = !second_q;
      end
      default: begin
        op_read = 1'b1;
        op_inv  = 1'b0;
      end
    endcase
  end

  assign op_addr      = down ? ~index_q : index_q;
  assign last_op      = !two_ops || second_q;
  assign last_index   = index_q == 8'hFF;
  assign last_element = element_q == LAST_ELEMENT;
  assign last_bg      = bg_q == 2'd3;

  // Control words
  logic [BIST_W-1:0] op_word;
  logic [BIST_W-1:0] clear_word;
  logic [BIST_W-1:0] idle_word;

  always_comb begin
    op_word                 = '0;
    op_word[BIST_RUN]       = 1'b1;
    op_word[BIST_WE]        = !op_read;
    op_word[BIST_RE]        = op_read;
    op_word[BIST_CMP]       = op_read;
    op_word[BIST_INV]       = op_inv;
    op_word[BIST_BG +: 2]   = bg_q;
    op_word[BIST_ADDR +: 8] = op_addr;
  end

  always_comb begin
    clear_word             = '0;
    clear_word[BIST_RUN]   = 1'b1;
    clear_word[BIST_CLEAR] = 1'b1;
  end

  always_comb begin
    idle_word           = '0;
    idle_word[BIST_RUN] = 1'b1;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [BIST_W-1:0] ctl_q;
  logic              running_q;
  logic              done_q;
  logic              launch;
  logic              finish;

  assign launch = state_q == IDLE && start && bist_mode;
  assign finish = state_q == DRAIN && drain_q == 5'(DRAIN_CYCLES - 1);

  // Leaving bist_mode ends a run at once without done, so that the function
  // gets its macros back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      ctl_q     <= '0;
      running_q <= 1'b0;
      done_q    <= 1'b0;
    end else if (state_q != IDLE && !bist_mode) begin
      state_q   <= IDLE;
      ctl_q     <= '0;
      running_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (launch) begin
            state_q   <= MARCH;
            ctl_q     <= clear_word;
            running_q <= 1'b1;
            done_q    <= 1'b0;
          end
        end
        MARCH: begin
          ctl_q <= op_word;
          if (last_op && last_index && last_element && last_bg) begin
            state_q <= DRAIN;
          end
        end
        default: begin
          if (finish) begin
            state_q   <= IDLE;
            ctl_q     <= '0;
            running_q <= 1'b0;
            done_q    <= 1'b1;
          end else begin
            ctl_q <= idle_word;
          end
        end
      endcase
    end
  end

  // Address and element counters
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != MARCH) begin
      bg_q      <= 2'd0;
      element_q <= 3'd0;
      index_q   <= 8'd0;
      second_q  <= 1'b0;
    end else if (!last_op) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      index_q  <= index_q + 8'd1;
      if (last_index) begin
        if (last_element) begin
          element_q <= 3'd0;
          bg_q      <= bg_q + 2'd1;
        end else begin
          element_q <= element_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != DRAIN) begin
      drain_q <= 5'd0;
    end else begin
      drain_q <= drain_q + 5'd1;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // Fail bits are collected from the second element of the first background
  // on. By then the clear word has reached every collar and the old sticky
  // bits have left the return path.
  logic [COLLARS-1:0] fail_q;
  logic [COLLARS-1:0] fail_next;
  logic               collect;
  logic               pass_q;

  assign collect = (state_q == MARCH && (bg_q != 2'd0 || element_q != 3'd0)) || state_q == DRAIN;

  always_comb begin
    fail_next = fail_q;
    if (launch) begin
      fail_next = '0;
    end else if (collect) begin
      fail_next = fail_q | fail;
    end
  end

  // Pass is high while no sticky fail bit is set, so it reads 1 after reset
  // and before the first run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= '0;
      pass_q <= 1'b1;
    end else begin
      fail_q <= fail_next;
      pass_q <= ~|fail_next;
    end
  end

  assign bist_ctl    = ctl_q;
  assign running     = running_q;
  assign done        = done_q;
  assign pass        = pass_q;
  assign fail_sticky = fail_q;

endmodule
