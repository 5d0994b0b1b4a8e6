// Clock source select

module porrima_clock_mux (
  input functional_clk,
  input scan_clk,
  input test_mode,
  output clk
);

  // Select with fixed kit cells
  // A behavioural select was left to synthesis, which put an arbitrary complex gate on each clock.
  // test_mode is static while the clocks run, so the inverter stays off the clock path and the AND-OR cell can't glitch.
  wire functional_mode;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1(test_mode),
    .A2(scan_clk),
    .B1(functional_mode),
    .B2(functional_clk),
    .Y(clk)
  );

endmodule
