`timescale 1ns/1ps

module result_compare_tb;
  import pewter_pkg::*;

  localparam int ENTRIES = 6;
  localparam int OCCUPANCY_TOP = 8;
  localparam int PRINTED_ERRORS = 20;
  localparam int RESET_BINS = 16;
  localparam int FLOW_BINS = 32;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  out_tready = 1'b0;
  logic                  send_wanted = 1'b0;
  logic [WORD_WIDTH-1:0] in_tdata = '0;
  logic                  in_tlast = 1'b0;
  logic                  in_tvalid = 1'b0;

  logic                  release_in_tready;
  logic [WORD_WIDTH-1:0] release_tdata;
  logic                  release_tlast;
  logic                  release_tvalid;
  logic                  grade_in_tready;
  logic [WORD_WIDTH-1:0] grade_tdata;
  logic                  grade_tlast;
  logic                  grade_tvalid;

  pewter_result_stage u_release (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_tdata   (in_tdata),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (release_in_tready),
    .out_tdata  (release_tdata),
    .out_tlast  (release_tlast),
    .out_tvalid (release_tvalid),
    .out_tready (out_tready)
  );

  pewter_result_stage_1200 u_grade (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_tdata   (in_tdata),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (grade_in_tready),
    .out_tdata  (grade_tdata),
    .out_tlast  (grade_tlast),
    .out_tvalid (grade_tvalid),
    .out_tready (out_tready)
  );

  always #0.5 clk = !clk;

  // run settings
  int     seed = 1;
  longint random_cycles = 150000;

  int     errors = 0;
  longint cycle = 0;
  longint compared = 0;
  longint beats_sent = 0;
  longint beats_taken = 0;
  int     resets = 0;
  bit     comparing = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endfunction

  // ingest model: the ingest registers in_tready and sends only while its copy is 1, and its own
  // reset trails the stage's by up to three cycles
  int       ingest_delay = 0;
  int       last_mode = 0;
  bit       scramble_idle = 1'b0;
  logic [2:0] reset_history = '1;
  logic     ingest_rst_n;
  logic     ready_copy = 1'b0;
  logic [31:0] beat_number = '0;

  assign ingest_rst_n = (ingest_delay == 0) ? rst_n : reset_history[ingest_delay - 1];

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
  end

  always_ff @(posedge clk) begin
    if (!ingest_rst_n) begin
      ready_copy <= 1'b0;
      in_tvalid <= 1'b0;
    end else begin
      ready_copy <= release_in_tready;
      in_tvalid <= send_wanted && ready_copy;
    end
    if (ingest_rst_n && send_wanted && ready_copy) begin
      beat_number <= beat_number + 1'b1;
      in_tdata <= {beat_number + 1'b1, $urandom()};
      case (last_mode)
        1: in_tlast <= 1'b1;
        2: in_tlast <= 1'b0;
        default: in_tlast <= ($urandom_range(0, 3) == 0);
      endcase
    end else if (scramble_idle) begin
      in_tdata <= {$urandom(), $urandom()};
      in_tlast <= $urandom_range(0, 1);
    end
  end

  // every output of both stages in every cycle from the first reset on, valid or not
  always @(negedge clk) begin
    if (comparing) begin
      compared++;
      if (release_tvalid !== grade_tvalid) begin
        fail($sformatf("out_tvalid release %b grade %b", release_tvalid, grade_tvalid));
      end
      if (release_tlast !== grade_tlast) begin
        fail($sformatf("out_tlast release %b grade %b", release_tlast, grade_tlast));
      end
      if (release_tdata !== grade_tdata) begin
        fail($sformatf("out_tdata release %h grade %h", release_tdata, grade_tdata));
      end
      if (release_in_tready !== grade_in_tready) begin
        fail($sformatf("in_tready release %b grade %b", release_in_tready, grade_in_tready));
      end
      if ($isunknown({grade_tvalid, grade_tlast, grade_tdata, grade_in_tready})) begin
        fail("an output of the grade's stage is unknown");
      end
    end
  end

  // Release 1.1's stage is checked against the beats sent since the last reset, so that a bench
  // whose traffic went wrong cannot pass on two equal wrong streams.
  logic [WORD_WIDTH:0] sent_beats [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      sent_beats.delete();
    end else begin
      if (release_tvalid && out_tready) begin
        beats_taken++;
        if (sent_beats.size() == 0) begin
          fail("a beat was taken that was never sent");
        end else if (sent_beats.pop_front() !== {release_tlast, release_tdata}) begin
          fail("release 1.1's stage gave a beat out of order");
        end
      end
      if (in_tvalid) begin
        beats_sent++;
        sent_beats.push_back({in_tlast, in_tdata});
      end
    end
  end

  // coverage of the states in which a reset begins and of the cycles between resets
  logic        reset_before = 1'b1;
  int          reset_length = 0;
  bit          beat_in_reset = 1'b0;
  bit [RESET_BINS-1:0] reset_seen = '0;
  bit [FLOW_BINS-1:0]  flow_seen = '0;
  bit [OCCUPANCY_TOP:0] occupancy_seen = '0;
  bit          ready_fell = 1'b0;
  bit          ready_rose = 1'b0;
  int          take_streak = 0;

  // sightings of the directed cases, cleared by each case
  bit seen_idle_hold;
  int longest_streak;
  bit seen_ready_cycle;
  bit seen_skid_take;
  bit seen_last_take_arrival;
  int skid_stall;
  int longest_skid_stall;
  bit seen_reset_full;
  bit seen_short_reset_beat;
  bit seen_reset_idle_last;

  function automatic void clear_sightings();
    seen_idle_hold = 1'b0;
    longest_streak = 0;
    seen_ready_cycle = 1'b0;
    ready_fell = 1'b0;
    ready_rose = 1'b0;
    seen_skid_take = 1'b0;
    seen_last_take_arrival = 1'b0;
    longest_skid_stall = 0;
    seen_reset_full = 1'b0;
    seen_short_reset_beat = 1'b0;
    seen_reset_idle_last = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (comparing && !rst_n && reset_before) begin
      reset_seen[{release_tvalid, u_release.skid_valid, u_release.stored != 0, u_grade.show[0]}] = 1'b1;
      if (release_tvalid && u_release.skid_valid && u_release.stored == ENTRIES) begin
        seen_reset_full = 1'b1;
      end
      if (!release_tvalid && release_tlast) begin
        seen_reset_idle_last = 1'b1;
      end
    end
    if (!rst_n) begin
      reset_length = reset_length + 1;
      beat_in_reset = beat_in_reset || in_tvalid;
    end else begin
      if (reset_length == 1 && beat_in_reset) begin
        seen_short_reset_beat = 1'b1;
      end
      reset_length = 0;
      beat_in_reset = 1'b0;
    end
    reset_before = rst_n;

    if (comparing && rst_n && u_release.checks_armed) begin
      flow_seen[{release_tvalid, u_release.skid_valid, u_release.stored != 0, out_tready, in_tvalid}] = 1'b1;
      occupancy_seen[u_release.occupancy] = 1'b1;
      if (!release_in_tready) begin
        ready_fell = 1'b1;
      end else if (ready_fell) begin
        ready_rose = 1'b1;
      end
      seen_ready_cycle = seen_ready_cycle || (ready_fell && ready_rose);
      if (!release_tvalid && release_tdata != '0) begin
        seen_idle_hold = 1'b1;
      end
      take_streak = (release_tvalid && out_tready) ? take_streak + 1 : 0;
      longest_streak = (take_streak > longest_streak) ? take_streak : longest_streak;
      if (release_tvalid && u_release.skid_valid && out_tready) begin
        seen_skid_take = 1'b1;
      end
      if (release_tvalid && out_tready && !u_release.skid_valid && u_release.stored == 0 && in_tvalid) begin
        seen_last_take_arrival = 1'b1;
      end
      skid_stall = (release_tvalid && u_release.skid_valid && !out_tready) ? skid_stall + 1 : 0;
      longest_skid_stall = (skid_stall > longest_skid_stall) ? skid_stall : longest_skid_stall;
    end
  end

  // One cycle of stimulus, taken at the next rising edge. It changes at the falling edge, so that
  // the stages' assertions, which read their disable condition when they are evaluated, see a reset
  // of one cycle.
  task automatic step(input logic reset_n, input logic ready, input logic want);
    @(negedge clk);
    rst_n <= reset_n;
    out_tready <= ready;
    send_wanted <= want;
  endtask

  task automatic steps(input int count, input logic reset_n, input logic ready, input logic want);
    repeat (count) step(reset_n, ready, want);
  endtask

  task automatic start_case();
    last_mode = 0;
    ingest_delay = 0;
    steps(4, 1'b0, 1'b0, 1'b0);
    steps(12, 1'b1, 1'b0, 1'b0);
    clear_sightings();
  endtask

  task automatic expect_case(input string name, input bit reached);
    if (!reached) begin
      fail($sformatf("case %s did not reach its state", name));
    end
  endtask

  // directed cases
  task automatic run_cases();
    // A: one beat and nothing behind it, so the ports keep the taken beat
    start_case();
    step(1'b1, 1'b0, 1'b1);
    steps(4, 1'b1, 1'b1, 1'b0);
    steps(8, 1'b1, 1'b1, 1'b0);
    expect_case("A", seen_idle_hold);

    // B: beats bypass the empty queue at full rate
    start_case();
    steps(40, 1'b1, 1'b1, 1'b1);
    steps(8, 1'b1, 1'b1, 1'b0);
    expect_case("B", longest_streak >= 20);

    // C, D and E: ready low for 1, 2 and 13 cycles in a burst, E filling the queue
    start_case();
    steps(10, 1'b1, 1'b1, 1'b1);
    step(1'b1, 1'b0, 1'b1);
    steps(10, 1'b1, 1'b1, 1'b1);
    expect_case("C", seen_skid_take);
    clear_sightings();
    steps(2, 1'b1, 1'b0, 1'b1);
    steps(10, 1'b1, 1'b1, 1'b1);
    expect_case("D", seen_skid_take);
    clear_sightings();
    steps(13, 1'b1, 1'b0, 1'b1);
    steps(20, 1'b1, 1'b1, 1'b1);
    steps(8, 1'b1, 1'b1, 1'b0);
    expect_case("E", seen_ready_cycle && occupancy_seen[OCCUPANCY_TOP]);

    // F: ready toggles every cycle
    start_case();
    for (int i = 0; i < 40; i++) begin
      step(1'b1, i[0], 1'b1);
    end
    steps(8, 1'b1, 1'b1, 1'b0);
    expect_case("F", seen_skid_take);

    // G: a beat arrives in the cycle of the last take, then a stall with the skid entry full
    start_case();
    step(1'b1, 1'b0, 1'b1);
    step(1'b1, 1'b0, 1'b0);
    step(1'b1, 1'b0, 1'b1);
    step(1'b1, 1'b1, 1'b0);
    steps(4, 1'b1, 1'b1, 1'b0);
    steps(2, 1'b1, 1'b0, 1'b1);
    steps(6, 1'b1, 1'b0, 1'b0);
    steps(8, 1'b1, 1'b1, 1'b0);
    expect_case("G", seen_last_take_arrival && longest_skid_stall >= 4);

    // H: a reset in a stall with the queue and both entries full, then the cycles after it
    start_case();
    steps(20, 1'b1, 1'b0, 1'b1);
    steps(3, 1'b0, 1'b0, 1'b1);
    steps(10, 1'b1, 1'b0, 1'b0);
    steps(8, 1'b1, 1'b1, 1'b1);
    steps(8, 1'b1, 1'b1, 1'b0);
    expect_case("H", seen_reset_full);

    // I: a reset of one cycle with a beat in that cycle
    start_case();
    ingest_delay = 2;
    steps(6, 1'b1, 1'b1, 1'b1);
    step(1'b0, 1'b0, 1'b1);
    steps(10, 1'b1, 1'b1, 1'b1);
    steps(8, 1'b1, 1'b1, 1'b0);
    expect_case("I", seen_short_reset_beat);

    // J: a reset while valid is low and the last beat's tlast is held
    start_case();
    last_mode = 1;
    step(1'b1, 1'b1, 1'b1);
    steps(6, 1'b1, 1'b1, 1'b0);
    step(1'b0, 1'b1, 1'b0);
    steps(6, 1'b1, 1'b1, 1'b0);
    expect_case("J", seen_reset_idle_last);
    last_mode = 0;
  endtask

  // random segments of ready and traffic patterns, with resets of 1 to 20 cycles
  int ready_mode;
  int ready_percent;
  int want_mode;
  int want_percent;
  int burst_on;
  int burst_off;
  int stall_left;

  function automatic logic pick_ready(input int position);
    case (ready_mode)
      0: return 1'b1;
      1: return ($urandom_range(0, 99) < ready_percent);
      2: return position[0];
      3: return (position % (burst_on + burst_off)) < burst_on;
      4: return position >= stall_left;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic pick_want(input int position);
    case (want_mode)
      0: return 1'b1;
      1: return ($urandom_range(0, 99) < want_percent);
      2: return (position % (burst_on + burst_off)) >= burst_on;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_random();
    longint start = cycle;
    while (cycle - start < random_cycles) begin
      int length = $urandom_range(10, 300);
      int reset_at = ($urandom_range(0, 2) == 0) ? $urandom_range(0, length - 1) : -1;
      int reset_cycles = ($urandom_range(0, 1) == 0) ? $urandom_range(1, 3) : $urandom_range(1, 20);
      ready_mode = $urandom_range(0, 5);
      ready_percent = $urandom_range(5, 95);
      want_mode = $urandom_range(0, 3);
      want_percent = $urandom_range(5, 95);
      burst_on = $urandom_range(1, 12);
      burst_off = $urandom_range(1, 12);
      stall_left = $urandom_range(10, 80);
      scramble_idle = $urandom_range(0, 1);
      if (ready_mode == 5) begin
        length = $urandom_range(10, 60);
      end
      for (int position = 0; position < length; position++) begin
        if (position == reset_at) begin
          resets++;
          ingest_delay = $urandom_range(0, 3);
          for (int i = 0; i < reset_cycles; i++) begin
            step(1'b0, $urandom_range(0, 1), pick_want(position));
          end
        end
        step(1'b1, pick_ready(position), pick_want(position));
      end
    end
  endtask

  initial begin
    int reset_missing;
    int flow_missing;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($urandom(seed));

    // first reset, after which every cycle is compared
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    comparing = 1'b1;
    steps(14, 1'b0, 1'b0, 1'b0);
    steps(4, 1'b1, 1'b0, 1'b0);

    run_cases();
    run_random();
    steps(40, 1'b1, 1'b1, 1'b0);

    // Every reachable state must have met a reset and every reachable flow combination must have
    // occurred. With out_tvalid low the skid entry and the queue are empty, so 6 of the 16 reset
    // states and 12 of the 32 flow combinations cannot occur.
    reset_missing = 0;
    for (int bin = 0; bin < RESET_BINS; bin++) begin
      if (!reset_seen[bin] && (bin[3] || bin[2:1] == 2'b00)) begin
        reset_missing++;
        $display("no reset in state out_tvalid %b skid_valid %b queue %s show %b",
                 bin[3], bin[2], bin[1] ? "holding" : "empty", bin[0]);
      end
    end
    flow_missing = 0;
    for (int bin = 0; bin < FLOW_BINS; bin++) begin
      if (!flow_seen[bin] && (bin[4] || bin[3:2] == 2'b00)) begin
        flow_missing++;
        $display("no cycle with out_tvalid %b skid_valid %b queue %s out_tready %b in_tvalid %b",
                 bin[4], bin[3], bin[2] ? "holding" : "empty", bin[1], bin[0]);
      end
    end
    if (reset_missing != 0) begin
      fail($sformatf("%0d reachable states met no reset", reset_missing));
    end
    if (flow_missing != 0) begin
      fail($sformatf("%0d reachable flow combinations did not occur", flow_missing));
    end
    if (occupancy_seen != '1) begin
      fail($sformatf("occupancies reached %b, not every one of 0 to %0d", occupancy_seen, OCCUPANCY_TOP));
    end

    if (errors == 0) begin
      $display("PASS result_compare_tb seed %0d: %0d cycles compared, %0d beats sent, %0d taken, %0d random resets",
               seed, compared, beats_sent, beats_taken, resets);
    end else begin
      $display("FAIL result_compare_tb seed %0d: %0d errors in %0d cycles", seed, errors, compared);
      $error("result stage comparison failed");
    end
    $finish;
  end

endmodule
