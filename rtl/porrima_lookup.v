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
  input [15:0] cmp_onehot,

  output lookup_valid,
  output [15:0] lookup_pick,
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
  // picking it again would mostly give a cancelled compare. Each slot's own
  // pick is formed in parallel with the choice of slot, to keep the path to
  // the macro address short.
  wire [15:0] in_compare = cmp_valid ? cmp_onehot : 16'd0;
  wire [95:0] pick_any;
  wire [95:0] pick_other;
  wire [5:0] has_candidate;
  wire [5:0] has_other;

  genvar s;
  generate
    for (s = 0; s < 6; s = s + 1) begin : slot
      wire [15:0] candidates = slot_wait[16*s +: 16] & ~entry_outstanding;
      wire [15:0] others = candidates & ~in_compare;

      assign has_candidate[s] = |candidates;
      assign has_other[s] = |others;
      assign pick_any[16*s +: 16] = lowest16(candidates);
      assign pick_other[16*s +: 16] = lowest16(others);
    end
  endgenerate

  wire use_other = |has_other;
  wire [95:0] offered = use_other ? pick_other : pick_any;
  wire [5:0] has_offer = use_other ? has_other : has_candidate;

  // Oldest slot with an offered entry, counting from the head
  wire [5:0] from_head = 6'b111111 << slot_head;
  wire [5:0] younger_or_head = has_offer & from_head;
  wire [5:0] oldest = |younger_or_head ? lowest6(younger_or_head) : lowest6(has_offer);

  reg [15:0] pick;
  integer k;

  always @(*) begin
    pick = 16'd0;
    for (k = 0; k < 6; k = k + 1) begin
      if (oldest[k]) begin
        pick = pick | offered[16*k +: 16];
      end
    end
  end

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
  assign lookup_pick = pick;
  assign lookup_entry = pick_number;

endmodule
