// Porrima-SGE top-level testbench

`include "porrima_tb_pkg.svh"
`include "porrima_tb_memory.svh"
`include "porrima_tb_checker.svh"

module porrima_tb;

  import porrima_model_pkg::*;
  import porrima_tb_pkg::*;

  localparam int LATENCY_GOAL = 16;
  localparam real RATE_GOAL = 2.0;
  localparam int LANES = 8;
  localparam int AXI_TIMEOUT = 4000;

  // Ports
  logic         core_clk_pin = 1'b0;
  logic         cfg_clk_pin = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;

  logic         host_req_valid = 1'b0;
  wire          host_req_ready;
  logic [45:0]  host_req_addr = '0;
  logic [9:0]   host_req_tag = '0;
  logic         host_req_write = 1'b0;
  wire          host_resp_valid;
  logic         host_resp_ready = 1'b0;
  wire  [511:0] host_resp_data;
  wire  [9:0]   host_resp_tag;
  wire          host_resp_error;

  wire          mem_req_valid;
  wire          mem_req_ready;
  wire  [39:0]  mem_req_addr;
  wire  [7:0]   mem_req_tag;
  wire          mem_resp_valid;
  wire          mem_resp_ready;
  wire  [511:0] mem_resp_data;
  wire  [7:0]   mem_resp_tag;

  logic         cfg_awvalid = 1'b0;
  wire          cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  wire          cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  wire          cfg_bvalid;
  logic         cfg_bready = 1'b0;
  wire  [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  wire          cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  wire          cfg_rvalid;
  logic         cfg_rready = 1'b0;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   cfg_rresp;

  // Bench clocks, which drive the pins above or, in the scan-clock run, scan_clk
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;

  porrima dut (.core_clk(core_clk_pin), .cfg_clk(cfg_clk_pin), .*);

  porrima_tb_memory u_memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req_valid(mem_req_valid),
    .req_ready(mem_req_ready),
    .req_addr(mem_req_addr),
    .req_tag(mem_req_tag),
    .resp_valid(mem_resp_valid),
    .resp_ready(mem_resp_ready),
    .resp_data(mem_resp_data),
    .resp_tag(mem_resp_tag)
  );

  porrima_tb_checker u_checker (.*);

  // Clocks from one time base, so that every cfg edge is a core edge
  // The scan-clock run holds both functional pins low and toggles scan_clk instead. Both
  // domains then share that clock, so the bench sees a cfg edge at every core edge.
  real period_ns = 1.25;
  real scan_period_ns = 10.0;
  bit scan_run = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("scan_period_ns=%f", scan_period_ns));
    scan_run = $test$plusargs("test=scan_clock");
    if (scan_run) begin
      period_ns = scan_period_ns;
      cfg_ratio = 1;
    end
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      cfg_clk = scan_run ? 1'b1 : ~cfg_clk;
      if (scan_run) begin
        scan_clk = 1'b1;
      end else begin
        core_clk_pin = 1'b1;
        cfg_clk_pin = cfg_clk;
      end
      #(period_ns / 2.0);
      core_clk = 1'b0;
      if (scan_run) begin
        cfg_clk = 1'b0;
        scan_clk = 1'b0;
      end else begin
        core_clk_pin = 1'b0;
      end
    end
  end

  // Host port

  typedef struct {
    bit [45:0] addr;
    bit        write;
  } host_item_t;

  host_item_t host_queue[$];
  int host_gap_min = 0;
  int host_gap_max = 0;
  int host_ready_percent = 100;
  int host_limit = 0;
  int host_gap = 0;
  bit [9:0] host_tag = 10'd0;
  bit host_offered = 1'b0;
  longint host_accept_edge = -1;
  longint last_response_edge = 0;
  bit head_presented = 1'b0;

  bit latency_on = 1'b0;
  int latency_max = -1;
  int latency_count = 0;
  bit rate_on = 1'b0;
  longint rate_first = -1;
  longint rate_last = -1;
  int rate_count = 0;

  always @(posedge core_clk) begin
    string detail;
    int latency;

    // Responses, checked in order against the model
    if (host_resp_valid === 1'b1 && !head_presented && model.outstanding() > 0) begin
      head_presented = 1'b1;
      if (latency_on) begin
        latency = int'(cycle - 1 - model.oldest_accepted());
        if (latency > latency_max)
          latency_max = latency;
        latency_count++;
      end
    end
    if (host_resp_valid === 1'b1 && host_resp_ready === 1'b1) begin
      if (!model.check(host_resp_tag, host_resp_error, host_resp_data, cycle, detail))
        fail($sformatf("host response: %s", detail));
      head_presented = 1'b0;
      last_response_edge = cycle;
      if (rate_on) begin
        if (rate_count == 0)
          rate_first = cycle;
        rate_last = cycle;
        rate_count++;
      end
    end

    // Requests, offered after their gap and held until taken
    if (host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      model.accept(host_req_addr, host_req_tag, host_req_write, cycle);
      host_accept_edge = cycle;
      void'(host_queue.pop_front());
      host_offered = 1'b0;
      host_gap = range(host_gap_min, host_gap_max);
      host_req_valid <= 1'b0;
    end
    if (!host_offered) begin
      if (host_gap > 0) begin
        host_gap--;
      end else if (host_queue.size() > 0 && (host_limit == 0 || model.outstanding() < host_limit)) begin
        host_req_valid <= 1'b1;
        host_req_addr <= host_queue[0].addr;
        host_req_write <= host_queue[0].write;
        host_req_tag <= host_tag;
        host_tag = host_repeat_tags ? 10'(range(0, 3)) : host_tag + 10'd1;
        host_offered = 1'b1;
      end
    end
    host_resp_ready <= ports_live && chance(host_ready_percent);
  end

  // Control port master

  int axi_delay_max = 0;
  int cfg_epoch = 0;

  // Transactions go through one write process and one read process, so that
  // callers only queue a request and wait for its result.
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
  } axi_request_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0]  resp;
    bit        answered;
    longint    taken;
  } axi_result_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  axi_result_t write_results[int];
  axi_result_t read_results[int];
  int write_tickets = 0;
  int read_tickets = 0;
  int writes_done = 0;
  int reads_done = 0;

  initial begin : write_master
    axi_request_t request;
    axi_result_t result;
    int epoch;
    int aw_wait;
    int w_wait;
    int b_wait;
    int step;
    bit accepted;
    bit flush;
    bit [1:0] expected;
    longint rise;

    forever begin
      while (write_requests.size() == 0)
        @(posedge core_clk);
      request = write_requests.pop_front();
      epoch = cfg_epoch;
      aw_wait = range(0, axi_delay_max);
      w_wait = range(0, axi_delay_max);
      b_wait = range(0, axi_delay_max);
      accepted = 1'b0;
      flush = 1'b0;
      expected = 2'b00;
      rise = -1;
      result.data = 32'd0;
      result.resp = 2'b11;
      result.answered = 1'b0;
      result.taken = -1;

      // Raise both valids after their delays and hold them until taken
      step = 0;
      while (!accepted && epoch == cfg_epoch) begin
        @(negedge core_clk);
        if (step >= aw_wait) begin
          cfg_awvalid = 1'b1;
          cfg_awaddr = request.addr;
        end
        if (step >= w_wait) begin
          cfg_wvalid = 1'b1;
          cfg_wdata = request.data;
          cfg_wstrb = request.strobe;
        end
        @(posedge cfg_clk);
        if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1 && cfg_wvalid === 1'b1 && cfg_wready === 1'b1) begin
          accepted = 1'b1;
          result.taken = cycle;
          flush = model.write(request.addr, request.data, request.strobe, cycle, expected);
        end
        step++;
        if (step > AXI_TIMEOUT) begin
          fail($sformatf("write to %h not accepted after %0d cfg cycles", request.addr, AXI_TIMEOUT));
          break;
        end
      end
      @(negedge core_clk);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;

      // Take the response after its delay
      step = 0;
      while (accepted && !result.answered && epoch == cfg_epoch) begin
        if (step > 0)
          @(negedge core_clk);
        if (step >= b_wait)
          cfg_bready = 1'b1;
        @(posedge cfg_clk);
        if (cfg_bvalid === 1'b1 && rise < 0)
          rise = cycle - 1;
        if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1) begin
          result.answered = 1'b1;
          result.resp = cfg_bresp;
        end
        step++;
        if (step > AXI_TIMEOUT) begin
          fail($sformatf("no write response for %h after %0d cfg cycles", request.addr, AXI_TIMEOUT));
          break;
        end
      end
      @(negedge core_clk);
      cfg_bready = 1'b0;

      if (result.answered && flush)
        model.flush_answer(rise);
      if (result.answered && result.resp !== expected)
        fail($sformatf("write of %h to %h strobe %b: response %b, expected %b",
                       request.data, request.addr, request.strobe, result.resp, expected));
      write_results[writes_done] = result;
      writes_done++;
    end
  end

  initial begin : read_master
    axi_request_t request;
    axi_result_t result;
    int epoch;
    int ar_wait;
    int r_wait;
    int step;
    bit accepted;

    forever begin
      while (read_requests.size() == 0)
        @(posedge core_clk);
      request = read_requests.pop_front();
      epoch = cfg_epoch;
      ar_wait = range(0, axi_delay_max);
      r_wait = range(0, axi_delay_max);
      accepted = 1'b0;
      result.data = 32'd0;
      result.resp = 2'b11;
      result.answered = 1'b0;
      result.taken = -1;

      step = 0;
      while (!accepted && epoch == cfg_epoch) begin
        @(negedge core_clk);
        if (step >= ar_wait) begin
          cfg_arvalid = 1'b1;
          cfg_araddr = request.addr;
        end
        @(posedge cfg_clk);
        if (cfg_arvalid === 1'b1 && cfg_arready === 1'b1) begin
          accepted = 1'b1;
          result.taken = cycle;
        end
        step++;
        if (step > AXI_TIMEOUT) begin
          fail($sformatf("read of %h not accepted after %0d cfg cycles", request.addr, AXI_TIMEOUT));
          break;
        end
      end
      @(negedge core_clk);
      cfg_arvalid = 1'b0;

      step = 0;
      while (accepted && !result.answered && epoch == cfg_epoch) begin
        if (step > 0)
          @(negedge core_clk);
        if (step >= r_wait)
          cfg_rready = 1'b1;
        @(posedge cfg_clk);
        if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1) begin
          result.answered = 1'b1;
          result.data = cfg_rdata;
          result.resp = cfg_rresp;
        end
        step++;
        if (step > AXI_TIMEOUT) begin
          fail($sformatf("no read data for %h after %0d cfg cycles", request.addr, AXI_TIMEOUT));
          break;
        end
      end
      @(negedge core_clk);
      cfg_rready = 1'b0;
      read_results[reads_done] = result;
      reads_done++;
    end
  end

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] resp, output bit answered, output longint accepted_edge);
    axi_request_t request;
    int ticket;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    ticket = write_tickets++;
    write_requests.push_back(request);
    while (writes_done <= ticket)
      @(posedge core_clk);
    resp = write_results[ticket].resp;
    answered = write_results[ticket].answered;
    accepted_edge = write_results[ticket].taken;
    write_results.delete(ticket);
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit answered, output longint accepted_edge);
    axi_request_t request;
    int ticket;
    request.addr = addr;
    request.data = 32'd0;
    request.strobe = 4'd0;
    ticket = read_tickets++;
    read_requests.push_back(request);
    while (reads_done <= ticket)
      @(posedge core_clk);
    data = read_results[ticket].data;
    resp = read_results[ticket].resp;
    answered = read_results[ticket].answered;
    accepted_edge = read_results[ticket].taken;
    read_results.delete(ticket);
  endtask

  task automatic cfg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe = 4'hf);
    bit [1:0] resp;
    bit answered;
    longint taken;
    axi_write(addr, data, strobe, resp, answered, taken);
    if (!answered)
      fail($sformatf("write to %h got no response", addr));
  endtask

  // Read a register and compare it with the model at the edge the read was taken
  task automatic cfg_check(input bit [11:0] addr);
    bit [31:0] data;
    bit [31:0] expected;
    bit [1:0] resp;
    bit [1:0] expected_resp;
    bit dynamic;
    bit answered;
    longint taken;
    axi_read(addr, data, resp, answered, taken);
    if (!answered) begin
      fail($sformatf("read of %h got no response", addr));
      return;
    end
    expected = model.read_expected_at(addr, taken, expected_resp, dynamic);
    if (resp !== expected_resp)
      fail($sformatf("read of %h: response %b, expected %b", addr, resp, expected_resp));
    else if (!dynamic && data !== expected)
      fail($sformatf("read of %h: %h, expected %h", addr, data, expected));
    else if (dynamic && addr[11:2] == REG_STATUS[11:2] && data[31:2] != 30'd0)
      fail($sformatf("STATUS reads %h, bits [31:2] must be 0", data));
    else if (dynamic && addr[11:2] == REG_WALKS[11:2] && data[31:16] != 16'd0)
      fail($sformatf("WALKS reads %h, bits [31:16] must be 0", data));
  endtask

  task automatic cfg_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit answered;
    longint taken;
    axi_read(addr, data, resp, answered, taken);
    if (!answered)
      fail($sformatf("read of %h got no response", addr));
    else if (resp !== RESP_OKAY)
      fail($sformatf("read of %h: response %b", addr, resp));
  endtask

  task automatic read_walks(output int walks);
    bit [31:0] data;
    cfg_read(REG_WALKS, data);
    if (data[31:16] != 16'd0)
      fail($sformatf("WALKS reads %h, bits [31:16] must be 0", data));
    walks = int'(data[15:0]);
  endtask

  // Poll STATUS until no flush or walk is left
  task automatic wait_flush(input int limit = 20000);
    bit [31:0] status;
    longint start;
    start = cycle;
    do begin
      cfg_read(REG_STATUS, status);
      if (status[31:2] != 30'd0)
        fail($sformatf("STATUS reads %h, bits [31:2] must be 0", status));
      if (cycle - start > limit) begin
        fail($sformatf("flush not finished after %0d cycles, STATUS %h", limit, status));
        stop_run();
      end
    end while (status[1:0] != 2'b00);
  endtask

  function automatic porrima_window_t window(bit [39:0] start, bit [30:0] length, bit [39:0] index_base,
                                             bit [45:0] data_base, bit elem8);
    porrima_window_t result;
    result.enable = 1'b1;
    result.elem8 = elem8;
    result.start = start;
    result.length = length;
    result.index_base = index_base;
    result.data_base = data_base;
    return result;
  endfunction

  function automatic bit [11:0] register(int w, int offset);
    return 12'(32 * w + offset);
  endfunction

  // Disable, write every field, then enable, which requests a flush
  // The fields go in a random order, since the order is free to software
  task automatic program_window(input int w, input porrima_window_t descriptor);
    bit [31:0] values[9];
    int offsets[9];
    int order[9];
    int other;
    int swap;
    offsets = '{'h1c, 'h00, 'h04, 'h08, 'h0c, 'h10, 'h14, 'h18, 'h1c};
    values = '{{30'd0, descriptor.elem8, 1'b0},
               descriptor.start[31:0],
               {24'd0, descriptor.start[39:32]},
               {1'b0, descriptor.length},
               descriptor.index_base[31:0],
               {24'd0, descriptor.index_base[39:32]},
               descriptor.data_base[31:0],
               {18'd0, descriptor.data_base[45:32]},
               {30'd0, descriptor.elem8, descriptor.enable}};
    for (int i = 0; i < 9; i++)
      order[i] = i;
    for (int i = 1; i < 8; i++) begin
      other = range(i, 7);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < 9; i++)
      cfg_write(register(w, offsets[order[i]]), values[order[i]]);
  endtask

  task automatic disable_window(input int w);
    cfg_write(register(w, 'h1c), {30'd0, model.descriptors[w].elem8, 1'b0});
  endtask

  // Requests, index lines and memory read accounting

  function automatic bit [45:0] dense_addr(int w, longint dense);
    bit [39:0] line;
    line = model.descriptors[w].start + 40'(dense);
    return {line, 6'(range(0, 63))};
  endfunction

  task automatic issue(input bit [45:0] addr, input bit write = 1'b0);
    host_item_t item;
    item.addr = addr;
    item.write = write;
    host_queue.push_back(item);
    tracker.track(addr, write);
  endtask

  task automatic issue_dense(input int w, input longint dense);
    issue(dense_addr(w, dense));
  endtask

  task automatic wait_idle(input int limit = 60000);
    longint start;
    start = cycle;
    while (host_queue.size() > 0 || host_offered || model.outstanding() > 0 || mem_waiting > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding, %0d memory reads waiting",
                       limit, host_queue.size(), model.outstanding(), mem_waiting));
        stop_run();
      end
    end
    repeat (2)
      @(posedge core_clk);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic void host_settings(int ready_percent, int gap_min, int gap_max);
    host_ready_percent = ready_percent;
    host_gap_min = gap_min;
    host_gap_max = gap_max;
  endfunction

  function automatic void memory_settings(int ready_percent, int delay_min, int delay_max, bit reorder);
    mem_ready_percent = ready_percent;
    mem_delay_min = delay_min;
    mem_delay_max = delay_max;
    mem_reorder = reorder;
  endfunction

  // Resets

  longint core_low_at = -1;
  longint core_high_at = -1;
  longint cfg_low_at = -1;
  longint cfg_high_at = -1;

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_low_at = cycle;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_high_at = cycle;
    model.core_reset(core_low_at);
    head_presented = 1'b0;
  endtask

  // Test processes drive ports half a cycle after the core edge, which keeps them clear of
  // the order in which a simulator resumes them against the design at that edge.

  // Change the pin after a core edge where cfg_clk rises, or where it falls
  task automatic cfg_edge_phase(input bit rising);
    do
      @(posedge core_clk);
    while (cfg_clk !== rising);
    @(negedge core_clk);
  endtask

  task automatic cfg_reset_assert(input bit rising);
    cfg_edge_phase(rising);
    cfg_rst_n = 1'b0;
    cfg_low_at = cycle;
    cfg_epoch++;
  endtask

  // Accesses offered from here on wait for the end of the reset; earlier ones may still be
  // taken at the cfg edges before the synchronized reset gates the port.
  task automatic wait_reset_hold();
    while (cycle < cfg_low_at + 7)
      @(posedge core_clk);
  endtask

  // The table clears at cfg edge k+2 at the latest, six core cycles after the pin falls
  task automatic cfg_reset_release(input bit rising);
    while (cycle < cfg_low_at + 12)
      @(posedge core_clk);
    model.cfg_reset(cfg_low_at + 6);
    cfg_edge_phase(rising);
    cfg_rst_n = 1'b1;
    cfg_high_at = cycle;
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    idle_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_high_at = cycle;
    cfg_high_at = cycle;
    while (host_req_ready !== 1'b1) begin
      @(posedge core_clk);
      if (cycle > 2000) begin
        fail("host_req_ready never rose after reset");
        stop_run();
      end
    end
    ports_live = 1'b1;
    note($sformatf("reset walk done, host_req_ready high %0d cycles after release", cycle - core_high_at));
  endtask

  // Windows that several runs share
  localparam bit [39:0] PAIRS_START = 40'h00_1234_5000;
  localparam bit [39:0] PAIRS_INDEX = 40'h00_0080_0000;
  localparam bit [45:0] PAIRS_DATA = 46'h0000_1000_0000;
  localparam bit [39:0] SLIDE_START = 40'h00_0000_8000;
  localparam bit [39:0] SLIDE_INDEX = 40'h00_0090_0000;
  localparam bit [45:0] SLIDE_DATA = 46'h0000_2000_0000;
  localparam bit [39:0] WIDE_START = 40'h00_0000_c000;
  localparam bit [39:0] WIDE_INDEX = 40'h00_00a0_0000;
  localparam bit [45:0] WIDE_DATA = 46'h0000_3000_0000;

  task automatic setup_pairs(input int w);
    program_window(w, window(PAIRS_START, 31'd64, PAIRS_INDEX, PAIRS_DATA, 1'b0));
    porrima_layout::fill_pairs(w, 64);
  endtask

  task automatic setup_sliding(input int w);
    program_window(w, window(SLIDE_START, 31'd64, SLIDE_INDEX, SLIDE_DATA, 1'b0));
    porrima_layout::fill_sliding(w, 64);
  endtask

  // Runs

  task automatic run_workload();
    real rate;
    note("workload: window 0, 64 dense lines of 4-byte elements, each in two memory lines");
    setup_pairs(0);
    wait_flush();

    note("workload: warming both buffers");
    tracker.cold();
    tracker.start();
    for (int dense = 0; dense < 64; dense++)
      issue_dense(0, dense);
    wait_idle();
    tracker.finish("workload warm-up");

    // Latency, one request at a time and then one every four cycles
    tracker.start();
    note("workload: latency of isolated hits");
    latency_on = 1'b1;
    host_limit = 1;
    host_settings(100, 2, 2);
    for (int i = 0; i < 64; i++)
      issue_dense(0, (7 * i) % 64);
    wait_idle();
    host_limit = 0;
    host_settings(100, 3, 3);
    note("workload: latency of hits offered every four cycles");
    for (int i = 0; i < 128; i++)
      issue_dense(0, (5 * i + 3) % 64);
    wait_idle();
    latency_on = 1'b0;

    // Throughput, back to back with the response port always ready
    note("workload: 1536 hits offered back to back");
    host_settings(100, 0, 0);
    rate_on = 1'b1;
    for (int pass = 0; pass < 24; pass++)
      for (int dense = 0; dense < 64; dense++)
        issue_dense(0, dense);
    wait_idle();
    rate_on = 1'b0;
    tracker.finish("workload measured window");

    rate = rate_count > 1 ? real'(rate_last - rate_first) / real'(rate_count - 1) : 1.0e9;
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("FIGURE hit_cycles_per_line %0.3f", rate);
    if (latency_count == 0 || latency_max > LATENCY_GOAL)
      fail($sformatf("hit latency %0d cycles over %0d requests, goal at most %0d", latency_max, latency_count, LATENCY_GOAL));
    if (rate > RATE_GOAL)
      fail($sformatf("%0.3f cycles per line over %0d responses, goal at most %0.1f", rate, rate_count, RATE_GOAL));
  endtask

  // Back-to-back hits, timed from the first to the last response
  task automatic measure_rate(input int w, input int passes, input int count, input bit twice, output real rate,
                              input int first = 0);
    rate_count = 0;
    rate_on = 1'b1;
    for (int pass = 0; pass < passes; pass++)
      for (int dense = first; dense < first + count; dense++) begin
        issue_dense(w, dense);
        if (twice)
          issue_dense(w, dense);
      end
    wait_idle();
    rate_on = 1'b0;
    rate = rate_count > 1 ? real'(rate_last - rate_first) / real'(rate_count - 1) : 1.0e9;
  endtask

  task automatic run_repeat();
    real rate;
    note("repeat: window 1, dense line j in memory lines j and j+1");
    setup_sliding(1);
    wait_flush();
    memory_settings(100, 6, 30, 1'b1);

    note("repeat: one dense line twice back to back, all misses");
    tracker.cold();
    tracker.start();
    for (int dense = 0; dense < 64; dense += 8) begin
      issue_dense(1, dense);
      issue_dense(1, dense);
    end
    wait_idle();
    tracker.finish("repeat pairs of misses");

    note("repeat: sliding pattern, cold lines between warm ones");
    tracker.start();
    for (int dense = 0; dense < 64; dense++)
      issue_dense(1, dense);
    wait_idle();
    tracker.finish("repeat sliding misses");

    note("repeat: sliding pattern, all hits, back to back");
    tracker.start();
    measure_rate(1, 4, 64, 1'b0, rate);
    tracker.finish("repeat sliding hits");
    $display("FIGURE sliding_cycles_per_line %0.3f", rate);
    if (rate > RATE_GOAL)
      fail($sformatf("sliding pattern: %0.3f cycles per line, goal at most %0.1f", rate, RATE_GOAL));

    note("repeat: one dense line twice back to back, all hits");
    tracker.start();
    measure_rate(1, 2, 64, 1'b1, rate);
    tracker.finish("repeat pairs of hits");
    $display("FIGURE repeat_cycles_per_line %0.3f", rate);
    if (rate > RATE_GOAL)
      fail($sformatf("repeated dense line: %0.3f cycles per line, goal at most %0.1f", rate, RATE_GOAL));

    note("repeat: flush, warm every fourth dense line, then the sliding pattern");
    cfg_write(REG_COMMAND, 32'd1);
    wait_flush();
    tracker.cold();
    tracker.start();
    for (int dense = 0; dense < 64; dense += 4)
      issue_dense(1, dense);
    wait_idle();
    for (int pass = 0; pass < 2; pass++)
      for (int dense = 0; dense < 64; dense++)
        issue_dense(1, dense);
    wait_idle();
    tracker.finish("repeat mixed hits and misses");

    rate_elem8_case();
  endtask

  // Planned cycles per dense line, max(ceil(E / LANES), n)
  function automatic real planned_rate(int elements, int lines);
    int groups;
    groups = (elements + LANES - 1) / LANES;
    return real'(groups > lines ? groups : lines);
  endfunction

  // All-hit 8-byte dense lines, first in one memory line each, then in two
  task automatic rate_elem8_case();
    real rate;
    real goal;
    note("repeat: window 2 with 8-byte elements, dense lines 0 to 63 in one memory line, 64 to 127 in two");
    program_window(2, window(WIDE_START, 31'd128, WIDE_INDEX, WIDE_DATA, 1'b1));
    for (int dense = 0; dense < 64; dense++)
      porrima_layout::set_groups(2, dense, dense, 8, 3, dense);
    for (int dense = 64; dense < 128; dense++)
      porrima_layout::set_groups(2, dense, 2 * dense - 64, 4, 3, dense);
    wait_flush();

    tracker.cold();
    tracker.start();
    for (int dense = 0; dense < 128; dense++)
      issue_dense(2, dense);
    wait_idle();
    tracker.finish("repeat 8-byte warm-up");

    for (int lines = 1; lines <= 2; lines++) begin
      note($sformatf("repeat: 8-byte dense lines in %0d memory line(s), all hits, back to back", lines));
      goal = planned_rate(8, lines);
      tracker.start();
      measure_rate(2, 8, 64, 1'b0, rate, 64 * (lines - 1));
      tracker.finish($sformatf("repeat 8-byte hits in %0d line(s)", lines));
      $display("FIGURE elem8_%0d_line_cycles_per_line %0.3f", lines, rate);
      if (rate > goal)
        fail($sformatf("8-byte elements in %0d memory line(s): %0.3f cycles per line over %0d responses, planned %0.1f",
                       lines, rate, rate_count, goal));
    end
  endtask

  task automatic run_merge();
    note("merge: window 2 with 8-byte elements, window 3 with 4-byte elements");
    program_window(2, window(WIDE_START, 31'd64, WIDE_INDEX, WIDE_DATA, 1'b1));
    program_window(3, window(40'h00_0001_0000, 31'd64, 40'h00_00a1_0000 - 40'd32, 46'h0000_3400_2000, 1'b0));
    wait_flush();
    memory_settings(80, 5, 80, 1'b1);

    // Eight lanes in one line
    for (int dense = 0; dense < 8; dense++)
      porrima_layout::set_groups(2, dense, dense, 8, 3, dense);
    // Pairs of dense lines that share two lines, four lanes in each
    for (int dense = 8; dense < 24; dense++)
      porrima_layout::set_groups(2, dense, 16 + 2 * ((dense - 8) / 2), 4, 3, dense);
    // Every lane in a line of its own
    for (int dense = 24; dense < 32; dense++)
      porrima_layout::set_groups(2, dense, 40 + 8 * (dense - 24), 1, 5, dense);
    // Two lines of one data-buffer set in each dense line
    for (int dense = 32; dense < 36; dense++)
      porrima_layout::set_same_set(2, dense, 120 + (dense - 32));
    // Sixteen lanes over sixteen lines, and sixteen lanes in one line
    for (int dense = 32; dense < 38; dense++)
      porrima_layout::set_groups(3, dense, 16 * (dense - 32), 1, 7, dense);
    for (int dense = 40; dense < 48; dense++)
      porrima_layout::set_groups(3, dense, 100 + (dense - 40), 16, 7, dense);

    tracker.cold();
    note("merge: lanes of one request in one line");
    tracker.start();
    for (int dense = 0; dense < 8; dense++)
      issue_dense(2, dense);
    wait_idle();
    tracker.finish("merge within a request");

    note("merge: lines shared by consecutive requests, misses in flight");
    tracker.start();
    for (int dense = 8; dense < 24; dense++)
      issue_dense(2, dense);
    wait_idle();
    tracker.finish("merge across slots");

    note("merge: every lane in its own line");
    tracker.start();
    for (int dense = 24; dense < 32; dense++)
      issue_dense(2, dense);
    for (int dense = 32; dense < 48; dense++)
      if (dense < 38 || dense >= 40)
        issue_dense(3, dense);
    wait_idle();
    tracker.finish("merge with a full table");

    note("merge: two lines in one data-buffer set, read counts free");
    for (int pass = 0; pass < 3; pass++)
      for (int dense = 32; dense < 36; dense++)
        issue_dense(2, dense);
    wait_idle();

    note("merge: everything again after a flush, shuffled, slow memory with backpressure");
    cfg_write(REG_COMMAND, 32'd1);
    wait_flush();
    memory_settings(50, 20, 120, 1'b1);
    host_settings(70, 0, 1);
    tracker.cold();
    tracker.start();
    for (int i = 0; i < 32; i++)
      issue_dense(2, (13 * i) % 32);
    for (int i = 0; i < 16; i++)
      if ((5 * i) % 16 < 6 || (5 * i) % 16 >= 8)
        issue_dense(3, 32 + (5 * i) % 16);
    wait_idle();
    tracker.finish("merge shuffled after flush");
  endtask

  task automatic run_errors();
    bit [31:0] value;
    bit [39:0] start;
    note("errors: overlapping, wrapping, clamped and misaligned windows");
    memory_settings(100, 4, 20, 1'b1);

    // Window 0 is disabled but covers the others
    program_window(0, window(40'h00_0001_fff0, 31'd200, 40'h00_00b2_0000, 46'h0000_4200_0000, 1'b0));
    disable_window(0);
    program_window(1, window(40'h00_0002_0000, 31'd32, 40'h00_00b0_0000, 46'h0000_4000_0000, 1'b0));
    program_window(3, window(40'h00_0002_0010, 31'd32, 40'h00_00b1_0000, 46'h0000_4100_1000, 1'b0));
    program_window(4, window(40'h00_0003_0000, 31'd0, 40'h00_00b3_0000, 46'h0000_4300_0000, 1'b0));
    program_window(5, window(40'hff_ffff_fffd, 31'd6, 40'hff_ffff_fffe, 46'h3fff_ffff_ff00, 1'b0));
    program_window(2, window(40'h00_4000_0000, 31'h7fff_ffff, 40'hff_ffff_fff0, 46'h2000_0000_0000, 1'b0));
    wait_flush();
    porrima_layout::fill_pairs(1, 32);
    porrima_layout::fill_sliding(3, 48);
    for (int dense = 0; dense < 6; dense++)
      porrima_layout::set_wrapping(5, dense);
    porrima_layout::set_far(2, 0);
    porrima_layout::set_far(2, 64'h3fff_ffff);

    note("errors: LENGTH above 2^30 reads back clamped");
    cfg_check(register(2, 'h08));
    cfg_read(register(2, 'h08), value);
    if (value != 32'h4000_0000)
      fail($sformatf("LENGTH written 7fffffff reads %h, expected 40000000", value));

    note("errors: writes and lines outside every window, no memory traffic");
    tracker.start();
    issue(dense_addr(1, 3), 1'b1);
    issue(dense_addr(3, 20), 1'b1);
    issue({40'h00_0000_0010, 6'd0}, 1'b1);
    issue({40'h00_0000_0010, 6'd9});
    issue({40'h00_0003_0000, 6'd0});
    issue({40'h00_0002_0030, 6'd0});
    issue({40'h00_0001_ffff, 6'd0});
    issue({40'hff_ffff_fffc, 6'd0});
    issue({40'h00_0000_0003, 6'd0});
    issue({40'h00_8000_0000, 6'd0});
    issue({40'h00_3fff_ffff, 6'd0});
    wait_idle();
    tracker.finish("errors without memory traffic");

    note("errors: window ends, overlap and wrap");
    tracker.cold();
    tracker.start();
    issue_dense(1, 0);
    issue_dense(1, 31);
    issue({40'h00_0002_0021, 6'd0});
    issue({40'h00_0002_002e, 6'd0});
    issue(dense_addr(1, 3), 1'b1);
    issue({40'h00_0002_0030, 6'd5});
    wait_idle();
    tracker.finish("errors at window ends");
    issue_dense(1, 16);
    issue({40'h00_0002_0020, 6'd0});
    issue({40'h00_0002_002f, 6'd0});
    for (int dense = 0; dense < 6; dense++)
      issue_dense(5, dense);
    issue_dense(2, 0);
    issue_dense(2, 64'h3fff_ffff);
    issue({40'h00_8000_0000, 6'd0});
    wait_idle();

    note("errors: the lower window serves the overlap until it is disabled");
    for (int dense = 16; dense < 32; dense++)
      issue_dense(1, dense);
    wait_idle();
    disable_window(1);
    for (int line = 16; line < 32; line++)
      issue({40'h00_0002_0000 + 40'(line), 6'd0});
    issue({40'h00_0002_0000, 6'd0});
    wait_idle();
    cfg_write(register(1, 'h1c), 32'd1);
    for (int line = 0; line < 48; line++)
      issue({40'h00_0002_0000 + 40'(line), 6'(line)});
    wait_idle();

    note("errors: data bases with low bits set read back aligned and gather aligned");
    program_window(6, window(40'h00_0004_0000, 31'd8, 40'h00_00b4_0000, 46'h0000_5000_000f, 1'b1));
    program_window(7, window(40'h00_0004_0100, 31'd8, 40'h00_00b5_0000, 46'h0000_5100_0007, 1'b0));
    wait_flush();
    cfg_check(register(6, 'h14));
    cfg_check(register(7, 'h14));
    cfg_read(register(6, 'h14), value);
    if (value != 32'h5000_0008)
      fail($sformatf("8-byte window data base written 5000000f reads %h, expected 50000008", value));
    cfg_read(register(7, 'h14), value);
    if (value != 32'h5100_0004)
      fail($sformatf("4-byte window data base written 51000007 reads %h, expected 51000004", value));
    for (int dense = 0; dense < 8; dense++) begin
      porrima_layout::set_groups(6, dense, dense, 4, 3, dense);
      if (dense == 7)
        porrima_layout::set_repeated(7, dense, 32'd5);
      else
        porrima_layout::set_groups(7, dense, dense, 8, 3, dense);
    end
    for (int dense = 0; dense < 8; dense++) begin
      issue_dense(6, dense);
      issue_dense(7, dense);
    end
    wait_idle();

    note("errors: a window of length 0 matches nothing");
    start = 40'h00_0003_0000;
    issue({start, 6'd0});
    issue({start + 40'd1, 6'd0});
    wait_idle();

    // A window may be moved while enabled: its index lines stay tied to dense line numbers
    note("errors: windows moved by one start register alone");
    for (int move = 0; move < 8; move++) begin
      if (move < 4)
        disable_window(1);
      if (move % 2 == 0)
        cfg_write(register(1, 'h04), 32'(move / 2 + 1));
      else
        cfg_write(register(1, 'h00), 32'h0002_0000 + 32'(64 * move));
      if (move < 4)
        cfg_write(register(1, 'h1c), 32'd1);
      start = model.descriptors[1].start;
      issue({start, 6'd0});
      issue({start + 40'd31, 6'd0});
      issue({start + 40'd32, 6'd0});
      issue({start - 40'd1, 6'd0});
      issue({40'h00_0002_0000 + 40'd5, 6'd0});
      wait_idle();
    end
  endtask

  task automatic check_walks(input int expected, input string what);
    int walks;
    read_walks(walks);
    if (walks != expected)
      fail($sformatf("%s: WALKS reads %0d, expected %0d", what, walks, expected));
    else
      note($sformatf("%s: WALKS reads %0d as expected", what, walks));
  endtask

  // Memory changes under a data read and an index read that the memory holds back
  task automatic stale_fill_case(input bit by_enable);
    bit [31:0] status;
    longint start;
    porrima_window_t descriptor;
    descriptor = window(40'h00_0005_0000, 31'd16, 40'h00_00c0_0000, 46'h0000_6000_0000, 1'b1);
    program_window(4, descriptor);
    for (int dense = 0; dense < 16; dense++)
      porrima_layout::set_groups(4, dense, 2 * dense, 4, 3, dense);
    wait_flush();
    memory_settings(100, 2, 6, 1'b0);
    issue_dense(4, 0);
    wait_idle();

    // Dense line 1 hits its index line and misses its data; dense line 2 misses its index line
    mem_hold = 1'b1;
    issue_dense(4, 1);
    issue_dense(4, 2);
    start = cycle;
    while (!(mem_index_waiting > 0 && mem_waiting > mem_index_waiting)) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail("stale fill case: the data read and the index read were never both outstanding");
        break;
      end
    end
    note($sformatf("stale fill case: %0d reads held, %0d of them index reads", mem_waiting, mem_index_waiting));

    memory.bump(40'(46'h0000_6000_0000 >> 6) + 40'd2, cycle);
    memory.bump(40'(46'h0000_6000_0000 >> 6) + 40'd3, cycle);
    porrima_layout::set_groups(4, 2, 40, 1, 5, 0);
    porrima_layout::set_groups(4, 3, 40, 1, 5, 0);

    if (by_enable) begin
      note("stale fill case: window re-enabled while the reads are held");
      disable_window(4);
      cfg_write(register(4, 'h1c), 32'd3);
    end else begin
      note("stale fill case: flush written while the reads are held");
      cfg_write(REG_COMMAND, 32'd1);
    end
    issue_dense(4, 1);
    issue_dense(4, 2);
    issue_dense(4, 3);
    idle_cycles(80);
    cfg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %h while reads are still held, FLUSH_BUSY must be 1", status));
    if (host_queue.size() != 0 || host_offered)
      fail("requests written after the flush were not taken into the queue while the flush waited");
    mem_hold = 1'b0;
    wait_idle();
    wait_flush();
  endtask

  // Re-enable a window with a new index base while requests stream in, without polling
  task automatic new_index_base_case(input int w);
    bit [39:0] old_base;
    bit [39:0] new_base;
    old_base = 40'h00_00d0_0000;
    new_base = 40'h00_00d8_0000;
    program_window(w, window(40'h00_0006_0000, 31'd8, old_base, 46'h0000_7000_0000, 1'b0));
    porrima_layout::fill_pairs(w, 8);
    for (int dense = 0; dense < 8; dense++)
      porrima_layout::write_groups(new_base + 40'(dense), 1'b0, 1'b0, 64 + 2 * dense, 8, 5, dense);
    wait_flush();
    memory_settings(100, 2, 12, 1'b1);
    host_settings(100, 0, 2);
    for (int dense = 0; dense < 8; dense++)
      issue_dense(w, dense);
    wait_idle();

    note($sformatf("new index base: window %0d re-enabled while requests queue", w));
    for (int i = 0; i < 400; i++)
      issue({40'h00_0006_0000 + 40'(i % 8), 6'd0});
    idle_cycles(60);
    disable_window(w);
    cfg_write(register(w, 'h0c), new_base[31:0]);
    cfg_write(register(w, 'h1c), 32'd1);
    wait_idle();
    wait_flush();
    host_settings(100, 0, 0);
  endtask

  task automatic run_config();
    bit [31:0] data;
    bit [3:0] strobe;
    int walks;
    int offset;
    bit [1:0] resp;
    bit answered;
    longint taken;
    bit [11:0] unmapped[8];
    int enable_order[8];

    note("config: random writes with byte strobes to every window register, then read-back");
    axi_delay_max = 3;
    for (int w = 0; w < 8; w++)
      for (int field = 0; field < 8; field++) begin
        data = random32();
        strobe = (field == 7) ? 4'h1 : 4'(random32());
        if (field == 7)
          data[0] = 1'b0;
        cfg_write(register(w, 4 * field) | 12'(range(0, 3)), data, strobe);
      end
    for (int w = 0; w < 8; w++)
      for (int field = 0; field < 8; field++)
        cfg_check(register(w, 4 * field) | 12'(range(0, 3)));

    note("config: LENGTH clamp, data base bit 2 against ELEM8, upper bits, zero strobes");
    cfg_write(register(5, 'h08), 32'h4000_0000);
    cfg_check(register(5, 'h08));
    cfg_write(register(5, 'h08), 32'h4000_0001);
    cfg_check(register(5, 'h08));
    cfg_write(register(5, 'h08), 32'h8000_0005);
    cfg_check(register(5, 'h08));
    cfg_write(register(5, 'h08), 32'h0000_0123);
    cfg_write(register(5, 'h08), 32'h7f00_0000, 4'b1000);
    cfg_check(register(5, 'h08));
    cfg_write(register(5, 'h08), 32'h3fff_ffff);
    cfg_write(register(5, 'h08), 32'h8000_0000, 4'b1000);
    cfg_check(register(5, 'h08));
    cfg_write(register(5, 'h1c), 32'h0000_0000);
    cfg_write(register(5, 'h14), 32'hffff_ffff);
    cfg_check(register(5, 'h14));
    cfg_write(register(5, 'h1c), 32'h0000_0002);
    cfg_check(register(5, 'h14));
    cfg_write(register(5, 'h1c), 32'h0000_0000);
    cfg_check(register(5, 'h14));
    cfg_write(register(5, 'h04), 32'hffff_ffff);
    cfg_write(register(5, 'h10), 32'hffff_ffff);
    cfg_write(register(5, 'h18), 32'hffff_ffff);
    cfg_write(register(5, 'h1c), 32'hffff_fffc);
    cfg_write(register(5, 'h00), 32'h1234_5678, 4'b0000);
    for (int field = 0; field < 8; field++)
      cfg_check(register(5, 4 * field));

    note("config: SLVERR on unmapped addresses and on writes to STATUS and WALKS");
    unmapped = '{12'h10c, 12'h10f, 12'h110, 12'h1fc, 12'h200, 12'h7fc, 12'h800, 12'hffc};
    for (int i = 0; i < 8; i++) begin
      cfg_write(unmapped[i], random32());
      cfg_check(unmapped[i]);
    end
    read_walks(walks);
    cfg_write(REG_STATUS, 32'hffff_ffff);
    cfg_write(REG_WALKS, 32'h0000_1234);
    cfg_write(REG_WALKS | 12'h003, 32'h0000_0077, 4'b0001);
    cfg_check(REG_COMMAND);
    cfg_check(REG_STATUS);
    check_walks(walks, "writes to STATUS and WALKS");

    note("config: disable every window, then count walks");
    for (int w = 0; w < 8; w++)
      cfg_write(register(w, 'h1c), 32'd0);
    wait_flush();
    read_walks(walks);
    cfg_write(REG_COMMAND, 32'h0000_0000);
    cfg_write(REG_COMMAND, 32'h0000_0001, 4'b1110);
    idle_cycles(40);
    check_walks(walks, "COMMAND writes without a flush");
    cfg_write(REG_COMMAND, 32'd1);
    cfg_read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h right after a flush write, FLUSH_BUSY must be 1", data));
    idle_cycles(100);
    cfg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS %h during the flush walk, FLUSH_BUSY and WALK must be 1", data));
    wait_flush();
    check_walks(walks + 1, "one flush");
    cfg_write(REG_COMMAND, 32'd1);
    idle_cycles(40);
    cfg_write(REG_COMMAND, 32'd1);
    wait_flush();
    check_walks(walks + 3, "a flush written during a walk");
    cfg_write(register(6, 'h1c), 32'd1);
    wait_flush();
    check_walks(walks + 4, "a window enable");
    cfg_write(register(6, 'h1c), 32'd1);
    cfg_write(register(6, 'h1c), 32'd3);
    idle_cycles(40);
    wait_flush();
    check_walks(walks + 4, "writes to CONTROL of an enabled window");
    cfg_write(register(6, 'h1c), 32'd0);

    note("config: every window enabled in turn, each enable one walk");
    wait_flush();
    read_walks(walks);
    enable_order = '{2, 0, 3, 1, 6, 4, 7, 5};
    for (int i = 0; i < 8; i++) begin
      cfg_write(register(enable_order[i], 'h1c), 32'd1);
      wait_flush();
      check_walks(walks + i + 1, $sformatf("window %0d enabled", enable_order[i]));
    end
    for (int i = 0; i < 8; i += 2)
      cfg_write(register(enable_order[i], 'h1c), 32'd0);
    for (int i = 1; i < 8; i += 2) begin
      cfg_write(register(enable_order[i], 'h1c), 32'd1);
      idle_cycles(20);
    end
    wait_flush();
    check_walks(walks + 8, "rewrites of enabled windows beside disabled ones");
    for (int i = 0; i < 8; i += 2) begin
      cfg_write(register(enable_order[i], 'h1c), 32'd3);
      wait_flush();
    end
    check_walks(walks + 12, "windows enabled again one at a time");
    for (int w = 0; w < 8; w++)
      cfg_write(register(w, 'h1c), 32'd0);
    wait_flush();

    note("config: reads and writes of one window overlapping");
    axi_delay_max = 2;
    fork
      for (int i = 0; i < 40; i++)
        cfg_write(register(7, 4 * range(0, 6)), random32(), 4'(random32()));
      for (int i = 0; i < 40; i++)
        cfg_check(register(7, 4 * range(0, 6)));
    join
    axi_delay_max = 0;

    note("config: a flush waits for responses that the host holds back");
    setup_pairs(0);
    wait_flush();
    host_settings(0, 0, 0);
    for (int dense = 0; dense < 6; dense++)
      issue_dense(0, dense);
    idle_cycles(200);
    read_walks(walks);
    cfg_write(REG_COMMAND, 32'd1);
    idle_cycles(300);
    cfg_write(REG_COMMAND, 32'd1);
    idle_cycles(300);
    cfg_read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h while responses are held back, FLUSH_BUSY must be 1", data));
    check_walks(walks, "flush held by responses not yet taken");
    host_settings(100, 0, 0);
    wait_idle();
    wait_flush();
    check_walks(walks + 1, "two flushes written before their walk started");

    note("config: flush with a data read and an index read outstanding");
    stale_fill_case(1'b0);
    note("config: window re-enable with a data read and an index read outstanding");
    stale_fill_case(1'b1);
    new_index_base_case(2);
  endtask

  // Random traffic over the windows that are set up
  int traffic_windows[$];

  task automatic random_traffic(input int count, input int error_percent);
    int w;
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = range(0, 99);
      w = traffic_windows[range(0, traffic_windows.size() - 1)];
      if (pick < error_percent / 2)
        issue(dense_addr(w, range(0, int'(model.descriptors[w].length) - 1)), 1'b1);
      else if (pick < error_percent)
        issue(dense_addr(w, int'(model.descriptors[w].length) + range(0, 3)));
      else if (pick < error_percent + 5)
        issue_dense(w, int'(model.descriptors[w].length) - 1);
      else
        issue_dense(w, range(0, int'(model.descriptors[w].length) - 1));
    end
  endtask

  bit background_done = 1'b0;

  task automatic run_backpressure();
    note("backpressure: three windows, every ready and valid held off at random");
    setup_pairs(0);
    setup_sliding(1);
    program_window(2, window(WIDE_START, 31'd32, WIDE_INDEX, WIDE_DATA, 1'b1));
    porrima_layout::fill_scattered(2, 0, 32, 160);
    wait_flush();
    traffic_windows = '{0, 1, 2};
    axi_delay_max = 6;

    for (int phase = 0; phase < 3; phase++) begin
      host_settings(25 + 25 * phase, 0, 4 - phase);
      memory_settings(30 + 20 * phase, 1, 60, 1'b1);
      note($sformatf("backpressure: phase %0d, host ready %0d%%, memory ready %0d%%", phase, host_ready_percent, mem_ready_percent));
      background_done = 1'b0;
      fork
        begin
          random_traffic(400, 6);
          wait_idle();
          background_done = 1'b1;
        end
        begin
          while (!background_done) begin
            cfg_check(register(range(0, 7), 4 * range(0, 7)));
            cfg_write(register(7, 4 * range(0, 6)), random32(), 4'(random32()));
            cfg_check(REG_STATUS);
            if (chance(10))
              cfg_write(REG_COMMAND, 32'd1);
          end
        end
      join
    end
    wait_flush();
    axi_delay_max = 0;
  endtask

  // The request held across a reset is taken when host_req_ready first rises
  task automatic check_first_request(input longint released);
    longint start;
    start = cycle;
    while (host_accept_edge <= released) begin
      @(posedge core_clk);
      if (cycle - start > 1000) begin
        fail("no host request accepted after the core reset walk");
        return;
      end
    end
    if (host_accept_edge < released + 1 + 258 || host_accept_edge > released + 1 + 261)
      fail($sformatf("first request after the reset taken %0d cycles after the pin was sampled high, expected 258 to 261",
                     host_accept_edge - released - 1));
    else
      note($sformatf("first request after the reset taken %0d cycles after the pin was sampled high",
                     host_accept_edge - released - 1));
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit [1:0] resp;
    bit answered;
    longint taken;
    note("core_reset: windows 0 and 2, traffic with slow memory");
    setup_pairs(0);
    program_window(2, window(WIDE_START, 31'd32, WIDE_INDEX, WIDE_DATA, 1'b1));
    porrima_layout::fill_scattered(2, 0, 32, 120);
    wait_flush();
    traffic_windows = '{0, 2};

    for (int round = 0; round < 3; round++) begin
      memory_settings(100, 10, 80, 1'b1);
      host_settings(90, 0, 1);
      random_traffic(300, 4);
      idle_cycles(150 + 40 * round);
      note($sformatf("core_reset: round %0d, reset with %0d requests outstanding and %0d memory reads waiting",
                     round, model.outstanding(), mem_waiting));
      if (round == 0) begin
        cfg_write(REG_COMMAND, 32'd1);
        idle_cycles(2);
      end
      mem_ready_percent = 100;
      host_ready_percent = 100;
      core_reset_assert();

      // Memory changes while the core is in reset; later requests must see it
      for (int line = 0; line < 16; line++)
        memory.bump(PAIRS_DATA[45:6] + 40'(line), cycle);
      idle_cycles(8);
      fork
        begin
          axi_read(REG_WALKS, data, resp, answered, taken);
          if (!answered || data != 32'd0)
            fail($sformatf("WALKS reads %h during core reset, expected 0", data));
        end
        begin
          axi_read(REG_STATUS, data, resp, answered, taken);
          if (!answered || data != 32'd0)
            fail($sformatf("STATUS reads %h during core reset, expected 0", data));
        end
        if (round == 2) begin
          cfg_write(register(7, 'h00), 32'h0bad_cafe);
          cfg_check(register(7, 'h00));
        end
      join
      if (round == 1)
        cfg_write(REG_COMMAND, 32'd1);
      while (cycle < core_low_at + 30)
        @(posedge core_clk);
      if (host_queue.size() == 0)
        random_traffic(8, 0);
      core_reset_release();
      random_traffic(200, 4);
      check_first_request(core_high_at);
      if (round == 0) begin
        idle_cycles(20);
        cfg_write(REG_COMMAND, 32'd1);
      end
      wait_idle();
      wait_flush();
      check_walks(round == 0 ? 2 : 1, $sformatf("core_reset round %0d", round));
      cfg_check(register(0, 'h1c));
      cfg_check(register(2, 'h1c));
    end
  endtask

  task automatic run_cfg_reset();
    int walks;
    int after;
    longint first_edge;
    longint write_edge;
    longint read_edge;
    bit [31:0] data;
    bit [1:0] resp;
    bit answered;
    bit [1:0] write_resp;
    bit write_answered;

    note("cfg_reset: windows 0 and 1");
    setup_pairs(0);
    setup_sliding(1);
    wait_flush();
    traffic_windows = '{0, 1};
    memory_settings(100, 4, 40, 1'b1);
    host_settings(100, 0, 1);

    note("cfg_reset: reset alone with no traffic creates no walk");
    read_walks(walks);
    cfg_reset_assert(1'b1);
    cfg_reset_release(1'b0);
    idle_cycles(400);
    check_walks(walks, "control reset without a flush");
    for (int field = 0; field < 8; field++)
      cfg_check(register(0, 4 * field));

    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("cfg_reset: flushes just before and just after a reset at cfg phase %0d, no traffic", phase));
      setup_pairs(0);
      setup_sliding(1);
      wait_flush();
      read_walks(walks);
      cfg_write(REG_COMMAND, 32'd1);
      idle_cycles(2);
      cfg_reset_assert(phase[0]);
      wait_reset_hold();
      fork
        axi_write(REG_COMMAND, 32'd1, 4'h1, write_resp, write_answered, write_edge);
        axi_read(register(0, 'h1c), data, resp, answered, read_edge);
        cfg_reset_release(phase[0] ^ 1'b1);
      join
      first_edge = cfg_release_edge_of(cfg_high_at);
      if (write_edge != first_edge + 4 || read_edge != first_edge + 4)
        fail($sformatf("accesses held over the control reset taken at cycles %0d and %0d, expected %0d",
                       write_edge, read_edge, first_edge + 4));
      if (!answered || data != 32'd0 || resp != RESP_OKAY)
        fail($sformatf("CONTROL read at the first edge after the reset: %h response %b", data, resp));
      wait_flush();
      check_walks(walks + 2, "flushes just before and just after a control reset");
    end

    for (int round = 0; round < 6; round++) begin
      note($sformatf("cfg_reset: round %0d, reset in mid-traffic at cfg phase %0d", round, round % 2));
      setup_pairs(0);
      setup_sliding(1);
      wait_flush();
      for (int dense = 0; dense < 64; dense++) begin
        issue_dense(0, dense);
        issue_dense(1, dense);
      end
      wait_idle();
      read_walks(walks);
      random_traffic(240, 4);
      idle_cycles(20 + 17 * round);
      cfg_write(REG_COMMAND, 32'd1);
      idle_cycles(1 + round % 3);
      cfg_reset_assert(round % 2 == 0);
      wait_reset_hold();
      fork
        axi_write(REG_COMMAND, 32'd1, 4'h1, write_resp, write_answered, write_edge);
        axi_read(register(1, 'h00), data, resp, answered, read_edge);
        cfg_reset_release(round % 3 == 0);
      join
      first_edge = cfg_release_edge_of(cfg_high_at);
      if (write_edge != first_edge + 4 || read_edge != first_edge + 4)
        fail($sformatf("accesses held over the control reset taken at cycles %0d and %0d, expected %0d",
                       write_edge, read_edge, first_edge + 4));
      if (!answered || data != 32'd0)
        fail($sformatf("HOST_START_LO of window 1 reads %h at the first edge after the reset, expected 0", data));
      wait_idle();
      wait_flush();
      read_walks(after);
      if (after - walks < 1 || after - walks > 2)
        fail($sformatf("flushes just before and just after a control reset in traffic gave %0d walks, expected 1 or 2",
                       after - walks));
      else
        note($sformatf("cfg_reset: %0d walks for the two flushes", after - walks));
    end

    note("cfg_reset: windows enabled again after the resets");
    setup_pairs(0);
    setup_sliding(1);
    wait_flush();
    random_traffic(200, 4);
    wait_idle();
  endtask

  function automatic longint cfg_release_edge_of(longint driven);
    // cfg edges fall on odd cycles
    return (driven % 2 == 1) ? driven + 2 : driven + 1;
  endfunction

  // Random descriptors, some overlapping, some wrapping
  task automatic random_window(input int w);
    porrima_window_t descriptor;
    bit [39:0] start;
    bit [45:0] data_base;
    bit [31:0] upper;
    int length;
    length = range(4, 40);
    upper = random32();
    start = {upper[7:0], random32()};
    if (chance(15))
      start = 40'hff_ffff_ffff - 40'(range(0, 20));
    if (traffic_windows.size() > 0 && chance(30))
      start = model.descriptors[traffic_windows[0]].start + 40'(range(0, 20));
    upper = random32();
    data_base = {upper[13:0], random32()};
    if (chance(15))
      data_base = 46'h3fff_ffff_ffff - 46'(range(0, 4000));
    if (chance(20))
      data_base[1:0] = 2'(range(1, 3));
    upper = random32();
    descriptor = window(start, 31'(length), {upper[7:0], random32()}, data_base, chance(40));
    program_window(w, descriptor);
    porrima_layout::fill_scattered(w, 0, length, 200);
    for (int dense = 0; dense < length; dense++)
      if (chance(5))
        porrima_layout::set_random(w, dense);
  endtask

  // Memory changes, flushes and window changes beside the traffic
  task automatic soak_background();
    int w;
    int dense;
    porrima_touch_t touch;
    while (!background_done) begin
      idle_cycles(range(100, 600));
      case (range(0, 4))
        0: begin
          w = traffic_windows[range(0, traffic_windows.size() - 1)];
          dense = range(0, int'(model.descriptors[w].length) - 1);
          model.touches(dense_addr(w, dense), 1'b0, touch);
          foreach (touch.data_lines[i])
            memory.bump(touch.data_lines[i], cycle);
          porrima_layout::fill_scattered(w, dense, 1, 200);
          cfg_write(REG_COMMAND, 32'd1);
        end
        1: begin
          w = traffic_windows[range(0, traffic_windows.size() - 1)];
          disable_window(w);
          cfg_write(register(w, 'h14), random32() & 32'hffff_fff8);
          cfg_write(register(w, 'h1c), {30'd0, model.descriptors[w].elem8, 1'b1});
        end
        2: begin
          w = traffic_windows[range(0, traffic_windows.size() - 1)];
          dense = range(0, int'(model.descriptors[w].length) - 1);
          model.touches(dense_addr(w, dense), 1'b0, touch);
          foreach (touch.data_lines[i])
            memory.bump(touch.data_lines[i], cycle);
        end
        default: begin
          cfg_check(register(range(0, 7), 4 * range(0, 7)));
          cfg_check(REG_STATUS);
          cfg_check(REG_WALKS);
        end
      endcase
    end
  endtask

  task automatic run_soak(input int seed_value);
    int used[$];
    int w;
    note($sformatf("soak: seed %0d, random windows, traffic, flushes and window changes", seed_value));
    traffic_windows.delete();
    used = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int i = 0; i < 4; i++) begin
      w = used[range(0, used.size() - 1)];
      foreach (used[j])
        if (used[j] == w) begin
          used.delete(j);
          break;
        end
      random_window(w);
      traffic_windows.push_back(w);
    end
    wait_flush();
    axi_delay_max = 3;
    host_repeat_tags = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      host_settings(range(30, 100), 0, range(0, 3));
      memory_settings(range(30, 100), range(1, 10), range(10, 100), chance(80));
      note($sformatf("soak: phase %0d, host ready %0d%%, memory ready %0d%%, memory delay %0d to %0d",
                     phase, host_ready_percent, mem_ready_percent, mem_delay_min, mem_delay_max));
      background_done = 1'b0;
      fork
        begin
          random_traffic(500, 6);
          wait_idle();
          background_done = 1'b1;
        end
        soak_background();
      join
    end
    wait_flush();
    axi_delay_max = 0;
  endtask

  task automatic run_review();
    int slot;
    int case_slot;
    note("review: a second lookup during a miss sends one read per line");
    setup_sliding(1);
    wait_flush();
    for (int setting = 0; setting < 3; setting++) begin
      memory_settings(100, 4 + 20 * setting, 8 + 40 * setting, setting != 1);
      if (setting > 0) begin
        cfg_write(REG_COMMAND, 32'd1);
        wait_flush();
      end
      tracker.cold();
      tracker.start();
      for (int dense = 0; dense < 32; dense++) begin
        issue_dense(1, dense);
        if (dense % 3 == 0)
          issue_dense(1, dense);
      end
      for (int dense = 63; dense >= 32; dense--)
        issue_dense(1, dense);
      wait_idle();
      tracker.finish($sformatf("review lookups during misses, memory delay %0d to %0d", mem_delay_min, mem_delay_max));
    end

    note("review: a newly enabled window and index lines of its old base");
    new_index_base_case(5);

    note("review: merge entries reused while slots wait on stalled elements");
    program_window(3, window(40'h00_0007_0000, 31'd48, 40'h00_00e0_0000, 46'h0000_7800_0000, 1'b0));
    porrima_layout::fill_scattered(3, 0, 48, 512);
    wait_flush();
    memory_settings(70, 20, 100, 1'b1);
    host_settings(40, 0, 0);
    for (int pass = 0; pass < 4; pass++)
      for (int i = 0; i < 48; i++)
        issue_dense(3, (11 * i + pass) % 48);
    wait_idle();
    host_settings(100, 0, 0);

    note("review: merge entries freed out of order under slow, reordered memory");
    memory_settings(60, 1, 300, 1'b1);
    host_settings(60, 0, 2);
    for (int i = 0; i < 96; i++)
      issue_dense(3, (7 * i + 5) % 48);
    wait_idle();
    host_settings(100, 0, 0);

    note("review: fills timed against lanes joining their entry");
    program_window(4, window(40'h00_0008_0000, 31'd128, 40'h00_00f0_0000, 46'h0000_7c00_0000, 1'b0));
    wait_flush();
    slot = 0;
    for (int delay = 1; delay <= 40; delay++)
      for (int gap = 0; gap < 3; gap++) begin
        if (slot % 32 == 0) begin
          cfg_write(REG_COMMAND, 32'd1);
          wait_flush();
          tracker.cold();
          slot = 0;
        end
        // Two dense lines over three lines, the second sharing one with the first
        case_slot = slot + 32 * ((delay * 3 + gap) / 32 % 2);
        porrima_layout::set_groups(4, 2 * case_slot, 3 * case_slot, 8, 3, case_slot);
        porrima_layout::set_groups(4, 2 * case_slot + 1, 3 * case_slot + 1, 8, 5, case_slot);
        memory_settings(100, delay, delay, 1'b0);
        tracker.start();
        issue_dense(4, 2 * case_slot);
        idle_cycles(gap);
        issue_dense(4, 2 * case_slot + 1);
        wait_idle();
        tracker.finish($sformatf("review fill against join, delay %0d gap %0d", delay, gap), 1'b1);
        slot++;
        if (gap == 2 && delay % 8 == 0)
          note($sformatf("review: fill against join swept to memory delay %0d", delay));
      end
  endtask

  // Both domains on scan_clk with scan shift off
  // The resets of this run act through scan_clk, which test_mode gives to both synchronizers.
  task automatic run_scan_clock();
    note("scan_clock: test_mode 1, scan_en 0, core_clk and cfg_clk held low");
    memory_settings(100, 2, 8, 1'b1);
    program_window(0, window(PAIRS_START, 31'd16, PAIRS_INDEX, PAIRS_DATA, 1'b0));
    porrima_layout::fill_pairs(0, 16);
    for (int field = 0; field < 8; field++)
      cfg_check(register(0, 4 * field));
    wait_flush();
    check_walks(2, "scan_clock after the window enable");

    note("scan_clock: gathers, an error and repeats served on scan_clk");
    tracker.cold();
    tracker.start();
    for (int dense = 0; dense < 16; dense++)
      issue_dense(0, dense);
    issue(dense_addr(0, 3), 1'b1);
    wait_idle();
    tracker.finish("scan_clock misses");
    tracker.start();
    for (int dense = 15; dense >= 0; dense--)
      issue_dense(0, dense);
    wait_idle();
    tracker.finish("scan_clock hits");
    cfg_check(REG_STATUS);
    cfg_check(REG_WALKS);
  endtask

  // Verdict

  // Hand the verdict to the clocked process, and wait there for the end
  bit stop_requested = 1'b0;

  task automatic stop_run();
    stop_requested = 1'b1;
    forever
      @(posedge core_clk);
  endtask

  task automatic finish_run();
    $display("checked %0d responses (%0d with data, %0d errors), %0d memory reads, %0d cycles",
             model.checked, model.checked_data, model.checked_errors, memory.total_reads, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.checked == 0)
      $display("BENCH FAIL: no response was checked");
    else if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Stop a run that hangs or stops answering
  int watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    if (stop_requested)
      finish_run();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (model != null && model.outstanding() > 0 && cycle - last_response_edge > 30000 && core_rst_n === 1'b1) begin
      fail("watchdog: no host response for 30000 cycles");
      finish_run();
    end
    if (errors > 50)
      finish_run();
  end

  string test_name;
  int seed_value;

  initial begin
    memory = new();
    model = new(memory);
    tracker = new(model);
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "scan_clock")
      test_mode = 1'b1;
    note($sformatf("run %s, %s period %0.3f ns", test_name, test_mode ? "scan_clk" : "core_clk", period_ns));

    start_up();
    check_walks(1, "after the first reset");
    last_response_edge = cycle;

    case (test_name)
      "workload": run_workload();
      "repeat": run_repeat();
      "merge": run_merge();
      "errors": run_errors();
      "config": run_config();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "soak": run_soak(seed_value);
      "review": run_review();
      "scan_clock": run_scan_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    stop_run();
  end

endmodule
