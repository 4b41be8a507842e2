module pewter_result_stage
  import pewter_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [WORD_WIDTH-1:0] in_tdata,
  input  logic                  in_tlast,
  input  logic                  in_tvalid,
  output logic                  in_tready,
  output logic [WORD_WIDTH-1:0] out_tdata,
  output logic                  out_tlast,
  output logic                  out_tvalid,
  input  logic                  out_tready
);

  // eight beats in all, with the skid entry and the output register
  localparam int DEPTH = 8;
  localparam int ENTRIES = DEPTH - 2;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam int PERMIT_FREE = 4;

  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [FILL_WIDTH-1:0]     stored;
  logic [FILL_WIDTH-1:0]     occupancy;
  logic                      empty;
  logic                      full;
  logic                      source_valid;
  logic                      source_take;
  logic [WORD_WIDTH:0]       source_beat;
  logic                      bypass;
  logic                      entry_pop;
  logic                      entry_push;
  logic                      skid_valid;
  logic [WORD_WIDTH:0]       skid_beat;
  logic                      skid_clk;
  logic                      out_free;
  logic                      out_load;
  logic [WORD_WIDTH:0]       out_next;
  logic [WORD_WIDTH:0]       entry [ENTRIES];

  assign empty = (stored == '0);
  assign full = (stored == FILL_WIDTH'(ENTRIES));
  assign occupancy = stored + FILL_WIDTH'(skid_valid) + FILL_WIDTH'(out_tvalid);

  // The queue hands a beat on whenever the skid entry is empty, so that out_tready, which comes
  // late from the DMA, reaches no clock gate, pointer or count.
  assign source_valid = !empty || in_tvalid;
  assign source_take = source_valid && !skid_valid;
  assign source_beat = empty ? {in_tlast, in_tdata} : entry[read_pointer];
  assign bypass = empty && !skid_valid;
  assign entry_pop = !empty && !skid_valid;
  assign entry_push = in_tvalid && !bypass;

  // output register, with out_tready in its hold multiplexers only
  assign out_free = !out_tvalid || out_tready;
  assign out_load = out_free && (skid_valid || source_valid);
  assign out_next = skid_valid ? skid_beat : source_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
    end else if (out_free) begin
      out_tvalid <= skid_valid || source_valid;
    end
  end

  // the output ports are reset too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {out_tlast, out_tdata} <= '0;
    end else if (out_load) begin
      {out_tlast, out_tdata} <= out_next;
    end
  end

  // The skid data takes every beat that leaves the queue, so its gate needs no out_tready. The
  // beat is kept only when the output register could not take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_free && (skid_valid || source_valid);
    end
  end

  pewter_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (source_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= source_beat;
  end

  // queue pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (entry_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (entry_push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (entry_push && !entry_pop) begin
        stored <= stored + 1'b1;
      end else if (entry_pop && !entry_push) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                entry_clk;
    logic [WORD_WIDTH:0] value;

    pewter_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push && (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_tlast, in_tdata};
    end

    assign entry[i] = value;
  end

  // The ingest sees this three cycles late and may have four beats under way, so four of the
  // eight, the skid entry counted, must be free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= (occupancy <= FILL_WIDTH'(DEPTH - PERMIT_FREE));
    end
  end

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

  // checks
  overflow: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1) !entry_push || !full || entry_pop);
  capacity: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1) occupancy <= FILL_WIDTH'(DEPTH));
  skid_behind_output: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1) !skid_valid || out_tvalid);
  output_held: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1)
    out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tlast));
  no_bubble: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1)
    out_free && (skid_valid || source_valid) |=> out_tvalid);
  beats_conserved: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1)
    $past(rst_n) |-> occupancy == $past(occupancy) + FILL_WIDTH'($past(in_tvalid)) - FILL_WIDTH'($past(out_tvalid && out_tready)));
`endif

endmodule
