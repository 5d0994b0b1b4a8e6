// Clock source select

module porrima_clock_mux (
  input functional_clk,
  input scan_clk,
  input test_mode,
  output clk
);

  assign clk = test_mode ? scan_clk : functional_clk;

endmodule
