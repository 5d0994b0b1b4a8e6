// Lookup scheduler

module porrima_lookup (
  // waiting entries of each slot, and the oldest slot
  input [95:0] slot_wait,
  input [2:0] slot_head,
  input [15:0] entry_outstanding,

  // a fill takes the lookup's place
  input fill_valid,

  // entry in the compare stage
  input cmp_valid,
  input [3:0] cmp_entry,

  output lookup_valid,
  output [3:0] lookup_entry
);

  // Pick the lowest set bit
  function [15:0] lowest16;
    input [15:0] bits;
    integer i;
    reg found;
    begin
      lowest16 = 16'd0;
      found = 1'b0;
      for (i = 0; i < 16; i = i + 1) begin
        if (bits[i] & ~found) begin
          lowest16[i] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  function [5:0] lowest6;
    input [5:0] bits;
    integer i;
    reg found;
    begin
      lowest6 = 6'd0;
      found = 1'b0;
      for (i = 0; i < 6; i = i + 1) begin
        if (bits[i] & ~found) begin
          lowest6[i] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  // Candidate entries of each slot
  // Pass over the entry in the compare stage when any slot waits on another
  // one. That entry's elements are still marked waiting in this cycle, so
  // picking it again would mostly give a cancelled compare.
  wire [15:0] cmp_onehot = cmp_valid ? (16'd1 << cmp_entry) : 16'd0;
  wire [95:0] candidates;
  wire [95:0] others;
  wire [5:0] has_candidate;
  wire [5:0] has_other;

  genvar s;
  generate
    for (s = 0; s < 6; s = s + 1) begin : slot
      assign candidates[16*s +: 16] = slot_wait[16*s +: 16] & ~entry_outstanding;
      assign others[16*s +: 16] = candidates[16*s +: 16] & ~cmp_onehot;
      assign has_candidate[s] = |candidates[16*s +: 16];
      assign has_other[s] = |others[16*s +: 16];
    end
  endgenerate

  wire use_other = |has_other;
  wire [95:0] offered = use_other ? others : candidates;
  wire [5:0] has_offer = use_other ? has_other : has_candidate;

  // Oldest slot with an offered entry, counting from the head
  wire [5:0] from_head = 6'b111111 << slot_head;
  wire [5:0] younger_or_head = has_offer & from_head;
  wire [5:0] oldest = |younger_or_head ? lowest6(younger_or_head) : lowest6(has_offer);

  reg [15:0] chosen;
  integer k;

  always @(*) begin
    chosen = 16'd0;
    for (k = 0; k < 6; k = k + 1) begin
      if (oldest[k]) begin
        chosen = chosen | offered[16*k +: 16];
      end
    end
  end

  wire [15:0] pick = lowest16(chosen);

  reg [3:0] pick_number;
  integer i;

  always @(*) begin
    pick_number = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (pick[i]) begin
        pick_number = pick_number | i[3:0];
      end
    end
  end

  assign lookup_valid = |has_candidate & ~fill_valid;
  assign lookup_entry = pick_number;

endmodule
