module pewter_clock_phase (
  input  logic clk,
  input  logic phase,
  output logic divided_clk
);

  logic phase_q;

  // No reset, so the divided clock runs through both resets. The blocking assignment makes
  // lite_clk rise in the same simulation step as clk, ahead of the core registers' updates, as
  // in the silicon; it synthesizes to the same register.
  always_ff @(posedge clk) begin
    phase_q = phase;
  end

  // the generated clock is defined on this buffer's output, not on the register
  BUFx4_ASAP7_75t_R u_buffer (
    .A (phase_q),
    .Y (divided_clk)
  );

endmodule
