module pewter_ring
  import pewter_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     wr_valid,
  input  logic [RING_ADDR_WIDTH-1:0]               wr_addr,
  input  logic [WORD_WIDTH-1:0]                    wr_data,
  input  logic [STREAMS-1:0]                       req_valid,
  input  logic [STREAMS-1:0][RING_ADDR_WIDTH-1:0]  req_addr,
  output logic [STREAMS-1:0]                       rsp_valid,
  output logic [STREAMS-1:0][WORD_WIDTH-1:0]       rsp_data
);

  localparam int STREAM_WIDTH = $clog2(STREAMS);

  // cycles from a grant to its data at the ports
  localparam int GRANT_TO_RETURN = 5;

  logic                                     write_valid;
  logic [RING_ADDR_WIDTH-1:0]               write_address;
  logic [WORD_WIDTH-1:0]                    write_data;
  logic                                     write_clk;
  logic [STREAMS-1:0]                       head_valid;
  logic [STREAMS-1:0][RING_ADDR_WIDTH-1:0]  head_address;
  logic [BANKS-1:0][STREAMS-1:0]            read_grant;
  logic [BANKS-1:0]                         write_grant;
  logic [STREAMS-1:0]                       granted;
  logic [BANKS-1:0]                         bank_valid;
  logic [BANKS-1:0][STREAM_WIDTH-1:0]       bank_stream;
  logic [BANKS-1:0][WORD_WIDTH-1:0]         bank_data;

  // write request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  pewter_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  // read request queues, one for each stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    pewter_ring_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (req_valid[s]),
      .push_address (req_addr[s]),
      .pop          (granted[s]),
      .head_valid   (head_valid[s]),
      .head_address (head_address[s])
    );

    pewter_ring_return #(
      .STREAM (s)
    ) u_return (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .bank_valid   (bank_valid),
      .bank_stream  (bank_stream),
      .bank_data    (bank_data),
      .return_valid (rsp_valid[s]),
      .return_data  (rsp_data[s])
    );
  end

  // arbitration and banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [STREAMS-1:0]   read_request;
    logic                 write_request;
    logic [ROW_WIDTH-1:0] row;
    logic [STREAM_WIDTH-1:0] stream;

    assign write_request = write_valid && (write_address[BANK_SELECT_WIDTH-1:0] == BANK_SELECT_WIDTH'(b));

    for (genvar s = 0; s < STREAMS; s++) begin : g_request
      assign read_request[s] = head_valid[s] && (head_address[s][BANK_SELECT_WIDTH-1:0] == BANK_SELECT_WIDTH'(b));
    end

    pewter_ring_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_request (write_request),
      .read_request  (read_request),
      .write_grant   (write_grant[b]),
      .read_grant    (read_grant[b])
    );

    always_comb begin
      row = write_grant[b] ? write_address[RING_ADDR_WIDTH-1:BANK_SELECT_WIDTH] : '0;
      stream = '0;
      for (int s = 0; s < STREAMS; s++) begin
        row = row | (read_grant[b][s] ? head_address[s][RING_ADDR_WIDTH-1:BANK_SELECT_WIDTH] : '0);
        stream = stream | (read_grant[b][s] ? STREAM_WIDTH'(s) : '0);
      end
    end

    pewter_ring_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .access      (write_grant[b] || (read_grant[b] != '0)),
      .write       (write_grant[b]),
      .row         (row),
      .write_data  (write_data),
      .stream      (stream),
      .read_valid  (bank_valid[b]),
      .read_stream (bank_stream[b]),
      .read_data   (bank_data[b])
    );
  end

  // a stream's head asks one bank, so at most one bank grants it
  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | read_grant[b];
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

  // fixed latency from grant to return
  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    fixed_latency: assert property (@(posedge clk) disable iff (!checks_armed || scan_disarmed || rst_n !== 1'b1)
      rsp_valid[s] == $past(granted[s], GRANT_TO_RETURN));
  end
`endif

endmodule
