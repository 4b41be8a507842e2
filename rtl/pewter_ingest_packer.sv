module pewter_ingest_packer
  import pewter_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // registered permission from the result stage
  input  logic                         send_allowed,
  output logic [WORD_WIDTH-1:0]        res_tdata,
  output logic                         res_tlast,
  output logic                         res_tvalid,

  // frame records
  input  logic                         record_push,
  input  logic [EVENT_COUNT_WIDTH-1:0] record_count,
  output logic                         readout_read,
  output logic                         readout_bank,
  output logic [REGION_WIDTH-1:0]      readout_region,
  input  logic [FRAME_SUM_WIDTH-1:0]   readout_data,
  output logic                         frame_finished,

  // band records
  input  logic                         band_request,
  input  logic [EVENT_COUNT_WIDTH-1:0] window_length,
  input  logic [63:0]                  pair_word,
  output logic                         pair_shift,
  output logic                         band_rd_valid,
  output logic [BAND_INDEX_WIDTH-1:0]  band_rd_index,
  input  logic                         band_valid,
  input  logic [WORD_WIDTH-1:0]        band_data,
  input  logic [LANES-1:0]             band_saturated,
  output logic                         band_done,

  // status
  output logic                         dump,
  output logic [31:0]                  windows
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    FRAME_HEADER,
    FRAME_SUMS,
    BAND_HEADER,
    BAND_PAIRS,
    BAND_DATA
  } state_t;

  state_t                       state;
  logic                         send;
  logic [WORD_WIDTH-1:0]        beat;
  logic                         beat_ready;
  logic                         beat_last;

  // pending frame records
  logic [1:0]                   records;
  logic [EVENT_COUNT_WIDTH-1:0] record_first;
  logic [EVENT_COUNT_WIDTH-1:0] record_second;
  logic                         band_pending;
  logic [31:0]                  record_frame;
  logic [31:0]                  last_frame;

  // frame sums staging
  logic [4:0]                   pair_index;
  logic [4:0]                   read_pair;
  logic                         read_start;
  logic                         sums_read_done;
  logic                         record_done;
  logic [1:0]                   sums_step;
  logic                         staging_valid;
  logic [FRAME_SUM_WIDTH-1:0]   staging_even;
  logic [FRAME_SUM_WIDTH-1:0]   staging_odd;

  // band record
  logic                         saturated;
  logic [2:0]                   pairs_sent;
  logic [BAND_INDEX_WIDTH-1:0]  reads_issued;
  logic                         reads_done;
  logic                         read_gap;
  logic [BAND_INDEX_WIDTH-1:0]  band_beats;
  logic [2:0]                   reserved;
  logic                         issue_read;

  // band receive queue
  logic [WORD_WIDTH-1:0]        queue_data [QUEUE_DEPTH];
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic                         queue_pop;

  // beat selection
  always_comb begin
    beat = '0;
    beat_ready = 1'b0;
    beat_last = 1'b0;
    case (state)
      FRAME_HEADER: begin
        beat = {record_frame, 3'd0, record_first, 8'd0, 8'h01};
        beat_ready = 1'b1;
      end
      FRAME_SUMS: begin
        beat = {4'd0, staging_odd, 4'd0, staging_even};
        beat_ready = staging_valid;
        beat_last = (pair_index == 5'd31);
      end
      BAND_HEADER: begin
        beat = {last_frame, 3'd0, window_length, 7'd0, saturated, 8'h02};
        beat_ready = 1'b1;
      end
      BAND_PAIRS: begin
        beat = pair_word;
        beat_ready = 1'b1;
      end
      BAND_DATA: begin
        beat = queue_data[queue_read];
        beat_ready = (queue_count != 3'd0);
        beat_last = (band_beats == 10'd1023);
      end
      default: begin
        beat = '0;
      end
    endcase
  end

  assign send = beat_ready & send_allowed;

  // result port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_tvalid <= 1'b0;
    end else begin
      res_tvalid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_tdata <= beat;
      res_tlast <= beat_last;
    end
  end

  // record order: pending frame records first, then the band record
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      records <= 2'd0;
      band_pending <= 1'b0;
      record_frame <= '0;
      last_frame <= '0;
      pairs_sent <= '0;
      band_beats <= '0;
      windows <= '0;
    end else begin
      if (band_request) begin
        band_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (records != 2'd0) begin
            state <= FRAME_HEADER;
          end else if (band_pending) begin
            state <= BAND_HEADER;
          end
        end
        FRAME_HEADER: begin
          if (send) begin
            state <= FRAME_SUMS;
          end
        end
        FRAME_SUMS: begin
          if (send && beat_last) begin
            state <= IDLE;
            record_frame <= record_frame + 1'b1;
            last_frame <= record_frame;
          end
        end
        BAND_HEADER: begin
          band_pending <= 1'b0;
          pairs_sent <= '0;
          band_beats <= '0;
          if (send) begin
            state <= BAND_PAIRS;
          end
        end
        BAND_PAIRS: begin
          if (send) begin
            pairs_sent <= pairs_sent + 1'b1;
            if (pairs_sent == 3'd7) begin
              state <= BAND_DATA;
            end
          end
        end
        BAND_DATA: begin
          if (send) begin
            band_beats <= band_beats + 1'b1;
            if (beat_last) begin
              state <= IDLE;
              windows <= windows + 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (record_push && !record_done) begin
        records <= records + 1'b1;
      end else if (record_done && !record_push) begin
        records <= records - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_finished <= 1'b0;
      band_done <= 1'b0;
    end else begin
      frame_finished <= record_done;
      band_done <= (state == BAND_DATA) & send & beat_last;
    end
  end

  // record queue of two entries
  assign record_done = (state == FRAME_SUMS) & send & beat_last;

  always_ff @(posedge clk) begin
    if (record_done) begin
      record_first <= record_second;
    end
    if (record_push) begin
      if (records == 2'd0 || (records == 2'd1 && record_done)) begin
        record_first <= record_count;
      end else begin
        record_second <= record_count;
      end
    end
  end

  assign pair_shift = (state == BAND_PAIRS) & send;
  assign dump = (state == BAND_HEADER) | (state == BAND_PAIRS) | (state == BAND_DATA);

  // saturation is sampled before the first band read
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      saturated <= |band_saturated;
    end
  end

  // frame sums: even region, then odd region, each read and cleared
  assign read_start = (state == FRAME_SUMS) & (sums_step == 2'd0) & ~sums_read_done & (~staging_valid | send);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sums_step <= 2'd0;
      staging_valid <= 1'b0;
      pair_index <= '0;
      read_pair <= '0;
      sums_read_done <= 1'b0;
    end else begin
      case (sums_step)
        2'd0: begin
          if (read_start) begin
            sums_step <= 2'd1;
          end
        end
        2'd1: begin
          sums_step <= 2'd2;
          read_pair <= read_pair + 1'b1;
          if (read_pair == 5'd31) begin
            sums_read_done <= 1'b1;
          end
        end
        default: begin
          sums_step <= 2'd0;
        end
      endcase
      if (sums_step == 2'd2) begin
        staging_valid <= 1'b1;
      end else if (send && state == FRAME_SUMS) begin
        staging_valid <= 1'b0;
      end
      if (state == FRAME_HEADER) begin
        pair_index <= '0;
        read_pair <= '0;
        sums_read_done <= 1'b0;
      end else if (send && state == FRAME_SUMS) begin
        pair_index <= pair_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_step == 2'd1) begin
      staging_even <= readout_data;
    end
    if (sums_step == 2'd2) begin
      staging_odd <= readout_data;
    end
  end

  assign readout_read = read_start | (sums_step == 2'd1);
  assign readout_bank = record_frame[0];
  assign readout_region = {read_pair, sums_step == 2'd1};

  // band reads in lag order, one every two cycles, each with a reserved queue entry
  assign issue_read = dump & ~reads_done & ~read_gap & (reserved != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reads_issued <= '0;
      reads_done <= 1'b0;
      read_gap <= 1'b0;
      reserved <= '0;
      band_rd_valid <= 1'b0;
    end else begin
      band_rd_valid <= issue_read;
      read_gap <= issue_read;
      if (state == IDLE) begin
        reads_issued <= '0;
        reads_done <= 1'b0;
      end else if (issue_read) begin
        reads_issued <= reads_issued + 1'b1;
        if (reads_issued == 10'd1023) begin
          reads_done <= 1'b1;
        end
      end
      reserved <= reserved + {2'd0, issue_read} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      band_rd_index <= reads_issued;
    end
  end

  assign queue_pop = (state == BAND_DATA) & send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (band_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + {2'd0, band_valid} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (band_valid) begin
      queue_data[queue_write] <= band_data;
    end
  end

  // checks start after eight cycles of reset, longer than the reset pipeline ahead of this
  // module, so that a random power-up state cannot fire them
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles[3]) begin
      checks_armed <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // A scan shift leaves a random state too, while scan mode holds the reset off, so scan_en
  // disarms the checks until the reset that must follow scan has run its eight cycles.
  // Capture cycles always follow a shift.
  logic scan_disarmed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      scan_disarmed <= 1'b1;
    end else if (reset_cycles[3]) begin
      scan_disarmed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !scan_disarmed && reset_n) begin
      assert (!(band_valid && queue_count == 3'(QUEUE_DEPTH)));
      assert (!(record_push && records == 2'd2 && !record_done));
    end
  end
`endif

endmodule
