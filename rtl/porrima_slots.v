// Assembly slots and response register

module porrima_slots #(
  parameter LANES = 8
) (
  input clk,
  input reset,
  input scan_en,
  input block,

  // accepted group from the merge table
  output slot_available,
  input alloc_valid,
  input alloc_first,
  input alloc_last,
  input [9:0] alloc_tag,
  input alloc_error,
  input alloc_elem8,
  input alloc_second,
  input [LANES-1:0] alloc_lane_valid,
  input [LANES*4-1:0] alloc_lane_entry,
  input [LANES*4-1:0] alloc_lane_word,
  input [15:0] alloc_entries,

  // waiting entries, to the lookup scheduler
  output [95:0] slot_wait,
  output [2:0] slot_head,

  // compare stage
  input cmp_valid,
  input [3:0] cmp_entry,
  input [15:0] cmp_onehot,
  input serve_place,
  output serve_others,

  // crossbar
  output [63:0] xbar_select,
  input [511:0] xbar_words,

  // host response
  output host_resp_valid,
  input host_resp_ready,
  output [511:0] host_resp_data,
  output [9:0] host_resp_tag,
  output host_resp_error,

  output idle
);

  // Oldest set bit, counting from the head
  function [5:0] oldest;
    input [5:0] bits;
    input [2:0] start;
    integer i;
    reg found;
    reg [2:0] slot;
    begin
      oldest = 6'd0;
      found = 1'b0;
      slot = start;
      for (i = 0; i < 6; i = i + 1) begin
        if (bits[slot] & ~found) begin
          oldest[slot] = 1'b1;
          found = 1'b1;
        end
        slot = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
      end
    end
  endfunction

  // Slot order
  reg [2:0] head;
  reg [2:0] tail;
  reg [5:0] busy;
  reg [5:0] last_seen;
  wire [2:0] head_next = (head == 3'd5) ? 3'd0 : head + 3'd1;
  wire [2:0] tail_next = (tail == 3'd5) ? 3'd0 : tail + 3'd1;
  wire [2:0] tail_prev = (tail == 3'd0) ? 3'd5 : tail - 3'd1;
  wire [2:0] target = alloc_first ? tail : tail_prev;
  wire take = alloc_valid & alloc_first;

  // Map lanes to response positions
  // Position p takes lane p in a first group, lane p-LANES in a second group
  // and lane p/2 with 8-byte elements, whose upper word is the next one.
  wire [15:0] position_valid;
  wire [63:0] position_entry;
  wire [63:0] position_word;

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : map
      wire wide_valid = alloc_lane_valid[p/2];
      wire [3:0] wide_entry = alloc_lane_entry[4*(p/2) +: 4];
      wire [3:0] wide_word = alloc_lane_word[4*(p/2) +: 4] | ((p % 2 == 1) ? 4'd1 : 4'd0);
      wire first_valid;
      wire [3:0] first_entry;
      wire [3:0] first_word;
      wire second_valid;
      wire [3:0] second_entry;
      wire [3:0] second_word;

      if (p < LANES) begin : in_first
        assign first_valid = ~alloc_second & alloc_lane_valid[p];
        assign first_entry = alloc_lane_entry[4*p +: 4];
        assign first_word = alloc_lane_word[4*p +: 4];
      end else begin : not_in_first
        assign first_valid = 1'b0;
        assign first_entry = 4'd0;
        assign first_word = 4'd0;
      end

      if (p >= LANES) begin : in_second
        assign second_valid = alloc_second & alloc_lane_valid[p-LANES];
        assign second_entry = alloc_lane_entry[4*(p-LANES) +: 4];
        assign second_word = alloc_lane_word[4*(p-LANES) +: 4];
      end else begin : not_in_second
        assign second_valid = 1'b0;
        assign second_entry = 4'd0;
        assign second_word = 4'd0;
      end

      assign position_valid[p] = alloc_elem8 ? wide_valid : (first_valid | second_valid);
      assign position_entry[4*p +: 4] = alloc_elem8 ? wide_entry : (first_valid ? first_entry : second_entry);
      assign position_word[4*p +: 4] = alloc_elem8 ? wide_word : (first_valid ? first_word : second_word);
    end
  endgenerate

  // Served slot: the oldest one that waits on the compared entry
  wire [5:0] waits_on_cmp;
  wire [5:0] served = oldest(waits_on_cmp, head);
  wire [5:0] done;
  wire [3071:0] slot_data;
  wire [59:0] slot_tag;
  wire [5:0] slot_error;
  wire [383:0] slot_word;

  genvar s;
  generate
    for (s = 0; s < 6; s = s + 1) begin : slot
      wire write = alloc_valid & (target == s);
      wire control_clk;
      reg [15:0] waiting;
      reg [15:0] wait_entries;
      reg [63:0] entry;
      reg [63:0] word;
      reg [9:0] tag;
      reg error;
      wire [15:0] mine;
      wire [15:0] placed;

      assign waits_on_cmp[s] = |(wait_entries & cmp_onehot);

      // Positions that this compare serves
      for (p = 0; p < 16; p = p + 1) begin : position
        wire data_clk;
        reg [31:0] data;

        assign mine[p] = served[s] & waiting[p] & (entry[4*p +: 4] == cmp_entry);

        // Write the crossbar word whenever the compare serves the position. It
        // counts as placed only on a hit, so a miss leaves harmless data.
        porrima_clock_gate u_data_gate (
          .clk(clk),
          .enable(cmp_valid & mine[p]),
          .scan_en(scan_en),
          .gated_clk(data_clk)
        );

        always @(posedge data_clk) begin
          data <= xbar_words[32*p +: 32];
        end

        assign slot_data[512*s + 32*p +: 32] = data;
      end

      assign placed = serve_place ? mine : 16'd0;

      // Waiting state
      always @(posedge clk) begin
        if (reset) begin
          waiting <= 16'd0;
          wait_entries <= 16'd0;
        end else begin
          waiting <= (waiting & ~placed) | (write ? position_valid : 16'd0);
          wait_entries <= (wait_entries & ~((serve_place & served[s]) ? cmp_onehot : 16'd0)) | (write ? alloc_entries : 16'd0);
        end
      end

      // Position entries and words, written by each group
      porrima_clock_gate u_control_gate (
        .clk(clk),
        .enable(write),
        .scan_en(scan_en),
        .gated_clk(control_clk)
      );

      integer q;
      always @(posedge control_clk) begin
        tag <= alloc_tag;
        error <= alloc_error;
        for (q = 0; q < 16; q = q + 1) begin
          if (position_valid[q]) begin
            entry[4*q +: 4] <= position_entry[4*q +: 4];
            word[4*q +: 4] <= position_word[4*q +: 4];
          end
        end
      end

      assign done[s] = busy[s] & last_seen[s] & ~|waiting;
      assign slot_wait[16*s +: 16] = wait_entries;
      assign slot_tag[10*s +: 10] = tag;
      assign slot_error[s] = error;
      assign slot_word[64*s +: 64] = word;
    end
  endgenerate

  assign serve_others = |(waits_on_cmp & ~served);

  // Crossbar selects of the served slot
  reg [63:0] select;
  integer k;

  always @(*) begin
    select = 64'd0;
    for (k = 0; k < 6; k = k + 1) begin
      if (served[k]) begin
        select = select | slot_word[64*k +: 64];
      end
    end
  end

  assign xbar_select = select;

  // Response register
  reg resp_valid;
  reg [511:0] resp_data;
  reg [9:0] resp_tag;
  reg resp_error;
  wire resp_taken = host_resp_ready & ~block;
  wire retire = done[head] & (~resp_valid | resp_taken);
  wire resp_clk;

  porrima_clock_gate u_resp_gate (
    .clk(clk),
    .enable(retire),
    .scan_en(scan_en),
    .gated_clk(resp_clk)
  );

  // Return zero data with an error
  always @(posedge resp_clk) begin
    resp_data <= slot_error[head] ? 512'd0 : slot_data[512*head +: 512];
  end

  always @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
      resp_tag <= 10'd0;
      resp_error <= 1'b0;
    end else begin
      if (retire) begin
        resp_valid <= 1'b1;
        resp_tag <= slot_tag[10*head +: 10];
        resp_error <= slot_error[head];
      end else if (resp_taken) begin
        resp_valid <= 1'b0;
      end
    end
  end

  // Slot order
  always @(posedge clk) begin
    if (reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      busy <= 6'd0;
      last_seen <= 6'd0;
    end else begin
      if (take) begin
        tail <= tail_next;
      end
      if (retire) begin
        head <= head_next;
      end
      busy <= (busy & ~(retire ? (6'd1 << head) : 6'd0)) | (take ? (6'd1 << tail) : 6'd0);
      if (alloc_valid) begin
        last_seen[target] <= alloc_last;
      end
    end
  end

  assign slot_available = ~busy[tail];
  assign slot_head = head;
  assign host_resp_valid = resp_valid & ~block;
  assign host_resp_data = resp_data;
  assign host_resp_tag = resp_tag;
  assign host_resp_error = resp_error;
  assign idle = ~|busy & ~resp_valid;

endmodule
