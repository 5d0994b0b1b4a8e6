// Reset synchronizer

module porrima_reset_sync (
  input clk,
  input reset_n,
  output reset
);

  reg stage1;
  reg stage2;

  // Assertion and release both pass the two stages, so the domain clears at one edge.
  always @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
