`timescale 1ns/1ps

module pewter_engine_tb;
  import pewter_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam bit [7:0] ADDRESS_WINDOW = 8'h04;
  localparam bit [7:0] ADDRESS_STATUS = 8'h08;
  localparam bit [7:0] ADDRESS_FRAMES = 8'h0C;
  localparam bit [7:0] ADDRESS_DROPS = 8'h10;
  localparam bit [7:0] ADDRESS_EVICTIONS = 8'h14;
  localparam bit [7:0] ADDRESS_WINDOWS = 8'h18;

  // engine ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic lite_rst_n = 0;
  logic lite_phase = 0;
  logic [63:0] ev_tdata = '0;
  logic [7:0] ev_tkeep = '0;
  logic ev_tlast = 0;
  logic ev_tvalid = 0;
  wire ev_tready;
  wire [63:0] res_tdata;
  wire res_tlast;
  wire res_tvalid;
  logic res_tready = 1;
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 0;
  wire csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 0;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  logic csr_bready = 1;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 0;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  logic csr_rready = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  pewter_ttc dut (.*);

  // run settings
  string test_name = "scan_shift";
  int seed = 1;
  real period_ns = 0.941;
  int shift_cycles = 2000;
  longint max_cycles = 600000;

  int error_count = 0;
  longint cycle = 0;
  correlation_model model = new();

  function automatic void fail(string message);
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d", test_name, seed, error_count);
      $error("bench failed");
      $finish;
    end
  endfunction

  // clocks

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1;
      #(high_ps / 1000.0);
      core_clk = 0;
    end
  end

  // The register master's clock is core_clk halved, and lite_phase is its inverse, so that
  // lite_clk rises with it. Every pin is driven and every output sampled at the falling edge.
  logic master_clk = 1;

  always @(posedge core_clk) begin
    master_clk <= !master_clk;
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", max_cycles));
      $finish;
    end
  end

  // event input and result output

  beat_t ev_queue[$];
  bit ev_tready_seen = 0;
  bit res_tvalid_seen = 0;
  bit res_tlast_seen = 0;
  bit [63:0] res_tdata_seen = '0;
  bit check_results = 0;
  int results_seen = 0;
  int beats_taken = 0;
  int ev_gap_percent = 0;

  always @(negedge core_clk) begin
    if (ev_tvalid && ev_tready_seen) begin
      model.push_beat(ev_queue.pop_front());
      beats_taken++;
    end
    if (check_results && res_tvalid_seen && res_tready) begin
      result_t expected;
      beat_tag_t tag;
      results_seen++;
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected result beat 0x%016h last %0d", res_tdata_seen, res_tlast_seen));
      end else begin
        expected = model.expected.pop_front();
        tag = model.expected_tag.pop_front();
        if (expected !== {res_tlast_seen, res_tdata_seen}) begin
          fail($sformatf("%s: expected 0x%016h last %0d, seen 0x%016h last %0d", describe_beat(tag),
                         expected[63:0], expected[64], res_tdata_seen, res_tlast_seen));
        end
      end
    end
    if (!core_rst_n || scan_mode) begin
      ev_tvalid = 0;
    end else if (!ev_tvalid || ev_tready_seen) begin
      ev_tvalid = ev_queue.size() != 0 && $urandom_range(99) >= ev_gap_percent;
      if (ev_tvalid) begin
        {ev_tlast, ev_tkeep, ev_tdata} = ev_queue[0];
      end
    end
    ev_tready_seen = ev_tready === 1'b1;
    res_tvalid_seen = res_tvalid === 1'b1;
    res_tlast_seen = res_tlast;
    res_tdata_seen = res_tdata;
  end

  // Frames of sorted pixels, each event with a random count and region. A malformed nibble
  // or a pixel out of order is dropped.
  function automatic void queue_frame(int size, int pixel_limit, int drop_percent);
    bit [31:0] events[$];
    bit [3:0] nibbles[$];
    int pixel = -1;
    int words;
    for (int index = 0; index < size; index++) begin
      int step = $urandom_range(1, pixel_limit / (size + 1) > 1 ? pixel_limit / (size + 1) : 1);
      pixel = pixel + step;
      if (pixel >= pixel_limit) begin
        break;
      end
      events.push_back(make_event(pixel, $urandom_range(1, 31), $urandom_range(0, REGIONS - 1)));
      nibbles.push_back($urandom_range(99) < drop_percent ? 4'h5 : 4'hF);
    end
    if (events.size() == 0) begin
      ev_queue.push_back(make_beat(32'h0, 32'h0, 8'h00, 1'b1));
      return;
    end
    words = (events.size() + 1) / 2;
    for (int word = 0; word < words; word++) begin
      bit [31:0] second = 2 * word + 1 < events.size() ? events[2 * word + 1] : 32'h0;
      bit [3:0] second_nibble = 2 * word + 1 < events.size() ? nibbles[2 * word + 1] : 4'h0;
      ev_queue.push_back(make_beat(events[2 * word], second, {second_nibble, nibbles[2 * word]},
                                   word == words - 1));
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Both resets at their minimum length, asserted with the register master's clock low, then the
  // memories' clearing. The core reset ends a cycle later in some runs, so that the input's
  // handshakes fall on either phase of lite_clk.
  task automatic apply_resets();
    @(negedge core_clk iff !master_clk);
    core_rst_n = 0;
    lite_rst_n = 0;
    check_results = 0;
    ev_queue.delete();
    wait_cycles(RESET_CYCLES);
    lite_rst_n = 1;
    wait_cycles($urandom_range(1));
    core_rst_n = 1;
    model.reset();
    model.window_register = 1024;
    check_results = 1;
    for (int count = 0; !ev_tready_seen; count++) begin
      if (count > 2000) begin
        fail("ev_tready did not rise after the resets");
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_idle();
    int quiet = 0;
    for (int count = 0; quiet < 64; count++) begin
      if (count > 200000) begin
        fail($sformatf("no idle: %0d beats queued, %0d results expected", ev_queue.size(), model.expected.size()));
        return;
      end
      @(negedge core_clk);
      quiet = (ev_queue.size() == 0 && model.expected.size() == 0 && !res_tvalid_seen) ? quiet + 1 : 0;
    end
  endtask

  // register master, on the falling edge after each rise of its clock

  bit [7:0] write_address;
  bit [31:0] write_value;
  bit write_request = 0;
  bit read_request = 0;
  bit [7:0] read_address;
  bit awready_seen = 0;
  bit wready_seen = 0;
  bit arready_seen = 0;
  bit rvalid_seen = 0;
  bit read_enabled = 0;
  int read_start_percent = 50;

  // the core-domain sources of STATUS and the counters, as they stand in each core cycle
  typedef struct packed {
    bit [31:0] status;
    bit [31:0] frames;
    bit [31:0] drops;
    bit [31:0] evictions;
    bit [31:0] windows;
  } core_values_t;

  core_values_t values_before;
  core_values_t values_now;
  core_values_t values_at_start;
  bit [31:0] read_expected;
  bit [31:0] read_after;
  int reads_done = 0;
  int reads_at_change[string];

  function automatic core_values_t sample_core();
    core_values_t values;
    values.status = {23'd0, dut.u_ingest.u_registers.retained, dut.u_ingest.u_registers.dump,
                     dut.u_ingest.u_registers.busy, dut.u_ingest.u_registers.memories_ready};
    values.frames = dut.u_ingest.u_registers.frames;
    values.drops = dut.u_ingest.u_registers.drops;
    values.evictions = dut.u_ingest.u_registers.evictions;
    values.windows = dut.u_ingest.u_registers.windows;
    return values;
  endfunction

  function automatic bit [31:0] pick(core_values_t values, bit [7:0] address);
    case (address)
      ADDRESS_STATUS: return values.status;
      ADDRESS_FRAMES: return values.frames;
      ADDRESS_DROPS: return values.drops;
      ADDRESS_EVICTIONS: return values.evictions;
      default: return values.windows;
    endcase
  endfunction

  function automatic string register_name(bit [7:0] address);
    string name = "WINDOWS";
    if (address == ADDRESS_STATUS) begin
      name = "STATUS";
    end else if (address == ADDRESS_FRAMES) begin
      name = "FRAMES";
    end else if (address == ADDRESS_DROPS) begin
      name = "DROPS";
    end else if (address == ADDRESS_EVICTIONS) begin
      name = "EVICTIONS";
    end
    return name;
  endfunction

  always @(negedge core_clk) begin
    bit lite_edge;
    lite_edge = master_clk && !scan_mode;
    values_before = values_now;
    values_now = sample_core();

    if (lite_edge && lite_rst_n) begin
      // writes: address and data together, response taken at once
      if (write_request && csr_awvalid && awready_seen) begin
        csr_awvalid = 0;
        csr_wvalid = 0;
        write_request = 0;
      end else if (write_request && !csr_awvalid) begin
        csr_awvalid = 1;
        csr_wvalid = 1;
        csr_awaddr = write_address;
        csr_wdata = write_value;
        csr_wstrb = 4'hF;
      end

      // A read takes the core-domain values of the cycle that ends at the edge at which
      // csr_arready rises. That edge has just passed when arready is first seen high.
      if (csr_arvalid && csr_arready === 1'b1 && !arready_seen) begin
        csr_arvalid = 0;
        read_expected = pick(values_before, read_address);
        read_after = pick(values_now, read_address);
      end
      if (read_request && rvalid_seen && csr_rready) begin
        string name;
        name = register_name(read_address);
        reads_done++;
        if (read_expected != read_after) begin
          reads_at_change[name] = reads_at_change.exists(name) ? reads_at_change[name] + 1 : 1;
        end
        if (csr_rdata !== read_expected) begin
          fail($sformatf("%s read at a lite_clk edge: 0x%08h, expected 0x%08h from the core cycle before the edge%s",
                         name, csr_rdata, read_expected,
                         csr_rdata === read_after ? " (the value made at the edge)" : ""));
        end
        read_request = 0;
      end
      if (read_enabled && !read_request && !csr_arvalid && $urandom_range(99) < read_start_percent) begin
        bit [7:0] addresses[5];
        addresses = '{ADDRESS_STATUS, ADDRESS_STATUS, ADDRESS_FRAMES, ADDRESS_DROPS, ADDRESS_WINDOWS};
        read_address = $urandom_range(99) < 5 ? ADDRESS_EVICTIONS : addresses[$urandom_range(4)];
        csr_araddr = read_address;
        csr_arvalid = 1;
        read_request = 1;
      end
      awready_seen = csr_awready === 1'b1;
      wready_seen = csr_wready === 1'b1;
      arready_seen = csr_arready === 1'b1;
      rvalid_seen = csr_rvalid === 1'b1;
    end
    lite_phase = !master_clk;
  end

  task automatic write_register(bit [7:0] address, bit [31:0] value);
    write_address = address;
    write_value = value;
    write_request = 1;
    for (int count = 0; write_request; count++) begin
      if (count > 200) begin
        fail($sformatf("write of 0x%02h not taken", address));
        return;
      end
      @(negedge core_clk);
    end
    wait_cycles(8);
  endtask

  // A scan shift with random data on every chain, the functional period kept, then both resets.
  // scan_mode changes with the register master's clock low, so the test multiplexer adds no
  // lite_clk edge.
  task automatic scan_shift();
    @(negedge core_clk iff !master_clk);
    scan_mode = 1;
    scan_en = 1;
    check_results = 0;
    repeat (shift_cycles) begin
      scan_in = $urandom;
      @(negedge core_clk);
    end
    scan_en = 0;
    @(negedge core_clk iff !master_clk);
    scan_mode = 0;
    scan_in = '0;
  endtask

  task automatic run_scan_shift();
    int frames_checked;
    apply_resets();
    for (int frame = 0; frame < 3; frame++) begin
      queue_frame($urandom_range(50, 200), 1 << 21, 0);
    end
    wait_idle();
    frames_checked = model.frame_count;
    $display("before the shift: %0d frames, %0d result beats", frames_checked, results_seen);
    scan_shift();
    $display("shifted %0d cycles", shift_cycles);
    apply_resets();
    write_register(ADDRESS_WINDOW, 32'd1);
    model.window_register = 2;
    for (int frame = 0; frame < 4; frame++) begin
      queue_frame($urandom_range(50, 200), 1 << 21, 0);
    end
    wait_idle();
    $display("after the resets: %0d frames, %0d result beats in all", model.frame_count, results_seen);
    if (model.frame_count != 4 || results_seen != 3 * 33 + 4 * 33 + 2 * 1033) begin
      fail($sformatf("%0d frames and %0d result beats after the resets", model.frame_count, results_seen));
    end
  endtask

  task automatic run_read_edge();
    apply_resets();
    write_register(ADDRESS_WINDOW, 32'd8);
    model.window_register = 9;
    read_enabled = 1;
    ev_gap_percent = 10;
    for (int frame = 0; frame < 80; frame++) begin
      queue_frame($urandom_range(0, 30), 201, 10);
    end
    wait_idle();
    read_enabled = 0;
    wait_cycles(32);
    $display("%0d reads, %0d of STATUS, %0d of FRAMES, %0d of DROPS, %0d of WINDOWS, %0d of EVICTIONS at a change",
             reads_done, reads_at_change.exists("STATUS") ? reads_at_change["STATUS"] : 0,
             reads_at_change.exists("FRAMES") ? reads_at_change["FRAMES"] : 0,
             reads_at_change.exists("DROPS") ? reads_at_change["DROPS"] : 0,
             reads_at_change.exists("WINDOWS") ? reads_at_change["WINDOWS"] : 0,
             reads_at_change.exists("EVICTIONS") ? reads_at_change["EVICTIONS"] : 0);
    if (!reads_at_change.exists("STATUS") || reads_at_change.size() < 2) begin
      fail("no STATUS read or no counter read met a change at its edge, so the run shows nothing");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($urandom(seed));
    case (test_name)
      "scan_shift": run_scan_shift();
      "read_edge": run_read_edge();
      default: fail($sformatf("no test %s", test_name));
    endcase
    if (error_count == 0) begin
      $display("BENCH PASS test=%s seed=%0d", test_name, seed);
    end else begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d", test_name, seed, error_count);
      $error("bench failed");
    end
    $finish;
  end

endmodule
