module pewter_ingest_sequencer
  import pewter_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         sweep_done,
  input  logic [LANES-1:0]             lanes_busy,
  input  logic                         frame_complete,

  // directory
  output logic [5:0]                   read_index,
  input  logic                         read_present,
  input  logic [RING_ADDR_WIDTH-1:0]   read_base,
  input  logic [EVENT_COUNT_WIDTH-1:0] read_count,
  output logic                         release_request,
  output logic [5:0]                   release_index,
  output logic                         correlation_idle,

  // window length minus one, from the registers
  input  logic [11:0]                  window_setting,

  // jobs to the lanes
  output logic                         job_valid,
  output logic [5:0]                   job_lag,
  output logic [RING_ADDR_WIDTH-1:0]   job_base,
  output logic [EVENT_COUNT_WIDTH-1:0] job_count,
  output logic                         job_present,

  // records
  output logic                         record_push,
  output logic [EVENT_COUNT_WIDTH-1:0] record_count,
  output logic                         band_request,
  output logic [EVENT_COUNT_WIDTH-1:0] window_length,
  input  logic                         band_done,

  // pair counts, four lags a word, lowest lag in the low bits
  input  logic                         pair_shift,
  output logic [63:0]                  pair_word,

  // status
  output logic                         memories_ready,
  output logic                         busy
);

  localparam int LAST_ENTRY = DIRECTORY_ENTRIES - 1;
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    RUN
  } state_t;

  state_t                         state;
  logic [1:0]                     waiting;
  logic [3:0]                     quiet_count;
  logic                           quiet;
  logic                           start;
  logic                           finish;
  logic [5:0]                     next_index;
  logic [5:0]                     job_index;
  logic [5:0]                     issue_lag;
  logic [5:0]                     issue_index;
  logic                           beat_valid;
  logic [5:0]                     beat_lag;
  logic                           band_wait;
  logic [EVENT_COUNT_WIDTH-1:0]   window_position;
  logic                           last_of_window;

  logic [PAIR_COUNT_WIDTH-1:0]    pair_count [LAGS];
  logic                           pair_step;
  logic                           pair_enable;
  logic                           pair_clock;

  // lanes quiet, counted in samples of the registered job_busy after the last beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= '0;
    end else if (beat_valid || lanes_busy != '0) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_CYCLES) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign quiet = (quiet_count == QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memories_ready <= 1'b0;
    end else if (sweep_done && quiet) begin
      memories_ready <= 1'b1;
    end
  end

  // job start and end
  assign start = (state == IDLE) & (waiting != 2'd0) & memories_ready & ~band_wait & quiet;
  assign finish = (state == RUN) & ~beat_valid & quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 2'd0;
    end else begin
      waiting <= waiting + {1'b0, frame_complete} - {1'b0, start};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      next_index <= '0;
      job_index <= '0;
      issue_lag <= '0;
      issue_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
            job_index <= next_index;
            issue_index <= next_index;
            issue_lag <= '0;
            next_index <= (next_index == 6'(LAST_ENTRY)) ? 6'd0 : next_index + 1'b1;
          end
        end
        ISSUE: begin
          issue_lag <= issue_lag + 1'b1;
          issue_index <= (issue_index == 6'd0) ? 6'(LAST_ENTRY) : issue_index - 1'b1;
          if (issue_lag == 6'(LAGS)) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_index = issue_index;
  assign busy = (state != IDLE);
  assign correlation_idle = (state == IDLE) & (waiting == 2'd0);

  // directory read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= (state == ISSUE);
    end
  end

  always_ff @(posedge clk) begin
    beat_lag <= issue_lag;
  end

  // job port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      job_lag <= beat_lag;
      job_present <= (beat_lag == 6'd0) | read_present;
      job_base <= read_present ? read_base : '0;
      job_count <= read_present ? read_count : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_lag == 6'd0) begin
      record_count <= read_count;
    end
  end

  // window, latched at the first job of each window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_position <= '0;
      window_length <= '0;
      last_of_window <= 1'b0;
    end else if (start) begin
      if (window_position == '0) begin
        window_length <= {1'b0, window_setting} + 1'b1;
        last_of_window <= (window_setting == '0);
      end else begin
        last_of_window <= (window_position + 1'b1 == window_length);
      end
      window_position <= window_position + 1'b1;
    end else if (finish && last_of_window) begin
      window_position <= '0;
    end
  end

  // end of a job: release, frame record and, at a window end, the band record
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_request <= 1'b0;
      record_push <= 1'b0;
      band_request <= 1'b0;
      band_wait <= 1'b0;
    end else begin
      release_request <= finish;
      record_push <= finish;
      band_request <= finish & last_of_window;
      if (finish && last_of_window) begin
        band_wait <= 1'b1;
      end else if (band_done) begin
        band_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_index <= (job_index >= 6'(DIRECTORY_ENTRIES - 2)) ? job_index - 6'(DIRECTORY_ENTRIES - 2) : job_index + 6'd2;
  end

  // pair counts rotate one lag per job beat and four lags per band record beat
  assign pair_step = beat_valid & (beat_lag != 6'd0);
  assign pair_enable = pair_step | pair_shift | ~reset_n;

  pewter_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    if (!reset_n) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        pair_count[lag] <= '0;
      end
    end else if (pair_step) begin
      for (int lag = 0; lag < LAGS - 1; lag++) begin
        pair_count[lag] <= pair_count[lag + 1];
      end
      pair_count[LAGS - 1] <= pair_count[0] + {15'd0, read_present};
    end else begin
      for (int lag = 0; lag < LAGS - 4; lag++) begin
        pair_count[lag] <= pair_count[lag + 4];
      end
      for (int lag = LAGS - 4; lag < LAGS; lag++) begin
        pair_count[lag] <= '0;
      end
    end
  end

  assign pair_word = {pair_count[3], pair_count[2], pair_count[1], pair_count[0]};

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
      assert (!(pair_step && pair_shift));
      assert (!(frame_complete && waiting == 2'd3));
    end
  end
`endif

endmodule
