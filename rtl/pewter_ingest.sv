module pewter_ingest
  import pewter_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         lite_clk,
  input  logic                         lite_rst_n,
  input  logic                         scan_en,
  input  logic                         scan_in,
  output logic                         scan_out,

  // events
  input  logic [WORD_WIDTH-1:0]        ev_tdata,
  input  logic [7:0]                   ev_tkeep,
  input  logic                         ev_tlast,
  input  logic                         ev_tvalid,
  output logic                         ev_tready,

  // results
  output logic [WORD_WIDTH-1:0]        res_tdata,
  output logic                         res_tlast,
  output logic                         res_tvalid,
  input  logic                         res_tready,

  // registers
  input  logic [7:0]                   csr_awaddr,
  input  logic                         csr_awvalid,
  output logic                         csr_awready,
  input  logic [31:0]                  csr_wdata,
  input  logic [3:0]                   csr_wstrb,
  input  logic                         csr_wvalid,
  output logic                         csr_wready,
  output logic [1:0]                   csr_bresp,
  output logic                         csr_bvalid,
  input  logic                         csr_bready,
  input  logic [7:0]                   csr_araddr,
  input  logic                         csr_arvalid,
  output logic                         csr_arready,
  output logic [31:0]                  csr_rdata,
  output logic [1:0]                   csr_rresp,
  output logic                         csr_rvalid,
  input  logic                         csr_rready,

  // ring write port
  output logic                         ring_wr_valid,
  output logic [RING_ADDR_WIDTH-1:0]   ring_wr_addr,
  output logic [WORD_WIDTH-1:0]        ring_wr_data,

  // jobs
  output logic                         job_valid,
  output logic [5:0]                   job_lag,
  output logic [RING_ADDR_WIDTH-1:0]   job_base,
  output logic [EVENT_COUNT_WIDTH-1:0] job_count,
  output logic                         job_present,
  input  logic [LANES-1:0]             job_busy,

  // band reads
  output logic                         band_rd_valid,
  output logic [BAND_INDEX_WIDTH-1:0]  band_rd_index,
  input  logic                         band_valid,
  input  logic [WORD_WIDTH-1:0]        band_data,
  input  logic [LANES-1:0]             band_saturated
);

  // resets, registered once more on their own clocks
  logic core_reset_n;
  logic lite_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge lite_clk) begin
    lite_reset_n <= lite_rst_n;
  end

  // core input registers
  logic [WORD_WIDTH-1:0] ev_tdata_q;
  logic [7:0]            ev_tkeep_q;
  logic                  ev_tlast_q;
  logic                  ev_tvalid_q;
  logic                  res_tready_q;
  logic [LANES-1:0]      job_busy_q;
  logic                  band_valid_q;
  logic [WORD_WIDTH-1:0] band_data_q;
  logic [LANES-1:0]      band_saturated_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ev_tvalid_q <= 1'b0;
      res_tready_q <= 1'b0;
      job_busy_q <= '1;
      band_valid_q <= 1'b0;
      band_saturated_q <= '0;
    end else begin
      ev_tvalid_q <= ev_tvalid;
      res_tready_q <= res_tready;
      job_busy_q <= job_busy;
      band_valid_q <= band_valid;
      band_saturated_q <= band_saturated;
    end
  end

  always_ff @(posedge core_clk) begin
    ev_tdata_q <= ev_tdata;
    ev_tkeep_q <= ev_tkeep;
    ev_tlast_q <= ev_tlast;
    band_data_q <= band_data;
  end

  // register input registers
  logic [7:0]  csr_awaddr_q;
  logic        csr_awvalid_q;
  logic [31:0] csr_wdata_q;
  logic [3:0]  csr_wstrb_q;
  logic        csr_wvalid_q;
  logic [7:0]  csr_araddr_q;
  logic        csr_arvalid_q;

  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      csr_awvalid_q <= 1'b0;
      csr_wvalid_q <= 1'b0;
      csr_arvalid_q <= 1'b0;
    end else begin
      csr_awvalid_q <= csr_awvalid;
      csr_wvalid_q <= csr_wvalid;
      csr_arvalid_q <= csr_arvalid;
    end
  end

  always_ff @(posedge lite_clk) begin
    csr_awaddr_q <= csr_awaddr;
    csr_wdata_q <= csr_wdata;
    csr_wstrb_q <= csr_wstrb;
    csr_araddr_q <= csr_araddr;
  end

  // chains are stitched after placement
  assign scan_out = 1'b0;

  // units
  logic                         memories_ready;
  logic                         frame_finished;
  logic                         has_space;
  logic                         space_wait;
  logic                         update_read;
  logic                         update_bank;
  logic [REGION_WIDTH-1:0]      update_region;
  logic [COUNT_WIDTH-1:0]       update_count;
  logic                         frame_complete;
  logic [RING_ADDR_WIDTH-1:0]   complete_base;
  logic [EVENT_COUNT_WIDTH-1:0] complete_count;
  logic                         frame_open;
  logic [31:0]                  frames;
  logic [31:0]                  drops;
  logic                         correlation_idle;
  logic                         release_request;
  logic [5:0]                   release_index;
  logic [5:0]                   read_index;
  logic                         read_present;
  logic [RING_ADDR_WIDTH-1:0]   read_base;
  logic [EVENT_COUNT_WIDTH-1:0] read_count;
  logic [5:0]                   retained;
  logic [31:0]                  evictions;
  logic                         readout_read;
  logic                         readout_bank;
  logic [REGION_WIDTH-1:0]      readout_region;
  logic [FRAME_SUM_WIDTH-1:0]   readout_data;
  logic                         sweep_done;
  logic [11:0]                  window_setting;
  logic                         record_push;
  logic [EVENT_COUNT_WIDTH-1:0] record_count;
  logic                         band_request;
  logic [EVENT_COUNT_WIDTH-1:0] window_length;
  logic                         band_done;
  logic                         pair_shift;
  logic [63:0]                  pair_word;
  logic                         busy;
  logic                         dump;
  logic [31:0]                  windows;

  pewter_ingest_receive u_receive (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .beat_data      (ev_tdata_q),
    .beat_keep      (ev_tkeep_q),
    .beat_last      (ev_tlast_q),
    .beat_valid     (ev_tvalid_q),
    .ev_tready      (ev_tready),
    .memories_ready (memories_ready),
    .frame_finished (frame_finished),
    .has_space      (has_space),
    .space_wait     (space_wait),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .update_read    (update_read),
    .update_bank    (update_bank),
    .update_region  (update_region),
    .update_count   (update_count),
    .frame_complete (frame_complete),
    .complete_base  (complete_base),
    .complete_count (complete_count),
    .frame_open     (frame_open),
    .frames         (frames),
    .drops          (drops)
  );

  pewter_ingest_directory u_directory (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .frame_complete   (frame_complete),
    .complete_base    (complete_base),
    .complete_count   (complete_count),
    .frame_open       (frame_open),
    .ring_write       (ring_wr_valid),
    .space_wait       (space_wait),
    .correlation_idle (correlation_idle),
    .has_space        (has_space),
    .release_request  (release_request),
    .release_index    (release_index),
    .read_index       (read_index),
    .read_present     (read_present),
    .read_base        (read_base),
    .read_count       (read_count),
    .retained         (retained),
    .evictions        (evictions)
  );

  pewter_ingest_sums u_sums (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .update_read    (update_read),
    .update_bank    (update_bank),
    .update_region  (update_region),
    .update_count   (update_count),
    .readout_read   (readout_read),
    .readout_bank   (readout_bank),
    .readout_region (readout_region),
    .readout_data   (readout_data),
    .sweep_done     (sweep_done)
  );

  pewter_ingest_sequencer u_sequencer (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .lanes_busy       (job_busy_q),
    .frame_complete   (frame_complete),
    .read_index       (read_index),
    .read_present     (read_present),
    .read_base        (read_base),
    .read_count       (read_count),
    .release_request  (release_request),
    .release_index    (release_index),
    .correlation_idle (correlation_idle),
    .window_setting   (window_setting),
    .job_valid        (job_valid),
    .job_lag          (job_lag),
    .job_base         (job_base),
    .job_count        (job_count),
    .job_present      (job_present),
    .record_push      (record_push),
    .record_count     (record_count),
    .band_request     (band_request),
    .window_length    (window_length),
    .band_done        (band_done),
    .pair_shift       (pair_shift),
    .pair_word        (pair_word),
    .memories_ready   (memories_ready),
    .busy             (busy)
  );

  pewter_ingest_packer u_packer (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .send_allowed   (res_tready_q),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .res_tvalid     (res_tvalid),
    .record_push    (record_push),
    .record_count   (record_count),
    .readout_read   (readout_read),
    .readout_bank   (readout_bank),
    .readout_region (readout_region),
    .readout_data   (readout_data),
    .frame_finished (frame_finished),
    .band_request   (band_request),
    .window_length  (window_length),
    .pair_word      (pair_word),
    .pair_shift     (pair_shift),
    .band_rd_valid  (band_rd_valid),
    .band_rd_index  (band_rd_index),
    .band_valid     (band_valid_q),
    .band_data      (band_data_q),
    .band_saturated (band_saturated_q),
    .band_done      (band_done),
    .dump           (dump),
    .windows        (windows)
  );

  pewter_ingest_registers u_registers (
    .lite_clk       (lite_clk),
    .lite_reset_n   (lite_reset_n),
    .scan_en        (scan_en),
    .awaddr         (csr_awaddr_q),
    .awvalid        (csr_awvalid_q),
    .wdata          (csr_wdata_q),
    .wstrb          (csr_wstrb_q),
    .wvalid         (csr_wvalid_q),
    .araddr         (csr_araddr_q),
    .arvalid        (csr_arvalid_q),
    .bready         (csr_bready),
    .rready         (csr_rready),
    .awready        (csr_awready),
    .wready         (csr_wready),
    .bresp          (csr_bresp),
    .bvalid         (csr_bvalid),
    .arready        (csr_arready),
    .rdata          (csr_rdata),
    .rresp          (csr_rresp),
    .rvalid         (csr_rvalid),
    .memories_ready (memories_ready),
    .busy           (busy),
    .dump           (dump),
    .retained       (retained),
    .frames         (frames),
    .drops          (drops),
    .evictions      (evictions),
    .windows        (windows),
    .window_setting (window_setting)
  );

endmodule
