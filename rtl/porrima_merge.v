// Miss-merge table

module porrima_merge #(
  parameter LANES = 8
) (
  input clk,
  input reset,
  input scan_en,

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

  // accepted group, to the assembly slots
  input slot_available,
  output alloc_valid,
  output alloc_first,
  output alloc_last,
  output [9:0] alloc_tag,
  output alloc_error,
  output alloc_elem8,
  output alloc_second,
  output [LANES-1:0] alloc_lane_valid,
  output [LANES*4-1:0] alloc_lane_entry,
  output [LANES*4-1:0] alloc_lane_word,
  output [15:0] alloc_entries,

  // entry lines for the lookup and the fill
  input [15:0] lookup_pick,
  output [39:0] lookup_line,
  input [3:0] fill_entry,
  output [39:0] fill_line,
  output [15:0] entry_outstanding,

  // compare stage
  input cmp_valid,
  input cmp_fill,
  input [15:0] cmp_onehot,
  input cmp_hit,
  input serve_others,
  output serve_place,

  // data line reads
  output dat_req_valid,
  input dat_req_ready,
  output [39:0] dat_req_line,
  output [3:0] dat_req_entry,

  output idle
);

  // Encode a one-hot entry vector
  function [3:0] encode16;
    input [15:0] onehot;
    integer i;
    begin
      encode16 = 4'd0;
      for (i = 0; i < 16; i = i + 1) begin
        if (onehot[i]) begin
          encode16 = encode16 | i[3:0];
        end
      end
    end
  endfunction

  // Add one bit to a thermometer count
  // Bit k of a count is set when more than k bits were added. Counting in
  // this form keeps adders out of the allocate path.
  function [LANES-1:0] count_in;
    input [LANES-1:0] count;
    input bit_in;
    begin
      count_in = count | ({LANES{bit_in}} & {count[LANES-2:0], 1'b1});
    end
  endfunction

  // Turn a thermometer count into a one-hot value
  function [LANES-1:0] exactly;
    input [LANES-1:0] count;
    begin
      exactly = ~count & {count[LANES-2:0], 1'b1};
    end
  endfunction

  // OR the per-lane entry vectors
  function [15:0] or_lanes;
    input [16*LANES-1:0] vectors;
    integer i;
    begin
      or_lanes = 16'd0;
      for (i = 0; i < LANES; i = i + 1) begin
        or_lanes = or_lanes | vectors[16*i +: 16];
      end
    end
  endfunction

  // Repeat each lane's valid bit over 16 entry bits
  function [16*LANES-1:0] spread;
    input [LANES-1:0] bits;
    integer i;
    begin
      for (i = 0; i < LANES; i = i + 1) begin
        spread[16*i +: 16] = {16{bits[i]}};
      end
    end
  endfunction

  // OR the per-lane line candidates
  function [39:0] or_lines;
    input [40*LANES-1:0] lines;
    integer i;
    begin
      or_lines = 40'd0;
      for (i = 0; i < LANES; i = i + 1) begin
        or_lines = or_lines | lines[40*i +: 40];
      end
    end
  endfunction

  // Select an entry's line by a one-hot vector
  function [39:0] select_line;
    input [15:0] onehot;
    integer i;
    begin
      select_line = 40'd0;
      for (i = 0; i < 16; i = i + 1) begin
        select_line = select_line | ({40{onehot[i]}} & entry_line[40*i +: 40]);
      end
    end
  endfunction

  // Entry state
  reg [15:0] valid_q;
  reg [15:0] outstanding_q;
  reg [15:0] read_pending_q;
  wire [639:0] entry_line;

  // Skid register
  // A group that the merge stage can't take moves here, so that grp_ready
  // depends on this register alone and never on the compare below.
  reg skid_valid;
  reg skid_first;
  reg skid_last;
  reg [9:0] skid_tag;
  reg skid_error;
  reg skid_elem8;
  reg [3:0] skid_base;
  reg [LANES-1:0] skid_lane_valid;
  reg [LANES*40-1:0] skid_lane_line;
  reg [LANES*4-1:0] skid_lane_word;

  // Copies of skid_valid, one for each lane
  // Each copy selects one lane's line, which keeps the fanout of the select
  // off the lane compare.
  reg [LANES-1:0] skid_select;

  // Select the group in the merge stage
  wire merge_valid = skid_valid | grp_valid;
  wire merge_first = skid_valid ? skid_first : grp_first;
  wire merge_last = skid_valid ? skid_last : grp_last;
  wire [9:0] merge_tag = skid_valid ? skid_tag : grp_tag;
  wire merge_error = skid_valid ? skid_error : grp_error;
  wire merge_elem8 = skid_valid ? skid_elem8 : grp_elem8;
  wire [3:0] merge_base = skid_valid ? skid_base : grp_base;
  wire [LANES-1:0] merge_lane_valid = skid_valid ? skid_lane_valid : grp_lane_valid;
  wire [LANES*40-1:0] merge_lane_line;
  wire [LANES*4-1:0] merge_lane_word = skid_valid ? skid_lane_word : grp_lane_word;
  wire [LANES-1:0] lane_live = merge_valid ? merge_lane_valid : {LANES{1'b0}};

  genvar c;
  generate
    for (c = 0; c < LANES; c = c + 1) begin : select
      assign merge_lane_line[40*c +: 40] = skid_select[c] ? skid_lane_line[40*c +: 40] : grp_lane_line[40*c +: 40];
    end
  endgenerate

  // Free entries and their order
  wire [15:0] free = ~valid_q;
  wire [16*LANES-1:0] free_below;
  wire [16*LANES-1:0] free_rank;
  wire [LANES-1:0] free_total;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : order
      if (e == 0) begin : lowest
        assign free_below[0 +: LANES] = {LANES{1'b0}};
      end else begin : above
        assign free_below[LANES*e +: LANES] = count_in(free_below[LANES*(e-1) +: LANES], free[e-1]);
      end
      assign free_rank[LANES*e +: LANES] = {LANES{free[e]}} & exactly(free_below[LANES*e +: LANES]);
    end
  endgenerate

  assign free_total = count_in(free_below[LANES*15 +: LANES], free[15]);

  // Compare lanes with entries and with lower lanes
  wire [LANES*16-1:0] match;
  wire [LANES*LANES-1:0] same;
  wire [LANES-1:0] leader;
  wire [LANES*LANES-1:0] leaders_below;
  wire [LANES-1:0] leaders_total;
  wire [LANES*16-1:0] leader_entry;
  wire [LANES*16-1:0] lane_onehot;

  genvar l;
  genvar j;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [39:0] line = merge_lane_line[40*l +: 40];
      wire [LANES-1:0] leader_rank = exactly(leaders_below[LANES*l +: LANES]);
      wire [16*LANES-1:0] copied;

      for (e = 0; e < 16; e = e + 1) begin : against_entry
        assign match[16*l + e] = valid_q[e] & (entry_line[40*e +: 40] == line);
      end

      for (j = 0; j < LANES; j = j + 1) begin : against_lane
        if (j < l) begin : lower
          assign same[LANES*l + j] = lane_live[j] & (merge_lane_line[40*j +: 40] == line);
        end else begin : upper
          assign same[LANES*l + j] = 1'b0;
        end
      end

      // A leader is the lowest lane of a line that no entry holds
      assign leader[l] = lane_live[l] & ~|match[16*l +: 16] & ~|same[LANES*l +: LANES];

      if (l == 0) begin : first_lane
        assign leaders_below[0 +: LANES] = {LANES{1'b0}};
      end else begin : later_lane
        assign leaders_below[LANES*l +: LANES] = count_in(leaders_below[LANES*(l-1) +: LANES], leader[l-1]);
      end

      // The n-th leader takes the n-th free entry
      for (e = 0; e < 16; e = e + 1) begin : take
        assign leader_entry[16*l + e] = leader[l] & |(leader_rank & free_rank[LANES*e +: LANES]);
      end

      // Other lanes of a new line copy their leader's entry
      for (j = 0; j < LANES; j = j + 1) begin : copy
        assign copied[16*j +: 16] = same[LANES*l + j] ? leader_entry[16*j +: 16] : 16'd0;
      end

      assign lane_onehot[16*l +: 16] = match[16*l +: 16] | leader_entry[16*l +: 16] | or_lanes(copied);
      assign alloc_lane_entry[4*l +: 4] = encode16(lane_onehot[16*l +: 16]);
    end
  endgenerate

  assign leaders_total = count_in(leaders_below[LANES*(LANES-1) +: LANES], leader[LANES-1]);

  // Accept the whole group or none of it
  wire enough = &(~leaders_total | free_total);
  wire accept = merge_valid & (~merge_first | slot_available) & enough;
  wire [15:0] allocate = accept ? or_lanes(leader_entry) : 16'd0;
  wire [15:0] lane_match = or_lanes(match & spread(lane_live));

  // Keep, free or send to memory at the compare
  // A compare whose entry is already outstanding, or was freed by the compare
  // before it, is cancelled: the scheduler may pick an entry whose compare is
  // still running, so a second lookup can trail a miss or a freeing hit.
  wire [15:0] cmp_ready_state = cmp_fill ? outstanding_q : ~outstanding_q;
  wire cmp_open = |(cmp_onehot & valid_q & cmp_ready_state);
  wire cmp_live = cmp_valid & cmp_open;
  wire keep = serve_others | |(cmp_onehot & lane_match);
  wire [15:0] served_entry = (cmp_live & cmp_hit) ? cmp_onehot : 16'd0;
  wire [15:0] freed = keep ? 16'd0 : served_entry;
  wire [15:0] missed = (cmp_live & ~cmp_hit) ? cmp_onehot : 16'd0;

  // Pick the lowest pending read
  wire [15:0] read_pick = read_pending_q & ~(read_pending_q - 16'd1);
  wire [15:0] read_sent = dat_req_ready ? read_pick : 16'd0;

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 16'd0;
      outstanding_q <= 16'd0;
      read_pending_q <= 16'd0;
    end else begin
      valid_q <= (valid_q & ~freed) | allocate;
      outstanding_q <= (outstanding_q & ~served_entry) | missed;
      read_pending_q <= (read_pending_q & ~read_sent) | missed;
    end
  end

  // Entry lines, each behind its own clock gate
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      wire gated_clk;
      reg [39:0] line_q;
      wire [LANES*40-1:0] candidates;

      porrima_clock_gate u_gate (
        .clk(clk),
        .enable(allocate[e]),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      for (l = 0; l < LANES; l = l + 1) begin : from_lane
        assign candidates[40*l +: 40] = leader_entry[16*l + e] ? merge_lane_line[40*l +: 40] : 40'd0;
      end

      always @(posedge gated_clk) begin
        line_q <= or_lines(candidates);
      end

      assign entry_line[40*e +: 40] = line_q;
    end
  endgenerate

  // Skid register control
  wire skid_load = grp_valid & ~skid_valid & ~accept;
  wire skid_gated_clk;

  porrima_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_gated_clk)
  );

  always @(posedge skid_gated_clk) begin
    skid_first <= grp_first;
    skid_last <= grp_last;
    skid_tag <= grp_tag;
    skid_error <= grp_error;
    skid_elem8 <= grp_elem8;
    skid_base <= grp_base;
    skid_lane_valid <= grp_lane_valid;
    skid_lane_line <= grp_lane_line;
    skid_lane_word <= grp_lane_word;
  end

  wire skid_next = skid_load | (skid_valid & ~accept);

  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_select <= {LANES{1'b0}};
    end else begin
      skid_valid <= skid_next;
      skid_select <= {LANES{skid_next}};
    end
  end

  // Outputs
  assign grp_ready = ~skid_valid & ~reset;
  assign alloc_valid = accept;
  assign alloc_first = merge_first;
  assign alloc_last = merge_last;
  assign alloc_tag = merge_tag;
  assign alloc_error = merge_error;
  assign alloc_elem8 = merge_elem8;
  assign alloc_second = |merge_base;
  assign alloc_lane_valid = lane_live;
  assign alloc_lane_word = merge_lane_word;
  assign alloc_entries = or_lanes(lane_onehot & spread(lane_live));
  assign lookup_line = select_line(lookup_pick);
  assign fill_line = entry_line[40*fill_entry +: 40];
  assign entry_outstanding = outstanding_q;
  assign serve_place = cmp_live & cmp_hit;
  assign dat_req_valid = |read_pending_q;
  assign dat_req_line = entry_line[40*dat_req_entry +: 40];
  assign dat_req_entry = encode16(read_pick);
  assign idle = ~|valid_q & ~skid_valid;

endmodule
