// Porrima-SGE testbench memory port

module porrima_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [7:0]   req_tag,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [511:0] resp_data,
  output logic [7:0]   resp_tag
);

  import porrima_model_pkg::*;
  import porrima_tb_pkg::*;

  typedef struct {
    bit [39:0]  line;
    bit [7:0]   tag;
    int         version;
    bit [511:0] data;
    longint     due;
  } read_t;

  read_t waiting[$];
  read_t shown;
  bit showing = 1'b0;

  initial begin
    req_ready = 1'b0;
    resp_valid = 1'b0;
    resp_data = '0;
    resp_tag = 8'd0;
  end

  // Check the tag rules and read the line as the request is accepted
  task automatic accept();
    read_t read;
    int index_reads;
    index_reads = int'(showing && shown.tag[7]);
    foreach (waiting[i])
      if (waiting[i].tag[7])
        index_reads++;
    if (req_tag[7]) begin
      if (req_tag != 8'h80)
        fail($sformatf("index read with tag %h, expected 80", req_tag));
      if (index_reads != 0)
        fail($sformatf("second index read (line %h) while one is outstanding", req_addr));
    end else begin
      if (req_tag[6:4] != 3'd0)
        fail($sformatf("data read with tag %h has bits [6:4] set", req_tag));
      foreach (waiting[i])
        if (!waiting[i].tag[7] && (waiting[i].tag == req_tag || waiting[i].line == req_addr))
          fail($sformatf("data read of line %h tag %h while line %h tag %h is outstanding",
                         req_addr, req_tag, waiting[i].line, waiting[i].tag));
      if (showing && !shown.tag[7] && (shown.tag == req_tag || shown.line == req_addr))
        fail($sformatf("data read of line %h tag %h while line %h tag %h is being answered",
                       req_addr, req_tag, shown.line, shown.tag));
    end
    read.line = req_addr;
    read.tag = req_tag;
    memory.fetch(req_addr, read.version, read.data);
    read.due = cycle + range(mem_delay_min, mem_delay_max);
    waiting.push_back(read);
  endtask

  // Pick a read that is due, at random when reordering
  task automatic present();
    int due[$];
    int pick;
    foreach (waiting[i])
      if (waiting[i].due <= cycle)
        due.push_back(i);
    if (due.size() == 0)
      return;
    pick = mem_reorder ? due[range(0, due.size() - 1)] : due[0];
    shown = waiting[pick];
    waiting.delete(pick);
    showing = 1'b1;
    resp_valid <= 1'b1;
    resp_data <= shown.data;
    resp_tag <= shown.tag;
  endtask

  always @(posedge clk) begin
    // The memory controller shares the core reset, so reads in flight are lost
    if (!rst_n) begin
      waiting.delete();
      showing = 1'b0;
      resp_valid <= 1'b0;
    end else begin
      if (resp_valid && resp_ready) begin
        memory.deliver(shown.line, shown.version, cycle);
        showing = 1'b0;
        resp_valid <= 1'b0;
      end
      if (req_valid && req_ready)
        accept();
      if (!showing && !mem_hold)
        present();
    end

    mem_waiting = waiting.size() + int'(showing);
    mem_index_waiting = int'(showing && shown.tag[7]);
    foreach (waiting[i])
      if (waiting[i].tag[7])
        mem_index_waiting++;
    req_ready <= ports_live && chance(mem_ready_percent);
  end

endmodule
