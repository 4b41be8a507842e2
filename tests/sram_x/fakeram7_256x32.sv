module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];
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
    $display("SRAM EDGES fakeram7_256x32 %m deselected=%0d unknown=%0d", deselected_edges, unknown_edges);
  end

endmodule
