module dsv_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_clear_n,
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
  input  logic        bridge_rst_n,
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
  assign apb_start = apb_access & ~request & ~ack_sync;

  // the apb side holds nothing across its own reset, so it also takes the early reset
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !apb_clear_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (apb_start) begin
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
  // the handshake state follows the apb reset alone, so a core reset never loses or repeats an
  // answer; while the core is in reset every request is answered with an error and no effect
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_ACK
  } state_t;

  state_t state;
  logic   request_sync;
  logic   core_start;
  logic   refuse;

  dsv_sync u_request_sync (
    .clk     (core_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  assign core_start = (state == STATE_IDLE) & request_sync & bridge_open & core_rst_n;
  assign access_valid = (state == STATE_ACCESS) & ~access_hold & core_rst_n;
  assign refuse = ((state == STATE_IDLE) & request_sync | (state == STATE_ACCESS)) & ~core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!bridge_rst_n) begin
      state <= STATE_IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (refuse) begin
            state <= STATE_ACK;
            ack <= 1'b1;
          end else if (core_start) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (refuse || access_valid) begin
            state <= STATE_ACK;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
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
    if (refuse) begin
      read_word <= '0;
      read_error <= 1'b1;
    end else if (access_valid) begin
      read_word <= access_read_data;
      read_error <= access_error;
    end
  end

endmodule
