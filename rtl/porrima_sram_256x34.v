// Data tag SRAM

module porrima_sram_256x34 (
  input clk,
  input enable,
  input write,
  input [7:0] address,
  input [33:0] write_data,
  output [33:0] read_data
);

  fakeram7_256x34 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
