module dsv_registers
  import dsv_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [11:2]                  access_address,
  input  logic [31:0]                  access_write_data,
  output logic [31:0]                  access_read_data,
  output logic                         access_error,
  output logic                         access_hold,
  output logic                         commit_request,
  output logic [2:0]                   commit_request_view,
  output logic                         invalidate_request,
  input  logic                         commit_act,
  input  logic [2:0]                   commit_view,
  input  logic                         clear_act,
  input  logic                         invalidate_busy,
  input  logic                         drain_busy,
  input  logic                         idle,
  input  logic                         quad_accepted,
  input  logic                         quad_returned,
  input  slice_events_t [SLICES-1:0]   slice_events,
  input  logic                         meta_miss,
  input  logic                         beat_dropped,
  output logic [VIEWS-1:0][1:0]        descriptor_format,
  output logic [VIEWS-1:0]             descriptor_stencil,
  output logic [VIEWS-1:0][22:0]       descriptor_depth_base,
  output logic [VIEWS-1:0][31:0]       descriptor_meta_base,
  output logic [VIEWS-1:0][31:0]       descriptor_depth_clear,
  output logic [VIEWS-1:0][7:0]        descriptor_stencil_clear
);

  localparam logic [3:0] PAGE_DESCRIPTOR = 4'h0;
  localparam logic [3:0] PAGE_STAGING = 4'h1;
  localparam logic [3:0] PAGE_CONTROL = 4'h2;
  localparam logic [3:0] PAGE_COUNTER = 4'h3;

  // staging
  logic [1:0]  stage_format;
  logic        stage_stencil;
  logic [22:0] stage_depth_base;
  logic [31:0] stage_meta_base;
  logic [31:0] stage_depth_clear;
  logic [7:0]  stage_stencil_clear;

  // address decode
  logic [3:0] page;
  logic [2:0] group;
  logic [2:0] word;
  logic       page_low;
  logic       write;
  logic       read_only;
  logic       known;
  logic       stage_write;

  assign page = access_address[11:8];
  assign group = access_address[7:5];
  assign word = access_address[4:2];
  assign page_low = group == 3'd0;
  assign write = access_valid & access_write;

  always_comb begin
    known = 1'b0;
    read_only = 1'b0;
    case (page)
      PAGE_DESCRIPTOR: begin
        known = word <= 3'd4;
        read_only = 1'b1;
      end
      PAGE_STAGING: begin
        known = page_low & ((word <= 3'd4) | ((word == 3'd5) & access_write));
      end
      PAGE_CONTROL: begin
        known = page_low & (word <= 3'd1);
        read_only = word == 3'd1;
      end
      PAGE_COUNTER: begin
        known = page_low;
        read_only = 1'b1;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign access_error = ~known | (access_write & read_only);
  assign stage_write = write & ~access_error & (page == PAGE_STAGING);
  // staging, commit and control writes wait until a drain in progress has acted
  assign access_hold = drain_busy & access_write & ~access_error & ((page == PAGE_STAGING) | (page == PAGE_CONTROL));
  assign commit_request = write & ~access_error & (page == PAGE_STAGING) & (word == 3'd5);
  assign commit_request_view = access_write_data[2:0];
  assign invalidate_request = write & ~access_error & (page == PAGE_CONTROL) & (word == 3'd0) & access_write_data[0];

  always_ff @(posedge core_clk) begin
    if (clear_act) begin
      stage_format <= '0;
      stage_stencil <= 1'b0;
      stage_depth_base <= '0;
      stage_meta_base <= '0;
      stage_depth_clear <= '0;
      stage_stencil_clear <= '0;
    end else if (stage_write) begin
      case (word)
        3'd0: begin
          stage_format <= access_write_data[1:0];
          stage_stencil <= access_write_data[2];
        end
        3'd1: begin
          stage_depth_base <= access_write_data[31:9];
        end
        3'd2: begin
          stage_meta_base <= access_write_data;
        end
        3'd3: begin
          stage_depth_clear <= access_write_data;
        end
        3'd4: begin
          stage_stencil_clear <= access_write_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // descriptors, loaded only by a commit or the apb reset clear
  for (genvar v = 0; v < VIEWS; v++) begin : g_descriptor
    logic descriptor_clock;

    dsv_clock_gate u_descriptor_gate (
      .clk        (core_clk),
      .enable     (clear_act || (commit_act && commit_view == 3'(v))),
      .test_enable(scan_en),
      .gated_clk  (descriptor_clock)
    );

    logic [1:0]  format;
    logic        stencil;
    logic [22:0] depth_base;
    logic [31:0] meta_base;
    logic [31:0] depth_clear;
    logic [7:0]  stencil_clear;

    always_ff @(posedge descriptor_clock) begin
      if (clear_act) begin
        format <= '0;
        stencil <= 1'b0;
        depth_base <= '0;
        meta_base <= '0;
        depth_clear <= '0;
        stencil_clear <= '0;
      end else begin
        format <= stage_format;
        stencil <= stage_stencil;
        depth_base <= stage_depth_base;
        meta_base <= stage_meta_base;
        depth_clear <= stage_depth_clear;
        stencil_clear <= stage_stencil_clear;
      end
    end

    assign descriptor_format[v] = format;
    assign descriptor_stencil[v] = stencil;
    assign descriptor_depth_base[v] = depth_base;
    assign descriptor_meta_base[v] = meta_base;
    assign descriptor_depth_clear[v] = depth_clear;
    assign descriptor_stencil_clear[v] = stencil_clear;
  end

  // event counters
  logic [31:0]          counter [COUNTERS];
  logic [2:0]           increment [COUNTERS];
  logic                 accepted_q;
  logic                 returned_q;
  logic                 meta_miss_q;
  logic                 dropped_q;
  slice_events_t [SLICES-1:0] slice_events_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accepted_q <= 1'b0;
      returned_q <= 1'b0;
      meta_miss_q <= 1'b0;
      dropped_q <= 1'b0;
      slice_events_q <= '0;
    end else begin
      accepted_q <= quad_accepted;
      returned_q <= quad_returned;
      meta_miss_q <= meta_miss;
      dropped_q <= beat_dropped;
      slice_events_q <= slice_events;
    end
  end

  always_comb begin
    increment[0] = {2'b0, accepted_q};
    increment[1] = {2'b0, returned_q};
    increment[2] = '0;
    increment[3] = '0;
    increment[4] = '0;
    increment[5] = {2'b0, meta_miss_q};
    increment[6] = {2'b0, dropped_q};
    increment[7] = '0;
    for (int s = 0; s < SLICES; s++) begin
      increment[2] = increment[2] + 3'(slice_events_q[s].hit);
      increment[3] = increment[3] + 3'(slice_events_q[s].miss);
      increment[4] = increment[4] + 3'(slice_events_q[s].joined);
      increment[7] = increment[7] + 3'(slice_events_q[s].contention);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // read data
  logic [31:0] descriptor_word;
  logic [31:0] staging_word;

  always_comb begin
    case (word)
      3'd0: descriptor_word = {29'b0, descriptor_stencil[group], descriptor_format[group]};
      3'd1: descriptor_word = {descriptor_depth_base[group], 9'b0};
      3'd2: descriptor_word = descriptor_meta_base[group];
      3'd3: descriptor_word = descriptor_depth_clear[group];
      default: descriptor_word = {24'b0, descriptor_stencil_clear[group]};
    endcase
  end

  always_comb begin
    case (word)
      3'd0: staging_word = {29'b0, stage_stencil, stage_format};
      3'd1: staging_word = {stage_depth_base, 9'b0};
      3'd2: staging_word = stage_meta_base;
      3'd3: staging_word = stage_depth_clear;
      3'd4: staging_word = {24'b0, stage_stencil_clear};
      default: staging_word = '0;
    endcase
  end

  always_comb begin
    access_read_data = '0;
    if (!access_error && !access_write) begin
      case (page)
        PAGE_DESCRIPTOR: access_read_data = descriptor_word;
        PAGE_STAGING: access_read_data = staging_word;
        PAGE_CONTROL: access_read_data = (word == 3'd0) ? {31'b0, invalidate_busy} : {30'b0, drain_busy, idle};
        default: access_read_data = counter[word];
      endcase
    end
  end

endmodule
