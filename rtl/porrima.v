// Porrima-SGE gather engine

module porrima #(
  parameter LANES = 8
) (
  // host request
  input host_req_valid,
  output host_req_ready,
  input [45:0] host_req_addr,
  input [9:0] host_req_tag,
  input host_req_write,

  // host response
  output host_resp_valid,
  input host_resp_ready,
  output [511:0] host_resp_data,
  output [9:0] host_resp_tag,
  output host_resp_error,

  // memory request
  output mem_req_valid,
  input mem_req_ready,
  output [39:0] mem_req_addr,
  output [7:0] mem_req_tag,

  // memory response
  input mem_resp_valid,
  output mem_resp_ready,
  input [511:0] mem_resp_data,
  input [7:0] mem_resp_tag,

  // control port
  input cfg_awvalid,
  output cfg_awready,
  input [11:0] cfg_awaddr,
  input cfg_wvalid,
  output cfg_wready,
  input [31:0] cfg_wdata,
  input [3:0] cfg_wstrb,
  output cfg_bvalid,
  input cfg_bready,
  output [1:0] cfg_bresp,
  input cfg_arvalid,
  output cfg_arready,
  input [11:0] cfg_araddr,
  output cfg_rvalid,
  input cfg_rready,
  output [31:0] cfg_rdata,
  output [1:0] cfg_rresp,

  // clocks, resets and test
  input core_clk,
  input cfg_clk,
  input scan_clk,
  input core_rst_n,
  input cfg_rst_n,
  input test_mode,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  wire clk;
  wire cfg_domain_clk;
  wire core_reset;
  wire cfg_reset;

  // Select clocks
  porrima_clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(clk)
  );

  porrima_clock_mux u_cfg_clock_mux (
    .functional_clk(cfg_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(cfg_domain_clk)
  );

  // Synchronize resets
  porrima_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(core_rst_n),
    .reset(core_reset)
  );

  porrima_reset_sync u_cfg_reset_sync (
    .clk(cfg_domain_clk),
    .reset_n(cfg_rst_n),
    .reset(cfg_reset)
  );

  // Hold every output low until the units are connected
  assign host_req_ready = 1'b0;
  assign host_resp_valid = 1'b0;
  assign host_resp_data = 512'd0;
  assign host_resp_tag = 10'd0;
  assign host_resp_error = 1'b0;
  assign mem_req_valid = 1'b0;
  assign mem_req_addr = 40'd0;
  assign mem_req_tag = 8'd0;
  assign mem_resp_ready = 1'b0;
  assign cfg_awready = 1'b0;
  assign cfg_wready = 1'b0;
  assign cfg_bvalid = 1'b0;
  assign cfg_bresp = 2'd0;
  assign cfg_arready = 1'b0;
  assign cfg_rvalid = 1'b0;
  assign cfg_rdata = 32'd0;
  assign cfg_rresp = 2'd0;

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
