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

  // Control registers
  wire flush_pulse;
  wire table_settling;
  wire status_flush_busy;
  wire status_walk;
  wire [15:0] walks;
  wire [7:0] window_enable;
  wire [7:0] window_elem8;
  wire [7:0] window_wrap;
  wire [319:0] window_start;
  wire [319:0] window_end;
  wire [319:0] window_index_base;
  wire [351:0] window_data_base;

  porrima_cfg u_cfg (
    .clk(cfg_domain_clk),
    .reset(cfg_reset),
    .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr[11:2]),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr[11:2]),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .core_flush_busy(status_flush_busy),
    .core_walk(status_walk),
    .core_walks(walks),
    .flush_pulse(flush_pulse),
    .table_settling(table_settling),
    .window_enable(window_enable),
    .window_elem8(window_elem8),
    .window_wrap(window_wrap),
    .window_start(window_start),
    .window_end(window_end),
    .window_index_base(window_index_base),
    .window_data_base(window_data_base)
  );

  // Flush and walk control
  wire front_idle;
  wire back_idle;
  wire hold;
  wire block;
  wire walk_active;
  wire [7:0] walk_set;

  porrima_flush u_flush (
    .clk(clk),
    .reset(core_reset),
    .flush_pulse(flush_pulse),
    .front_idle(front_idle),
    .back_idle(back_idle),
    .hold(hold),
    .block(block),
    .walk_active(walk_active),
    .walk_set(walk_set),
    .status_flush_busy(status_flush_busy),
    .status_walk(status_walk),
    .walks(walks)
  );

  // Hold the compare during a flush and while a window end is recomputed
  wire compare_hold = hold | table_settling;

  // Request queue
  wire head_valid;
  wire head_take;
  wire [39:0] head_line;
  wire [9:0] head_tag;
  wire head_write;

  porrima_queue u_queue (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .block(block),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_line(host_req_addr[45:6]),
    .host_req_tag(host_req_tag),
    .host_req_write(host_req_write),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_line(head_line),
    .head_tag(head_tag),
    .head_write(head_write)
  );

  // Window compare
  wire snapshot_valid;
  wire snapshot_ready;
  wire [9:0] snapshot_tag;
  wire snapshot_error;
  wire [2:0] snapshot_window;
  wire snapshot_elem8;
  wire [29:0] snapshot_line;
  wire [29:0] snapshot_start;
  wire [39:0] snapshot_index_base;
  wire [45:2] snapshot_data_base;

  porrima_window u_window (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .hold(compare_hold),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_line(head_line),
    .head_tag(head_tag),
    .head_write(head_write),
    .window_enable(window_enable),
    .window_elem8(window_elem8),
    .window_wrap(window_wrap),
    .window_start(window_start),
    .window_end(window_end),
    .window_index_base(window_index_base),
    .window_data_base(window_data_base),
    .out_valid(snapshot_valid),
    .out_ready(snapshot_ready),
    .out_tag(snapshot_tag),
    .out_error(snapshot_error),
    .out_window(snapshot_window),
    .out_elem8(snapshot_elem8),
    .out_line(snapshot_line),
    .out_start(snapshot_start),
    .out_index_base(snapshot_index_base),
    .out_data_base(snapshot_data_base)
  );

  // Index stage
  wire line_valid;
  wire line_release;
  wire [511:0] line_data;
  wire [9:0] line_tag;
  wire line_error;
  wire line_elem8;
  wire line_half;
  wire [45:2] line_data_base;
  wire idx_req_valid;
  wire idx_req_ready;
  wire [39:0] idx_req_line;
  wire idx_fill_valid;
  wire [511:0] idx_fill_data;
  wire index_idle;

  porrima_index u_index (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .walk_active(walk_active),
    .walk_set(walk_set[5:0]),
    .in_valid(snapshot_valid),
    .in_ready(snapshot_ready),
    .in_tag(snapshot_tag),
    .in_error(snapshot_error),
    .in_window(snapshot_window),
    .in_elem8(snapshot_elem8),
    .in_line(snapshot_line),
    .in_start(snapshot_start),
    .in_index_base(snapshot_index_base),
    .in_data_base(snapshot_data_base),
    .line_valid(line_valid),
    .line_release(line_release),
    .line_data(line_data),
    .line_tag(line_tag),
    .line_error(line_error),
    .line_elem8(line_elem8),
    .line_half(line_half),
    .line_data_base(line_data_base),
    .idx_req_valid(idx_req_valid),
    .idx_req_ready(idx_req_ready),
    .idx_req_line(idx_req_line),
    .idx_fill_valid(idx_fill_valid),
    .idx_fill_data(idx_fill_data),
    .idle(index_idle)
  );

  // Address generators
  wire grp_valid;
  wire grp_ready;
  wire grp_first;
  wire grp_last;
  wire [9:0] grp_tag;
  wire grp_error;
  wire grp_elem8;
  wire [3:0] grp_base;
  wire [LANES-1:0] grp_lane_valid;
  wire [LANES*40-1:0] grp_lane_line;
  wire [LANES*4-1:0] grp_lane_word;
  wire addrgen_idle;

  porrima_addrgen #(
    .LANES(LANES)
  ) u_addrgen (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_release(line_release),
    .line_data(line_data),
    .line_tag(line_tag),
    .line_error(line_error),
    .line_elem8(line_elem8),
    .line_half(line_half),
    .line_data_base(line_data_base),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_first(grp_first),
    .grp_last(grp_last),
    .grp_tag(grp_tag),
    .grp_error(grp_error),
    .grp_elem8(grp_elem8),
    .grp_base(grp_base),
    .grp_lane_valid(grp_lane_valid),
    .grp_lane_line(grp_lane_line),
    .grp_lane_word(grp_lane_word),
    .idle(addrgen_idle)
  );

  assign front_idle = ~snapshot_valid & index_idle & addrgen_idle;

  // Memory port
  wire dat_req_valid;
  wire dat_req_ready;
  wire [39:0] dat_req_line;
  wire [3:0] dat_req_entry;
  wire dat_fill_valid;
  wire [3:0] dat_fill_entry;
  wire [511:0] dat_fill_data;

  porrima_memport u_memport (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .block(block),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_tag(mem_req_tag),
    .mem_resp_valid(mem_resp_valid),
    .mem_resp_ready(mem_resp_ready),
    .mem_resp_data(mem_resp_data),
    .mem_resp_index(mem_resp_tag[7]),
    .mem_resp_entry(mem_resp_tag[3:0]),
    .idx_req_valid(idx_req_valid),
    .idx_req_ready(idx_req_ready),
    .idx_req_line(idx_req_line),
    .idx_fill_valid(idx_fill_valid),
    .idx_fill_data(idx_fill_data),
    .dat_req_valid(dat_req_valid),
    .dat_req_ready(dat_req_ready),
    .dat_req_line(dat_req_line),
    .dat_req_entry(dat_req_entry),
    .dat_fill_valid(dat_fill_valid),
    .dat_fill_entry(dat_fill_entry),
    .dat_fill_data(dat_fill_data)
  );

  // Back end
  porrima_back #(
    .LANES(LANES)
  ) u_back (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .block(block),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_first(grp_first),
    .grp_last(grp_last),
    .grp_tag(grp_tag),
    .grp_error(grp_error),
    .grp_elem8(grp_elem8),
    .grp_base(grp_base),
    .grp_lane_valid(grp_lane_valid),
    .grp_lane_line(grp_lane_line),
    .grp_lane_word(grp_lane_word),
    .dat_req_valid(dat_req_valid),
    .dat_req_ready(dat_req_ready),
    .dat_req_line(dat_req_line),
    .dat_req_entry(dat_req_entry),
    .dat_fill_valid(dat_fill_valid),
    .dat_fill_entry(dat_fill_entry),
    .dat_fill_data(dat_fill_data),
    .walk_active(walk_active),
    .walk_set(walk_set),
    .back_idle(back_idle),
    .host_resp_valid(host_resp_valid),
    .host_resp_ready(host_resp_ready),
    .host_resp_data(host_resp_data),
    .host_resp_tag(host_resp_tag),
    .host_resp_error(host_resp_error)
  );

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
