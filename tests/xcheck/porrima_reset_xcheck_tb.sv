// Four-state reset check

`timescale 1ns/1ps

module porrima_reset_xcheck_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  reg host_req_valid = 1'b0;
  reg [45:0] host_req_addr = 46'd0;
  reg [9:0] host_req_tag = 10'd0;
  reg host_req_write = 1'b0;
  reg host_resp_ready = 1'b1;
  reg mem_req_ready = 1'b1;
  reg mem_resp_valid = 1'b0;
  reg [511:0] mem_resp_data = 512'd0;
  reg [7:0] mem_resp_tag = 8'd0;
  reg cfg_awvalid = 1'b0;
  reg [11:0] cfg_awaddr = 12'd0;
  reg cfg_wvalid = 1'b0;
  reg [31:0] cfg_wdata = 32'd0;
  reg [3:0] cfg_wstrb = 4'hf;
  reg cfg_bready = 1'b1;
  reg cfg_arvalid = 1'b0;
  reg [11:0] cfg_araddr = 12'd0;
  reg cfg_rready = 1'b1;

  wire host_req_ready;
  wire host_resp_valid;
  wire [511:0] host_resp_data;
  wire [9:0] host_resp_tag;
  wire host_resp_error;
  wire mem_req_valid;
  wire [39:0] mem_req_addr;
  wire [7:0] mem_req_tag;
  wire mem_resp_ready;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire [1:0] cfg_bresp;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire [15:0] scan_out;

  integer errors = 0;
  integer checked = 0;
  integer step;

  // Clocks, edge aligned 1:2
  always #0.625 core_clk = ~core_clk;
  always #1.25 cfg_clk = ~cfg_clk;
  always #5 scan_clk = ~scan_clk;

  porrima dut (
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag),
    .host_req_write(host_req_write),
    .host_resp_valid(host_resp_valid),
    .host_resp_ready(host_resp_ready),
    .host_resp_data(host_resp_data),
    .host_resp_tag(host_resp_tag),
    .host_resp_error(host_resp_error),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_tag(mem_req_tag),
    .mem_resp_valid(mem_resp_valid),
    .mem_resp_ready(mem_resp_ready),
    .mem_resp_data(mem_resp_data),
    .mem_resp_tag(mem_resp_tag),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Control outputs
  wire [3:0] core_control = {host_req_ready, host_resp_valid, mem_req_valid, mem_resp_ready};
  wire [4:0] cfg_control = {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid};

  task check_core(input [255:0] label);
    begin
      checked = checked + 1;
      if ((^core_control) === 1'bx || (^scan_out) === 1'bx
          || (host_resp_valid === 1'b1 && host_resp_error === 1'bx)
          || (mem_req_valid === 1'b1 && mem_req_tag[7] === 1'bx)) begin
        errors = errors + 1;
        $error("unknown core control output %s: ready %b resp_valid %b error %b mem_valid %b mem_ready %b",
               label, host_req_ready, host_resp_valid, host_resp_error, mem_req_valid, mem_resp_ready);
      end
    end
  endtask

  task check_cfg(input [255:0] label);
    begin
      checked = checked + 1;
      if ((^cfg_control) === 1'bx) begin
        errors = errors + 1;
        $error("unknown cfg control output %s: aw %b w %b b %b ar %b r %b",
               label, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid);
      end
    end
  endtask

  // Write one control register
  task cfg_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge cfg_clk);
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
      cfg_wvalid = 1'b1;
      cfg_wdata = data;
      @(posedge cfg_clk);
      while (!(cfg_awready && cfg_wready)) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      while (!cfg_bvalid) @(posedge cfg_clk);
      @(posedge cfg_clk);
    end
  endtask

  // Send host reads until the queue stops taking them
  task host_burst(input integer count);
    integer sent;
    begin
      sent = 0;
      while (sent < count) begin
        @(negedge core_clk);
        host_req_valid = 1'b1;
        host_req_addr = {6'd0, 34'd0, sent[5:0], 6'd0};
        host_req_tag = sent[9:0];
        @(posedge core_clk);
        if (host_req_ready) sent = sent + 1;
      end
      @(negedge core_clk);
      host_req_valid = 1'b0;
    end
  endtask

  initial begin
    $display("reset check: power-up with both resets");
    repeat (8) @(posedge cfg_clk);

    // Check while both resets are held
    for (step = 0; step < 16; step = step + 1) begin
      @(negedge core_clk);
      check_core("in core reset");
      check_cfg("in cfg reset");
    end

    // Release both and walk
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (step = 0; step < 300; step = step + 1) begin
      @(negedge core_clk);
      check_core("after both resets");
      check_cfg("after both resets");
    end
    if (host_req_ready !== 1'b1) begin
      errors = errors + 1;
      $error("host_req_ready is %b 300 cycles after reset", host_req_ready);
    end

    // Enable window 0 and start traffic that misses
    $display("reset check: traffic, then core reset alone");
    cfg_write(12'h000, 32'h0000_0000);
    cfg_write(12'h008, 32'h0000_0100);
    cfg_write(12'h00c, 32'h0001_0000);
    cfg_write(12'h014, 32'h0100_0000);
    cfg_write(12'h01c, 32'h0000_0001);
    host_burst(6);
    repeat (20) @(posedge core_clk);

    // Core reset alone in mid-traffic
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    for (step = 0; step < 8; step = step + 1) begin
      @(negedge core_clk);
      check_core("in core reset alone");
      check_cfg("during core reset");
    end
    core_rst_n = 1'b1;
    for (step = 0; step < 300; step = step + 1) begin
      @(negedge core_clk);
      check_core("after core reset alone");
      check_cfg("after core reset alone");
    end

    // cfg reset alone in mid-traffic
    $display("reset check: cfg reset alone");
    host_burst(4);
    @(negedge cfg_clk);
    cfg_arvalid = 1'b1;
    cfg_araddr = 12'h104;
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_arvalid = 1'b0;
    for (step = 0; step < 8; step = step + 1) begin
      @(negedge core_clk);
      check_core("during cfg reset");
      check_cfg("in cfg reset alone");
    end
    cfg_rst_n = 1'b1;
    for (step = 0; step < 100; step = step + 1) begin
      @(negedge core_clk);
      check_core("after cfg reset alone");
      check_cfg("after cfg reset alone");
    end

    $display("reset check: %0d samples, %0d unknown", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("RESET XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("reset check: watchdog expired");
    $finish;
  end

endmodule
