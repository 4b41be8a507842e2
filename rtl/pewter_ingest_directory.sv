module pewter_ingest_directory
  import pewter_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // completed frames from the receive unit
  input  logic                         frame_complete,
  input  logic [RING_ADDR_WIDTH-1:0]   complete_base,
  input  logic [EVENT_COUNT_WIDTH-1:0] complete_count,
  input  logic                         frame_open,

  // ring space
  input  logic                         ring_write,
  input  logic                         space_wait,
  input  logic                         correlation_idle,
  output logic                         has_space,

  // release of the frame that left the lag range of the next job
  input  logic                         release_request,
  input  logic [5:0]                   release_index,

  // entry reads for jobs, one cycle of latency
  input  logic [5:0]                   read_index,
  output logic                         read_present,
  output logic [RING_ADDR_WIDTH-1:0]   read_base,
  output logic [EVENT_COUNT_WIDTH-1:0] read_count,

  // status
  output logic [5:0]                   retained,
  output logic [31:0]                  evictions
);

  localparam int LAST_ENTRY = DIRECTORY_ENTRIES - 1;

  logic [RING_ADDR_WIDTH-1:0]   entry_base [DIRECTORY_ENTRIES];
  logic [EVENT_COUNT_WIDTH-1:0] entry_count [DIRECTORY_ENTRIES];
  logic [DIRECTORY_ENTRIES-1:0] entry_present;
  logic [DIRECTORY_ENTRIES-1:0] entry_clock;
  logic [5:0]                   write_index;
  logic [5:0]                   oldest_index;
  logic [5:0]                   complete_retained;

  // return pipeline
  logic                         evict_start;
  logic                         operation_valid;
  logic                         operation_evict;
  logic [5:0]                   operation_index;
  logic                         operation_hit;
  logic                         count_valid;
  logic [EVENT_COUNT_WIDTH-1:0] return_count;
  logic                         return_valid;
  logic [RING_ADDR_WIDTH:0]     return_words;
  logic [RING_ADDR_WIDTH:0]     free_words;

  // entry storage, one clock gate per entry
  for (genvar i = 0; i < DIRECTORY_ENTRIES; i++) begin : g_entry
    pewter_clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_complete && write_index == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [RING_ADDR_WIDTH-1:0]   base;
    logic [EVENT_COUNT_WIDTH-1:0] count;

    always_ff @(posedge entry_clock[i]) begin
      base <= complete_base;
      count <= complete_count;
    end

    assign entry_base[i] = base;
    assign entry_count[i] = count;
  end

  // write pointer of the directory
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
    end else if (frame_complete) begin
      write_index <= (write_index == 6'(LAST_ENTRY)) ? 6'd0 : write_index + 1'b1;
    end
  end

  // a frame is evicted only when no correlation is due and the last change of space has settled
  assign evict_start = space_wait & correlation_idle & ~release_request & ~operation_valid & ~count_valid & ~return_valid
                     & (complete_retained > 6'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= release_request | evict_start;
    end
  end

  always_ff @(posedge clk) begin
    operation_evict <= ~release_request;
    operation_index <= release_request ? release_index : oldest_index;
  end

  assign operation_hit = operation_valid & entry_present[operation_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_present <= '0;
      oldest_index <= '0;
      complete_retained <= '0;
      evictions <= '0;
      count_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      count_valid <= operation_hit;
      return_valid <= count_valid;
      if (frame_complete) begin
        entry_present[write_index] <= 1'b1;
      end
      if (operation_hit) begin
        entry_present[operation_index] <= 1'b0;
        oldest_index <= (oldest_index == 6'(LAST_ENTRY)) ? 6'd0 : oldest_index + 1'b1;
      end
      if (frame_complete && !operation_hit) begin
        complete_retained <= complete_retained + 1'b1;
      end else if (operation_hit && !frame_complete) begin
        complete_retained <= complete_retained - 1'b1;
      end
      if (operation_hit && operation_evict && evictions != 32'hFFFF_FFFF) begin
        evictions <= evictions + 1'b1;
      end
    end
  end

  // the entry read and the word count take a stage each to keep the 34-way read short
  always_ff @(posedge clk) begin
    return_count <= entry_count[operation_index];
    return_words <= {1'b0, return_count[EVENT_COUNT_WIDTH-1:1]} + {12'd0, return_count[0]};
  end

  // free ring words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_words <= 13'(RING_WORDS);
    end else if (return_valid) begin
      free_words <= free_words + return_words - {12'd0, ring_write};
    end else if (ring_write) begin
      free_words <= free_words - 1'b1;
    end
  end

  assign has_space = (free_words != '0);

  assign retained = complete_retained + {5'd0, frame_open};

  // job reads
  always_ff @(posedge clk) begin
    read_present <= entry_present[read_index];
    read_base <= entry_base[read_index];
    read_count <= entry_count[read_index];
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

  // the released or evicted frame is always the oldest one
  always_ff @(posedge clk) begin
    if (checks_armed && !scan_disarmed && reset_n && operation_hit) begin
      assert (operation_index == oldest_index);
    end
  end

  // a frame of at most 4,096 events fits beside its lag 1 frame, so eviction never runs dry
  always_ff @(posedge clk) begin
    if (checks_armed && !scan_disarmed && reset_n && space_wait && correlation_idle && !operation_valid && !count_valid && !return_valid) begin
      assert (complete_retained > 6'd1);
    end
  end
`endif

endmodule
