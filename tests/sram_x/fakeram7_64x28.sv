module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [0:63];
  int unsigned deselected_edges = 0;
  int unsigned unknown_edges = 0;

  // read before write; an edge without a known select leaves the output unknown, as a macro
  // that is clocked while deselected would
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
      if (ce_in === 1'b0) begin
        deselected_edges <= deselected_edges + 1;
      end else begin
        unknown_edges <= unknown_edges + 1;
      end
    end
  end

  final begin
    $display("SRAM EDGES fakeram7_64x28 %m deselected=%0d unknown=%0d", deselected_edges, unknown_edges);
  end

endmodule
