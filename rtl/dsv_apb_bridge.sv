module dsv_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_clear_n,
  input  logic        core_active_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear_n,
  input  logic        scan_mode,
  input  logic        bridge_open,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error,
  input  logic        access_hold
);

  // apb side
  logic        request;
  logic        ack_sync;
  logic        held_write;
  logic [11:2] held_address;
  logic [31:0] held_write_data;
  logic        apb_access;
  logic        apb_start;
  logic        ack;
  logic [31:0] read_word;
  logic        read_error;

  dsv_sync u_ack_sync (
    .clk     (apb_clk),
    .data_in (ack),
    .data_out(ack_sync)
  );

  assign apb_access = apb_psel & apb_penable & ~apb_pready;
  assign apb_start = apb_access & ~request & ~ack_sync & core_active_apb;

  // the apb side holds nothing across its own reset, so it also takes the early reset
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !apb_clear_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (!core_active_apb && (request || apb_access)) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (apb_start) begin
        request <= 1'b1;
      end else if (request && ack_sync) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= read_error;
        apb_prdata <= read_word;
      end
    end
  end

  // held transfer, read by the core only while the request is high
  always_ff @(posedge apb_clk) begin
    if (apb_start) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr[11:2];
      held_write_data <= apb_pwdata;
    end
  end

  // core side
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_ACK
  } state_t;

  state_t state;
  logic   request_sync;
  logic   seen_low;
  logic   core_start;
  logic   ack_clear_n;

  dsv_sync u_request_sync (
    .clk     (core_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  // after a core reset only a request first seen low is served
  assign core_start = (state == STATE_IDLE) & request_sync & seen_low & bridge_open;
  assign access_valid = (state == STATE_ACCESS) & ~access_hold;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      seen_low <= 1'b0;
    end else begin
      if (!request_sync) begin
        seen_low <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (core_start) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (access_valid) begin
            state <= STATE_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_word <= access_read_data;
      read_error <= access_error;
    end
  end

  // the acknowledge drops at once when the core enters reset
  assign ack_clear_n = core_clear_n | scan_mode;

  always_ff @(posedge core_clk or negedge ack_clear_n) begin
    if (!ack_clear_n) begin
      ack <= 1'b0;
    end else if (!core_rst_n) begin
      ack <= 1'b0;
    end else if (access_valid) begin
      ack <= 1'b1;
    end else if (state == STATE_ACK && !request_sync) begin
      ack <= 1'b0;
    end
  end

endmodule
