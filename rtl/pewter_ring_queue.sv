module pewter_ring_queue
  import pewter_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [RING_ADDR_WIDTH-1:0] push_address,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [RING_ADDR_WIDTH-1:0] head_address
);

  localparam int ENTRIES = RETURN_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int FILL_WIDTH = $clog2(ENTRIES + 1);

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [FILL_WIDTH-1:0]   count;
  logic                     empty;
  logic                     full;
  logic                     head_free;
  logic                     head_load;
  logic                     bypass;
  logic                     entry_pop;
  logic                     entry_push;
  logic [RING_ADDR_WIDTH-1:0] entry [ENTRIES];
  logic [RING_ADDR_WIDTH-1:0] head_next;
  logic                     head_clk;

  assign empty = (count == '0);
  assign full = (count == FILL_WIDTH'(ENTRIES));

  // the head is the request register, the entries hold the requests behind it
  assign head_free = !head_valid || pop;
  assign bypass = head_free && empty;
  assign entry_pop = head_free && !empty;
  assign entry_push = push && !bypass;
  assign head_load = entry_pop || (bypass && push);
  assign head_next = entry_pop ? entry[read_pointer] : push_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !empty || push;
    end
  end

  pewter_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_address <= head_next;
  end

  // pointers wrap at ENTRIES, which need not be a power of two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (entry_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (entry_push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (entry_push && !entry_pop) begin
        count <= count + 1'b1;
      end else if (entry_pop && !entry_push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                       entry_clk;
    logic [RING_ADDR_WIDTH-1:0] value;

    pewter_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push && (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_address;
    end

    assign entry[i] = value;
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
`endif

endmodule
