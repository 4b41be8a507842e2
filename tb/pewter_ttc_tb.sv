`timescale 1ns/1ps

module pewter_ttc_tb;
  import pewter_tb_pkg::*;

  localparam int FRAME_BUDGET = 2200;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;

  // The core reset reaches every core flop within 6 cycles of the pin, so
  // outputs are judged from the 7th cycle of a reset. The lite reset passes a
  // two-stage synchronizer and two register stages, so its outputs are judged
  // from the 6th lite cycle.
  localparam int CORE_RESET_GRACE = 7;
  localparam int LITE_RESET_GRACE = 6;

  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_WINDOW = 8'h04;
  localparam bit [7:0] ADDRESS_STATUS = 8'h08;
  localparam bit [7:0] ADDRESS_FRAMES = 8'h0C;
  localparam bit [7:0] ADDRESS_DROPS = 8'h10;
  localparam bit [7:0] ADDRESS_EVICTIONS = 8'h14;
  localparam bit [7:0] ADDRESS_WINDOWS = 8'h18;
  localparam bit [7:0] ADDRESS_SCRATCH = 8'h1C;
  localparam bit [31:0] ID_VALUE = 32'h5054_5443;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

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
  logic res_tready = 0;
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 0;
  wire csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 0;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  logic csr_bready = 0;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 0;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  logic csr_rready = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  pewter_ttc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lite_rst_n(lite_rst_n),
    .lite_phase(lite_phase),
    .ev_tdata(ev_tdata),
    .ev_tkeep(ev_tkeep),
    .ev_tlast(ev_tlast),
    .ev_tvalid(ev_tvalid),
    .ev_tready(ev_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "mixed";
  int seed = 1;
  int max_errors = 10;
  longint max_cycles = 400000;
  real period_ns = 0.941;

  int error_count = 0;
  longint cycle = 0;
  correlation_model model = new();

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s seed=%0d errors=%0d", test_name, seed, error_count);
      $error("bench failed");
      $finish;
    end
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // clock and watchdog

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

  // The AXI4-Lite master runs on its own divide-by-two of core_clk. lite_phase
  // is high in the core cycle that ends at each rising edge of that clock,
  // which makes it the master clock's inverse, so that lite_clk rises with it.
  logic master_clk = 1;

  always @(posedge core_clk) begin
    master_clk <= !master_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", max_cycles));
      finish_bench();
    end
    if (error_count >= max_errors) begin
      $display("ERROR: stopping after %0d errors", error_count);
      finish_bench();
    end
  end

  // requests from the test sequences

  bit core_reset_request = 1;
  bit lite_reset_request = 1;
  bit scan_capture_request = 0;
  beat_t ev_queue[$];
  int ev_gap_percent = 0;
  int res_ready_percent = 100;
  bit checks_enabled = 0;

  // frame cycle figure
  bit measure_frames = 0;
  int steady_from = 33;
  longint last_header_cycle = -1;
  longint last_header_number = -1;
  int frame_cycles_max = 0;
  int frame_cycles_count = 0;

  // the case run compares against the Python model's beats as well
  bit compare_case = 0;
  result_t case_expected[$];

  // lite master state
  typedef struct packed {
    bit [7:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [7:0] address_delay;
    bit [7:0] data_delay;
    bit [7:0] ready_delay;
    bit write;
    int id;
  } lite_request_t;

  lite_request_t write_requests[$];
  lite_request_t read_requests[$];
  int write_issued = 0;
  int read_issued = 0;
  bit [1:0] write_response[int];
  bit write_abandoned[int];
  bit [31:0] read_data[int];
  bit [1:0] read_response[int];
  bit read_abandoned[int];

  lite_request_t write_current;
  lite_request_t read_current;
  int write_state = 0;
  int read_state = 0;
  bit address_done;
  bit data_done;
  int address_wait;
  int data_wait;
  int response_wait;
  int read_address_wait;
  int read_response_wait;
  int write_age;
  int read_age;

  // register shadows for the model
  bit [31:0] window_shadow = 32'h3FF;
  bit [31:0] scratch_shadow = 32'h0;

  // sampled outputs
  bit ev_tready_seen = 0;
  bit res_tvalid_seen = 0;
  bit res_tlast_seen = 0;
  bit [63:0] res_tdata_seen = '0;
  bit awready_seen = 0;
  bit wready_seen = 0;
  bit bvalid_seen = 0;
  bit [1:0] bresp_seen = 0;
  bit arready_seen = 0;
  bit rvalid_seen = 0;
  bit [31:0] rdata_seen = 0;
  bit [1:0] rresp_seen = 0;
  bit b_held = 0;
  bit r_held = 0;
  logic [4:0] lite_outputs_last = '0;
  logic [65:0] lite_payload_last = '0;

  int core_reset_age = 0;
  int core_release_age = 1 << 30;
  int lite_reset_age = 0;
  int lite_release_age = 1 << 30;
  int results_seen = 0;
  int beats_accepted = 0;
  bit result_since_reset = 0;

  function automatic bit [31:0] merge_strobe(bit [31:0] old_value, bit [31:0] new_value, bit [3:0] strobe);
    bit [31:0] merged = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        merged[8 * lane +: 8] = new_value[8 * lane +: 8];
      end
    end
    return merged;
  endfunction

  function automatic void check_result(bit [63:0] data, bit last);
    result_t expected;
    beat_tag_t tag;
    results_seen++;
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected result beat 0x%016h last %0d", data, last));
      return;
    end
    expected = model.expected.pop_front();
    tag = model.expected_tag.pop_front();
    if (expected !== {last, data}) begin
      fail($sformatf("%s: expected 0x%016h last %0d, seen 0x%016h last %0d",
                     describe_beat(tag), expected[63:0], expected[64], data, last));
    end
    if (compare_case) begin
      if (case_expected.size() == 0) begin
        fail("result beat beyond the case's expected beats");
      end else begin
        expected = case_expected.pop_front();
        if (expected !== {last, data}) begin
          fail($sformatf("case file, %s: expected 0x%016h last %0d, seen 0x%016h last %0d",
                         describe_beat(tag), expected[63:0], expected[64], data, last));
        end
      end
    end
    if (measure_frames && tag.kind == TAG_FRAME && tag.beat == 0) begin
      if (last_header_number >= 0 && int'(tag.number) == last_header_number + 1) begin
        $display("frame record %0d: %0d cycles after frame record %0d%s", tag.number, cycle - last_header_cycle,
                 last_header_number, model.window_end.exists(int'(last_header_number)) ? ", which ended a window" : "");
      end
      if (last_header_number >= 0 && int'(tag.number) == last_header_number + 1
          && last_header_number >= steady_from - 1 && !model.window_end.exists(int'(last_header_number))) begin
        int interval = int'(cycle - last_header_cycle);
        frame_cycles_count++;
        if (interval > frame_cycles_max) begin
          frame_cycles_max = interval;
        end
        if (interval > FRAME_BUDGET) begin
          fail($sformatf("frame %0d took %0d cycles, above the %0d-cycle budget", tag.number, interval, FRAME_BUDGET));
        end
      end
      last_header_cycle = cycle;
      last_header_number = int'(tag.number);
    end
  endfunction

  // Every pin is driven and every output is sampled at the falling edge, so
  // the bench never races the rising edges of core_clk or lite_clk. A
  // handshake at a rising edge is judged at the next falling edge from the
  // values sampled before it.
  always @(negedge core_clk) begin
    bit lite_edge;
    bit ev_fire;
    bit res_fire;
    logic [4:0] lite_outputs;
    logic [65:0] lite_payload;

    // Scan capture (scan_mode 1, scan_en 0) puts the lite domain on core_clk through the test
    // multiplexer. The switch waits for a cycle in which lite_clk is low, so that it adds no edge.
    if (scan_mode != scan_capture_request && !master_clk) begin
      scan_mode = scan_capture_request;
    end
    lite_edge = master_clk || scan_mode;

    // core reset ages
    if (!core_rst_n) begin
      core_reset_age++;
    end else begin
      core_release_age++;
    end
    if (!lite_rst_n) begin
      if (lite_edge) begin
        lite_reset_age++;
      end
    end else if (lite_edge) begin
      lite_release_age++;
    end

    // event input
    ev_fire = ev_tvalid && ev_tready_seen;
    if (ev_fire) begin
      model.push_beat(ev_queue.pop_front());
      beats_accepted++;
    end

    // result output
    res_fire = res_tvalid_seen && res_tready;
    if (core_rst_n && core_release_age > 0) begin
      if (res_fire) begin
        check_result(res_tdata_seen, res_tlast_seen);
      end
      if (res_tvalid_seen && !res_tready && checks_enabled) begin
        if (res_tvalid !== 1'b1 || res_tdata !== res_tdata_seen || res_tlast !== res_tlast_seen) begin
          fail("res_tvalid, res_tdata or res_tlast changed before the beat was taken");
        end
      end
    end

    // outputs during and after a core reset
    if (checks_enabled && !core_rst_n && core_reset_age >= CORE_RESET_GRACE) begin
      if (ev_tready !== 1'b0) begin
        fail($sformatf("ev_tready is %b in cycle %0d of a core reset", ev_tready, core_reset_age));
      end
      if (res_tvalid !== 1'b0) begin
        fail($sformatf("res_tvalid is %b in cycle %0d of a core reset", res_tvalid, core_reset_age));
      end
    end
    if (checks_enabled && core_rst_n && core_release_age < SWEEP_CYCLES && ev_tready !== 1'b0) begin
      fail($sformatf("ev_tready rose %0d cycles after the core reset, before the %0d-cycle sweep",
                     core_release_age, SWEEP_CYCLES));
    end
    if (checks_enabled && core_rst_n && core_release_age > 0) begin
      if ($isunknown(ev_tready) || $isunknown(res_tvalid) || (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tdata}))) begin
        fail("ev_tready, res_tvalid, res_tlast or res_tdata is unknown");
      end
    end

    // result payload from the core reset until the first beat after it
    if (core_rst_n && res_tvalid === 1'b1) begin
      result_since_reset = 1;
    end
    if (checks_enabled && !result_since_reset && (core_rst_n || core_reset_age >= CORE_RESET_GRACE)
        && {res_tlast, res_tdata} !== 65'b0) begin
      fail($sformatf("res_tdata 0x%016h, res_tlast %b before the first result beat after the core reset",
                     res_tdata, res_tlast));
    end

    // reset pins
    if (core_reset_request && core_rst_n) begin
      core_rst_n = 0;
      core_reset_age = 0;
      result_since_reset = 0;
      model.reset();
      ev_queue.delete();
      measure_frames = 0;
    end else if (!core_reset_request && !core_rst_n) begin
      core_rst_n = 1;
      core_release_age = 0;
      model.window_register = int'(window_shadow[11:0]) + 1;
    end
    if (lite_reset_request && lite_rst_n) begin
      lite_rst_n = 0;
      lite_reset_age = 0;
      abandon_lite();
      window_shadow = 32'h3FF;
      scratch_shadow = 0;
      model.window_register = 1024;
    end else if (!lite_reset_request && !lite_rst_n) begin
      lite_rst_n = 1;
      lite_release_age = 0;
    end

    // event drive
    if (!core_rst_n) begin
      ev_tvalid = 0;
    end else if (!ev_tvalid || ev_fire) begin
      if (ev_queue.size() != 0 && $urandom_range(99) >= ev_gap_percent) begin
        ev_tvalid = 1;
        {ev_tlast, ev_tkeep, ev_tdata} = ev_queue[0];
      end else begin
        ev_tvalid = 0;
      end
    end

    // result ready
    res_tready = $urandom_range(99) < res_ready_percent;

    // lite master and its checks, on the falling edge after a master clock rise
    lite_outputs = {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};
    lite_payload = {csr_bvalid ? csr_bresp : 2'b00, csr_rvalid ? {csr_rresp, csr_rdata} : 34'h0};
    if (checks_enabled && !lite_edge) begin
      if (lite_outputs !== lite_outputs_last || lite_payload !== lite_payload_last) begin
        fail("an AXI4-Lite output changed at a core_clk edge where the master's clock does not rise");
      end
    end
    if (checks_enabled && lite_rst_n && lite_release_age > 0 && $isunknown(lite_outputs)) begin
      fail($sformatf("AXI4-Lite handshake outputs are unknown: %b", lite_outputs));
    end
    if (checks_enabled && !lite_rst_n && lite_reset_age >= LITE_RESET_GRACE && lite_outputs !== 5'b0) begin
      fail($sformatf("AXI4-Lite outputs %b in lite cycle %0d of a lite reset", lite_outputs, lite_reset_age));
    end
    lite_outputs_last = lite_outputs;
    lite_payload_last = lite_payload;
    if (lite_edge) begin
      lite_master();
    end

    lite_phase = !master_clk;

    ev_tready_seen = ev_tready === 1'b1;
    res_tvalid_seen = res_tvalid === 1'b1;
    res_tlast_seen = res_tlast;
    res_tdata_seen = res_tdata;
  end

  function automatic void abandon_lite();
    if (write_state != 0) begin
      write_abandoned[write_current.id] = 1;
      write_response[write_current.id] = 2'b11;
    end
    if (read_state != 0) begin
      read_abandoned[read_current.id] = 1;
      read_response[read_current.id] = 2'b11;
      read_data[read_current.id] = 0;
    end
    while (write_requests.size() != 0) begin
      lite_request_t request = write_requests.pop_front();
      write_abandoned[request.id] = 1;
      write_response[request.id] = 2'b11;
    end
    while (read_requests.size() != 0) begin
      lite_request_t request = read_requests.pop_front();
      read_abandoned[request.id] = 1;
      read_response[request.id] = 2'b11;
      read_data[request.id] = 0;
    end
    write_state = 0;
    read_state = 0;
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_rready = 0;
    b_held = 0;
    r_held = 0;
  endfunction

  function automatic void lite_master();
    bit aw_fire = csr_awvalid && awready_seen;
    bit w_fire = csr_wvalid && wready_seen;
    bit b_fire = csr_bready && bvalid_seen;
    bit ar_fire = csr_arvalid && arready_seen;
    bit r_fire = csr_rready && rvalid_seen;

    if (lite_rst_n && lite_release_age > 0 && checks_enabled) begin
      if (awready_seen != wready_seen) begin
        fail("csr_awready and csr_wready were not asserted together");
      end
      if (bvalid_seen && write_state != 2) begin
        fail("csr_bvalid with no write waiting for its response");
      end
      if (rvalid_seen && read_state != 2) begin
        fail("csr_rvalid with no read waiting for its data");
      end
      if (b_held && (csr_bvalid !== 1'b1 || csr_bresp !== bresp_seen)) begin
        fail("csr_bvalid or csr_bresp changed before the response was taken");
      end
      if (r_held && (csr_rvalid !== 1'b1 || csr_rdata !== rdata_seen || csr_rresp !== rresp_seen)) begin
        fail("csr_rvalid, csr_rdata or csr_rresp changed before the data was taken");
      end
    end

    // write channel
    if (!lite_rst_n) begin
      csr_awvalid = 0;
      csr_wvalid = 0;
      csr_bready = 0;
    end else begin
      case (write_state)
        0: begin
          if (write_requests.size() != 0) begin
            write_current = write_requests.pop_front();
            address_done = 0;
            data_done = 0;
            address_wait = write_current.address_delay;
            data_wait = write_current.data_delay;
            write_age = 0;
            write_state = 1;
          end
        end
        1: begin
          if (aw_fire) begin
            address_done = 1;
          end
          if (w_fire) begin
            data_done = 1;
          end
          if (aw_fire != w_fire) begin
            fail("the address and data of a write were taken in different cycles");
          end
          if (address_done && data_done) begin
            write_state = 2;
            response_wait = write_current.ready_delay;
          end
        end
        2: begin
          if (b_fire) begin
            write_response[write_current.id] = bresp_seen;
            if (bresp_seen == OKAY && write_current.address == ADDRESS_WINDOW) begin
              window_shadow = merge_strobe(window_shadow, write_current.data, write_current.strobe) & 32'hFFF;
              model.window_register = int'(window_shadow[11:0]) + 1;
            end
            if (bresp_seen == OKAY && write_current.address == ADDRESS_SCRATCH) begin
              scratch_shadow = merge_strobe(scratch_shadow, write_current.data, write_current.strobe);
            end
            write_state = 0;
          end
        end
        default: ;
      endcase
      if (write_state != 0) begin
        write_age++;
        if (write_age > 400) begin
          fail($sformatf("write to 0x%02h had no response in 400 lite cycles", write_current.address));
          write_response[write_current.id] = 2'b11;
          write_state = 0;
        end
      end
      csr_awvalid = 0;
      csr_wvalid = 0;
      csr_bready = 0;
      if (write_state == 1) begin
        csr_awaddr = write_current.address;
        csr_wdata = write_current.data;
        csr_wstrb = write_current.strobe;
        if (!address_done) begin
          if (address_wait > 0) begin
            address_wait--;
          end else begin
            csr_awvalid = 1;
          end
        end
        if (!data_done) begin
          if (data_wait > 0) begin
            data_wait--;
          end else begin
            csr_wvalid = 1;
          end
        end
      end
      if (write_state == 2) begin
        if (response_wait > 0) begin
          response_wait--;
        end else begin
          csr_bready = 1;
        end
      end
    end

    // read channel
    if (!lite_rst_n) begin
      csr_arvalid = 0;
      csr_rready = 0;
    end else begin
      case (read_state)
        0: begin
          if (read_requests.size() != 0) begin
            read_current = read_requests.pop_front();
            read_address_wait = read_current.address_delay;
            read_age = 0;
            read_state = 1;
          end
        end
        1: begin
          if (ar_fire) begin
            read_state = 2;
            read_response_wait = read_current.ready_delay;
          end
        end
        2: begin
          if (r_fire) begin
            read_data[read_current.id] = rdata_seen;
            read_response[read_current.id] = rresp_seen;
            read_state = 0;
          end
        end
        default: ;
      endcase
      if (read_state != 0) begin
        read_age++;
        if (read_age > 400) begin
          fail($sformatf("read of 0x%02h had no response in 400 lite cycles", read_current.address));
          read_response[read_current.id] = 2'b11;
          read_data[read_current.id] = 0;
          read_state = 0;
        end
      end
      csr_arvalid = 0;
      csr_rready = 0;
      if (read_state == 1) begin
        csr_araddr = read_current.address;
        if (read_address_wait > 0) begin
          read_address_wait--;
        end else begin
          csr_arvalid = 1;
        end
      end
      if (read_state == 2) begin
        if (read_response_wait > 0) begin
          read_response_wait--;
        end else begin
          csr_rready = 1;
        end
      end
    end

    // samples for the next lite_clk rise
    b_held = csr_bvalid === 1'b1 && !csr_bready;
    r_held = csr_rvalid === 1'b1 && !csr_rready;
    awready_seen = csr_awready === 1'b1;
    wready_seen = csr_wready === 1'b1;
    bvalid_seen = csr_bvalid === 1'b1;
    bresp_seen = csr_bresp;
    arready_seen = csr_arready === 1'b1;
    rvalid_seen = csr_rvalid === 1'b1;
    rdata_seen = csr_rdata;
    rresp_seen = csr_rresp;
  endfunction

  // sequence helpers, which run on the rising edge

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int start_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                     int address_delay = 0, int data_delay = 0, int ready_delay = 0);
    lite_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.ready_delay = ready_delay;
    request.write = 1;
    request.id = write_issued++;
    write_requests.push_back(request);
    return request.id;
  endfunction

  function automatic int start_read(bit [7:0] address, int address_delay = 0, int ready_delay = 0);
    lite_request_t request;
    request.address = address;
    request.data = 0;
    request.strobe = 0;
    request.address_delay = address_delay;
    request.data_delay = 0;
    request.ready_delay = ready_delay;
    request.write = 0;
    request.id = read_issued++;
    read_requests.push_back(request);
    return request.id;
  endfunction

  task automatic wait_write(int id, output bit [1:0] response);
    while (!write_response.exists(id)) begin
      @(posedge core_clk);
    end
    response = write_response[id];
  endtask

  task automatic wait_read(int id, output bit [31:0] data, output bit [1:0] response);
    while (!read_response.exists(id)) begin
      @(posedge core_clk);
    end
    data = read_data[id];
    response = read_response[id];
  endtask

  task automatic csr_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           bit [1:0] expected_response = OKAY);
    bit [1:0] response;
    wait_write(start_write(address, data, strobe), response);
    if (response !== expected_response) begin
      fail($sformatf("write 0x%08h to 0x%02h: response %b, expected %b", data, address, response, expected_response));
    end
  endtask

  task automatic csr_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response);
    wait_read(start_read(address), data, response);
  endtask

  task automatic csr_expect(bit [7:0] address, bit [31:0] expected_data, bit [1:0] expected_response = OKAY);
    bit [31:0] data;
    bit [1:0] response;
    csr_read(address, data, response);
    if (response !== expected_response || data !== expected_data) begin
      fail($sformatf("read of 0x%02h: 0x%08h response %b, expected 0x%08h response %b",
                     address, data, response, expected_data, expected_response));
    end
  endtask

  // frames

  function automatic void queue_events(bit [31:0] events[$]);
    if (events.size() == 0) begin
      ev_queue.push_back(make_beat(0, 0, 8'h00, 1));
      return;
    end
    for (int index = 0; index < events.size(); index += 2) begin
      bit last = index + 2 >= events.size();
      if (index + 1 < events.size()) begin
        ev_queue.push_back(make_beat(events[index], events[index + 1], 8'hFF, last));
      end else begin
        ev_queue.push_back(make_beat(events[index], 0, 8'h0F, last));
      end
    end
  endfunction

  // pixels from a dense range, so that frames share many pixels
  function automatic void queue_random_frame(int size, int spread = 3);
    bit [31:0] events[$];
    int pixel = $urandom_range(spread);
    for (int index = 0; index < size; index++) begin
      events.push_back(make_event(pixel, $urandom_range(31), $urandom_range(63)));
      pixel += 1 + $urandom_range(spread);
    end
    queue_events(events);
  endfunction

  // even slots use pixels that every frame has, odd slots pixels of this
  // frame alone, so half the events match in every lag
  function automatic void queue_workload_frame(int number);
    bit [31:0] events[$];
    for (int slot = 0; slot < 240; slot++) begin
      int pixel = slot << 8;
      if (slot % 2 == 1) begin
        pixel += 1 + number % 128;
      end
      events.push_back(make_event(pixel, $urandom_range(1, 31), $urandom_range(63)));
    end
    queue_events(events);
  endfunction

  function automatic void queue_allmatch_frame();
    bit [31:0] events[$];
    for (int slot = 0; slot < 240; slot++) begin
      events.push_back(make_event(slot * 5 + 1, $urandom_range(1, 31), slot % 2 == 0 ? 0 : 2));
    end
    queue_events(events);
  endfunction

  // Frame n takes its events in pairs, pair p at pixels 128 * p + 2 * (n % 64)
  // and one above. Any two of 64 consecutive frames then alternate pair by pair
  // without a match, so the merge retires exactly two events a cycle, its
  // slowest rate. Single events alternating would retire three.
  function automatic void queue_interleaved_frame(int number);
    bit [31:0] events[$];
    for (int slot = 0; slot < 240; slot++) begin
      int pixel = (slot / 2) * 128 + (number % 64) * 2 + slot % 2;
      events.push_back(make_event(pixel, $urandom_range(1, 31), $urandom_range(63)));
    end
    queue_events(events);
  endfunction

  // start-up and end of a run

  task automatic start_engine(int window_length = 1024);
    core_reset_request = 1;
    lite_reset_request = 1;
    cycles(CORE_RESET_CYCLES + 4);
    lite_reset_request = 0;
    cycles(4);
    checks_enabled = 1;
    if (window_length != 1024) begin
      csr_write(ADDRESS_WINDOW, window_length - 1);
    end
    core_reset_request = 0;
    wait_ready();
  endtask

  task automatic wait_ready();
    bit [31:0] data;
    bit [1:0] response;
    for (int poll = 0; poll < 100; poll++) begin
      csr_read(ADDRESS_STATUS, data, response);
      if (data[0]) begin
        return;
      end
      cycles(8);
    end
    fail("STATUS.READY did not rise after the core reset");
  endtask

  task automatic wait_idle(int limit = 200000);
    longint start = cycle;
    while (ev_queue.size() != 0 || ev_tvalid || model.expected.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("outputs stopped with %0d beats to send and %0d result beats expected (next: %s)",
                       ev_queue.size(), model.expected.size(),
                       model.expected.size() != 0 ? describe_beat(model.expected_tag[0]) : "none"));
        finish_bench();
      end
    end
    cycles(64);
  endtask

  task automatic check_counters();
    bit [31:0] status;
    bit [1:0] response;
    csr_expect(ADDRESS_FRAMES, model.frame_count);
    csr_expect(ADDRESS_DROPS, model.drops[31:0]);
    csr_expect(ADDRESS_EVICTIONS, model.evictions[31:0]);
    csr_expect(ADDRESS_WINDOWS, model.windows[31:0]);
    csr_read(ADDRESS_STATUS, status, response);
    if (response !== OKAY || status[2:0] !== 3'b001) begin
      fail($sformatf("STATUS 0x%08h response %b when idle, expected READY alone", status, response));
    end
  endtask

  task automatic end_run();
    wait_idle();
    check_counters();
    if (compare_case && case_expected.size() != 0) begin
      fail($sformatf("%0d beats of the case file were never sent", case_expected.size()));
    end
    finish_bench();
  endtask

  // runs

  function automatic void report_frame_cycles(string figure);
    $display("FIGURE %s %0d", figure, frame_cycles_max);
    if (frame_cycles_count < 8) begin
      fail($sformatf("only %0d steady frames were measured for %s", frame_cycles_count, figure));
    end
    frame_cycles_max = 0;
    frame_cycles_count = 0;
  endfunction

  // The all-match run covers both ends of the merge rate: every event matching,
  // then no event matching in interleaved frames. Each segment ends a window on
  // its last frame, so that a band record checks jobs that read every directory
  // entry, each with an even base.
  task automatic run_throughput(bit all_match);
    int frames = steady_from + 10;
    int window_length = 1024;
    void'($value$plusargs("window=%d", window_length));
    max_cycles = all_match ? 300000 : 200000;
    start_engine(all_match ? frames : window_length);
    measure_frames = 1;
    res_ready_percent = 100;
    for (int number = 0; number < frames; number++) begin
      if (all_match) begin
        queue_allmatch_frame();
      end else begin
        queue_workload_frame(number);
      end
    end
    wait_idle();

    // interleaved segment, measured once every lag holds one of its frames
    if (all_match) begin
      report_frame_cycles("allmatch_frame_cycles");
      steady_from = frames + 33;
      for (int number = frames; number < 2 * frames; number++) begin
        queue_interleaved_frame(number);
      end
      wait_idle();
    end

    report_frame_cycles("frame_cycles");
    if (all_match) begin
      run_ascending_frames();
    end
    check_counters();
    finish_bench();
  endtask

  task automatic run_window();
    start_engine(3);
    for (int number = 0; number < 4; number++) begin
      queue_random_frame($urandom_range(60));
    end
    wait_idle();
    csr_write(ADDRESS_WINDOW, 1);
    for (int number = 0; number < 6; number++) begin
      queue_random_frame(number == 3 ? 0 : $urandom_range(1, 60));
    end
    wait_idle();
    csr_expect(ADDRESS_WINDOWS, model.windows[31:0]);
    csr_write(ADDRESS_WINDOW, 0);
    for (int number = 0; number < 3; number++) begin
      queue_random_frame($urandom_range(1, 40));
    end
    wait_idle();
    run_carry_window();
    csr_write(ADDRESS_WINDOW, 32'h0000_1004, 4'h3);
    queue_random_frame(20);
    wait_idle();
    csr_expect(ADDRESS_WINDOW, 32'h0000_0004);
    for (int number = 0; number < 5; number++) begin
      queue_random_frame($urandom_range(1, 40));
    end
    end_run();
  endtask

  // One window of frames at the same pixels, every count 31, even slots in region 0 and odd slots
  // in region 1, with the last pairs swapped so that each region is also added from the merge's
  // second match. Each full pass sums 560 x 961 = 538,160 into both regions, past 2^19, and the
  // eight lag 1 folds take both band accumulators past 2^22 before the band record is checked.
  localparam int CARRY_EVENTS = 1120;
  localparam int CARRY_SWAPPED = 16;
  localparam int CARRY_FRAMES = 9;
  localparam longint unsigned CARRY_LEAST = 64'h40_0000;

  // the expected beat of the last band record queued
  function automatic bit [63:0] queued_band_beat(int beat);
    bit [63:0] data = '0;
    foreach (model.expected_tag[index]) begin
      if (model.expected_tag[index].kind == TAG_BAND && int'(model.expected_tag[index].beat) == beat) begin
        data = model.expected[index][63:0];
      end
    end
    return data;
  endfunction

  task automatic run_carry_window();
    bit [31:0] events[$];
    bit [31:0] none[$];
    bit [63:0] lag1_pair0;
    longint unsigned windows_before = model.windows;
    int remaining = model.window_length == 0 ? 0 : model.window_length - model.window_frames;

    csr_write(ADDRESS_WINDOW, CARRY_FRAMES - 1);
    for (int number = 0; number < remaining; number++) begin
      queue_events(none);
    end
    for (int slot = 0; slot < CARRY_EVENTS; slot++) begin
      bit swapped = slot >= CARRY_EVENTS - CARRY_SWAPPED;
      events.push_back(make_event(slot, 31, (slot % 2 == 1) != swapped));
    end
    for (int number = 0; number < CARRY_FRAMES; number++) begin
      queue_events(events);
    end

    // the model has the band record once the last frame is taken
    while (model.windows < windows_before + 1 + (remaining != 0)) begin
      @(posedge core_clk);
    end
    lag1_pair0 = queued_band_beat(9);
    if (lag1_pair0[31:0] < CARRY_LEAST || lag1_pair0[63:32] < CARRY_LEAST) begin
      fail($sformatf("carry window: lag 1 accumulators of regions 0 and 1 are 0x%016h, not both past 2^22",
                     lag1_pair0));
    end
    wait_idle();
  endtask

  // Frames above every earlier frame's pixels (the interleaved ones lie below 2^14), so each pass
  // takes the whole lag list and then the whole current list, two events a cycle. Every lag holds
  // a 240-event frame, so the last two frames are held to the frame budget.
  task automatic run_ascending_frames();
    steady_from = model.frame_count + 1;
    for (int number = 0; number < 3; number++) begin
      bit [31:0] events[$];
      for (int slot = 0; slot < 240; slot++) begin
        events.push_back(make_event((1 << 14) + 256 * number + slot, $urandom_range(1, 31), $urandom_range(63)));
      end
      queue_events(events);
    end
    wait_idle();
    $display("ascending frames: at most %0d cycles", frame_cycles_max);
    if (frame_cycles_count < 2) begin
      fail($sformatf("only %0d ascending frames were measured", frame_cycles_count));
    end
  endtask

  // STATUS must show BUSY and DUMP at some point while the frames are worked
  task automatic poll_status();
    bit [31:0] status;
    bit [1:0] response;
    bit [31:0] seen = 0;
    while (ev_queue.size() != 0 || model.expected.size() != 0) begin
      csr_read(ADDRESS_STATUS, status, response);
      seen |= status;
      if (status[0] !== 1'b1 || response !== OKAY) begin
        fail($sformatf("STATUS 0x%08h response %b while frames are worked", status, response));
      end
      cycles($urandom_range(5, 40));
    end
    if (seen[2:1] !== 2'b11) begin
      fail($sformatf("STATUS never showed BUSY and DUMP while frames were worked (bits seen 0x%08h)", seen));
    end
    wait_idle();
  endtask

  // a frame size whose word count, ceil(size / 2), is even
  function automatic int even_word_size(int most_words);
    int words = 2 * $urandom_range(1, most_words / 2);
    return 2 * words - $urandom_range(1);
  endfunction

  // Frame 0 takes an odd number of words and every later frame an even number,
  // so frames 1 to 35 start on odd words and every directory entry holds an odd
  // base while later jobs read it as a lag. The last window holds frames 12 to 35.
  task automatic run_dump_arrival();
    start_engine(4);
    for (int number = 0; number < 8; number++) begin
      queue_random_frame(number == 0 ? 241 : 240);
    end
    for (int number = 0; number < 4; number++) begin
      queue_random_frame(even_word_size(4));
    end
    poll_status();
    csr_write(ADDRESS_WINDOW, 23);
    for (int number = 0; number < 24; number++) begin
      queue_random_frame(even_word_size(6));
    end
    end_run();
  endtask

  // The second frame after each window end is large, so its eviction waits for
  // the job that waits behind the band dump.
  task automatic run_evict();
    int window_length = 6;
    max_cycles = 300000;
    start_engine(window_length);
    for (int number = 0; number < 10; number++) begin
      int size = 1800 + $urandom_range(200);
      if (number % 5 == 1) begin
        size = 0;
      end else if (number % 5 == 3) begin
        size = $urandom_range(1, 20);
      end
      queue_random_frame(size, 1);
    end
    run_full_ring();
    if (model.evictions == 0) begin
      fail("the run evicted no frame");
    end
    end_run();
  endtask

  // Once every queued beat is taken, one more frame fills the free ring words
  // with whole words and ends on a lone event, so that its last half word
  // waits in a full ring until the oldest frame is evicted.
  task automatic run_full_ring();
    int free_words;
    longint unsigned evictions_before;
    while (ev_queue.size() != 0) begin
      @(posedge core_clk);
    end
    free_words = RING_WORDS - model.retained_words(model.frame_count);
    if (2 * free_words + 1 > MAX_EVENTS) begin
      fail($sformatf("%0d free ring words are more than one frame can fill", free_words));
      return;
    end
    evictions_before = model.evictions;
    queue_random_frame(2 * free_words + 1, 1);
    wait_idle(20000);
    if (model.evictions == evictions_before) begin
      fail("the frame that filled the ring evicted no frame");
    end
  endtask

  // Frame 35 ends a window of 36 frames and frame 37 arrives during its band
  // readout, so all 34 directory entries are in use (frames 4 to 37) when the
  // job of frame 36 reads frame 4 as lag 32. Frame 36 repeats the pixels of
  // frame 4 and frame 37 is empty, so lag 32 of the next band holds products
  // only if frame 4 was read.
  task automatic run_full_directory();
    bit [31:0] held[$];
    bit [31:0] repeated[$];
    bit [31:0] no_events[$];
    csr_write(ADDRESS_WINDOW, 35);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready();

    // once frame 0's record is out the first window has started, so the
    // write makes the second window two frames long
    queue_events(no_events);
    wait_output_beat(0, 0);
    csr_write(ADDRESS_WINDOW, 1);

    for (int index = 0; index < 16; index++) begin
      held.push_back(make_event(3 * index + 1, $urandom_range(1, 31), $urandom_range(63)));
      repeated.push_back(make_event(3 * index + 1, $urandom_range(1, 31), $urandom_range(63)));
    end
    for (int number = 1; number < 38; number++) begin
      case (number)
        4: queue_events(held);
        36: queue_events(repeated);
        default: queue_events(no_events);
      endcase
    end

    // last beat of the band record of frame 35
    wait_output_beat(8 + REGIONS / 2 * LAGS, 1);
    if (model.frame_count != 38) begin
      fail($sformatf("%0d frames were taken by the end of the band readout, expected 38", model.frame_count));
    end
    wait_idle(20000);
  endtask

  // Long run, outside the sign-off bench for its length (about 12.5 million
  // cycles, since the ingest takes an event every two cycles). Frames 0 to 1,119
  // hold 4,096 events each, 4,000 of them in region 0 with count 31, so lag 1
  // adds 3,844,000 a frame to one accumulator, which saturates at its 1,118th
  // pair. Two-event frames then fill the window to 4,096 frames with every lag
  // present, and a window of two frames follows, whose band must be clear.
  task automatic run_saturate();
    int large_frames = 1120;
    int window_frames = 4096;
    max_cycles = 16000000;
    start_engine(window_frames);
    for (int number = 0; number < window_frames; number++) begin
      bit [31:0] events[$];
      if (number < large_frames) begin
        for (int index = 0; index < MAX_EVENTS; index++) begin
          events.push_back(make_event(index, 31, index < 4000 ? 0 : 1 + index % 63));
        end
      end else begin
        events.push_back(make_event(7, $urandom_range(1, 31), $urandom_range(63)));
        events.push_back(make_event(9, $urandom_range(1, 31), $urandom_range(63)));
      end
      while (ev_queue.size() > 2048) begin
        cycles(16);
      end
      queue_events(events);
      if (number % 64 == 0) begin
        $display("saturate: frame %0d queued in cycle %0d, %0d result beats checked", number, cycle, results_seen);
      end
      if (number == 1500 && !model.saturated) begin
        fail("the model did not saturate in the large frames");
      end
      if (number == 2000) begin
        csr_write(ADDRESS_WINDOW, 1);
      end
    end
    wait_idle(8000000);
    if (model.windows != 1) begin
      fail($sformatf("%0d windows ended, expected 1", model.windows));
    end
    queue_random_frame(20);
    queue_random_frame(20);
    wait_idle();
    if (model.windows != 2) begin
      fail($sformatf("%0d windows ended, expected 2", model.windows));
    end
    end_run();
  endtask

  task automatic run_drops();
    bit [31:0] events[$];
    int pixel;
    max_cycles = 300000;
    start_engine(5);

    // out of order, repeated and partial events, null beats
    for (int number = 0; number < 4; number++) begin
      pixel = 10;
      for (int index = 0; index < 60; index++) begin
        bit [31:0] first = make_event(pixel, $urandom_range(31), $urandom_range(63));
        bit [31:0] second;
        int choice = $urandom_range(9);
        pixel += 1 + $urandom_range(2);
        second = make_event(choice == 0 ? pixel - 3 : (choice == 1 ? pixel - 1 : pixel + 1), $urandom_range(31),
                            $urandom_range(63));
        pixel += 2;
        case ($urandom_range(7))
          0: ev_queue.push_back(make_beat(first, second, 8'h3F, 0));
          1: ev_queue.push_back(make_beat(first, second, 8'hF1, 0));
          2: ev_queue.push_back(make_beat(first, second, 8'hF0, 0));
          3: ev_queue.push_back(make_beat(first, second, 8'h00, 0));
          default: ev_queue.push_back(make_beat(first, second, 8'hFF, 0));
        endcase
      end
      ev_queue.push_back(make_beat(make_event(pixel + 1, 3, 7), 0, number == 2 ? 8'h00 : 8'h0F, 1));
    end

    // empty frames and a frame ended by a null beat
    ev_queue.push_back(make_beat(0, 0, 8'h00, 1));
    ev_queue.push_back(make_beat(0, 0, 8'h00, 0));
    ev_queue.push_back(make_beat(0, 0, 8'h00, 1));
    ev_queue.push_back(make_beat(make_event(5, 31, 1), make_event(6, 0, 1), 8'hFF, 0));
    ev_queue.push_back(make_beat(0, 0, 8'h00, 1));

    // empty frames 7 to 15, then frame 16 with more than 4,096 events in
    // order and some out of order
    for (int number = 7; number < 16; number++) begin
      ev_queue.push_back(make_beat(0, 0, 8'h00, 1));
    end
    events.delete();
    for (int index = 0; index < 4100; index++) begin
      events.push_back(make_event(2 * index + 1, $urandom_range(31), $urandom_range(63)));
    end
    events.push_back(make_event(3, 1, 1));
    events.push_back(make_event(9000, 1, 1));
    queue_events(events);
    for (int number = 0; number < 4; number++) begin
      queue_random_frame($urandom_range(5, 40));
    end
    wait_idle();
    if (model.drops < 50) begin
      fail($sformatf("the run dropped only %0d events", model.drops));
    end
    end_run();
  endtask

  task automatic run_backpressure();
    start_engine(5);
    ev_gap_percent = 30;
    res_ready_percent = 50;
    for (int number = 0; number < 14; number++) begin
      queue_random_frame($urandom_range(240));
    end
    wait_idle();
    ev_gap_percent = 80;
    res_ready_percent = 10;
    for (int number = 0; number < 4; number++) begin
      queue_random_frame($urandom_range(100));
    end
    wait_idle();
    run_dump_stall();
    end_run();
  endtask

  // Frame N ends a window with frame N+1 already complete, and the DMA stops
  // for 1,000 cycles after the band record's first beats. A job for frame N+1
  // started before the readout would fold into band words of lags 1 to 4 that
  // have not been read and cleared.
  task automatic run_dump_stall();
    int remaining;
    int last_number;
    ev_gap_percent = 0;
    res_ready_percent = 100;
    remaining = model.window_length == 0 ? model.window_register : model.window_length - model.window_frames;
    last_number = model.frame_count + remaining - 1;
    for (int number = 0; number < remaining + model.window_register; number++) begin
      queue_random_frame(240);
    end

    wait_output_beat(0, 1);
    if (int'(model.expected_tag[0].number) != last_number || model.frame_count < last_number + 2) begin
      fail($sformatf("band record of frame %0d began with %0d frames complete, expected frame %0d and %0d frames",
                     model.expected_tag[0].number, model.frame_count, last_number, last_number + 2));
    end
    wait_output_beat(2, 1);
    res_ready_percent = 0;
    cycles(1000);
    res_ready_percent = 100;
  endtask

  task automatic run_csr();
    int write_id;
    int read_id;
    bit [31:0] data;
    bit [1:0] response;
    start_engine();

    // reset values
    csr_expect(ADDRESS_ID, ID_VALUE);
    csr_expect(ADDRESS_WINDOW, 32'h3FF);
    csr_expect(ADDRESS_STATUS, 32'h1);
    csr_expect(ADDRESS_FRAMES, 0);
    csr_expect(ADDRESS_DROPS, 0);
    csr_expect(ADDRESS_EVICTIONS, 0);
    csr_expect(ADDRESS_WINDOWS, 0);
    csr_expect(ADDRESS_SCRATCH, 0);

    // addresses outside the map
    csr_expect(8'h20, 0, SLVERR);
    csr_expect(8'h24, 0, SLVERR);
    csr_expect(8'h80, 0, SLVERR);
    csr_expect(8'hFC, 0, SLVERR);
    csr_write(8'h20, 32'hFFFF_FFFF, 4'hF, SLVERR);
    csr_write(8'hFC, 32'hFFFF_FFFF, 4'hF, SLVERR);

    // byte strobes
    csr_write(ADDRESS_SCRATCH, 32'hA5A5_A5A5);
    csr_expect(ADDRESS_SCRATCH, 32'hA5A5_A5A5);
    csr_write(ADDRESS_SCRATCH, 32'h1234_5678, 4'h5);
    csr_expect(ADDRESS_SCRATCH, 32'hA534_A578);
    csr_write(ADDRESS_SCRATCH, 32'hFFFF_0000, 4'h8);
    csr_expect(ADDRESS_SCRATCH, 32'hFF34_A578);
    csr_write(ADDRESS_SCRATCH, 32'h0, 4'h0);
    csr_expect(ADDRESS_SCRATCH, 32'hFF34_A578);
    csr_write(ADDRESS_WINDOW, 32'hFFFF_FFFF);
    csr_expect(ADDRESS_WINDOW, 32'h0000_0FFF);
    csr_write(ADDRESS_WINDOW, 32'h0000_0200, 4'h2);
    csr_expect(ADDRESS_WINDOW, 32'h0000_02FF);
    csr_write(ADDRESS_WINDOW, 32'h0000_0012, 4'h1);
    csr_expect(ADDRESS_WINDOW, 32'h0000_0212);
    csr_write(ADDRESS_WINDOW, 32'h3FF);

    // read-only registers ignore writes
    csr_write(ADDRESS_ID, 32'h0);
    csr_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    csr_write(ADDRESS_FRAMES, 32'h1234);
    csr_write(ADDRESS_DROPS, 32'h1234);
    csr_write(ADDRESS_EVICTIONS, 32'h1234);
    csr_write(ADDRESS_WINDOWS, 32'h1234);
    csr_expect(ADDRESS_ID, ID_VALUE);
    csr_expect(ADDRESS_STATUS, 32'h1);
    csr_expect(ADDRESS_FRAMES, 0);
    csr_expect(ADDRESS_DROPS, 0);
    csr_expect(ADDRESS_EVICTIONS, 0);
    csr_expect(ADDRESS_WINDOWS, 0);

    // address before data, data before address, slow ready
    wait_write(start_write(ADDRESS_SCRATCH, 32'h0000_1111, 4'hF, 0, 3, 0), response);
    csr_expect(ADDRESS_SCRATCH, 32'h0000_1111);
    wait_write(start_write(ADDRESS_SCRATCH, 32'h0000_2222, 4'hF, 4, 0, 5), response);
    csr_expect(ADDRESS_SCRATCH, 32'h0000_2222);
    wait_read(start_read(ADDRESS_ID, 2, 6), data, response);
    if (data !== ID_VALUE || response !== OKAY) begin
      fail($sformatf("read of ID with a slow ready gave 0x%08h response %b", data, response));
    end

    // one write and one read outstanding together
    write_id = start_write(ADDRESS_SCRATCH, 32'h0BAD_F00D);
    read_id = start_read(ADDRESS_ID);
    wait_write(write_id, response);
    if (response !== OKAY) begin
      fail("concurrent write did not return OKAY");
    end
    wait_read(read_id, data, response);
    if (data !== ID_VALUE || response !== OKAY) begin
      fail($sformatf("concurrent read of ID gave 0x%08h response %b", data, response));
    end
    write_id = start_write(8'h40, 32'h1);
    read_id = start_read(ADDRESS_SCRATCH);
    wait_write(write_id, response);
    if (response !== SLVERR) begin
      fail("concurrent write outside the map did not return SLVERR");
    end
    wait_read(read_id, data, response);
    if (data !== 32'h0BAD_F00D || response !== OKAY) begin
      fail($sformatf("concurrent read of SCRATCH gave 0x%08h response %b", data, response));
    end

    // status and counters with frames retained
    for (int number = 0; number < 3; number++) begin
      queue_random_frame(30);
    end
    wait_idle();
    csr_expect(ADDRESS_STATUS, 32'h1 | (3 << 3));
    csr_expect(ADDRESS_FRAMES, 3);
    run_scan_capture_access();
    end_run();
  endtask

  // The master is idle whenever the test mode changes, because it counts one lite_clk edge
  // between two of its steps.
  task automatic run_scan_capture_access();
    longint start;
    int functional_cycles;
    int capture_cycles;
    start = cycle;
    csr_expect(ADDRESS_ID, ID_VALUE);
    functional_cycles = int'(cycle - start);

    scan_capture_request = 1;
    while (!scan_mode) begin
      @(posedge core_clk);
    end
    start = cycle;
    csr_expect(ADDRESS_ID, ID_VALUE);
    capture_cycles = int'(cycle - start);
    if (capture_cycles >= functional_cycles) begin
      fail($sformatf("a read took %0d core cycles with scan_mode high and %0d without, so the lite domain is not on core_clk",
                     capture_cycles, functional_cycles));
    end
    csr_write(ADDRESS_SCRATCH, 32'h3C5A_A5C3);
    csr_expect(ADDRESS_SCRATCH, 32'h3C5A_A5C3);
    csr_expect(ADDRESS_FRAMES, 3);
    csr_expect(ADDRESS_STATUS, 32'h1 | (3 << 3));

    scan_capture_request = 0;
    while (scan_mode) begin
      @(posedge core_clk);
    end
    cycles(4);
    csr_expect(ADDRESS_SCRATCH, 32'h3C5A_A5C3);
  endtask

  task automatic wait_output_beat(int beat_in_record, bit band);
    while (!(res_tvalid_seen && res_tready && model.expected_tag.size() != 0
             && model.expected_tag[0].beat == beat_in_record
             && (model.expected_tag[0].kind == TAG_BAND) == band)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_request = 1;
    cycles(length);
    core_reset_request = 0;
  endtask

  task automatic run_core_reset();
    int write_id;
    int read_id;
    int status_id;
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] scratch_value;
    start_engine(4);

    for (int trial = 0; trial < 3; trial++) begin
      for (int number = 0; number < 9; number++) begin
        queue_random_frame($urandom_range(40, 240));
      end
      case (trial)
        0: wait_output_beat(20, 1);
        1: wait_output_beat($urandom_range(1, 31), 0);
        default: cycles($urandom_range(200, 900));
      endcase

      // a write and a read in flight across the reset
      scratch_value = $urandom;
      write_id = start_write(ADDRESS_SCRATCH, scratch_value, 4'hF, trial, 0, 1);
      read_id = start_read(ADDRESS_FRAMES, trial == 2 ? 1 : 0, 2);
      core_reset_request = 1;
      cycles(CORE_RESET_GRACE + 1);
      status_id = start_read(ADDRESS_STATUS);
      cycles(CORE_RESET_CYCLES - CORE_RESET_GRACE - 1);

      // the first beat is offered in the first cycle after the reset
      core_reset_request = 0;
      for (int number = 0; number < 6; number++) begin
        queue_random_frame($urandom_range(10, 240));
      end
      wait_write(write_id, response);
      if (response !== OKAY) begin
        fail($sformatf("write in flight across the core reset returned %b", response));
      end
      wait_read(read_id, data, response);
      if (response !== OKAY) begin
        fail($sformatf("read of FRAMES in flight across the core reset returned %b", response));
      end
      wait_read(status_id, data, response);
      if (response !== OKAY || data !== 0) begin
        fail($sformatf("read of STATUS during the core reset gave 0x%08h response %b", data, response));
      end
      csr_expect(ADDRESS_SCRATCH, scratch_value);
      csr_expect(ADDRESS_WINDOW, 3);
      wait_idle();
    end
    check_counters();
    run_full_directory();
    end_run();
  endtask

  task automatic run_lite_reset();
    int read_id;
    int write_id;
    bit [31:0] data;
    bit [1:0] response;
    start_engine(3);
    csr_write(ADDRESS_SCRATCH, 32'h5555_AAAA);

    for (int number = 0; number < 12; number++) begin
      queue_random_frame($urandom_range(40, 240));
    end

    // mid-window: the header of the first frame of the third window
    while (!(res_tvalid_seen && res_tready && model.expected_tag.size() != 0
             && model.expected_tag[0].kind == TAG_FRAME && model.expected_tag[0].beat == 0
             && model.expected_tag[0].number == 6)) begin
      @(posedge core_clk);
    end
    read_id = start_read(ADDRESS_SCRATCH);
    write_id = start_write(ADDRESS_SCRATCH, 32'h1111_2222);
    cycles(2);
    lite_reset_request = 1;
    cycles(LITE_RESET_CYCLES);

    // an access in the first lite cycle after the reset
    lite_reset_request = 0;
    read_id = start_read(ADDRESS_WINDOW);
    wait_read(read_id, data, response);
    if (data !== 32'h3FF || response !== OKAY) begin
      fail($sformatf("first read after the lite reset gave WINDOW 0x%08h response %b", data, response));
    end
    csr_expect(ADDRESS_SCRATCH, 0);
    csr_expect(ADDRESS_ID, ID_VALUE);
    wait_idle();
    for (int number = 0; number < 4; number++) begin
      queue_random_frame($urandom_range(40, 240));
    end
    end_run();
  endtask

  // recovery after both resets: defaults, readiness and a fresh frame 0
  task automatic check_recovery();
    wait_ready();
    csr_expect(ADDRESS_WINDOW, 32'h3FF);
    csr_expect(ADDRESS_SCRATCH, 0);
    csr_expect(ADDRESS_FRAMES, 0);
    queue_random_frame($urandom_range(1, 30));
    queue_random_frame($urandom_range(1, 30));
    wait_idle();
    csr_expect(ADDRESS_FRAMES, 2);
  endtask

  task automatic run_both_resets();
    int read_id;
    int write_id;
    bit [31:0] data;
    max_cycles = 200000;
    start_engine($urandom_range(1, 4));

    // random traffic, then both resets together at a random cycle
    ev_gap_percent = $urandom_range(30);
    res_ready_percent = $urandom_range(50, 100);
    csr_write(ADDRESS_SCRATCH, $urandom);
    for (int number = 0; number < 10; number++) begin
      queue_random_frame($urandom_range(240));
    end
    cycles($urandom_range(500, 6000));
    void'(start_read(ADDRESS_FRAMES, $urandom_range(2)));
    void'(start_write(ADDRESS_WINDOW, $urandom_range(7), 4'hF, $urandom_range(2), $urandom_range(2)));
    cycles($urandom_range(3));
    core_reset_request = 1;
    lite_reset_request = 1;
    cycles(CORE_RESET_CYCLES);
    core_reset_request = 0;
    lite_reset_request = 0;
    ev_gap_percent = 0;
    res_ready_percent = 100;
    check_recovery();

    // both resets in each core cycle of a read and of a write, in either order
    for (int offset = 0; offset < 10; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          read_id = start_read(ADDRESS_ID, 0, offset % 3);
        end else begin
          write_id = start_write(ADDRESS_SCRATCH, 32'hC0DE_0000 + offset, 4'hF, 0, offset % 2, offset % 3);
        end
        queue_random_frame(20);
        cycles(offset);
        case ((offset + kind) % 3)
          0: begin
            core_reset_request = 1;
            lite_reset_request = 1;
            cycles(CORE_RESET_CYCLES);
          end
          1: begin
            lite_reset_request = 1;
            cycles(3);
            core_reset_request = 1;
            cycles(CORE_RESET_CYCLES);
          end
          default: begin
            core_reset_request = 1;
            cycles(5);
            lite_reset_request = 1;
            cycles(LITE_RESET_CYCLES);
          end
        endcase
        if ((offset + kind) % 2 == 0) begin
          core_reset_request = 0;
          lite_reset_request = 0;
        end else begin
          lite_reset_request = 0;
          cycles(2);
          core_reset_request = 0;
        end
        check_recovery();
      end
    end
    end_run();
  endtask

  // fixed case from the Python model
  localparam int CASE_BEATS = 32768;
  bit [75:0] case_input[0:CASE_BEATS - 1];
  bit [67:0] case_output[0:CASE_BEATS - 1];
  bit [31:0] case_settings[0:7];

  task automatic run_case();
    correlation_model offline = new();
    string path;
    int input_beats;
    int output_beats;
    int window_length;
    max_cycles = 300000;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "mixed";
    end
    path = {"tests/cases/", case_name};
    for (int index = 0; index < 8; index++) begin
      case_settings[index] = 32'hFFFF_FFFF;
    end
    $readmemh({path, ".cfg.hex"}, case_settings);
    window_length = int'(case_settings[0]);
    input_beats = int'(case_settings[1]);
    output_beats = int'(case_settings[2]);
    if (window_length < 1 || window_length > 4096 || input_beats <= 0 || input_beats > CASE_BEATS
        || output_beats <= 0 || output_beats > CASE_BEATS) begin
      fail($sformatf("case %s: settings unreadable", case_name));
      finish_bench();
    end
    for (int index = 0; index < CASE_BEATS; index++) begin
      case_output[index] = {68{1'b1}};
    end
    $readmemh({path, ".in.hex"}, case_input);
    $readmemh({path, ".out.hex"}, case_output);
    if (case_output[output_beats - 1] === {68{1'b1}}) begin
      fail($sformatf("case %s: expected beats file is short", case_name));
      finish_bench();
    end

    // the two models must agree before the design is run
    offline.window_register = window_length;
    for (int index = 0; index < input_beats; index++) begin
      offline.push_beat(case_input[index][72:0]);
    end
    if (offline.expected.size() != output_beats) begin
      fail($sformatf("models disagree: %0d beats from the bench's model, %0d in the case", offline.expected.size(),
                     output_beats));
    end
    for (int index = 0; index < output_beats && index < offline.expected.size(); index++) begin
      if (offline.expected[index] !== case_output[index][64:0]) begin
        fail($sformatf("models disagree at %s: bench 0x%016h, case 0x%016h", describe_beat(offline.expected_tag[index]),
                       offline.expected[index][63:0], case_output[index][63:0]));
      end
    end
    if (offline.frame_count != case_settings[3] || offline.drops != case_settings[4]
        || offline.evictions != case_settings[5] || offline.windows != case_settings[6]) begin
      fail($sformatf("models disagree on counters: bench %0d %0d %0d %0d, case %0d %0d %0d %0d",
                     offline.frame_count, offline.drops, offline.evictions, offline.windows,
                     case_settings[3], case_settings[4], case_settings[5], case_settings[6]));
    end

    start_engine(window_length);
    for (int index = 0; index < output_beats; index++) begin
      case_expected.push_back(case_output[index][64:0]);
    end
    compare_case = 1;
    for (int index = 0; index < input_beats; index++) begin
      ev_queue.push_back(case_input[index][72:0]);
    end
    end_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": run_throughput(0);
      "allmatch": run_throughput(1);
      "window": run_window();
      "dump_arrival": run_dump_arrival();
      "evict": run_evict();
      "drops": run_drops();
      "backpressure": run_backpressure();
      "csr": run_csr();
      "core_reset": run_core_reset();
      "lite_reset": run_lite_reset();
      "both_resets": run_both_resets();
      "case": run_case();
      "saturate": run_saturate();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
