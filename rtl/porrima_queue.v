// Host request queue

module porrima_queue (
  input clk,
  input reset,
  input scan_en,
  input block,

  // host request
  input host_req_valid,
  output host_req_ready,
  input [39:0] host_req_line,
  input [9:0] host_req_tag,
  input host_req_write,

  // head of the queue, to the window compare
  output head_valid,
  input head_take,
  output [39:0] head_line,
  output [9:0] head_tag,
  output head_write
);

  // The head register holds the oldest request, so the window compare starts
  // from a flop and not from a 16-way read mux. The store holds 15 more.
  localparam DEPTH = 15;
  localparam WIDTH = 51;

  reg [WIDTH-1:0] head_q;
  reg head_valid_q;
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg [3:0] count;
  reg full;

  wire [WIDTH-1:0] request = {host_req_write, host_req_tag, host_req_line};
  wire [WIDTH-1:0] stored [0:DEPTH-1];

  // Handshake and queue moves
  wire push = host_req_valid & host_req_ready;
  wire head_free = ~head_valid_q | head_take;
  wire store_empty = count == 4'd0;
  wire store_pop = head_free & ~store_empty;
  wire bypass = head_free & store_empty & push;
  wire store_push = push & ~bypass;
  wire head_load = store_pop | bypass;
  wire head_valid_next = head_load | ~head_free;
  wire [3:0] count_next = count + {3'd0, store_push} - {3'd0, store_pop};

  // Request store
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      wire load = store_push & (write_pointer == i);
      wire entry_clk;
      reg [WIDTH-1:0] data;

      porrima_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= request;
      end

      assign stored[i] = data;
    end
  endgenerate

  // Head register
  wire head_clk;

  porrima_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk) begin
    head_q <= store_empty ? request : stored[read_pointer];
  end

  // Pointers and occupancy
  always @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
      full <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      count <= count_next;
      full <= head_valid_next & (count_next == DEPTH);
      if (store_push) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  assign host_req_ready = ~full & ~block;
  assign head_valid = head_valid_q;
  assign head_line = head_q[39:0];
  assign head_tag = head_q[49:40];
  assign head_write = head_q[50];

endmodule
