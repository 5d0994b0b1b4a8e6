// Porrima-SGE handshake and reset checks

module porrima_tb_checker (
  input logic         core_clk,
  input logic         cfg_clk,
  input logic         core_rst_n,
  input logic         cfg_rst_n,

  input logic         host_req_valid,
  input logic         host_req_ready,
  input logic [45:0]  host_req_addr,
  input logic [9:0]   host_req_tag,
  input logic         host_req_write,
  input logic         host_resp_valid,
  input logic         host_resp_ready,
  input logic [511:0] host_resp_data,
  input logic [9:0]   host_resp_tag,
  input logic         host_resp_error,

  input logic         mem_req_valid,
  input logic         mem_req_ready,
  input logic [39:0]  mem_req_addr,
  input logic [7:0]   mem_req_tag,
  input logic         mem_resp_valid,
  input logic         mem_resp_ready,
  input logic [511:0] mem_resp_data,
  input logic [7:0]   mem_resp_tag,

  input logic         cfg_awvalid,
  input logic         cfg_awready,
  input logic [11:0]  cfg_awaddr,
  input logic         cfg_wvalid,
  input logic         cfg_wready,
  input logic [31:0]  cfg_wdata,
  input logic [3:0]   cfg_wstrb,
  input logic         cfg_bvalid,
  input logic         cfg_bready,
  input logic [1:0]   cfg_bresp,
  input logic         cfg_arvalid,
  input logic         cfg_arready,
  input logic [11:0]  cfg_araddr,
  input logic         cfg_rvalid,
  input logic         cfg_rready,
  input logic [31:0]  cfg_rdata,
  input logic [1:0]   cfg_rresp
);

  import porrima_tb_pkg::*;

  // Reset windows, as edges that sampled the pin
  longint core_low_edge = -1;
  longint core_high_edge = -1;
  bit core_pin_low = 1'b0;
  bit core_blocked = 1'b0;
  bit core_settling = 1'b0;
  longint cfg_low_edge = -1;
  longint cfg_high_edge = -1;
  bit cfg_pin_low = 1'b0;
  bit cfg_blocked = 1'b0;
  bit cfg_settling = 1'b0;

  // Payloads seen while a transfer waited
  bit host_req_held = 1'b0;
  bit host_resp_held = 1'b0;
  bit mem_req_held = 1'b0;
  bit mem_resp_held = 1'b0;
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  bit b_held = 1'b0;
  bit ar_held = 1'b0;
  bit r_held = 1'b0;
  logic [56:0] host_req_payload = '0;
  logic [522:0] host_resp_payload = '0;
  logic [47:0] mem_req_payload = '0;
  logic [519:0] mem_resp_payload = '0;
  logic [11:0] aw_payload = '0;
  logic [35:0] w_payload = '0;
  logic [1:0] b_payload = '0;
  logic [11:0] ar_payload = '0;
  logic [33:0] r_payload = '0;

  int writes_open = 0;
  int reads_open = 0;

  // Flag a payload that changed or a valid that fell before its transfer
  function automatic void check_held(bit held, logic valid, logic [1023:0] now, logic [1023:0] earlier, string name);
    if (held && !valid)
      fail($sformatf("%s valid fell before its transfer", name));
    else if (held && now !== earlier)
      fail($sformatf("%s payload changed before its transfer", name));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 && !core_pin_low) begin
      core_pin_low = 1'b1;
      core_low_edge = cycle;
    end else if (core_rst_n === 1'b1 && core_pin_low) begin
      core_pin_low = 1'b0;
      core_high_edge = cycle;
    end
    core_blocked = core_low_edge >= 0 && cycle >= core_low_edge + 2 && (core_pin_low || cycle <= core_high_edge + 257);
    core_settling = core_low_edge < 0 || core_pin_low || cycle <= core_high_edge + 260;

    // No transfer while the core domain is in reset or walking
    if (core_blocked) begin
      if (host_req_valid && host_req_ready)
        fail("host request accepted during core reset or reset walk");
      if (host_resp_valid && host_resp_ready)
        fail("host response transferred during core reset or reset walk");
      if (mem_req_valid && mem_req_ready)
        fail("memory request transferred during core reset or reset walk");
      if (mem_resp_valid && mem_resp_ready)
        fail("memory response accepted during core reset or reset walk");
    end

    if (!core_settling) begin
      if (mem_resp_ready !== 1'b1)
        fail("mem_resp_ready low outside core reset and reset walk");
      check_held(host_req_held, host_req_valid, {host_req_addr, host_req_tag, host_req_write}, host_req_payload, "host_req");
      check_held(host_resp_held, host_resp_valid, {host_resp_data, host_resp_tag, host_resp_error}, host_resp_payload, "host_resp");
      check_held(mem_req_held, mem_req_valid, {mem_req_addr, mem_req_tag}, mem_req_payload, "mem_req");
      check_held(mem_resp_held, mem_resp_valid, {mem_resp_data, mem_resp_tag}, mem_resp_payload, "mem_resp");
    end

    host_req_held = host_req_valid === 1'b1 && host_req_ready !== 1'b1;
    host_req_payload = {host_req_addr, host_req_tag, host_req_write};
    host_resp_held = host_resp_valid === 1'b1 && host_resp_ready !== 1'b1;
    host_resp_payload = {host_resp_data, host_resp_tag, host_resp_error};
    mem_req_held = mem_req_valid === 1'b1 && mem_req_ready !== 1'b1;
    mem_req_payload = {mem_req_addr, mem_req_tag};
    mem_resp_held = mem_resp_valid === 1'b1 && mem_resp_ready !== 1'b1;
    mem_resp_payload = {mem_resp_data, mem_resp_tag};
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1 && !cfg_pin_low) begin
      cfg_pin_low = 1'b1;
      cfg_low_edge = cycle;
    end else if (cfg_rst_n === 1'b1 && cfg_pin_low) begin
      cfg_pin_low = 1'b0;
      cfg_high_edge = cycle;
    end

    // Edges k+2 to j+1 of the cfg clock, counted in core cycles
    cfg_blocked = cfg_low_edge >= 0 && cycle >= cfg_low_edge + 2 * cfg_ratio &&
                  (cfg_pin_low || cycle <= cfg_high_edge + cfg_ratio);
    cfg_settling = cfg_low_edge < 0 || cfg_pin_low || cycle <= cfg_high_edge + cfg_ratio;

    if (cfg_blocked) begin
      if ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready))
        fail("AXI write accepted during control reset");
      if (cfg_bvalid && cfg_bready)
        fail("AXI write response transferred during control reset");
      if (cfg_arvalid && cfg_arready)
        fail("AXI read accepted during control reset");
      if (cfg_rvalid && cfg_rready)
        fail("AXI read data transferred during control reset");
      writes_open = 0;
      reads_open = 0;
    end

    if (!cfg_settling) begin
      if ((cfg_awvalid && cfg_awready) != (cfg_wvalid && cfg_wready))
        fail("write address and write data not accepted at one edge");
      if ((cfg_awready === 1'b1 || cfg_wready === 1'b1) && !(cfg_awvalid && cfg_wvalid && writes_open == 0))
        fail("awready or wready high without both valids or with a write response pending");
      if (cfg_arready === 1'b1 && reads_open != 0)
        fail("arready high with read data pending");
      if (cfg_bvalid === 1'b1 && writes_open == 0)
        fail("write response without an accepted write");
      if (cfg_rvalid === 1'b1 && reads_open == 0)
        fail("read data without an accepted read");
      check_held(aw_held, cfg_awvalid, cfg_awaddr, aw_payload, "cfg_aw");
      check_held(w_held, cfg_wvalid, {cfg_wdata, cfg_wstrb}, w_payload, "cfg_w");
      check_held(b_held, cfg_bvalid, cfg_bresp, b_payload, "cfg_b");
      check_held(ar_held, cfg_arvalid, cfg_araddr, ar_payload, "cfg_ar");
      check_held(r_held, cfg_rvalid, {cfg_rdata, cfg_rresp}, r_payload, "cfg_r");
      writes_open += int'(cfg_awvalid && cfg_awready) - int'(cfg_bvalid && cfg_bready);
      reads_open += int'(cfg_arvalid && cfg_arready) - int'(cfg_rvalid && cfg_rready);
    end

    aw_held = cfg_awvalid === 1'b1 && cfg_awready !== 1'b1;
    aw_payload = cfg_awaddr;
    w_held = cfg_wvalid === 1'b1 && cfg_wready !== 1'b1;
    w_payload = {cfg_wdata, cfg_wstrb};
    b_held = cfg_bvalid === 1'b1 && cfg_bready !== 1'b1;
    b_payload = cfg_bresp;
    ar_held = cfg_arvalid === 1'b1 && cfg_arready !== 1'b1;
    ar_payload = cfg_araddr;
    r_held = cfg_rvalid === 1'b1 && cfg_rready !== 1'b1;
    r_payload = {cfg_rdata, cfg_rresp};
  end

endmodule
