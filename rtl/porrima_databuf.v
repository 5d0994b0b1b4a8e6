// Data line buffer

module porrima_databuf (
  input clk,
  input reset,
  input scan_en,

  // lookup, issued by the scheduler
  input lookup_valid,
  input [3:0] lookup_entry,
  input [15:0] lookup_pick,
  input [39:0] lookup_line,

  // fill from the memory port
  input fill_valid,
  input [3:0] fill_entry,
  input [39:0] fill_line,
  input [511:0] fill_data,

  // tag walk
  input walk_active,
  input [7:0] walk_set,

  // compare stage
  output cmp_valid,
  output cmp_fill,
  output [3:0] cmp_entry,
  output [15:0] cmp_onehot,
  output cmp_hit,
  output [511:0] cmp_data
);

  // Macro access
  // A fill writes the line and its tag in the cycle it arrives, and no lookup
  // is issued then. The walk has the tag macro to itself, since the back end
  // is idle while it runs.
  wire [7:0] line_set = fill_valid ? fill_line[7:0] : lookup_line[7:0];
  wire data_enable = lookup_valid | fill_valid;
  wire tag_enable = data_enable | walk_active;
  wire tag_write = fill_valid | walk_active;
  wire [7:0] tag_set = walk_active ? walk_set : line_set;
  wire [33:0] tag_word = walk_active ? 34'd0 : {1'b0, 1'b1, fill_line[39:8]};
  wire [33:0] tag_read;
  wire [511:0] line_read;

  // The spare tag bit is written as 0 and never compared
  wire spare_unused = tag_read[33];

  porrima_sram_256x34 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_set),
    .write_data(tag_word),
    .read_data(tag_read)
  );

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : data
      porrima_sram_256x128 u_data (
        .clk(clk),
        .enable(data_enable),
        .write(fill_valid),
        .address(line_set),
        .write_data(fill_data[128*m +: 128]),
        .read_data(line_read[128*m +: 128])
      );
    end
  endgenerate

  // Compare stage registers
  reg valid_q;
  reg fill_q;
  reg [3:0] entry_q;
  reg [15:0] onehot_q;
  reg [31:0] tag_q;
  wire [15:0] fill_onehot = 16'd1 << fill_entry;

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      fill_q <= 1'b0;
      entry_q <= 4'd0;
      onehot_q <= 16'd0;
    end else begin
      valid_q <= data_enable;
      fill_q <= fill_valid;
      entry_q <= fill_valid ? fill_entry : lookup_entry;
      onehot_q <= fill_valid ? fill_onehot : lookup_pick;
    end
  end

  always @(posedge clk) begin
    tag_q <= lookup_line[39:8];
  end

  // Fill register
  reg [511:0] fill_data_q;
  wire fill_clk;

  porrima_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  // Tag compare on the macro output
  assign cmp_valid = valid_q;
  assign cmp_fill = fill_q;
  assign cmp_entry = entry_q;
  assign cmp_onehot = onehot_q;
  assign cmp_hit = fill_q | (tag_read[32] & (tag_read[31:0] == tag_q));
  assign cmp_data = fill_q ? fill_data_q : line_read;

endmodule
