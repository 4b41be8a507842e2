`timescale 1ns/1ps

module pewter_lockstep_tb;
  import pewter_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LITE_RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;

  localparam bit [7:0] ADDRESS_WINDOW = 8'h04;
  localparam bit [7:0] ADDRESS_SCRATCH = 8'h1C;

  // inputs, shared by both engines
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic lite_rst_n = 0;
  logic lite_phase = 0;
  logic [63:0] ev_tdata = '0;
  logic [7:0] ev_tkeep = '0;
  logic ev_tlast = 0;
  logic ev_tvalid = 0;
  logic res_tready = 0;
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 0;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 0;
  logic csr_bready = 0;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 0;
  logic csr_rready = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [5:0] scan_in = '0;

  // outputs of release 2.0 (old) and release 2.1 (new)
  wire ev_tready_old, ev_tready_new;
  wire [63:0] res_tdata_old, res_tdata_new;
  wire res_tlast_old, res_tlast_new;
  wire res_tvalid_old, res_tvalid_new;
  wire csr_awready_old, csr_awready_new;
  wire csr_wready_old, csr_wready_new;
  wire [1:0] csr_bresp_old, csr_bresp_new;
  wire csr_bvalid_old, csr_bvalid_new;
  wire csr_arready_old, csr_arready_new;
  wire [31:0] csr_rdata_old, csr_rdata_new;
  wire [1:0] csr_rresp_old, csr_rresp_new;
  wire csr_rvalid_old, csr_rvalid_new;
  wire [5:0] scan_out_old, scan_out_new;

  pewter_ttc_r20 u_release_20 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lite_rst_n(lite_rst_n),
    .lite_phase(lite_phase),
    .ev_tdata(ev_tdata),
    .ev_tkeep(ev_tkeep),
    .ev_tlast(ev_tlast),
    .ev_tvalid(ev_tvalid),
    .ev_tready(ev_tready_old),
    .res_tdata(res_tdata_old),
    .res_tlast(res_tlast_old),
    .res_tvalid(res_tvalid_old),
    .res_tready(res_tready),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready_old),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready_old),
    .csr_bresp(csr_bresp_old),
    .csr_bvalid(csr_bvalid_old),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready_old),
    .csr_rdata(csr_rdata_old),
    .csr_rresp(csr_rresp_old),
    .csr_rvalid(csr_rvalid_old),
    .csr_rready(csr_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out_old)
  );

  pewter_ttc u_release_21 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lite_rst_n(lite_rst_n),
    .lite_phase(lite_phase),
    .ev_tdata(ev_tdata),
    .ev_tkeep(ev_tkeep),
    .ev_tlast(ev_tlast),
    .ev_tvalid(ev_tvalid),
    .ev_tready(ev_tready_new),
    .res_tdata(res_tdata_new),
    .res_tlast(res_tlast_new),
    .res_tvalid(res_tvalid_new),
    .res_tready(res_tready),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready_new),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready_new),
    .csr_bresp(csr_bresp_new),
    .csr_bvalid(csr_bvalid_new),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready_new),
    .csr_rdata(csr_rdata_new),
    .csr_rresp(csr_rresp_new),
    .csr_rvalid(csr_rvalid_new),
    .csr_rready(csr_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out_new)
  );

  // run settings
  int seed = 1;
  longint run_cycles = 150000;
  real period_ns = 0.833;

  longint cycle = 0;
  bit comparing = 0;
  bit mismatch = 0;

  // clock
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

  // The AXI4-Lite master runs on its own divide-by-two of core_clk, and lite_phase is its inverse,
  // so that lite_clk rises with the master's clock.
  logic master_clk = 1;

  always @(posedge core_clk) begin
    master_clk <= !master_clk;
    cycle <= cycle + 1;
  end

  // comparison of every output port
  function automatic void compare(string port, logic [63:0] old_value, logic [63:0] new_value);
    if (old_value !== new_value && !mismatch) begin
      mismatch = 1;
      $display("LOCKSTEP MISMATCH cycle %0d port %s: release 2.0 0x%0h, release 2.1 0x%0h", cycle, port, old_value,
               new_value);
    end
  endfunction

  function automatic void compare_outputs();
    compare("ev_tready", ev_tready_old, ev_tready_new);
    compare("res_tdata", res_tdata_old, res_tdata_new);
    compare("res_tlast", res_tlast_old, res_tlast_new);
    compare("res_tvalid", res_tvalid_old, res_tvalid_new);
    compare("csr_awready", csr_awready_old, csr_awready_new);
    compare("csr_wready", csr_wready_old, csr_wready_new);
    compare("csr_bresp", csr_bresp_old, csr_bresp_new);
    compare("csr_bvalid", csr_bvalid_old, csr_bvalid_new);
    compare("csr_arready", csr_arready_old, csr_arready_new);
    compare("csr_rdata", csr_rdata_old, csr_rdata_new);
    compare("csr_rresp", csr_rresp_old, csr_rresp_new);
    compare("csr_rvalid", csr_rvalid_old, csr_rvalid_new);
    compare("scan_out", scan_out_old, scan_out_new);
  endfunction

  // requests from the stimulus processes
  bit core_reset_request = 1;
  bit lite_reset_request = 1;
  beat_t ev_queue[$];
  int ev_gap_percent = 0;
  int res_ready_percent = 100;

  // state seen at the ports, which the resets aim at
  bit input_in_frame = 0;
  bit output_in_record = 0;
  bit [7:0] output_record_kind = 0;
  int core_release_age = 1 << 30;

  // figures for the closing line
  int beats_taken = 0;
  int frame_records = 0;
  int band_records = 0;
  int writes_done = 0;
  int reads_done = 0;
  int resets_of_kind[3];
  int resets_at[6];

  // lite master
  typedef struct {
    bit [7:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    int ready_delay;
  } lite_request_t;

  lite_request_t write_requests[$];
  lite_request_t read_requests[$];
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

  bit ev_tready_seen = 0;
  bit res_tvalid_seen = 0;
  bit res_tlast_seen = 0;
  bit [63:0] res_tdata_seen = '0;
  bit awready_seen = 0;
  bit wready_seen = 0;
  bit bvalid_seen = 0;
  bit arready_seen = 0;
  bit rvalid_seen = 0;

  function automatic void abandon_lite();
    write_requests.delete();
    read_requests.delete();
    write_state = 0;
    read_state = 0;
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_rready = 0;
  endfunction

  function automatic void lite_master();
    bit aw_fire = csr_awvalid && awready_seen;
    bit w_fire = csr_wvalid && wready_seen;
    bit b_fire = csr_bready && bvalid_seen;
    bit ar_fire = csr_arvalid && arready_seen;
    bit r_fire = csr_rready && rvalid_seen;

    // write channel
    case (write_state)
      0: begin
        if (lite_rst_n && write_requests.size() != 0) begin
          write_current = write_requests.pop_front();
          address_done = 0;
          data_done = 0;
          address_wait = write_current.address_delay;
          data_wait = write_current.data_delay;
          write_state = 1;
        end
      end
      1: begin
        address_done |= aw_fire;
        data_done |= w_fire;
        if (address_done && data_done) begin
          response_wait = write_current.ready_delay;
          write_state = 2;
        end
      end
      default: begin
        if (b_fire) begin
          writes_done++;
          write_state = 0;
        end
      end
    endcase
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

    // read channel
    case (read_state)
      0: begin
        if (lite_rst_n && read_requests.size() != 0) begin
          read_current = read_requests.pop_front();
          read_address_wait = read_current.address_delay;
          read_state = 1;
        end
      end
      1: begin
        if (ar_fire) begin
          read_response_wait = read_current.ready_delay;
          read_state = 2;
        end
      end
      default: begin
        if (r_fire) begin
          reads_done++;
          read_state = 0;
        end
      end
    endcase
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

    awready_seen = csr_awready_new === 1'b1;
    wready_seen = csr_wready_new === 1'b1;
    bvalid_seen = csr_bvalid_new === 1'b1;
    arready_seen = csr_arready_new === 1'b1;
    rvalid_seen = csr_rvalid_new === 1'b1;
  endfunction

  // result records, followed beat by beat so that resets can aim at a readout
  function automatic void follow_result(bit [63:0] data, bit last);
    if (!output_in_record) begin
      output_record_kind = data[7:0];
      output_in_record = 1;
    end
    if (last) begin
      if (output_record_kind == 8'h01) begin
        frame_records++;
      end else begin
        band_records++;
      end
      output_in_record = 0;
    end
  endfunction

  // Every pin is driven at the falling edge, from values sampled there, so the bench never races
  // the rising edges of core_clk or lite_clk. The outputs are compared there first, in every cycle
  // from the end of the power-up resets. Handshakes use release 2.1's outputs, which equal release
  // 2.0's while the run goes on.
  always @(negedge core_clk) begin
    bit lite_edge;
    bit ev_fire;
    bit res_fire;
    beat_t beat;

    if (comparing) begin
      compare_outputs();
      if (mismatch) begin
        $display("LOCKSTEP FAIL seed %0d", seed);
        $error("release 2.1 left release 2.0 in cycle %0d", cycle);
        $finish;
      end
    end

    lite_edge = master_clk;
    ev_fire = ev_tvalid && ev_tready_seen;
    res_fire = res_tvalid_seen && res_tready;
    if (ev_fire) begin
      beat = ev_queue.pop_front();
      input_in_frame = !beat[72];
      beats_taken++;
    end
    if (res_fire && core_rst_n) begin
      follow_result(res_tdata_seen, res_tlast_seen);
    end

    // reset pins
    if (core_rst_n) begin
      core_release_age++;
    end
    if (core_reset_request && core_rst_n) begin
      core_rst_n = 0;
      ev_queue.delete();
      input_in_frame = 0;
      output_in_record = 0;
    end else if (!core_reset_request && !core_rst_n) begin
      core_rst_n = 1;
      core_release_age = 0;
    end
    if (lite_reset_request && lite_rst_n) begin
      lite_rst_n = 0;
      abandon_lite();
    end else if (!lite_reset_request && !lite_rst_n) begin
      lite_rst_n = 1;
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

    res_tready = $urandom_range(99) < res_ready_percent;

    if (lite_edge) begin
      if (!lite_rst_n) begin
        abandon_lite();
      end else begin
        lite_master();
      end
    end
    lite_phase = !master_clk;

    ev_tready_seen = ev_tready_new === 1'b1;
    res_tvalid_seen = res_tvalid_new === 1'b1;
    res_tlast_seen = res_tlast_new;
    res_tdata_seen = res_tdata_new;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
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

  function automatic void queue_random_frame(int size, int spread);
    bit [31:0] events[$];
    int pixel = $urandom_range(spread);
    for (int index = 0; index < size; index++) begin
      events.push_back(make_event(pixel, $urandom_range(31), $urandom_range(63)));
      pixel += 1 + $urandom_range(spread);
    end
    queue_events(events);
  endfunction

  // the top-level testbench's sustained workload: even slots at pixels that every frame has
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

  function automatic void queue_interleaved_frame(int number);
    bit [31:0] events[$];
    for (int slot = 0; slot < 240; slot++) begin
      events.push_back(make_event((slot / 2) * 128 + (number % 64) * 2 + slot % 2, $urandom_range(1, 31),
                                  $urandom_range(63)));
    end
    queue_events(events);
  endfunction

  // out of order and repeated events, partial and empty halves, null beats
  function automatic void queue_faulty_frame();
    int pixel = 10;
    int beats = $urandom_range(1, 60);
    for (int index = 0; index < beats; index++) begin
      bit [31:0] first = make_event(pixel, $urandom_range(31), $urandom_range(63));
      bit [31:0] second;
      bit [7:0] keep;
      int choice = $urandom_range(9);
      pixel += 1 + $urandom_range(2);
      second = make_event(choice == 0 ? pixel - 3 : (choice == 1 ? pixel - 1 : pixel + 1), $urandom_range(31),
                          $urandom_range(63));
      pixel += 2;
      case ($urandom_range(7))
        0: keep = 8'h3F;
        1: keep = 8'hF1;
        2: keep = 8'hF0;
        3: keep = 8'h00;
        default: keep = 8'hFF;
      endcase
      ev_queue.push_back(make_beat(first, second, keep, index == beats - 1));
    end
  endfunction

  // fixed cases of the top-level testbench
  localparam int CASE_BEATS = 32768;
  bit [75:0] case_input[0:CASE_BEATS - 1];
  bit [31:0] case_settings[0:7];

  function automatic void queue_case(string name);
    int beats;
    for (int index = 0; index < 8; index++) begin
      case_settings[index] = 0;
    end
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_settings);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_input);
    beats = int'(case_settings[1]);
    if (beats <= 0 || beats > CASE_BEATS) begin
      $display("LOCKSTEP FAIL seed %0d: case %s unreadable", seed, name);
      $error("case %s unreadable", name);
      $finish;
    end
    queue_window(int'(case_settings[0]));
    for (int index = 0; index < beats; index++) begin
      ev_queue.push_back(case_input[index][72:0]);
    end
  endfunction

  function automatic void queue_window(int length);
    lite_request_t request;
    request.address = ADDRESS_WINDOW;
    request.data = length - 1;
    request.strobe = 4'hF;
    request.address_delay = 0;
    request.data_delay = 0;
    request.ready_delay = 0;
    write_requests.push_back(request);
  endfunction

  // The mix of frames changes every few thousand cycles. Frames are queued whole, and a core reset
  // empties the queue, so every frame after a reset starts on its first beat.
  int frame_mix = 0;
  int frames_queued = 0;

  string case_names[3] = '{"mixed", "evict", "single"};

  initial begin : frames
    forever begin
      @(posedge core_clk);
      if (core_rst_n && core_release_age > SWEEP_CYCLES / 2 && ev_queue.size() < 16) begin
        case (frame_mix)
          0: queue_workload_frame(frames_queued);
          1: queue_allmatch_frame();
          2: queue_interleaved_frame(frames_queued);
          3: queue_random_frame($urandom_range(240), $urandom_range(1, 6));
          4: begin
            case ($urandom_range(4))
              0: queue_faulty_frame();
              1: queue_random_frame(0, 1);
              2: queue_random_frame($urandom_range(1800, 2100), 1);
              default: queue_random_frame($urandom_range(1, 40), 3);
            endcase
          end
          default: begin
            queue_case(case_names[$urandom_range(2)]);
            frame_mix = 3;
          end
        endcase
        frames_queued++;
      end
    end
  end

  initial begin : flow_control
    forever begin
      cycles($urandom_range(2000, 8000));
      frame_mix = $urandom_range(5);
      case ($urandom_range(3))
        0: ev_gap_percent = 0;
        1: ev_gap_percent = $urandom_range(10, 50);
        default: ev_gap_percent = $urandom_range(80);
      endcase
      case ($urandom_range(4))
        0: res_ready_percent = 100;
        1: res_ready_percent = $urandom_range(5, 30);
        2: res_ready_percent = 0;
        default: res_ready_percent = $urandom_range(40, 100);
      endcase
    end
  end

  // register traffic, with short windows so that band records are frequent
  bit [7:0] register_addresses[12] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h40, 8'h80,
                                       8'hFC};

  initial begin : register_traffic
    lite_request_t request;
    forever begin
      cycles($urandom_range(10, 400));
      if (!lite_rst_n || write_requests.size() + read_requests.size() > 3) begin
        continue;
      end
      request.address_delay = $urandom_range(3);
      request.data_delay = $urandom_range(3);
      request.ready_delay = $urandom_range(4);
      request.strobe = $urandom_range(3) == 0 ? 4'($urandom) : 4'hF;
      case ($urandom_range(9))
        0, 1, 2: begin
          request.address = ADDRESS_WINDOW;
          request.data = $urandom_range(9) < 8 ? $urandom_range(7) : $urandom;
          write_requests.push_back(request);
        end
        3: begin
          request.address = ADDRESS_SCRATCH;
          request.data = $urandom;
          write_requests.push_back(request);
        end
        4: begin
          request.address = register_addresses[$urandom_range(11)];
          request.data = $urandom;
          if (request.address != ADDRESS_WINDOW) begin
            write_requests.push_back(request);
          end
        end
        default: begin
          request.address = register_addresses[$urandom_range(11)];
          read_requests.push_back(request);
        end
      endcase
    end
  end

  // Resets, core and lite alone and together, at random times and aimed at a frame on the input, a
  // frame record or a band record on the output, the band and sum sweep after a core reset, and
  // a register access in flight.
  task automatic reset_pulse(int kind);
    int length = $urandom_range(CORE_RESET_CYCLES, 2 * CORE_RESET_CYCLES);
    int stagger = $urandom_range(3) == 0 ? $urandom_range(1, 6) : 0;
    resets_of_kind[kind]++;
    if (kind != 1) begin
      core_reset_request = 1;
    end
    if (kind == 2) begin
      cycles(stagger);
    end
    if (kind != 0) begin
      lite_reset_request = 1;
    end
    cycles(kind == 1 ? $urandom_range(LITE_RESET_CYCLES, 2 * LITE_RESET_CYCLES) : length);
    core_reset_request = 0;
    if (kind == 2) begin
      cycles(stagger);
    end
    lite_reset_request = 0;

    // the lite reset sets WINDOW back to 1,024 frames
    if (kind != 0) begin
      cycles(4);
      queue_window($urandom_range(1, 8));
    end
  endtask

  task automatic wait_for(int aim, output bit found);
    for (int wait_cycles = 0; wait_cycles < 30000; wait_cycles++) begin
      case (aim)
        1: found = input_in_frame && ev_tvalid;
        2: found = output_in_record && output_record_kind == 8'h01;
        3: found = output_in_record && output_record_kind == 8'h02;
        5: found = write_state != 0 || read_state != 0;
        default: found = 1;
      endcase
      if (found) begin
        cycles($urandom_range(3));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // the aims take turns, so that every seed reaches each of them
  initial begin : resets
    int turn = 0;
    forever begin
      int aim;
      int kind;
      bit found;
      cycles($urandom_range(1500, 9000));
      aim = turn % 6;
      turn++;
      kind = $urandom_range(2);
      if (aim == 4) begin
        // a second core reset while the sweep of the first runs
        reset_pulse(0);
        cycles($urandom_range(1, SWEEP_CYCLES - 8));
        resets_at[4]++;
        reset_pulse(kind == 1 ? 0 : kind);
        continue;
      end
      wait_for(aim, found);
      if (found) begin
        resets_at[aim]++;
        reset_pulse(kind);
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    $display("lockstep seed %0d, %0d cycles", seed, run_cycles);

    // power-up: both resets for their minimum length, then the comparison starts
    cycles(CORE_RESET_CYCLES + 4);
    comparing = 1;
    lite_reset_request = 0;
    cycles(4);
    core_reset_request = 0;
    queue_window($urandom_range(1, 8));

    cycles(int'(run_cycles));
    $display("lockstep seed %0d: %0d beats taken, %0d frame records, %0d band records, %0d writes, %0d reads",
             seed, beats_taken, frame_records, band_records, writes_done, reads_done);
    $display("lockstep seed %0d: resets core %0d, lite %0d, both %0d; at random %0d, mid-frame %0d, frame record %0d, band record %0d, sweep %0d, register access %0d",
             seed, resets_of_kind[0], resets_of_kind[1], resets_of_kind[2], resets_at[0], resets_at[1], resets_at[2],
             resets_at[3], resets_at[4], resets_at[5]);

    // a run that reached too little proves too little
    if (frame_records < 10 || band_records < 1 || resets_of_kind[0] == 0 || resets_of_kind[1] == 0
        || resets_of_kind[2] == 0 || resets_at[1] == 0 || resets_at[2] == 0 || resets_at[3] == 0
        || resets_at[4] == 0) begin
      $display("LOCKSTEP FAIL seed %0d: the run missed a record kind or a reset kind", seed);
      $error("lockstep run too short for its seed");
      $finish;
    end
    $display("LOCKSTEP PASS seed %0d", seed);
    $finish;
  end

endmodule
