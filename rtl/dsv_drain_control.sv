module dsv_drain_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_clear_n,
  input  logic       apb_reset_n,
  input  logic       commit_request,
  input  logic [2:0] commit_request_view,
  input  logic       invalidate_request,
  input  logic       skid_empty,
  input  logic       slices_idle,
  input  logic       arbiter_idle,
  output logic       close,
  output logic       bridge_open,
  output logic       commit_act,
  output logic [2:0] commit_view,
  output logic       clear_act,
  output logic       invalidate_act,
  output logic       sinvalidate,
  output logic       invalidate_busy,
  output logic       drain_busy
);

  // idle flags of the slices are registered, so quiet must hold this long
  localparam int GUARD_CYCLES = 4;
  localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ACT,
    STATE_HOLD,
    STATE_REOPEN
  } state_t;

  state_t                state;
  logic                  commit_pending;
  logic                  invalidate_pending;
  logic                  clear_pending;
  logic                  quiet;
  logic [GUARD_BITS-1:0] quiet_cycles;
  logic                  act;

  assign quiet = skid_empty & slices_idle & arbiter_idle;
  assign act = state == STATE_ACT;
  assign commit_act = act & commit_pending;
  assign invalidate_act = act & invalidate_pending;
  assign clear_act = act & clear_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      quiet_cycles <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          quiet_cycles <= '0;
          if (commit_pending || invalidate_pending || clear_pending) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!quiet) begin
            quiet_cycles <= '0;
          end else if (quiet_cycles == GUARD_BITS'(GUARD_CYCLES)) begin
            state <= STATE_ACT;
          end else begin
            quiet_cycles <= quiet_cycles + 1'b1;
          end
        end
        STATE_ACT: begin
          state <= (clear_pending && !apb_reset_n) ? STATE_HOLD : STATE_REOPEN;
        end
        STATE_HOLD: begin
          if (apb_reset_n) begin
            state <= STATE_REOPEN;
          end
        end
        STATE_REOPEN: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // requests taken during the act cycle wait for the next drain
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_pending <= 1'b0;
      invalidate_pending <= 1'b0;
      sinvalidate <= 1'b0;
    end else begin
      commit_pending <= commit_request | (commit_pending & ~act);
      invalidate_pending <= invalidate_request | (invalidate_pending & ~act);
      sinvalidate <= invalidate_act;
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_request) begin
      commit_view <= commit_request_view;
    end
  end

  // an apb reset survives a core reset until its clear has been done
  always_ff @(posedge core_clk) begin
    if (clear_act) begin
      clear_pending <= 1'b0;
    end else if (!apb_reset_n && state != STATE_HOLD) begin
      clear_pending <= 1'b1;
    end
  end

  assign close = (state != STATE_IDLE) | clear_pending | ~apb_reset_n;
  assign bridge_open = apb_reset_n & ~clear_pending;
  assign invalidate_busy = invalidate_pending | sinvalidate;
  assign drain_busy = (state != STATE_IDLE) | commit_pending | invalidate_pending | clear_pending;

  commit_overlap: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_clear_n)
    !(commit_request && commit_pending && !act));

endmodule
