// Index line buffer

module porrima_index (
  input clk,
  input reset,
  input scan_en,

  // tag walk
  input walk_active,
  input [5:0] walk_set,

  // snapshot from the window compare
  input in_valid,
  output in_ready,
  input [9:0] in_tag,
  input in_error,
  input [2:0] in_window,
  input in_elem8,
  input [29:0] in_line,
  input [29:0] in_start,
  input [39:0] in_index_base,
  input [45:2] in_data_base,

  // index line, to the address generators
  output line_valid,
  input line_release,
  output [511:0] line_data,
  output [9:0] line_tag,
  output line_error,
  output line_elem8,
  output line_half,
  output [45:2] line_data_base,

  // index line reads through the memory port
  output idx_req_valid,
  input idx_req_ready,
  output [39:0] idx_req_line,
  input idx_fill_valid,
  input [511:0] idx_fill_data,

  output idle
);

  // Dense and index line numbers
  wire [29:0] dense_line = in_line - in_start;
  wire [29:0] in_index_line = in_elem8 ? {1'b0, dense_line[29:1]} : dense_line;
  wire in_half = in_elem8 & dense_line[0];

  // Lookup register
  reg lookup_valid;
  reg lookup_fresh;
  reg lookup_fetching;
  reg [9:0] lookup_tag;
  reg lookup_error;
  reg [2:0] lookup_window;
  reg lookup_elem8;
  reg lookup_half;
  reg [29:0] lookup_index_line;
  reg [39:0] lookup_index_base;
  reg [45:2] lookup_data_base;

  // Index line register
  reg line_valid_q;
  reg [511:0] line_data_q;
  reg [9:0] line_tag_q;
  reg line_error_q;
  reg line_elem8_q;
  reg line_half_q;
  reg [45:2] line_data_base_q;

  // Index read request
  reg request_valid;
  reg [39:0] request_line;

  // Buffer macros
  wire [27:0] tag_read;
  wire [255:0] data_read_low;
  wire [255:0] data_read_high;
  wire [27:0] lookup_tag_word = {1'b1, lookup_window, lookup_index_line[29:6]};

  // Tag compare and progress
  wire line_can_load = ~line_valid_q | line_release;
  wire lookup_ready = lookup_error | lookup_fresh;
  wire hit = tag_read == lookup_tag_word;
  wire lookup_done = lookup_valid & line_can_load & (lookup_error | (lookup_fresh & hit));
  wire miss = lookup_valid & lookup_fresh & ~lookup_error & ~hit;

  // The lookup register reads again whenever it cannot hand its line over
  // this cycle. The choice leaves out the tag compare, so a miss still lets
  // the snapshot read; that read is wasted because the snapshot does not move.
  wire lookup_stays = lookup_valid & ~(lookup_ready & line_can_load);
  wire lookup_reads = lookup_stays & ~lookup_error & ~lookup_fetching;
  wire snapshot_reads = ~lookup_stays & in_valid & ~in_error;
  wire take = in_valid & (~lookup_valid | lookup_done);

  // Macro port
  // A fill writes the line at the set of the waiting lookup. The walk clears
  // tags and only runs with the pipeline empty.
  wire fill = idx_fill_valid;
  wire [5:0] read_set = lookup_stays ? lookup_index_line[5:0] : in_index_line[5:0];
  wire [5:0] buffer_set = fill ? lookup_index_line[5:0] : read_set;
  wire data_enable = fill | lookup_reads | snapshot_reads;
  wire tag_enable = data_enable | walk_active;
  wire tag_write = fill | walk_active;
  wire [5:0] tag_set = walk_active ? walk_set : buffer_set;
  wire [27:0] tag_write_word = walk_active ? 28'd0 : lookup_tag_word;

  porrima_sram_64x28 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_set),
    .write_data(tag_write_word),
    .read_data(tag_read)
  );

  porrima_sram_64x256 u_data_low (
    .clk(clk),
    .enable(data_enable),
    .write(fill),
    .address(buffer_set),
    .write_data(idx_fill_data[255:0]),
    .read_data(data_read_low)
  );

  porrima_sram_64x256 u_data_high (
    .clk(clk),
    .enable(data_enable),
    .write(fill),
    .address(buffer_set),
    .write_data(idx_fill_data[511:256]),
    .read_data(data_read_high)
  );

  // Lookup register control
  always @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
      lookup_fetching <= 1'b0;
    end else if (take) begin
      lookup_valid <= 1'b1;
      lookup_fresh <= ~in_error;
      lookup_fetching <= 1'b0;
    end else if (lookup_done) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
      lookup_fetching <= 1'b0;
    end else if (miss) begin
      lookup_fresh <= 1'b0;
      lookup_fetching <= 1'b1;
    end else if (fill) begin
      lookup_fresh <= 1'b0;
      lookup_fetching <= 1'b0;
    end else begin
      lookup_fresh <= lookup_reads;
    end
  end

  wire lookup_clk;

  porrima_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always @(posedge lookup_clk) begin
    lookup_tag <= in_tag;
    lookup_error <= in_error;
    lookup_window <= in_window;
    lookup_elem8 <= in_elem8;
    lookup_half <= in_half;
    lookup_index_line <= in_index_line;
    lookup_index_base <= in_index_base;
    lookup_data_base <= in_data_base;
  end

  // Index read request
  wire request_clk;

  porrima_clock_gate u_request_gate (
    .clk(clk),
    .enable(miss),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always @(posedge request_clk) begin
    request_line <= lookup_index_base + {10'd0, lookup_index_line};
  end

  always @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (miss) begin
      request_valid <= 1'b1;
    end else if (idx_req_ready) begin
      request_valid <= 1'b0;
    end
  end

  // Index line register
  wire line_info_clk;
  wire line_data_clk;

  porrima_clock_gate u_line_info_gate (
    .clk(clk),
    .enable(lookup_done),
    .scan_en(scan_en),
    .gated_clk(line_info_clk)
  );

  porrima_clock_gate u_line_data_gate (
    .clk(clk),
    .enable(lookup_done & ~lookup_error),
    .scan_en(scan_en),
    .gated_clk(line_data_clk)
  );

  always @(posedge line_info_clk) begin
    line_tag_q <= lookup_tag;
    line_error_q <= lookup_error;
    line_elem8_q <= lookup_elem8;
    line_half_q <= lookup_half;
    line_data_base_q <= lookup_data_base;
  end

  always @(posedge line_data_clk) begin
    line_data_q <= {data_read_high, data_read_low};
  end

  always @(posedge clk) begin
    if (reset) begin
      line_valid_q <= 1'b0;
    end else if (lookup_done) begin
      line_valid_q <= 1'b1;
    end else if (line_release) begin
      line_valid_q <= 1'b0;
    end
  end

  assign in_ready = take;
  assign line_valid = line_valid_q;
  assign line_data = line_data_q;
  assign line_tag = line_tag_q;
  assign line_error = line_error_q;
  assign line_elem8 = line_elem8_q;
  assign line_half = line_half_q;
  assign line_data_base = line_data_base_q;
  assign idx_req_valid = request_valid;
  assign idx_req_line = request_line;
  assign idle = ~lookup_valid & ~line_valid_q & ~request_valid;

endmodule
