module dsv_request_buffer
  import dsv_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic           write_valid,
  input  slice_request_t write_data,
  input  logic           pop,
  output logic           head_valid,
  output slice_request_t head_data,
  output logic           credit
);

  localparam int POINTER_BITS = $clog2(SLICE_REQUEST_ENTRIES);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  slice_request_t entry_data [SLICE_REQUEST_ENTRIES];

  // entries
  for (genvar index = 0; index < SLICE_REQUEST_ENTRIES; index++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    slice_request_t data;

    assign entry_enable = (write_valid && write_pointer == POINTER_BITS'(index)) || !core_rst_n;

    dsv_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry_data[index] = data;
  end

  // pointers and credit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(SLICE_REQUEST_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(SLICE_REQUEST_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write_valid) - COUNT_BITS'(pop);
      credit <= pop;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry_data[read_pointer];

  // credit protocol
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !write_valid || count != COUNT_BITS'(SLICE_REQUEST_ENTRIES));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !pop || head_valid);

endmodule
