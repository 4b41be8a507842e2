module pewter_lane_band
  import pewter_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      lane_index,
  input  logic                            read_valid,
  input  logic [BAND_INDEX_WIDTH-1:0]     read_index,
  input  logic                            fold_valid,
  input  logic [ROW_WIDTH-1:0]            fold_address,
  input  logic [REGION_SUM_WIDTH-1:0]     fold_even,
  input  logic [REGION_SUM_WIDTH-1:0]     fold_odd,
  output logic                            clearing,
  output logic                            idle,
  output logic                            band_valid,
  output logic [2*BAND_WIDTH-1:0]         band_data,
  output logic                            saturated
);

  logic [ROW_WIDTH-1:0]   sweep_address;
  logic                   read_pending;
  logic [ROW_WIDTH-1:0]   read_address;
  logic                   clear_pending;
  logic [ROW_WIDTH-1:0]   clear_address;
  logic                   fetch_valid;
  logic [ROW_WIDTH-1:0]   fetch_address;
  logic                   add_valid;
  logic [ROW_WIDTH-1:0]   add_address;
  logic [BAND_WIDTH-1:0]  add_old_even;
  logic [BAND_WIDTH-1:0]  add_old_odd;
  logic [REGION_SUM_WIDTH-1:0] add_even;
  logic [REGION_SUM_WIDTH-1:0] add_odd;
  logic                   write_valid;
  logic [ROW_WIDTH-1:0]   write_address;
  logic [BAND_WIDTH-1:0]  write_even;
  logic [BAND_WIDTH-1:0]  write_odd;
  logic [BAND_WIDTH:0]    total_even;
  logic [BAND_WIDTH:0]    total_odd;
  logic                   pipeline_enable;
  logic                   pipeline_clk;

  logic                   memory_select;
  logic                   memory_write;
  logic [ROW_WIDTH-1:0]   memory_address;
  logic [BAND_WIDTH-1:0]  memory_even_in;
  logic [BAND_WIDTH-1:0]  memory_odd_in;
  logic [BAND_WIDTH-1:0]  memory_even_out;
  logic [BAND_WIDTH-1:0]  memory_odd_out;

  // clearing sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      sweep_address <= '0;
    end else if (clearing) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  // band read, then zero written into the word on the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      read_pending <= read_valid && (read_index[6:5] == lane_index);
      clear_pending <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_index[9:7], read_index[4:0]};
    clear_address <= read_address;
  end

  assign band_valid = clear_pending;
  assign band_data = clear_pending ? {memory_odd_out, memory_even_out} : '0;

  // fold: read, take the old words, add, write
  assign pipeline_enable = fold_valid || fetch_valid || add_valid;

  pewter_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= fold_valid;
      add_valid <= fetch_valid;
      write_valid <= add_valid;
    end
  end

  // the fold sums are still held by the accumulate on the cycle after the read
  always_ff @(posedge pipeline_clk) begin
    fetch_address <= fold_address;
    add_address <= fetch_address;
    add_old_even <= memory_even_out;
    add_old_odd <= memory_odd_out;
    add_even <= fold_even;
    add_odd <= fold_odd;
    write_address <= add_address;
    write_even <= total_even[BAND_WIDTH] ? '1 : total_even[BAND_WIDTH-1:0];
    write_odd <= total_odd[BAND_WIDTH] ? '1 : total_odd[BAND_WIDTH-1:0];
  end

  pewter_lane_saturate u_saturate_even (
    .accumulator (add_old_even),
    .addend      (add_even),
    .total       (total_even)
  );

  pewter_lane_saturate u_saturate_odd (
    .accumulator (add_old_odd),
    .addend      (add_odd),
    .total       (total_odd)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (add_valid && (total_even[BAND_WIDTH] || total_odd[BAND_WIDTH])) begin
      saturated <= 1'b1;
    end else if (read_pending) begin
      saturated <= 1'b0;
    end
  end

  assign idle = !fetch_valid && !add_valid && !write_valid;

  // checks start after eight cycles of reset, longer than the reset pipeline ahead of this
  // module, so that a random power-up state cannot fire them
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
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

  // one access a cycle on the memories
  fold_write_clear: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1) !(fold_valid && write_valid));
  band_read_clear: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1) !((read_pending || clear_pending) && (fold_valid || write_valid || clearing)));
`endif

  // memory port; the sweep, band reads and folds never overlap in normal operation
  always_comb begin
    memory_select = 1'b1;
    memory_write = 1'b1;
    memory_address = write_address;
    memory_even_in = '0;
    memory_odd_in = '0;
    if (clearing) begin
      memory_address = sweep_address;
    end else if (read_pending) begin
      memory_write = 1'b0;
      memory_address = read_address;
    end else if (clear_pending) begin
      memory_address = clear_address;
    end else if (fold_valid) begin
      memory_write = 1'b0;
      memory_address = fold_address;
    end else if (write_valid) begin
      memory_even_in = write_even;
      memory_odd_in = write_odd;
    end else begin
      memory_select = 1'b0;
      memory_write = 1'b0;
    end
  end

  pewter_sram_256x32 u_even (
    .clk        (clk),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_even_in),
    .read_data  (memory_even_out)
  );

  pewter_sram_256x32 u_odd (
    .clk        (clk),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_odd_in),
    .read_data  (memory_odd_out)
  );

endmodule
