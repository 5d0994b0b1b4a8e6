// Memory port

module porrima_memport (
  input clk,
  input reset,
  input scan_en,
  input block,

  // memory request
  output mem_req_valid,
  input mem_req_ready,
  output [39:0] mem_req_addr,
  output [7:0] mem_req_tag,

  // memory response
  input mem_resp_valid,
  output mem_resp_ready,
  input [511:0] mem_resp_data,
  input mem_resp_index,
  input [3:0] mem_resp_entry,

  // index line reads
  input idx_req_valid,
  output idx_req_ready,
  input [39:0] idx_req_line,
  output idx_fill_valid,
  output [511:0] idx_fill_data,

  // data line reads
  input dat_req_valid,
  output dat_req_ready,
  input [39:0] dat_req_line,
  input [3:0] dat_req_entry,
  output dat_fill_valid,
  output [3:0] dat_fill_entry,
  output [511:0] dat_fill_data
);

  localparam [7:0] INDEX_TAG = 8'h80;

  // Request buffer
  // Two registers, so that the ready returned to the index stage and the
  // merge table never depends on mem_req_ready.
  reg out_valid;
  reg [47:0] out_request;
  reg spare_valid;
  reg [47:0] spare_request;
  reg last_was_index;

  // Alternate between index and data reads when both wait
  wire choose_index = idx_req_valid & (~dat_req_valid | ~last_was_index);
  wire [47:0] incoming = choose_index ? {INDEX_TAG, idx_req_line} : {4'd0, dat_req_entry, dat_req_line};
  wire accept = ~spare_valid & ~reset;
  wire take = accept & (idx_req_valid | dat_req_valid);
  wire sent = out_valid & mem_req_ready & ~block;
  wire out_free = ~out_valid | sent;
  wire out_load = out_free & (spare_valid | take);
  wire spare_load = take & ~out_free;

  wire out_clk;
  wire spare_clk;

  porrima_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | reset),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  porrima_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  // Clear the request payload in reset, so the port shows no unknown value
  always @(posedge out_clk) begin
    if (reset) begin
      out_request <= 48'd0;
    end else begin
      out_request <= spare_valid ? spare_request : incoming;
    end
  end

  always @(posedge spare_clk) begin
    spare_request <= incoming;
  end

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      last_was_index <= 1'b0;
    end else begin
      out_valid <= out_load | ~out_free;
      spare_valid <= spare_load | (spare_valid & ~out_free);
      if (take) begin
        last_was_index <= choose_index;
      end
    end
  end

  // Response register
  reg response_valid;
  reg response_index;
  reg [3:0] response_entry;
  reg [511:0] response_data;

  wire response_take = mem_resp_valid & ~block;
  wire response_clk;

  porrima_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_take),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always @(posedge response_clk) begin
    response_index <= mem_resp_index;
    response_entry <= mem_resp_entry;
    response_data <= mem_resp_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_take;
    end
  end

  // Route the fill by tag bit 7
  assign idx_fill_valid = response_valid & response_index;
  assign idx_fill_data = response_data;
  assign dat_fill_valid = response_valid & ~response_index;
  assign dat_fill_entry = response_entry;
  assign dat_fill_data = response_data;

  assign idx_req_ready = accept & choose_index;
  assign dat_req_ready = accept & ~choose_index;
  assign mem_req_valid = out_valid & ~block;
  assign mem_req_addr = out_request[39:0];
  assign mem_req_tag = out_request[47:40];
  assign mem_resp_ready = ~block;

endmodule
