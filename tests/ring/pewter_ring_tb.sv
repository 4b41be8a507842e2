`timescale 1ns/1ps

module pewter_ring_tb;
  import pewter_pkg::*;

  localparam int LATENCY_LIMIT = 8;
  localparam int TIMEOUT = 64;
  // a read returns the data of every write sent at least this many cycles before it is seen at the ports
  localparam int WRITE_TO_RETURN = 7;
  localparam int WRITE_LOG = 16;

  logic                                     clk = 1'b0;
  logic                                     rst_n;
  logic                                     wr_valid;
  logic [RING_ADDR_WIDTH-1:0]               wr_addr;
  logic [WORD_WIDTH-1:0]                    wr_data;
  logic [STREAMS-1:0]                       req_valid;
  logic [STREAMS-1:0][RING_ADDR_WIDTH-1:0]  req_addr;
  logic [STREAMS-1:0]                       rsp_valid;
  logic [STREAMS-1:0][WORD_WIDTH-1:0]       rsp_data;

  pewter_ring u_ring (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .req_valid (req_valid),
    .req_addr  (req_addr),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

  always #0.5 clk = !clk;

  // reference memory, written WRITE_TO_RETURN cycles after the write is seen
  logic [WORD_WIDTH-1:0]      memory [RING_WORDS];
  logic                       write_log_valid [WRITE_LOG];
  logic [RING_ADDR_WIDTH-1:0] write_log_addr [WRITE_LOG];
  logic [WORD_WIDTH-1:0]      write_log_data [WRITE_LOG];

  // lane model, one per stream
  logic [RING_ADDR_WIDTH-1:0] expected [STREAMS][$];
  int                         sent [STREAMS][$];
  int                         waited;
  int                         longest;
  int                         held [STREAMS];
  int                         outstanding [STREAMS];
  int                         cycle;
  int                         errors;
  int                         returns;
  int                         consume_percent;
  bit                         checking;

  // latency spread of each load, counted where the returns are checked
  localparam int LOADS = 5;
  localparam int LOAD_PASS = 0;
  localparam int LOAD_PASS_WRITE = 1;
  localparam int LOAD_RANDOM = 2;
  localparam int LOAD_ONE_BANK = 3;
  localparam int LOAD_MIXED = 4;
  localparam int LOAD_CYCLES = 20000;
  localparam int LATENCY_TOP = 255;
  localparam int BINS = 8;
  localparam int BIN_FIRST [BINS] = '{7, 8, 9, 11, 17, 33, 65, 129};
  localparam string LOAD_NAME [LOADS] = '{"pass", "pass_write", "random", "one_bank", "mixed"};

  int                         load;
  longint                     load_returns [LOADS][STREAMS];
  longint                     load_sum [LOADS][STREAMS];
  int                         load_min [LOADS][STREAMS];
  int                         load_max [LOADS][STREAMS];
  longint                     load_histogram [LOADS][LATENCY_TOP + 1];

  // every error counts but only the first are printed, because a broken return path fails most
  // of the returns checked
  localparam int PRINTED_ERRORS = 50;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR %s", message);
    end
  endfunction

  function automatic logic [WORD_WIDTH-1:0] pattern(input int address, input int generation);
    return {16'(generation), 4'hA, 12'(address), 32'(address * 32'h9E37_79B9 + generation)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // outputs are sampled on the falling edge, when the gated and ungated registers of one edge have all settled
  always @(negedge clk) begin
    write_log_valid[cycle % WRITE_LOG] = wr_valid === 1'b1;
    write_log_addr[cycle % WRITE_LOG] = wr_addr;
    write_log_data[cycle % WRITE_LOG] = wr_data;
    if (cycle >= WRITE_TO_RETURN && write_log_valid[(cycle - WRITE_TO_RETURN) % WRITE_LOG]) begin
      memory[write_log_addr[(cycle - WRITE_TO_RETURN) % WRITE_LOG]] = write_log_data[(cycle - WRITE_TO_RETURN) % WRITE_LOG];
    end

    if (checking) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (req_valid[s] === 1'b1) begin
          expected[s].push_back(req_addr[s]);
          sent[s].push_back(cycle);
        end
        if (rsp_valid[s] !== 1'b0) begin
          if (expected[s].size() == 0) begin
            report_error($sformatf("cycle %0d stream %0d: return without a request", cycle, s));
          end else begin
            logic [RING_ADDR_WIDTH-1:0] address;
            int                         latency_now;
            address = expected[s].pop_front();
            latency_now = cycle - sent[s].pop_front() + 1;
            longest = (latency_now > longest) ? latency_now : longest;
            waited += (latency_now > 7) ? 1 : 0;
            returns++;
            load_returns[load][s]++;
            load_sum[load][s] += latency_now;
            load_min[load][s] = (latency_now < load_min[load][s]) ? latency_now : load_min[load][s];
            load_max[load][s] = (latency_now > load_max[load][s]) ? latency_now : load_max[load][s];
            load_histogram[load][(latency_now > LATENCY_TOP) ? LATENCY_TOP : latency_now]++;
            outstanding[s]--;
            held[s]++;
            if (rsp_valid[s] !== 1'b1 || rsp_data[s] !== memory[address]) begin
              report_error($sformatf("cycle %0d stream %0d address %03h: data %016h, expected %016h", cycle, s, address, rsp_data[s], memory[address]));
            end
          end
        end
      end
    end
  end

  // inputs change a little after the rising edge, as if from registers, so that no simulator
  // sees them at the edge itself
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle();
    wr_valid <= 1'b0;
    req_valid <= '0;
  endtask

  // sweep: one read at a time, from every stream to every bank
  int latency [STREAMS][BANKS];

  task automatic measure(input int stream, input int bank, input int row);
    int address;
    int start;
    address = row * BANKS + bank;
    step();
    req_valid[stream] <= 1'b1;
    req_addr[stream] <= RING_ADDR_WIDTH'(address);
    @(negedge clk);
    start = cycle;
    step();
    req_valid[stream] <= 1'b0;
    latency[stream][bank] = -1;
    for (int wait_cycles = 1; wait_cycles <= TIMEOUT; wait_cycles++) begin
      @(negedge clk);
      if (rsp_valid[stream] === 1'b1 && rsp_data[stream] === memory[address]) begin
        // the lane registers the return one edge later
        latency[stream][bank] = cycle - start + 1;
        break;
      end
    end
    repeat (8) step();
  endtask

  // every stream issues while it holds a free return slot, and the lanes take every return at once
  // in a pass the four cur streams read one frame from one base, as the lanes do in a job
  task automatic run_load(input int which);
    int next_address [STREAMS];
    int base;
    int write_address;
    int bank;
    load = which;
    consume_percent = 100;
    base = $urandom_range(RING_WORDS - 1);
    write_address = $urandom_range(RING_WORDS - 1);
    bank = $urandom_range(BANKS - 1);
    for (int s = 0; s < STREAMS; s++) begin
      next_address[s] = (s % 2 == 0) ? base : $urandom_range(RING_WORDS - 1);
    end
    for (int c = 0; c < LOAD_CYCLES; c++) begin
      wr_valid <= (which == LOAD_PASS_WRITE);
      wr_addr <= RING_ADDR_WIDTH'(write_address);
      wr_data <= pattern(write_address, c + 1);
      write_address = (write_address + 1) % RING_WORDS;
      for (int s = 0; s < STREAMS; s++) begin
        if (held[s] > 0) begin
          held[s]--;
        end
        if (outstanding[s] + held[s] < RETURN_DEPTH) begin
          int address;
          case (which)
            LOAD_RANDOM: address = $urandom_range(RING_WORDS - 1);
            LOAD_ONE_BANK: address = (next_address[s] & ~(BANKS - 1)) | bank;
            default: address = next_address[s];
          endcase
          next_address[s] = (which == LOAD_ONE_BANK) ? (address + BANKS) % RING_WORDS : (address + 1) % RING_WORDS;
          req_valid[s] <= 1'b1;
          req_addr[s] <= RING_ADDR_WIDTH'(address);
          outstanding[s]++;
        end else begin
          req_valid[s] <= 1'b0;
        end
      end
      step();
    end
    drain();
  endtask

  task automatic drain();
    idle();
    repeat (RETURN_DEPTH * STREAMS * 4) step();
    for (int s = 0; s < STREAMS; s++) begin
      held[s] = 0;
    end
  endtask

  function automatic string latency_bin(input int bin);
    if (bin == BINS - 1) begin
      return $sformatf("%0d+", BIN_FIRST[bin]);
    end
    if (BIN_FIRST[bin + 1] - 1 == BIN_FIRST[bin]) begin
      return $sformatf("%0d", BIN_FIRST[bin]);
    end
    return $sformatf("%0d-%0d", BIN_FIRST[bin], BIN_FIRST[bin + 1] - 1);
  endfunction

  task automatic report_loads();
    string line;
    $display("ring latency under contention, lane request register to lane return register, in cycles");
    $display("TABLE contention %10s %6s %8s %4s %7s %4s", "load", "stream", "returns", "min", "mean", "max");
    for (int l = 0; l < LOADS; l++) begin
      longint all_returns;
      longint all_sum;
      int all_min;
      int all_max;
      all_returns = 0;
      all_sum = 0;
      all_min = LATENCY_TOP;
      all_max = 0;
      for (int s = 0; s < STREAMS; s++) begin
        $display("TABLE contention %10s %6d %8d %4d %7.2f %4d", LOAD_NAME[l], s, load_returns[l][s], load_min[l][s],
                 real'(load_sum[l][s]) / ((load_returns[l][s] > 0) ? load_returns[l][s] : 1), load_max[l][s]);
        all_returns += load_returns[l][s];
        all_sum += load_sum[l][s];
        all_min = (load_min[l][s] < all_min) ? load_min[l][s] : all_min;
        all_max = (load_max[l][s] > all_max) ? load_max[l][s] : all_max;
      end
      $display("TABLE contention %10s %6s %8d %4d %7.2f %4d", LOAD_NAME[l], "all", all_returns, all_min,
               real'(all_sum) / ((all_returns > 0) ? all_returns : 1), all_max);
    end

    $display("returns of each load by latency, all streams, in cycles");
    line = $sformatf("TABLE histogram %10s", "load");
    for (int bin = 0; bin < BINS; bin++) begin
      line = {line, $sformatf(" %7s", latency_bin(bin))};
    end
    $display("%s", line);
    for (int l = 0; l < LOADS; l++) begin
      line = $sformatf("TABLE histogram %10s", LOAD_NAME[l]);
      for (int bin = 0; bin < BINS; bin++) begin
        longint count;
        count = 0;
        for (int latency_value = BIN_FIRST[bin]; latency_value <= LATENCY_TOP; latency_value++) begin
          if (bin == BINS - 1 || latency_value < BIN_FIRST[bin + 1]) begin
            count += load_histogram[l][latency_value];
          end
        end
        line = {line, $sformatf(" %7d", count)};
      end
      $display("%s", line);
    end
  endtask

  initial begin
    int worst;
    int best;
    int cycles;
    int write_percent;
    int issue_percent;
    int mode;
    int phase_cycles;
    int generation;
    int next_address [STREAMS];
    string line;

    errors = 0;
    returns = 0;
    waited = 0;
    longest = 0;
    cycle = 0;
    checking = 1'b0;
    consume_percent = 100;
    for (int i = 0; i < WRITE_LOG; i++) begin
      write_log_valid[i] = 1'b0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      held[s] = 0;
      outstanding[s] = 0;
    end
    load = LOAD_MIXED;
    for (int l = 0; l < LOADS; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        load_returns[l][s] = 0;
        load_sum[l][s] = 0;
        load_min[l][s] = LATENCY_TOP;
        load_max[l][s] = 0;
      end
      for (int latency_value = 0; latency_value <= LATENCY_TOP; latency_value++) begin
        load_histogram[l][latency_value] = 0;
      end
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end

    rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    req_valid = '0;
    req_addr = '0;
    repeat (20) step();
    rst_n <= 1'b1;
    repeat (4) step();

    // fill every word
    for (int a = 0; a < RING_WORDS; a++) begin
      wr_valid <= 1'b1;
      wr_addr <= RING_ADDR_WIDTH'(a);
      wr_data <= pattern(a, 0);
      step();
    end
    idle();
    repeat (WRITE_TO_RETURN + 4) step();

    // latency of every bank from every stream
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        measure(s, b, (s * 37 + b * 11) % (RING_WORDS / BANKS));
      end
    end

    // one row a bank and one column a stream, with -- for a read that never returned
    $display("ring latency without contention, lane request register to lane return register, in cycles");
    line = $sformatf("TABLE latency %4s", "bank");
    for (int s = 0; s < STREAMS; s++) begin
      line = {line, $sformatf(" %3s", $sformatf("s%0d", s))};
    end
    $display("%s", line);
    worst = 0;
    best = TIMEOUT;
    for (int b = 0; b < BANKS; b++) begin
      line = $sformatf("TABLE latency %4d", b);
      for (int s = 0; s < STREAMS; s++) begin
        if (latency[s][b] < 0) begin
          line = {line, "  --"};
          worst = TIMEOUT;
          best = -1;
        end else begin
          line = {line, $sformatf(" %3d", latency[s][b])};
          worst = (latency[s][b] > worst) ? latency[s][b] : worst;
          best = (latency[s][b] < best) ? latency[s][b] : best;
        end
      end
      $display("%s", line);
    end
    if (best != worst) begin
      report_error($sformatf("latency differs between banks or streams: %0d to %0d", best, worst));
    end
    if (worst > LATENCY_LIMIT) begin
      report_error($sformatf("latency %0d exceeds %0d", worst, LATENCY_LIMIT));
    end
    $display("FIGURE ring_latency_cycles %0d", worst);

    // defined loads, then random phases of contention with writes, all against the reference memory
    checking = 1'b1;
    for (int l = 0; l < LOAD_MIXED; l++) begin
      run_load(l);
    end
    load = LOAD_MIXED;
    returns = 0;
    waited = 0;
    longest = 0;
    generation = 1;
    phase_cycles = 0;
    write_percent = 0;
    issue_percent = 100;
    mode = 0;
    for (int s = 0; s < STREAMS; s++) begin
      next_address[s] = $urandom_range(RING_WORDS - 1);
    end
    for (int c = 0; c < cycles; c++) begin
      if (phase_cycles == 0) begin
        phase_cycles = $urandom_range(3000, 500);
        mode = $urandom_range(4);
        write_percent = $urandom_range(4) * 25;
        issue_percent = $urandom_range(100, 30);
        consume_percent = $urandom_range(100, 40);
      end
      phase_cycles--;

      // ingest write, always taken
      wr_valid <= ($urandom_range(99) < write_percent);
      wr_addr <= RING_ADDR_WIDTH'((mode == 4) ? $urandom_range(31) : $urandom_range(RING_WORDS - 1));
      wr_data <= pattern(c, generation);
      generation++;

      // lanes issue in order while they hold a free return slot
      for (int s = 0; s < STREAMS; s++) begin
        if ($urandom_range(99) < consume_percent && held[s] > 0) begin
          held[s]--;
        end
        if (outstanding[s] + held[s] < RETURN_DEPTH && $urandom_range(99) < issue_percent) begin
          int address;
          case (mode)
            0: address = next_address[s];
            1: address = $urandom_range(RING_WORDS - 1);
            2: address = ($urandom_range(RING_WORDS / BANKS - 1) * BANKS) + $urandom_range(1);
            4: address = $urandom_range(31);
            default: address = (next_address[s] & ~(BANKS - 1)) | (s % 4);
          endcase
          next_address[s] = (address + 1) % RING_WORDS;
          req_valid[s] <= 1'b1;
          req_addr[s] <= RING_ADDR_WIDTH'(address);
          outstanding[s]++;
        end else begin
          req_valid[s] <= 1'b0;
        end
      end
      step();
    end
    idle();
    consume_percent = 100;
    repeat (RETURN_DEPTH * STREAMS * 4) step();
    for (int s = 0; s < STREAMS; s++) begin
      if (expected[s].size() != 0) begin
        report_error($sformatf("stream %0d: %0d requests never returned", s, expected[s].size()));
      end
    end
    $display("contention run: %0d cycles, %0d returns checked, %0d delayed by contention, longest %0d cycles", cycles, returns, waited, longest);
    report_loads();

    if (errors == 0) begin
      $display("PASS pewter_ring_tb");
    end else begin
      $display("FAIL pewter_ring_tb: %0d errors", errors);
      $error("ring testbench failed");
    end
    $finish;
  end

endmodule
