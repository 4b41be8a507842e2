module pewter_ring_return
  import pewter_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [BANKS-1:0]                          bank_valid,
  input  logic [BANKS-1:0][$clog2(STREAMS)-1:0]     bank_stream,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0]          bank_data,
  output logic                                      return_valid,
  output logic [WORD_WIDTH-1:0]                     return_data
);

  localparam int STREAM_WIDTH = $clog2(STREAMS);
  localparam int HALF_BANKS = BANKS / 2;

  logic [BANKS-1:0]           hit;
  logic [1:0]                 half_valid;
  logic [1:0][WORD_WIDTH-1:0] half_data;
  logic                       return_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_hit
    assign hit[b] = bank_valid[b] && (bank_stream[b] == STREAM_WIDTH'(STREAM));
  end

  // first half of the select, one register for each half of the banks
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                  half_clk;
    logic                  half_hit;
    logic [WORD_WIDTH-1:0] selected;
    logic                  valid_q;
    logic [WORD_WIDTH-1:0] data_q;

    assign half_hit = hit[h * HALF_BANKS +: HALF_BANKS] != '0;

    always_comb begin
      selected = '0;
      for (int b = 0; b < HALF_BANKS; b++) begin
        selected = selected | (hit[h * HALF_BANKS + b] ? bank_data[h * HALF_BANKS + b] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= half_hit;
      end
    end

    pewter_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_hit),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      data_q <= selected;
    end

    assign half_valid[h] = valid_q;
    assign half_data[h] = data_q;
  end

  // second half of the select, registered at the lane's edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= half_valid != '0;
    end
  end

  pewter_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (half_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= half_valid[1] ? half_data[1] : half_data[0];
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
  one_bank: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1) (hit & (hit - 1'b1)) == '0);
`endif

endmodule
