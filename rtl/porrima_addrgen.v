// Element address generators

module porrima_addrgen #(
  parameter LANES = 8
) (
  input clk,
  input reset,
  input scan_en,

  // index line
  input line_valid,
  output line_release,
  input [511:0] line_data,
  input [9:0] line_tag,
  input line_error,
  input line_elem8,
  input line_half,
  input [45:2] line_data_base,

  // groups, to the merge table
  output grp_valid,
  input grp_ready,
  output grp_first,
  output grp_last,
  output [9:0] grp_tag,
  output grp_error,
  output grp_elem8,
  output [3:0] grp_base,
  output [LANES-1:0] grp_lane_valid,
  output [LANES*40-1:0] grp_lane_line,
  output [LANES*4-1:0] grp_lane_word,

  output idle
);

  // Group position within the dense line
  // With 8 to 12 lanes a dense line of 4-byte elements takes two groups,
  // and one of 8-byte elements takes one.
  reg second;
  reg valid_q;

  wire last = line_error | line_elem8 | second;
  wire [3:0] base = second ? LANES[3:0] : 4'd0;
  wire can_load = ~valid_q | grp_ready;
  wire load = line_valid & can_load;

  // Generate one address per lane
  wire [LANES-1:0] lane_valid;
  wire [LANES*40-1:0] lane_line;
  wire [LANES*4-1:0] lane_word;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [31:0] word_direct = line_data[32*l +: 32];
      wire [31:0] word_upper_half;
      wire [31:0] word_second_group;
      wire [31:0] index;
      wire [45:2] offset;
      wire [45:2] address;

      // Select the index word
      // Lane l reads word l, word l+8 for the upper half of an 8-byte line,
      // or word l+LANES in the second group. Words past 15 never serve a
      // valid lane, so those inputs are tied off.
      if (l + 8 < 16) begin : upper_half
        assign word_upper_half = line_data[32*(l+8) +: 32];
      end else begin : no_upper_half
        assign word_upper_half = 32'd0;
      end

      if (l + LANES < 16) begin : second_group
        assign word_second_group = line_data[32*(l+LANES) +: 32];
      end else begin : no_second_group
        assign word_second_group = 32'd0;
      end

      assign index = line_elem8 ? (line_half ? word_upper_half : word_direct) : (second ? word_second_group : word_direct);

      // Shift and add
      assign offset = line_elem8 ? {11'd0, index, 1'b0} : {12'd0, index};
      assign address = line_data_base + offset;

      assign lane_valid[l] = ~line_error & (line_elem8 ? (l < 8) : (l + (second ? LANES : 0) < 16));
      assign lane_line[40*l +: 40] = address[45:6];
      assign lane_word[4*l +: 4] = address[5:2];
    end
  endgenerate

  // Group register
  reg first_q;
  reg last_q;
  reg [9:0] tag_q;
  reg error_q;
  reg elem8_q;
  reg [3:0] base_q;
  reg [LANES-1:0] lane_valid_q;
  reg [LANES*40-1:0] lane_line_q;
  reg [LANES*4-1:0] lane_word_q;

  wire group_clk;

  porrima_clock_gate u_group_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(group_clk)
  );

  always @(posedge group_clk) begin
    first_q <= ~second;
    last_q <= last;
    tag_q <= line_tag;
    error_q <= line_error;
    elem8_q <= line_elem8;
    base_q <= base;
    lane_valid_q <= lane_valid;
    lane_line_q <= lane_line;
    lane_word_q <= lane_word;
  end

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      second <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        second <= ~last;
      end else if (grp_ready) begin
        valid_q <= 1'b0;
      end
    end
  end

  assign line_release = load & last;
  assign grp_valid = valid_q;
  assign grp_first = first_q;
  assign grp_last = last_q;
  assign grp_tag = tag_q;
  assign grp_error = error_q;
  assign grp_elem8 = elem8_q;
  assign grp_base = base_q;
  assign grp_lane_valid = lane_valid_q;
  assign grp_lane_line = lane_line_q;
  assign grp_lane_word = lane_word_q;
  assign idle = ~valid_q;

endmodule
