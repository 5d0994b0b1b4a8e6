// Clock gate

module porrima_clock_gate (
  input clk,
  input enable,
  input scan_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
