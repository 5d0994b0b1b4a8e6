// Index tag SRAM

module porrima_sram_64x28 (
  input clk,
  input enable,
  input write,
  input [5:0] address,
  input [27:0] write_data,
  output [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
