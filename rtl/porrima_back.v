// Gather back end

module porrima_back #(
  parameter LANES = 8
) (
  input clk,
  input reset,
  input scan_en,
  input block,

  // groups from the address generators
  input grp_valid,
  output grp_ready,
  input grp_first,
  input grp_last,
  input [9:0] grp_tag,
  input grp_error,
  input grp_elem8,
  input [3:0] grp_base,
  input [LANES-1:0] grp_lane_valid,
  input [LANES*40-1:0] grp_lane_line,
  input [LANES*4-1:0] grp_lane_word,

  // data line reads and fills
  output dat_req_valid,
  input dat_req_ready,
  output [39:0] dat_req_line,
  output [3:0] dat_req_entry,
  input dat_fill_valid,
  input [3:0] dat_fill_entry,
  input [511:0] dat_fill_data,

  // tag walk and drain
  input walk_active,
  input [7:0] walk_set,
  output back_idle,

  // host response
  output host_resp_valid,
  input host_resp_ready,
  output [511:0] host_resp_data,
  output [9:0] host_resp_tag,
  output host_resp_error
);

  wire slot_available;
  wire alloc_valid;
  wire alloc_first;
  wire alloc_last;
  wire [9:0] alloc_tag;
  wire alloc_error;
  wire alloc_elem8;
  wire alloc_second;
  wire [LANES-1:0] alloc_lane_valid;
  wire [LANES*4-1:0] alloc_lane_entry;
  wire [LANES*4-1:0] alloc_lane_word;
  wire [15:0] alloc_entries;
  wire lookup_valid;
  wire [3:0] lookup_entry;
  wire [15:0] lookup_pick;
  wire [39:0] lookup_line;
  wire [39:0] fill_line;
  wire [15:0] entry_outstanding;
  wire cmp_valid;
  wire cmp_fill;
  wire [3:0] cmp_entry;
  wire [15:0] cmp_onehot;
  wire cmp_hit;
  wire [511:0] cmp_data;
  wire serve_others;
  wire serve_place;
  wire [95:0] slot_wait;
  wire [2:0] slot_head;
  wire [63:0] xbar_select;
  wire [511:0] xbar_words;
  wire merge_idle;
  wire slots_idle;

  // Merge table
  porrima_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_first(grp_first),
    .grp_last(grp_last),
    .grp_tag(grp_tag),
    .grp_error(grp_error),
    .grp_elem8(grp_elem8),
    .grp_base(grp_base),
    .grp_lane_valid(grp_lane_valid),
    .grp_lane_line(grp_lane_line),
    .grp_lane_word(grp_lane_word),
    .slot_available(slot_available),
    .alloc_valid(alloc_valid),
    .alloc_first(alloc_first),
    .alloc_last(alloc_last),
    .alloc_tag(alloc_tag),
    .alloc_error(alloc_error),
    .alloc_elem8(alloc_elem8),
    .alloc_second(alloc_second),
    .alloc_lane_valid(alloc_lane_valid),
    .alloc_lane_entry(alloc_lane_entry),
    .alloc_lane_word(alloc_lane_word),
    .alloc_entries(alloc_entries),
    .lookup_pick(lookup_pick),
    .lookup_line(lookup_line),
    .fill_entry(dat_fill_entry),
    .fill_line(fill_line),
    .entry_outstanding(entry_outstanding),
    .cmp_valid(cmp_valid),
    .cmp_fill(cmp_fill),
    .cmp_onehot(cmp_onehot),
    .cmp_hit(cmp_hit),
    .serve_others(serve_others),
    .serve_place(serve_place),
    .dat_req_valid(dat_req_valid),
    .dat_req_ready(dat_req_ready),
    .dat_req_line(dat_req_line),
    .dat_req_entry(dat_req_entry),
    .idle(merge_idle)
  );

  // Lookup scheduler
  porrima_lookup u_lookup (
    .slot_wait(slot_wait),
    .slot_head(slot_head),
    .entry_outstanding(entry_outstanding),
    .fill_valid(dat_fill_valid),
    .cmp_valid(cmp_valid),
    .cmp_onehot(cmp_onehot),
    .lookup_valid(lookup_valid),
    .lookup_pick(lookup_pick),
    .lookup_entry(lookup_entry)
  );

  // Data line buffer
  porrima_databuf u_databuf (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_pick(lookup_pick),
    .lookup_line(lookup_line),
    .fill_valid(dat_fill_valid),
    .fill_entry(dat_fill_entry),
    .fill_line(fill_line),
    .fill_data(dat_fill_data),
    .walk_active(walk_active),
    .walk_set(walk_set),
    .cmp_valid(cmp_valid),
    .cmp_fill(cmp_fill),
    .cmp_entry(cmp_entry),
    .cmp_onehot(cmp_onehot),
    .cmp_hit(cmp_hit),
    .cmp_data(cmp_data)
  );

  // Gather crossbar, fed from the macro outputs
  porrima_xbar u_xbar (
    .line(cmp_data),
    .select(xbar_select),
    .words(xbar_words)
  );

  // Assembly slots and response register
  porrima_slots #(
    .LANES(LANES)
  ) u_slots (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .block(block),
    .slot_available(slot_available),
    .alloc_valid(alloc_valid),
    .alloc_first(alloc_first),
    .alloc_last(alloc_last),
    .alloc_tag(alloc_tag),
    .alloc_error(alloc_error),
    .alloc_elem8(alloc_elem8),
    .alloc_second(alloc_second),
    .alloc_lane_valid(alloc_lane_valid),
    .alloc_lane_entry(alloc_lane_entry),
    .alloc_lane_word(alloc_lane_word),
    .alloc_entries(alloc_entries),
    .slot_wait(slot_wait),
    .slot_head(slot_head),
    .cmp_valid(cmp_valid),
    .cmp_entry(cmp_entry),
    .cmp_onehot(cmp_onehot),
    .serve_place(serve_place),
    .serve_others(serve_others),
    .xbar_select(xbar_select),
    .xbar_words(xbar_words),
    .host_resp_valid(host_resp_valid),
    .host_resp_ready(host_resp_ready),
    .host_resp_data(host_resp_data),
    .host_resp_tag(host_resp_tag),
    .host_resp_error(host_resp_error),
    .idle(slots_idle)
  );

  assign back_idle = merge_idle & slots_idle & ~cmp_valid;

endmodule
