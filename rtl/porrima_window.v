// Window compare and descriptor snapshot

module porrima_window (
  input clk,
  input reset,
  input scan_en,
  input hold,

  // queue head
  input head_valid,
  output head_take,
  input [39:0] head_line,
  input [9:0] head_tag,
  input head_write,

  // window table, cfg domain
  input [7:0] window_enable,
  input [7:0] window_elem8,
  input [7:0] window_wrap,
  input [319:0] window_start,
  input [319:0] window_end,
  input [319:0] window_index_base,
  input [351:0] window_data_base,

  // snapshot, to the index stage
  output out_valid,
  input out_ready,
  output [9:0] out_tag,
  output out_error,
  output [2:0] out_window,
  output out_elem8,
  output [29:0] out_line,
  output [29:0] out_start,
  output [39:0] out_index_base,
  output [45:2] out_data_base
);

  // Compare the line with every window
  // The end is precomputed on the cfg side, so each window needs two
  // magnitude compares and no subtraction here.
  wire [7:0] match;

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : compare
      wire [39:0] start = window_start[40*w +: 40];
      wire [39:0] end_line = window_end[40*w +: 40];
      wire above_start = head_line >= start;
      wire below_end = head_line < end_line;
      wire in_range = window_wrap[w] ? (above_start | below_end) : (above_start & below_end);
      assign match[w] = window_enable[w] & in_range;
    end
  endgenerate

  // Pick the lowest-numbered match
  wire [7:0] lower_match;
  wire [7:0] lowest_match = match & ~lower_match;

  assign lower_match[0] = 1'b0;

  genvar p;
  generate
    for (p = 1; p < 8; p = p + 1) begin : priority_chain
      assign lower_match[p] = lower_match[p-1] | match[p-1];
    end
  endgenerate

  // Select the descriptor of the chosen window
  reg [2:0] chosen_window;
  reg chosen_elem8;
  reg [29:0] chosen_start;
  reg [39:0] chosen_index_base;
  reg [45:2] chosen_data_base;
  integer k;

  always @(*) begin
    chosen_window = 3'd0;
    chosen_elem8 = 1'b0;
    chosen_start = 30'd0;
    chosen_index_base = 40'd0;
    chosen_data_base = 44'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (lowest_match[k]) begin
        chosen_window = chosen_window | k[2:0];
        chosen_elem8 = chosen_elem8 | window_elem8[k];
        chosen_start = chosen_start | window_start[40*k +: 30];
        chosen_index_base = chosen_index_base | window_index_base[40*k +: 40];
        chosen_data_base = chosen_data_base | window_data_base[44*k +: 44];
      end
    end
  end

  wire error = head_write | ~(|match);

  // Snapshot register
  reg valid_q;
  reg [9:0] tag_q;
  reg error_q;
  reg [2:0] window_q;
  reg elem8_q;
  reg [29:0] line_q;
  reg [29:0] start_q;
  reg [39:0] index_base_q;
  reg [45:2] data_base_q;

  assign head_take = head_valid & ~hold & (~valid_q | out_ready);

  wire snapshot_clk;

  porrima_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(head_take),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    tag_q <= head_tag;
    error_q <= error;
    window_q <= chosen_window;
    elem8_q <= chosen_elem8;
    line_q <= head_line[29:0];
    start_q <= chosen_start;
    index_base_q <= chosen_index_base;
    data_base_q <= chosen_data_base;
  end

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else if (head_take) begin
      valid_q <= 1'b1;
    end else if (out_ready) begin
      valid_q <= 1'b0;
    end
  end

  assign out_valid = valid_q;
  assign out_tag = tag_q;
  assign out_error = error_q;
  assign out_window = window_q;
  assign out_elem8 = elem8_q;
  assign out_line = line_q;
  assign out_start = start_q;
  assign out_index_base = index_base_q;
  assign out_data_base = data_base_q;

endmodule
