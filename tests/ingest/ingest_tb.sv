`timescale 1ns / 1ps

module ingest_tb;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  // clocks: lite_clk rises on every other core_clk edge
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;

  always #2 core_clk = ~core_clk;

  initial begin
    #2 lite_clk = 1'b1;
    forever #4 lite_clk = ~lite_clk;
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
  logic        res_tready = 1'b0;
  logic [7:0]  csr_awaddr = '0;
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [1:0]  csr_bresp;
  logic        csr_bvalid;
  logic        csr_bready = 1'b0;
  logic [7:0]  csr_araddr = '0;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rvalid;
  logic        csr_rready = 1'b0;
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

  pewter_ingest u_dut (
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
    .res_tready     (res_tready),
    .csr_awaddr     (csr_awaddr),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_araddr     (csr_araddr),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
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

  // lanes, ring and the top's band register see the partition reset one cycle later
  logic lanes_reset_n;

  always @(posedge core_clk) begin
    lanes_reset_n <= rst_n;
  end

  ingest_lanes u_lanes (
    .clk            (core_clk),
    .reset_n        (lanes_reset_n),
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

  // test state
  string       test_name;
  int          cycle = 0;
  int          window_start_next = 0;
  int          errors = 0;
  int          drain_percent = 100;
  int          gap_percent = 0;
  bit          evictions_expected = 1'b0;
  int          window_setting = 32'h3FF;
  bit          saturation_forced = 1'b0;

  // reference: accepted events of every frame sent
  logic [31:0] accepted [int][$];
  int          frames_sent = 0;
  int          drops_expected = 0;

  // observations
  int          records_received = 0;
  int          bands_received = 0;
  int          frames_taken = 0;
  bit          present_seen [int][1:32];
  int          window_of_job [int];
  int          window_first_frame = 0;
  int          window_length_expected [int];
  int          jobs_seen = 0;
  int          absent_frames [int];
  bit          band_saturation_expected = 1'b0;
  int          band_lengths [$];

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // event stream driver
  task automatic send_beat(input beat_t beat);
    while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
      @(posedge core_clk);
    end
    ev_tdata <= beat.data;
    ev_tkeep <= beat.keep;
    ev_tlast <= beat.last;
    ev_tvalid <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (!ev_tready);
    ev_tvalid <= 1'b0;
    ev_tdata <= 'x;
    ev_tkeep <= 'x;
    ev_tlast <= 1'bx;
  endtask

  // reference acceptance of one beat
  function automatic void accept_beat(input beat_t beat, inout logic [31:0] list [$]);
    for (int half = 0; half < 2; half++) begin
      logic [3:0]  nibble;
      logic [31:0] event_word;
      nibble = beat.keep[4 * half +: 4];
      event_word = beat.data[32 * half +: 32];
      if (nibble == 4'hF) begin
        if ((list.size() == 0 || event_word[20:0] > list[$][20:0]) && list.size() < 4096) begin
          list.push_back(event_word);
        end else begin
          drops_expected++;
        end
      end else if (nibble != 4'h0) begin
        drops_expected++;
      end
    end
  endfunction

  task automatic send_frame(input beat_t beats [$]);
    logic [31:0] list [$];
    foreach (beats[i]) begin
      accept_beat(beats[i], list);
    end
    accepted[frames_sent] = list;
    frames_sent++;
    foreach (beats[i]) begin
      send_beat(beats[i]);
    end
  endtask

  function automatic logic [31:0] make_event(input int pixel, input int count, input int region);
    return {6'(region), 5'(count), 21'(pixel)};
  endfunction

  // a frame of rising pixels drawn from a small space so that lags match
  function automatic void random_frame(input int events, input int pixel_space, input bit faults, output beat_t beats [$]);
    int    pixel;
    beat_t beat;
    pixel = $urandom_range(3);
    beats.delete();
    for (int i = 0; i < events; i += 2) begin
      logic [31:0] first;
      logic [31:0] second;
      first = make_event(pixel, $urandom_range(31), $urandom_range(63));
      pixel += 1 + $urandom_range(pixel_space);
      second = make_event(pixel, $urandom_range(31), $urandom_range(63));
      pixel += 1 + $urandom_range(pixel_space);
      beat.data = {second, first};
      beat.keep = (i + 1 < events) ? 8'hFF : 8'h0F;
      beat.last = 1'b0;
      if (faults) begin
        case ($urandom_range(19))
          0: beat.keep[7:4] = 4'h3;
          1: beat.data[52:32] = first[20:0];
          2: beat.keep = 8'hF0;
          3: begin
            beat_t empty;
            empty.data = '0;
            empty.keep = 8'h00;
            empty.last = 1'b0;
            beats.push_back(empty);
          end
          4: beat.keep[3:0] = 4'h8;
          default: begin
          end
        endcase
      end
      beats.push_back(beat);
    end
    if (beats.size() == 0) begin
      beat.data = '0;
      beat.keep = 8'h00;
      beat.last = 1'b0;
      beats.push_back(beat);
    end
    beats[$].last = 1'b1;
  endfunction

  task automatic send_random_frames(input int count, input int smallest, input int largest, input int pixel_space, input bit faults);
    for (int frame = 0; frame < count; frame++) begin
      beat_t beats [$];
      random_frame($urandom_range(largest, smallest), pixel_space, faults, beats);
      send_frame(beats);
    end
  endtask

  // result stage of the top: eight beats, registered permission at four free
  logic [64:0] result_queue [$];
  beat_t       record [$];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      result_queue.delete();
      record.delete();
      res_tready <= 1'b0;
    end else begin
      if (res_tvalid) begin
        if (result_queue.size() >= 8) begin
          fail("result stage overflow");
        end
        result_queue.push_back({res_tlast, res_tdata});
      end
      if (result_queue.size() > 0 && $urandom_range(99) < drain_percent) begin
        logic [64:0] entry;
        beat_t       beat;
        entry = result_queue.pop_front();
        beat.data = entry[63:0];
        beat.last = entry[64];
        beat.keep = 8'hFF;
        record.push_back(beat);
        if (beat.last) begin
          check_record(record);
          record.delete();
        end
      end
      res_tready <= (8 - result_queue.size()) >= 4;
    end
  end

  function automatic longint region_sum(input int frame, input int region);
    longint sum;
    sum = 0;
    for (int i = 0; i < accepted[frame].size(); i++) begin
      if (accepted[frame][i][31:26] == region) begin
        sum += accepted[frame][i][25:21];
      end
    end
    return sum;
  endfunction

  longint band_sum [1:32][64];

  function automatic void compute_band(input int first, input int last);
    for (int lag = 1; lag <= 32; lag++) begin
      for (int region = 0; region < 64; region++) begin
        band_sum[lag][region] = 0;
      end
    end
    for (int frame = first; frame <= last; frame++) begin
      for (int lag = 1; lag <= 32; lag++) begin
        if (present_seen.exists(frame) && present_seen[frame][lag]) begin
          int j;
          j = 0;
          for (int i = 0; i < accepted[frame].size(); i++) begin
            logic [31:0] current;
            current = accepted[frame][i];
            while (j < accepted[frame - lag].size() && accepted[frame - lag][j][20:0] < current[20:0]) begin
              j++;
            end
            if (j < accepted[frame - lag].size() && accepted[frame - lag][j][20:0] == current[20:0]) begin
              band_sum[lag][current[31:26]] += longint'(current[25:21]) * longint'(accepted[frame - lag][j][25:21]);
            end
          end
        end
      end
    end
  endfunction

  function automatic logic [31:0] band_expected(input int lag, input int region);
    return (band_sum[lag][region] > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(band_sum[lag][region]);
  endfunction

  task automatic check_record(input beat_t beats [$]);
    foreach (beats[i]) begin
      if (beats[i].last != (i == beats.size() - 1)) begin
        fail($sformatf("record beat %0d has a wrong last flag", i));
      end
    end
    if (beats[0].data[7:0] == 8'h01) begin
      int frame;
      frame = records_received;
      if (beats.size() != 33) begin
        fail($sformatf("frame record of %0d beats", beats.size()));
        return;
      end
      if (beats[0].data[63:32] != frame || beats[0].data[28:16] != accepted[frame].size()
          || beats[0].data[15:8] != 0 || beats[0].data[31:29] != 0) begin
        fail($sformatf("frame record header %h, expected frame %0d with %0d events", beats[0].data, frame, accepted[frame].size()));
      end
      for (int k = 1; k <= 32; k++) begin
        if (beats[k].data[27:0] != region_sum(frame, 2 * (k - 1)) || beats[k].data[59:32] != region_sum(frame, 2 * (k - 1) + 1)
            || beats[k].data[31:28] != 0 || beats[k].data[63:60] != 0) begin
          fail($sformatf("frame %0d sums beat %0d is %h", frame, k, beats[k].data));
        end
      end
      records_received <= records_received + 1;
    end else if (beats[0].data[7:0] == 8'h02) begin
      int last;
      int length;
      int first;
      last = records_received - 1;
      first = window_first_frame;
      length = last - first + 1;
      if (beats.size() != 1033) begin
        fail($sformatf("band record of %0d beats", beats.size()));
        return;
      end
      if (!window_length_expected.exists(first) || window_length_expected[first] != length) begin
        fail($sformatf("band record after frame %0d closes a window of %0d frames from frame %0d", last, length, first));
      end
      if (beats[0].data[63:32] != last || beats[0].data[28:16] != length || beats[0].data[8] != band_saturation_expected
          || beats[0].data[15:9] != 0 || beats[0].data[31:29] != 0) begin
        fail($sformatf("band record header %h, expected frame %0d, length %0d", beats[0].data, last, length));
      end
      for (int lag = 1; lag <= 32; lag++) begin
        int pairs;
        pairs = 0;
        for (int frame = first; frame <= last; frame++) begin
          pairs += present_seen[frame][lag];
        end
        if (beats[1 + (lag - 1) / 4].data[16 * ((lag - 1) % 4) +: 16] != pairs) begin
          fail($sformatf("pair count of lag %0d is %0d, expected %0d", lag, beats[1 + (lag - 1) / 4].data[16 * ((lag - 1) % 4) +: 16], pairs));
        end
      end
      compute_band(first, last);
      for (int lag = 1; lag <= 32; lag++) begin
        for (int k = 0; k < 32; k++) begin
          logic [63:0] data;
          data = beats[9 + 32 * (lag - 1) + k].data;
          if (data[31:0] != band_expected(lag, 2 * k) || data[63:32] != band_expected(lag, 2 * k + 1)) begin
            fail($sformatf("band lag %0d pair %0d is %h", lag, k, data));
          end
        end
      end
      band_lengths.push_back(beats[0].data[28:16]);
      window_first_frame <= last + 1;
      bands_received <= bands_received + 1;
    end else begin
      fail($sformatf("record of unknown type %h", beats[0].data[7:0]));
    end
  endtask

  // result port monitor
  int   port_records = 0;
  logic port_first = 1'b1;
  logic port_frame_record = 1'b0;
  int   quiet_output = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      port_records <= 0;
      port_first = 1'b1;
    end else if (res_tvalid) begin
      if (port_first) begin
        port_frame_record = (res_tdata[7:0] == 8'h01);
      end
      port_first = res_tlast;
      if (res_tlast && port_frame_record) begin
        port_records <= port_records + 1;
      end
    end
    if (res_tvalid || band_rd_valid || job_valid || job_busy != 4'h0) begin
      quiet_output = 0;
    end else begin
      quiet_output++;
    end
  end

  // input monitor: the first beat of frame N+2 only after record N
  bit next_first = 1'b1;
  int reset_release_cycle = 0;
  int first_ready_cycle = -1;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      next_first = 1'b1;
      frames_taken = 0;
      reset_release_cycle = cycle;
      first_ready_cycle = -1;
    end else begin
      if (ev_tready && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
      end
    end
    if (rst_n && ev_tvalid && ev_tready) begin
      if (next_first && port_records < frames_taken - 1) begin
        fail($sformatf("first beat of frame %0d taken with %0d frame records sent", frames_taken, port_records));
      end
      next_first = ev_tlast;
      if (ev_tlast) begin
        frames_taken++;
      end
    end
  end

  // job monitor
  int  job_frame = 0;
  int  expected_lag = 0;
  int  quiet_cycles = 0;
  int  job_base_of [int];
  bit  job_running = 1'b0;
  bit  lag32_seen = 1'b0;
  int  oldest_present = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      window_start_next = 0;
      job_frame = 0;
      expected_lag = 0;
      quiet_cycles = 0;
      job_running = 1'b0;
    end else begin
      if (lag32_seen) begin
        lag32_seen = 1'b0;
        for (int lag = 0; lag <= 32; lag++) begin
          int frame;
          frame = job_frame - 1 - lag;
          if (u_lanes.present[lag]) begin
            if (u_lanes.snapshot[lag].size() != accepted[frame].size()) begin
              fail($sformatf("job %0d lag %0d reads %0d events, expected %0d", job_frame - 1, lag, u_lanes.snapshot[lag].size(), accepted[frame].size()));
            end else begin
              for (int i = 0; i < accepted[frame].size(); i++) begin
                if (u_lanes.snapshot[lag][i] != accepted[frame][i]) begin
                  fail($sformatf("job %0d lag %0d event %0d is %h in the ring, expected %h", job_frame - 1, lag, i, u_lanes.snapshot[lag][i], accepted[frame][i]));
                  break;
                end
              end
            end
          end
        end
      end
      if (job_valid) begin
        if (job_lag != expected_lag) begin
          fail($sformatf("job beat of lag %0d, expected %0d", job_lag, expected_lag));
        end
        if (job_lag == 0) begin
          if (quiet_cycles < 4) begin
            fail($sformatf("job %0d sent after %0d quiet cycles", job_frame, quiet_cycles));
          end
          if (job_frame >= frames_sent || job_count != accepted[job_frame].size() || !job_present) begin
            fail($sformatf("job %0d has count %0d", job_frame, job_count));
          end
          if (job_frame == window_start_next && !window_length_expected.exists(job_frame)) begin
            window_length_expected[job_frame] = window_setting + 1;
          end
          job_base_of[job_frame] = job_base;
          job_running = 1'b1;
        end else begin
          int frame;
          frame = job_frame - job_lag;
          present_seen[job_frame][job_lag] = job_present;
          if (job_present) begin
            if (frame < 0 || job_base != job_base_of[frame] || job_count != accepted[frame].size()) begin
              fail($sformatf("job %0d lag %0d base %0d count %0d", job_frame, job_lag, job_base, job_count));
            end
            if (frame < oldest_present) begin
              fail($sformatf("job %0d lag %0d present after an eviction", job_frame, job_lag));
            end
          end else if (frame >= 0) begin
            if (!evictions_expected) begin
              fail($sformatf("job %0d lag %0d absent", job_frame, job_lag));
            end
            absent_frames[frame] = 1;
            if (frame >= oldest_present) begin
              oldest_present = frame + 1;
            end
          end
        end
        if (job_lag == 6'd32) begin
          if (job_frame - window_start_next + 1 == window_length_expected[window_start_next]) begin
            window_start_next = job_frame + 1;
          end
          expected_lag = 0;
          job_frame++;
          lag32_seen = 1'b1;
        end else begin
          expected_lag++;
        end
      end
      if (job_running && job_busy != 4'h0) begin
        job_running = 1'b0;
      end
      if (job_busy == 4'h0 && !job_valid) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
    end
  end


  // band read monitor
  int  next_band_index = 0;
  int  last_read_cycle [4];

  always @(posedge core_clk) begin
    cycle++;
    if (!rst_n) begin
      next_band_index = 0;
      for (int lane = 0; lane < 4; lane++) begin
        last_read_cycle[lane] = -10;
      end
    end else if (band_rd_valid) begin
      if (band_rd_index != next_band_index) begin
        fail($sformatf("band read %0d, expected %0d", band_rd_index, next_band_index));
      end
      next_band_index = (next_band_index + 1) % 1024;
      if (cycle - last_read_cycle[band_rd_index[6:5]] < 2) begin
        fail($sformatf("band reads to lane %0d in consecutive cycles", band_rd_index[6:5]));
      end
      last_read_cycle[band_rd_index[6:5]] = cycle;
      if (job_busy != 4'h0 || expected_lag != 0) begin
        fail("band read while a job runs");
      end
    end
  end

  // AXI4-Lite master
  int aw_handshakes = 0;
  int b_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;

  always @(posedge lite_clk) begin
    if (csr_awvalid && csr_awready) begin
      aw_handshakes++;
      if (!(csr_wvalid && csr_wready)) begin
        fail("awready without wready");
      end
    end
    if (csr_bvalid && csr_bready) begin
      b_handshakes++;
      if (b_handshakes > aw_handshakes) begin
        fail("write response without a write");
      end
    end
    if (csr_arvalid && csr_arready) begin
      ar_handshakes++;
    end
    if (csr_rvalid && csr_rready) begin
      r_handshakes++;
      if (r_handshakes > ar_handshakes) begin
        fail("read response without a read");
      end
    end
  end

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response);
    @(posedge lite_clk);
    csr_awaddr <= address;
    csr_awvalid <= 1'b1;
    csr_wdata <= data;
    csr_wstrb <= strobe;
    csr_wvalid <= 1'b1;
    csr_bready <= $urandom_range(1);
    do begin
      @(posedge lite_clk);
    end while (!(csr_awready && csr_wready));
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    while (!(csr_bvalid && csr_bready)) begin
      csr_bready <= $urandom_range(2) != 0;
      @(posedge lite_clk);
    end
    if (csr_bresp != response) begin
      fail($sformatf("write of %h answered %b", address, csr_bresp));
    end
    csr_bready <= 1'b0;
    if (address == 8'h04 && response == 2'b00) begin
      for (int i = 0; i < 2; i++) begin
        if (strobe[i]) begin
          window_setting[8 * i +: 8] = data[8 * i +: 8];
        end
      end
      window_setting &= 32'hFFF;
    end
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge lite_clk);
    csr_araddr <= address;
    csr_arvalid <= 1'b1;
    csr_rready <= $urandom_range(1);
    do begin
      @(posedge lite_clk);
    end while (!csr_arready);
    csr_arvalid <= 1'b0;
    while (!(csr_rvalid && csr_rready)) begin
      csr_rready <= $urandom_range(2) != 0;
      @(posedge lite_clk);
    end
    data = csr_rdata;
    response = csr_rresp;
    csr_rready <= 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("register %h reads %h (%b), expected %h (%b)", address, data, response, expected, expected_response));
    end
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        old[8 * i +: 8] = data[8 * i +: 8];
      end
    end
    return old;
  endfunction

  // A write and a read of one register, the read's valid read_delay cycles after the write's. The
  // read returns the written value only when its handshake comes at a later edge than the write's.
  int meetings [3];

  task automatic write_and_read(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int read_delay, input logic [31:0] old_value, input logic [31:0] new_value);
    time         write_edge;
    time         read_edge;
    logic [1:0]  write_response;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [31:0] expected;
    @(posedge lite_clk);
    fork
      begin
        repeat (read_delay < 0 ? -read_delay : 0) begin
          @(posedge lite_clk);
        end
        csr_awaddr <= address;
        csr_awvalid <= 1'b1;
        csr_wdata <= data;
        csr_wstrb <= strobe;
        csr_wvalid <= 1'b1;
        csr_bready <= 1'b1;
        do begin
          @(posedge lite_clk);
        end while (!(csr_awready && csr_wready));
        write_edge = $time;
        csr_awvalid <= 1'b0;
        csr_wvalid <= 1'b0;
        do begin
          @(posedge lite_clk);
        end while (!csr_bvalid);
        write_response = csr_bresp;
        csr_bready <= 1'b0;
      end
      begin
        repeat (read_delay > 0 ? read_delay : 0) begin
          @(posedge lite_clk);
        end
        csr_araddr <= address;
        csr_arvalid <= 1'b1;
        csr_rready <= 1'b1;
        do begin
          @(posedge lite_clk);
        end while (!csr_arready);
        read_edge = $time;
        csr_arvalid <= 1'b0;
        do begin
          @(posedge lite_clk);
        end while (!csr_rvalid);
        read_data = csr_rdata;
        read_response = csr_rresp;
        csr_rready <= 1'b0;
      end
    join
    if (longint'(read_edge) - longint'(write_edge) != read_delay * 8) begin
      fail($sformatf("register %h: read handshake %0t against write handshake %0t, expected %0d cycles apart",
                     address, read_edge, write_edge, read_delay));
    end
    meetings[read_delay + 1]++;
    expected = (read_edge > write_edge) ? new_value : old_value;
    if (read_data !== expected || read_response !== 2'b00 || write_response !== 2'b00) begin
      fail($sformatf("register %h read %0d cycles after a write: %h (%b), expected %h, write answered %b",
                     address, read_delay, read_data, read_response, expected, write_response));
    end
  endtask

  // the counters as a read takes them: their value before the lite_clk edge at which csr_arready rises
  logic [31:0] frames_before_edge;
  logic [31:0] drops_before_edge;
  logic [31:0] frames_at_sample;
  logic [31:0] drops_at_sample;
  bit          frames_moved_at_sample;
  bit          drops_moved_at_sample;

  always @(posedge lite_clk) begin
    frames_before_edge = u_dut.frames;
    drops_before_edge = u_dut.drops;
  end

  always @(negedge core_clk) begin
    if (lite_clk) begin
      frames_at_sample = frames_before_edge;
      drops_at_sample = drops_before_edge;
      frames_moved_at_sample = (u_dut.frames != frames_before_edge);
      drops_moved_at_sample = (u_dut.drops != drops_before_edge);
    end
  end

  int counter_reads = 0;
  int counter_meetings = 0;

  task automatic read_counter_sampled(input logic [7:0] address);
    logic [31:0] expected;
    bit          moved;
    @(posedge lite_clk);
    csr_araddr <= address;
    csr_arvalid <= 1'b1;
    csr_rready <= 1'b1;
    do begin
      @(posedge lite_clk);
    end while (!csr_arready);
    expected = (address == 8'h0C) ? frames_at_sample : drops_at_sample;
    moved = (address == 8'h0C) ? frames_moved_at_sample : drops_moved_at_sample;
    csr_arvalid <= 1'b0;
    do begin
      @(posedge lite_clk);
    end while (!csr_rvalid);
    csr_rready <= 1'b0;
    counter_reads++;
    counter_meetings += moved;
    if (csr_rdata !== expected) begin
      fail($sformatf("register %h reads %0d, %0d before the edge that took it%s", address, csr_rdata, expected,
                     moved ? ", which incremented it" : ""));
    end
  endtask

  // wait until every frame sent has its record and the engine is idle
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((records_received < frames_sent || result_queue.size() != 0 || record.size() != 0 || quiet_output < 300) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (records_received != frames_sent) begin
      fail($sformatf("%0d frame records for %0d frames", records_received, frames_sent));
    end
  endtask

  task automatic reset_both();
    rst_n <= 1'b0;
    lite_rst_n <= 1'b0;
    repeat (16) begin
      @(posedge core_clk);
    end
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    repeat (2) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ready();
    while (first_ready_cycle < 0) begin
      @(posedge core_clk);
    end
    if (first_ready_cycle - reset_release_cycle < 260) begin
      fail($sformatf("ev_tready rose %0d cycles after reset, before the lanes were clear", first_ready_cycle - reset_release_cycle));
    end
  endtask

  task automatic check_counters(input int windows);
    expect_register(8'h0C, frames_sent, 2'b00);
    expect_register(8'h10, drops_expected, 2'b00);
    expect_register(8'h14, absent_frames.num(), 2'b00);
    expect_register(8'h18, windows, 2'b00);
  endtask

  // tests
  task automatic test_basic();
    lite_write(8'h04, 32'd3, 4'hF, 2'b00);
    wait_ready();
    send_random_frames(13, 0, 40, 6, 1'b1);
    begin
      beat_t empty [$];
      empty.push_back('{data: '0, keep: 8'h00, last: 1'b1});
      send_frame(empty);
    end
    send_random_frames(2, 0, 30, 6, 1'b1);
    drain(100000);
    check_counters(4);
    expect_register(8'h08, 32'h1 | (32'd16 << 3), 2'b00);
  endtask

  task automatic test_short();
    drain_percent = 30;
    lite_write(8'h04, 32'd7, 4'h3, 2'b00);
    wait_ready();
    send_random_frames(48, 0, 4, 2, 1'b0);
    drain(200000);
    check_counters(6);
    expect_register(8'h08, 32'h1 | (32'd32 << 3), 2'b00);
  endtask

  task automatic test_dump();
    drain_percent = 60;
    lite_write(8'h04, 32'd1, 4'hF, 2'b00);
    wait_ready();
    send_random_frames(20, 10, 30, 4, 1'b1);
    drain(400000);
    check_counters(10);
    expect_register(8'h08, 32'h1 | (32'd20 << 3), 2'b00);
  endtask

  task automatic test_evict();
    evictions_expected = 1'b1;
    lite_write(8'h04, 32'd4, 4'hF, 2'b00);
    wait_ready();
    send_random_frames(8, 1500, 2400, 3, 1'b0);
    send_random_frames(1, 4100, 4100, 1, 1'b0);
    send_random_frames(6, 1500, 2400, 3, 1'b0);
    drain(400000);
    if (absent_frames.num() == 0) begin
      fail("no frame was evicted");
    end
    check_counters(3);
  endtask

  task automatic test_saturation();
    lite_write(8'h04, 32'd1, 4'hF, 2'b00);
    wait_ready();
    u_lanes.force_saturation = 1'b1;
    band_saturation_expected = 1'b1;
    send_random_frames(2, 5, 10, 4, 1'b0);
    drain(100000);
    u_lanes.force_saturation = 1'b0;
    repeat (20) begin
      @(posedge core_clk);
    end
    band_saturation_expected = 1'b0;
    send_random_frames(2, 5, 10, 4, 1'b0);
    drain(100000);
    check_counters(2);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    expect_register(8'h00, 32'h5054_5443, 2'b00);
    expect_register(8'h04, 32'h0000_03FF, 2'b00);
    expect_register(8'h1C, 32'h0, 2'b00);
    lite_write(8'h04, 32'hFFFF_FABC, 4'hF, 2'b00);
    expect_register(8'h04, 32'h0000_0ABC, 2'b00);
    lite_write(8'h04, 32'h0000_0512, 4'h2, 2'b00);
    expect_register(8'h04, 32'h0000_05BC, 2'b00);
    lite_write(8'h1C, 32'hDEAD_BEEF, 4'hF, 2'b00);
    lite_write(8'h1C, 32'h1234_5678, 4'h5, 2'b00);
    expect_register(8'h1C, 32'hDE34_BE78, 2'b00);
    lite_write(8'h00, 32'h0, 4'hF, 2'b00);
    expect_register(8'h00, 32'h5054_5443, 2'b00);
    lite_write(8'h0C, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_register(8'h0C, 32'h0, 2'b00);
    lite_write(8'h20, 32'h1, 4'hF, 2'b10);
    lite_write(8'hFC, 32'h1, 4'hF, 2'b10);
    expect_register(8'h20, 32'h0, 2'b10);
    expect_register(8'h80, 32'h0, 2'b10);
    wait_ready();
    expect_register(8'h08, 32'h1, 2'b00);

    // a write and a read of one register within a cycle of each other
    begin
      logic [31:0] window_value;
      logic [31:0] scratch_value;
      logic [31:0] data;
      logic [3:0]  strobe;
      logic [31:0] next;
      window_value = 32'h0000_05BC;
      scratch_value = 32'hDE34_BE78;
      for (int read_delay = -1; read_delay <= 1; read_delay++) begin
        data = $urandom;
        strobe = (read_delay == 0) ? 4'h1 : 4'hF;
        next = merge_bytes(window_value, data, strobe) & 32'hFFF;
        write_and_read(8'h04, data, strobe, read_delay, window_value, next);
        window_value = next;
        data = $urandom;
        strobe = 4'(read_delay + 6);
        next = merge_bytes(scratch_value, data, strobe);
        write_and_read(8'h1C, data, strobe, read_delay, scratch_value, next);
        scratch_value = next;
        write_and_read(8'h00, ~32'h5054_5443, 4'hF, read_delay, 32'h5054_5443, 32'h5054_5443);
        write_and_read(8'h08, 32'hFFFF_FFFF, 4'hF, read_delay, 32'h1, 32'h1);
        for (int address = 8'h0C; address <= 8'h18; address += 4) begin
          write_and_read(8'(address), 32'hFFFF_FFFF, 4'hF, read_delay, 32'h0, 32'h0);
        end
      end
    end

    // counters read while frames and drops increment them
    lite_write(8'h04, 32'd1, 4'hF, 2'b00);
    gap_percent = 30;
    begin
      bit sending;
      sending = 1'b1;
      fork
        begin
          send_random_frames(24, 0, 12, 3, 1'b1);
          sending = 1'b0;
        end
        while (sending) begin
          read_counter_sampled(8'h0C);
          read_counter_sampled(8'h10);
        end
      join
    end
    gap_percent = 0;
    drain(200000);
    if (counter_meetings == 0) begin
      fail($sformatf("none of %0d counter reads met an increment at the edge that took it", counter_reads));
    end
    $display("register meetings: %0d, %0d and %0d with the read a cycle before, with and after the write; %0d of %0d counter reads met an increment",
             meetings[0], meetings[1], meetings[2], counter_meetings, counter_reads);

    // a lite reset alone in mid-traffic
    lite_write(8'h04, 32'd1, 4'hF, 2'b00);
    lite_write(8'h1C, 32'hCAFE_F00D, 4'hF, 2'b00);
    fork
      send_random_frames(12, 5, 30, 4, 1'b1);
      begin
        repeat (400) begin
          @(posedge core_clk);
        end
        lite_rst_n <= 1'b0;
        window_setting = 32'h3FF;
        repeat (16) begin
          @(posedge core_clk);
        end
        lite_rst_n <= 1'b1;
        repeat (4) begin
          @(posedge core_clk);
        end
        expect_register(8'h04, 32'h0000_03FF, 2'b00);
        expect_register(8'h1C, 32'h0, 2'b00);
      end
    join
    drain(200000);
    expect_register(8'h0C, frames_sent, 2'b00);
    expect_register(8'h10, drops_expected, 2'b00);
    lite_read(8'h18, data, response);
    if (data == 0 || response != 2'b00) begin
      fail("no window completed around the lite reset");
    end
  endtask

  // a core reset alone in mid-traffic, with a register read during it
  task automatic test_core_reset();
    lite_write(8'h04, 32'd1, 4'hF, 2'b00);
    wait_ready();
    fork
      send_random_frames(8, 20, 40, 4, 1'b1);
      begin
        repeat (900) begin
          @(posedge core_clk);
        end
      end
    join_any
    disable fork;
    ev_tvalid <= 1'b0;
    rst_n <= 1'b0;
    fork
      begin
        repeat (2) begin
          @(posedge core_clk);
        end
        repeat (14) begin
          @(posedge core_clk);
          if (ev_tready || res_tvalid) begin
            fail("ev_tready or res_tvalid during a core reset");
          end
        end
      end
      expect_register(8'h0C, 32'h0, 2'b00);
    join
    rst_n <= 1'b1;
    accepted.delete();
    present_seen.delete();
    window_length_expected.delete();
    absent_frames.delete();
    frames_sent = 0;
    drops_expected = 0;
    records_received <= 0;
    bands_received <= 0;
    window_first_frame <= 0;
    @(posedge core_clk);
    expect_register(8'h08, 32'h0, 2'b00);
    wait_ready();
    send_random_frames(8, 5, 40, 4, 1'b1);
    drain(200000);
    check_counters(4);
  endtask

  // WINDOW written near the edge at which the first window after a core reset starts. That edge
  // is the one at which BUSY rises, and the write is stored at the edge at which csr_awready rises.
  localparam logic [31:0] WINDOW_BEFORE = 32'd1;
  localparam logic [31:0] WINDOW_AFTER = 32'd2;
  localparam int          FIRST_FRAME_AT = 320;

  time core_edge;
  time release_time;
  time start_edge;
  time store_edge;
  bit  watch_window = 1'b0;
  bit  busy_last = 1'b0;
  bit  awready_last = 1'b0;

  always @(posedge core_clk) begin
    core_edge = $time;
  end

  always @(negedge core_clk) begin
    if (watch_window) begin
      if (csr_awready && !awready_last && store_edge == 0) begin
        store_edge = core_edge;
      end
      if (u_dut.busy && !busy_last && start_edge == 0) begin
        start_edge = core_edge;
        window_length_expected[0] = ((store_edge != 0 && store_edge < start_edge) ? WINDOW_AFTER : WINDOW_BEFORE) + 1;
      end
    end
    busy_last = u_dut.busy;
    awready_last = csr_awready;
  end

  function automatic int cycles_from_release(input time edge_time);
    return int'((edge_time - release_time) / 4);
  endfunction

  function automatic bit lite_edge_at(input int cycles);
    return ((release_time + 4 * cycles - 2) % 8) == 0;
  endfunction

  // one trial: a core reset released phase cycles after a lite_clk edge, frame 0 of two full beats
  // offered a fixed time later, and the write offered at the lite_clk edge write_at cycles after
  // the release
  task automatic window_trial(input int phase, input int write_at, output int start_at, output int presented_at,
                              output int store_at);
    int expected_first;
    rst_n <= 1'b0;
    lite_write(8'h04, WINDOW_BEFORE, 4'hF, 2'b00);
    @(posedge lite_clk);
    repeat (16 + phase) begin
      @(posedge core_clk);
    end
    rst_n <= 1'b1;
    release_time = $time;
    accepted.delete();
    present_seen.delete();
    window_length_expected.delete();
    absent_frames.delete();
    band_lengths.delete();
    frames_sent = 0;
    drops_expected = 0;
    records_received <= 0;
    bands_received <= 0;
    window_first_frame <= 0;
    start_edge = 0;
    store_edge = 0;
    watch_window = 1'b1;

    fork
      begin
        while ($time < release_time + 4 * FIRST_FRAME_AT) begin
          @(posedge core_clk);
        end
        if (first_ready_cycle < 0) begin
          fail("ev_tready had not risen when frame 0 was offered");
        end
        send_random_frames(1, 4, 4, 2, 1'b0);
        send_random_frames(5, 2, 8, 2, 1'b0);
      end
      begin
        while ($time + 8 < release_time + 4 * write_at) begin
          @(posedge lite_clk);
        end
        presented_at = cycles_from_release($time + 8);
        lite_write(8'h04, WINDOW_AFTER, 4'hF, 2'b00);
      end
    join
    drain(100000);
    watch_window = 1'b0;

    start_at = cycles_from_release(start_edge);
    store_at = cycles_from_release(store_edge);
    expected_first = ((store_at < start_at) ? WINDOW_AFTER : WINDOW_BEFORE) + 1;
    $display("reset phase %0d: window start at cycle %0d, WINDOW stored at %0d (%0d), first window of %0d frames",
             phase, start_at, store_at, store_at - start_at, band_lengths.size() > 0 ? band_lengths[0] : 0);
    if (start_edge == 0 || store_edge == 0) begin
      fail("the window start or the WINDOW write was not seen");
    end else if (band_lengths.size() != 2 || band_lengths[0] != expected_first || band_lengths[1] != WINDOW_AFTER + 1) begin
      string lengths;
      lengths = "";
      foreach (band_lengths[i]) begin
        lengths = {lengths, (i == 0) ? "" : " and ", $sformatf("%0d", band_lengths[i])};
      end
      fail($sformatf("WINDOW stored %0d cycles from the window start: windows of %s frames, expected %0d and %0d",
                     store_at - start_at, lengths, expected_first, WINDOW_AFTER + 1));
    end
  endtask

  // A first trial in each reset phase stores the write well after the window start, which finds
  // the start and the write's own delay. The next trials place the store edge from two cycles
  // before the start to two after, on the lite_clk edges that this phase allows.
  task automatic test_window_start();
    int start_at;
    int presented_at;
    int store_at;
    int write_delay;
    int write_at;
    int reached [int];
    for (int phase = 0; phase < 2; phase++) begin
      window_trial(phase, FIRST_FRAME_AT + 64, start_at, presented_at, store_at);
      write_delay = store_at - presented_at;
      for (int offset = -2; offset <= 2; offset++) begin
        write_at = start_at + offset - write_delay;
        if (lite_edge_at(write_at)) begin
          window_trial(phase, write_at, start_at, presented_at, store_at);
          if (store_at - start_at != offset) begin
            fail($sformatf("WINDOW stored %0d cycles from the window start, %0d intended", store_at - start_at, offset));
          end
          reached[store_at - start_at] = 1;
        end
      end
    end
    for (int offset = -2; offset <= 2; offset++) begin
      if (!reached.exists(offset)) begin
        fail($sformatf("no WINDOW write was stored %0d cycles from a window start", offset));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    reset_both();
    case (test_name)
      "basic": test_basic();
      "short": test_short();
      "dump": test_dump();
      "evict": test_evict();
      "saturation": test_saturation();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "window_start": test_window_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("frames %0d, records %0d, band records %0d, drops %0d, frames evicted %0d, cycles %0d",
             frames_sent, records_received, bands_received, drops_expected, absent_frames.num(), cycle);
    if (errors == 0) begin
      $display("PASS ingest_tb %s", test_name);
    end else begin
      $display("FAIL ingest_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    fail("time-out");
    $display("FAIL ingest_tb %s: time-out", test_name);
    $finish;
  end

endmodule
