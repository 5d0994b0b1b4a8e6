// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 96;

  // host ports
  logic host_req_valid = 0;
  wire host_req_ready;
  logic [45:0] host_req_addr = '0;
  logic [9:0] host_req_tag = '0;
  logic host_req_write = 0;
  wire host_resp_valid;
  logic host_resp_ready = 0;
  wire [511:0] host_resp_data;
  wire [9:0] host_resp_tag;
  wire host_resp_error;

  // memory ports
  wire mem_req_valid;
  logic mem_req_ready = 0;
  wire [39:0] mem_req_addr;
  wire [7:0] mem_req_tag;
  logic mem_resp_valid = 0;
  wire mem_resp_ready;
  logic [511:0] mem_resp_data = '0;
  logic [7:0] mem_resp_tag = '0;

  // control port
  logic cfg_awvalid = 0;
  wire cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_wvalid = 0;
  wire cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  wire cfg_bvalid;
  logic cfg_bready = 0;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid = 0;
  wire cfg_arready;
  logic [11:0] cfg_araddr = '0;
  wire cfg_rvalid;
  logic cfg_rready = 0;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  // Shift mode: the functional clocks stand still and scan_clk drives both trees.
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic cfg_rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  porrima dut (.*);

  always #5 scan_clk = ~scan_clk;

  bit shifted [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int flops;
  int cycles;
  logic expected;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has no flip-flops in the map", chain);
      end
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    cycles = longest + CHECKED_BITS;
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);

    // Drive bit k at falling edge k. It reaches scan_out after CHAIN_LENGTH rising edges.
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= CHAIN_LENGTH[chain]) begin
          expected = shifted[chain][edge_count - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
            end
          end
        end
        shifted[chain].push_back(edge_count < 4 ? edge_count[1] ^ edge_count[0] : 1'($urandom_range(1)));
        scan_in[chain] = shifted[chain][edge_count];
      end
      if (edge_count % 200 == 0) begin
        $display("scan shift: cycle %0d", edge_count);
      end
    end

    // report each chain
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      $display("scan shift: chain %0d, %0d flip-flops, %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d", chain);
      end
    end
    $display("FIGURE scan_chains_shifted %0d", CHAINS);
    $display("FIGURE scan_flops_shifted %0d", flops);
    $display("SCAN SHIFT PASS: %0d chains shifted and checked", CHAINS);
    $finish;
  end

endmodule
