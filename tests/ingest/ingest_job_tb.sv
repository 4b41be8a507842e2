`timescale 1ns / 1ps

module ingest_job_tb;

  // Frames of 160 to 224 events, so that 34 retained frames fit the ring without an eviction and
  // the lag 32 bases held between jobs reach every bit of job_base.
  localparam int FRAMES = 64;
  localparam int SMALLEST = 160;
  localparam int LARGEST = 224;
  localparam int WATCHDOG_CYCLES = 200000;

  // clocks: lite_clk rises on every other core_clk edge
  logic    core_clk = 1'b0;
  logic    lite_clk = 1'b0;
  realtime half_period = 2.0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    end
    fork
      forever #(half_period) core_clk = ~core_clk;
      begin
        #(half_period);
        forever begin
          lite_clk = ~lite_clk;
          #(2 * half_period);
        end
      end
    join
  end

  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic [63:0] ev_tdata = '0;
  logic [7:0]  ev_tkeep = '0;
  logic        ev_tlast = 1'b0;
  logic        ev_tvalid = 1'b0;
  logic        ev_tready;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        res_tvalid;
  logic        csr_awready;
  logic        csr_wready;
  logic [1:0]  csr_bresp;
  logic        csr_bvalid;
  logic        csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rvalid;
  logic        ring_wr_valid;
  logic [11:0] ring_wr_addr;
  logic [63:0] ring_wr_data;
  logic        job_valid;
  logic [5:0]  job_lag;
  logic [11:0] job_base;
  logic [12:0] job_count;
  logic        job_present;
  logic [3:0]  job_busy;
  logic        band_rd_valid;
  logic [9:0]  band_rd_index;
  logic        band_valid;
  logic [63:0] band_data;
  logic [3:0]  band_saturated;
  logic        scan_out;

  pewter_ingest dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .scan_en        (1'b0),
    .scan_in        (1'b0),
    .scan_out       (scan_out),
    .ev_tdata       (ev_tdata),
    .ev_tkeep       (ev_tkeep),
    .ev_tlast       (ev_tlast),
    .ev_tvalid      (ev_tvalid),
    .ev_tready      (ev_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .res_tvalid     (res_tvalid),
    .res_tready     (1'b1),
    .csr_awaddr     (8'h00),
    .csr_awvalid    (1'b0),
    .csr_awready    (csr_awready),
    .csr_wdata      (32'h0),
    .csr_wstrb      (4'h0),
    .csr_wvalid     (1'b0),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (1'b0),
    .csr_araddr     (8'h00),
    .csr_arvalid    (1'b0),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (1'b0),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .job_valid      (job_valid),
    .job_lag        (job_lag),
    .job_base       (job_base),
    .job_count      (job_count),
    .job_present    (job_present),
    .job_busy       (job_busy),
    .band_rd_valid  (band_rd_valid),
    .band_rd_index  (band_rd_index),
    .band_valid     (band_valid),
    .band_data      (band_data),
    .band_saturated (band_saturated)
  );

  // Lanes: busy while they clear their band memories after reset, and from the cycle after each
  // job's beat of lag 32 for about a pass of the current frame. The window is never ended, so no
  // band read is sent.
  logic        lanes_reset_n = 1'b0;
  logic [12:0] current_count;
  logic [15:0] busy_left;

  always @(posedge core_clk) begin
    lanes_reset_n <= rst_n;
  end

  always @(posedge core_clk) begin
    if (job_valid && job_lag == 6'd0) begin
      current_count <= job_count;
    end
    if (!lanes_reset_n) begin
      busy_left <= 16'd260;
    end else if (job_valid && job_lag == 6'd32) begin
      busy_left <= 16'd3 + 16'(current_count / 4);
    end else if (busy_left != 16'd0) begin
      busy_left <= busy_left - 16'd1;
    end
  end

  assign job_busy = {4{busy_left != 16'd0}};
  assign band_valid = 1'b0;
  assign band_data = '0;
  assign band_saturated = '0;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Pins are driven and outputs sampled at the falling edge, so that the bench never races a
  // rising edge.

  // reference: events and first ring word of every frame sent
  int event_count [FRAMES];
  int first_word [FRAMES];
  int frames_sent = 0;

  task automatic send_frame(input int events);
    logic [31:0] list [$];
    int          pixel;
    pixel = $urandom_range(3);
    for (int i = 0; i < events; i++) begin
      list.push_back({6'($urandom_range(63)), 5'($urandom_range(31)), 21'(pixel)});
      pixel += 1 + $urandom_range(3);
    end
    event_count[frames_sent] = events;
    frames_sent++;
    for (int i = 0; i < events; i += 2) begin
      ev_tdata = {(i + 1 < events) ? list[i + 1] : 32'h0, list[i]};
      ev_tkeep = (i + 1 < events) ? 8'hFF : 8'h0F;
      ev_tlast = (i + 2 >= events);
      ev_tvalid = 1'b1;
      while (ev_tready !== 1'b1) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    ev_tvalid = 1'b0;
    ev_tdata = 'x;
    ev_tkeep = 'x;
    ev_tlast = 1'bx;
  endtask

  // ring writes: frames are written in order, each from its first word
  int write_frame = 0;
  int words_left = 0;

  always @(negedge core_clk) begin
    if (rst_n && ring_wr_valid) begin
      if (words_left == 0) begin
        if (write_frame >= frames_sent) begin
          fail($sformatf("ring write to %0d with no frame to write", ring_wr_addr));
        end else begin
          first_word[write_frame] = ring_wr_addr;
          words_left = (event_count[write_frame] + 1) / 2;
          write_frame++;
        end
      end
      words_left--;
    end
  end

  // Job beats against the reference, and the job bus between jobs. The bus keeps the last beat's
  // values until the next beat and is compared in every cycle, because the lanes read it only on
  // a beat, so a change between jobs shows at the ingest's ports alone.
  int          job_frame = 0;
  int          expected_lag = 0;
  bit          holding = 1'b0;
  logic [31:0] held;
  int          gaps = 0;
  bit          gap_failed = 1'b0;
  logic [11:0] held_base_ones = '0;
  logic [11:0] held_base_zeros = '0;

  always @(negedge core_clk) begin
    if (rst_n && job_valid) begin
      int frame;
      frame = job_frame - int'(job_lag);
      if (job_lag !== 6'(expected_lag)) begin
        fail($sformatf("job %0d: beat of lag %0d, expected lag %0d", job_frame, job_lag, expected_lag));
      end else if (frame >= 0 && frame < frames_sent) begin
        if (job_present !== 1'b1 || job_base !== 12'(first_word[frame]) || job_count !== 13'(event_count[frame])) begin
          fail($sformatf("job %0d lag %0d: present %b base %0d count %0d, expected frame %0d at %0d with %0d events",
                         job_frame, job_lag, job_present, job_base, job_count, frame, first_word[frame], event_count[frame]));
        end
      end else if (frame < 0) begin
        if (job_present !== 1'b0) begin
          fail($sformatf("job %0d lag %0d: present before frame 0", job_frame, job_lag));
        end
      end else begin
        fail($sformatf("job %0d before its frame was sent", job_frame));
      end
      held = {job_lag, job_base, job_count, job_present};
      holding = 1'b1;
      gap_failed = 1'b0;
      if (expected_lag == 32) begin
        expected_lag = 0;
        job_frame++;
        gaps++;
      end else begin
        expected_lag++;
      end
    end else if (rst_n && holding) begin
      if ({job_lag, job_base, job_count, job_present} !== held) begin
        if (!gap_failed) begin
          fail($sformatf("after job %0d: job bus lag %0d base %0d count %0d present %b between beats, last beat lag %0d base %0d count %0d present %b",
                         job_frame - 1, job_lag, job_base, job_count, job_present, held[31:26], held[25:14], held[13:1], held[0]));
        end
        gap_failed = 1'b1;
      end
      held_base_ones |= held[25:14];
      held_base_zeros |= ~held[25:14];
    end
  end

  // frame records: header type 1 with the frame number and its event count
  int  records = 0;
  bit  record_start = 1'b1;
  bit  frame_record = 1'b0;

  always @(negedge core_clk) begin
    if (rst_n && res_tvalid) begin
      if (record_start) begin
        frame_record = (res_tdata[7:0] == 8'h01);
        if (frame_record && (res_tdata[63:32] !== 32'(records) || res_tdata[28:16] !== 13'(event_count[records]))) begin
          fail($sformatf("frame record header %h, expected frame %0d with %0d events", res_tdata, records, event_count[records]));
        end
      end
      record_start = res_tlast;
      if (res_tlast && frame_record) begin
        records++;
      end
    end
  end

  always @(negedge core_clk) begin
    cycle++;
    if (rst_n && band_rd_valid !== 1'b0) begin
      fail("band read with no window ended");
    end
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("time-out with %0d of %0d frames sent and %0d frame records", frames_sent, FRAMES, records));
      $display("BENCH FAIL: time-out");
      $finish;
    end
  end

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (16) begin
      @(negedge core_clk);
    end
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame($urandom_range(LARGEST, SMALLEST));
    end
    while (records < FRAMES) begin
      @(negedge core_clk);
    end
    repeat (100) begin
      @(negedge core_clk);
    end
    if (job_frame != FRAMES) begin
      fail($sformatf("%0d jobs for %0d frames", job_frame, FRAMES));
    end
    if (held_base_ones !== 12'hFFF || held_base_zeros !== 12'hFFF) begin
      fail($sformatf("job_base bits held at 1 between jobs %03h, at 0 %03h: some bit was not held both ways",
                     held_base_ones, held_base_zeros));
    end
    $display("jobs %0d, gaps between jobs %0d, job_base bits held at 1 %03h and at 0 %03h, cycles %0d",
             job_frame, gaps, held_base_ones, held_base_zeros, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
