module dsv_top
  import dsv_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        apb_clk,
  input  logic                        core_rst_n,
  input  logic                        apb_rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out,
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [127:0]                req_data,
  output logic                        ret_valid,
  input  logic                        ret_ready,
  output logic [127:0]                ret_data,
  output logic [TAG_BITS-1:0]         ret_tag,
  output logic                        rfq_valid,
  output logic [63:0]                 rfq_data,
  input  logic                        rfq_credit,
  input  logic                        rfr_valid,
  input  logic [255:0]                rfr_data,
  input  logic [7:0]                  rfr_id,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr
);

  // reset synchronizers
  logic core_reset_n;
  logic core_clear_n;
  logic apb_reset_n;
  logic apb_clear_n;
  logic apb_reset_core_n;

  dsv_reset_sync u_core_reset_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_async_n(core_clear_n),
    .rst_sync_n (core_reset_n)
  );

  dsv_reset_sync u_apb_reset_apb (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_async_n(apb_clear_n),
    .rst_sync_n (apb_reset_n)
  );

  // the sampler keeps running through an apb reset, so the request port closes on the clean version
  // verilator lint_off PINCONNECTEMPTY
  dsv_reset_sync u_apb_reset_core (
    .clk        (core_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_async_n(),
    .rst_sync_n (apb_reset_core_n)
  );
  // verilator lint_on PINCONNECTEMPTY

  // port handshake flops hold nothing that outlives a core reset, so they take its early,
  // asynchronously asserted version and close on its first edge
  logic                  open;

  // request input and distributor
  logic                  close;
  logic                  head_valid;
  logic [TAG_BITS-1:0]   head_tag;
  logic [2:0]            head_view;
  logic [TILE_BITS-1:0]  head_tile;
  logic [3:0][5:0]       head_offset;
  logic [3:0]            head_mask;
  format_t               head_format;
  logic                  head_stencil;
  logic [22:0]           head_depth_base;
  logic                  head_pop;
  logic                  skid_empty;
  logic                  quad_accepted;

  logic [VIEWS-1:0][1:0]  descriptor_format;
  logic [VIEWS-1:0]       descriptor_stencil;
  logic [VIEWS-1:0][22:0] descriptor_depth_base;
  logic [VIEWS-1:0][31:0] descriptor_meta_base;
  logic [VIEWS-1:0][31:0] descriptor_depth_clear;
  logic [VIEWS-1:0][7:0]  descriptor_stencil_clear;

  logic [SLICES-1:0]      sreq_valid;
  slice_request_t         sreq_data;
  logic [SLICES-1:0]      sreq_credit;

  dsv_request_input u_request_input (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .core_clear_n          (core_clear_n),
    .open                  (open),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_data              (req_data),
    .descriptor_format     (descriptor_format),
    .descriptor_stencil    (descriptor_stencil),
    .descriptor_depth_base (descriptor_depth_base),
    .head_valid            (head_valid),
    .head_tag              (head_tag),
    .head_view             (head_view),
    .head_tile             (head_tile),
    .head_offset           (head_offset),
    .head_mask             (head_mask),
    .head_format           (head_format),
    .head_stencil          (head_stencil),
    .head_depth_base       (head_depth_base),
    .head_pop              (head_pop),
    .empty                 (skid_empty),
    .accepted              (quad_accepted)
  );

  dsv_distributor u_distributor (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .core_clear_n          (core_clear_n),
    .head_valid            (head_valid),
    .head_tag              (head_tag),
    .head_view             (head_view),
    .head_tile             (head_tile),
    .head_offset           (head_offset),
    .head_mask             (head_mask),
    .head_pop              (head_pop),
    .head_format           (head_format),
    .head_stencil          (head_stencil),
    .head_depth_base       (head_depth_base),
    .sreq_credit           (sreq_credit),
    .sreq_valid            (sreq_valid),
    .sreq_data             (sreq_data)
  );

  // slices
  logic [SLICES-1:0]          sret_valid;
  slice_return_t [SLICES-1:0] sret_data;
  logic [SLICES-1:0]          sret_credit;
  logic [SLICES-1:0]          smiss_valid;
  slice_miss_t [SLICES-1:0]   smiss_data;
  logic [SLICES-1:0]          scmd_valid;
  fill_command_t              scmd_data;
  logic [SLICES-1:0]          sbeat_valid;
  fill_beat_t [SLICES-1:0]    sbeat_data;
  logic                       sinvalidate;
  logic [SLICES-1:0]          sidle;
  slice_events_t [SLICES-1:0] sevents;

  // every slice register is cleared by the core reset and none outlives it, so the slices may
  // take the assertion at once; the release stays synchronous
  logic                       slice_reset_n;

  assign slice_reset_n = core_reset_n & core_clear_n;

  dsv_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[0 +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (sreq_valid[0]),
    .sreq_data   (sreq_data),
    .sreq_credit (sreq_credit[0]),
    .sret_valid  (sret_valid[0]),
    .sret_data   (sret_data[0]),
    .sret_credit (sret_credit[0]),
    .smiss_valid (smiss_valid[0]),
    .smiss_data  (smiss_data[0]),
    .scmd_valid  (scmd_valid[0]),
    .scmd_data   (scmd_data),
    .sbeat_valid (sbeat_valid[0]),
    .sbeat_data  (sbeat_data[0]),
    .sinvalidate (sinvalidate),
    .sidle       (sidle[0]),
    .sevents     (sevents[0])
  );

  dsv_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (sreq_valid[1]),
    .sreq_data   (sreq_data),
    .sreq_credit (sreq_credit[1]),
    .sret_valid  (sret_valid[1]),
    .sret_data   (sret_data[1]),
    .sret_credit (sret_credit[1]),
    .smiss_valid (smiss_valid[1]),
    .smiss_data  (smiss_data[1]),
    .scmd_valid  (scmd_valid[1]),
    .scmd_data   (scmd_data),
    .sbeat_valid (sbeat_valid[1]),
    .sbeat_data  (sbeat_data[1]),
    .sinvalidate (sinvalidate),
    .sidle       (sidle[1]),
    .sevents     (sevents[1])
  );

  dsv_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (sreq_valid[2]),
    .sreq_data   (sreq_data),
    .sreq_credit (sreq_credit[2]),
    .sret_valid  (sret_valid[2]),
    .sret_data   (sret_data[2]),
    .sret_credit (sret_credit[2]),
    .smiss_valid (smiss_valid[2]),
    .smiss_data  (smiss_data[2]),
    .scmd_valid  (scmd_valid[2]),
    .scmd_data   (scmd_data),
    .sbeat_valid (sbeat_valid[2]),
    .sbeat_data  (sbeat_data[2]),
    .sinvalidate (sinvalidate),
    .sidle       (sidle[2]),
    .sevents     (sevents[2])
  );

  dsv_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (slice_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .sreq_valid  (sreq_valid[3]),
    .sreq_data   (sreq_data),
    .sreq_credit (sreq_credit[3]),
    .sret_valid  (sret_valid[3]),
    .sret_data   (sret_data[3]),
    .sret_credit (sret_credit[3]),
    .smiss_valid (smiss_valid[3]),
    .smiss_data  (smiss_data[3]),
    .scmd_valid  (scmd_valid[3]),
    .scmd_data   (scmd_data),
    .sbeat_valid (sbeat_valid[3]),
    .sbeat_data  (sbeat_data[3]),
    .sinvalidate (sinvalidate),
    .sidle       (sidle[3]),
    .sevents     (sevents[3])
  );

  // the apb_clk chain is stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1] = 1'b0;

  // return merge
  logic merge_empty;
  logic quad_returned;

  dsv_return_merge u_return_merge (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .core_active(core_clear_n),
    .scan_en    (scan_en),
    .sret_valid (sret_valid),
    .sret_data  (sret_data),
    .sret_credit(sret_credit),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .ret_tag    (ret_tag),
    .empty      (merge_empty),
    .returned   (quad_returned)
  );

  // metadata cache and refill arbiter
  logic        meta_lookup;
  logic        meta_fill;
  logic [7:0]  meta_index;
  logic [21:0] meta_tag;
  logic [31:0] meta_fill_word;
  logic        meta_result_valid;
  logic        meta_result_hit;
  logic [31:0] meta_result_word;
  logic        invalidate_act;
  logic        meta_miss;
  logic        beat_dropped;
  logic        arbiter_idle;

  dsv_meta_cache u_meta_cache (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .core_clear_n (core_clear_n),
    .lookup_valid (meta_lookup),
    .fill_valid   (meta_fill),
    .index        (meta_index),
    .tag          (meta_tag),
    .fill_word    (meta_fill_word),
    .invalidate   (invalidate_act),
    .result_valid (meta_result_valid),
    .result_hit   (meta_result_hit),
    .result_word  (meta_result_word)
  );

  dsv_refill_arbiter u_refill_arbiter (
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .core_active             (core_clear_n),
    .smiss_valid             (smiss_valid),
    .smiss_data              (smiss_data),
    .descriptor_format       (descriptor_format),
    .descriptor_depth_base   (descriptor_depth_base),
    .descriptor_meta_base    (descriptor_meta_base),
    .descriptor_depth_clear  (descriptor_depth_clear),
    .descriptor_stencil_clear(descriptor_stencil_clear),
    .meta_lookup             (meta_lookup),
    .meta_fill               (meta_fill),
    .meta_index              (meta_index),
    .meta_tag                (meta_tag),
    .meta_fill_word          (meta_fill_word),
    .meta_result_valid       (meta_result_valid),
    .meta_result_hit         (meta_result_hit),
    .meta_result_word        (meta_result_word),
    .rfq_valid               (rfq_valid),
    .rfq_data                (rfq_data),
    .rfq_credit              (rfq_credit),
    .rfr_valid               (rfr_valid),
    .rfr_data                (rfr_data),
    .rfr_id                  (rfr_id),
    .scmd_valid              (scmd_valid),
    .scmd_data               (scmd_data),
    .sbeat_valid             (sbeat_valid),
    .sbeat_data              (sbeat_data),
    .meta_miss               (meta_miss),
    .beat_dropped            (beat_dropped),
    .idle                    (arbiter_idle)
  );

  // drain for commit, invalidate and apb reset
  logic       bridge_open;
  logic       commit_request;
  logic [2:0] commit_request_view;
  logic       invalidate_request;
  logic       commit_act;
  logic [2:0] commit_view;
  logic       clear_act;
  logic       invalidate_busy;
  logic       drain_busy;
  logic       slices_idle;
  logic       idle;

  assign slices_idle = &sidle;
  assign open = ~close & core_clear_n & apb_reset_core_n;
  assign idle = skid_empty & slices_idle & arbiter_idle & merge_empty;

  dsv_drain_control u_drain_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .core_clear_n        (core_clear_n),
    .apb_reset_n         (apb_reset_core_n),
    .commit_request      (commit_request),
    .commit_request_view (commit_request_view),
    .invalidate_request  (invalidate_request),
    .skid_empty          (skid_empty),
    .slices_idle         (slices_idle),
    .arbiter_idle        (arbiter_idle),
    .close               (close),
    .bridge_open         (bridge_open),
    .commit_act          (commit_act),
    .commit_view         (commit_view),
    .clear_act           (clear_act),
    .invalidate_act      (invalidate_act),
    .sinvalidate         (sinvalidate),
    .invalidate_busy     (invalidate_busy),
    .drain_busy          (drain_busy)
  );

  // registers and apb bridge
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        access_hold;

  dsv_registers u_registers (
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .scan_en                 (scan_en),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .access_read_data        (access_read_data),
    .access_error            (access_error),
    .access_hold             (access_hold),
    .commit_request          (commit_request),
    .commit_request_view     (commit_request_view),
    .invalidate_request      (invalidate_request),
    .commit_act              (commit_act),
    .commit_view             (commit_view),
    .clear_act               (clear_act),
    .invalidate_busy         (invalidate_busy),
    .drain_busy              (drain_busy),
    .idle                    (idle),
    .quad_accepted           (quad_accepted),
    .quad_returned           (quad_returned),
    .slice_events            (sevents),
    .meta_miss               (meta_miss),
    .beat_dropped            (beat_dropped),
    .descriptor_format       (descriptor_format),
    .descriptor_stencil      (descriptor_stencil),
    .descriptor_depth_base   (descriptor_depth_base),
    .descriptor_meta_base    (descriptor_meta_base),
    .descriptor_depth_clear  (descriptor_depth_clear),
    .descriptor_stencil_clear(descriptor_stencil_clear)
  );

  dsv_apb_bridge u_apb_bridge (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_reset_n),
    .apb_clear_n      (apb_clear_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .bridge_rst_n     (apb_reset_core_n),
    .bridge_open      (bridge_open),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .access_hold      (access_hold)
  );

endmodule
