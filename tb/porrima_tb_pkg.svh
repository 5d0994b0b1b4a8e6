// Porrima-SGE testbench shared state

package porrima_tb_pkg;

  import porrima_model_pkg::*;

  longint cycle = 0;
  int errors = 0;
  bit [31:0] random_state = 32'h1234_5678;

  porrima_memory memory;
  porrima_model model;

  // Core cycles per cfg edge, 1 when scan_clk drives both domains
  int cfg_ratio = 2;

  // Ports hold their readies low until the first reset has acted
  bit ports_live = 1'b0;

  // host port settings
  bit host_repeat_tags = 1'b0;

  // memory port settings
  int mem_delay_min = 4;
  int mem_delay_max = 24;
  int mem_ready_percent = 100;
  bit mem_reorder = 1'b1;
  bit mem_hold = 1'b0;

  // memory port state
  int mem_waiting = 0;
  int mem_index_waiting = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void seed(int unsigned value);
    random_state = mix32(value ^ 32'h5bd1_e995);
    if (random_state == 0)
      random_state = 32'h1234_5678;
  endfunction

  // Xorshift generator, so that every simulator draws the same sequence
  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  // Lines first touched since the buffers were emptied are read exactly once
  class porrima_read_tracker;

    porrima_model model;
    bit on;
    bit conflict;
    bit [39:0] data_owner[int];
    bit [32:0] index_owner[int];
    int expected[bit [39:0]];

    function new(porrima_model model);
      this.model = model;
      on = 1'b0;
      conflict = 1'b0;
    endfunction

    function void expect_read(bit [39:0] line);
      if (expected.exists(line))
        expected[line]++;
      else
        expected[line] = 1;
    endfunction

    function void track(bit [45:0] addr, bit write);
      porrima_touch_t touch;
      int set;
      if (!on)
        return;
      model.touches(addr, write, touch);
      if (touch.error)
        return;
      set = int'(touch.index_key[5:0]);
      if (!index_owner.exists(set)) begin
        index_owner[set] = touch.index_key;
        expect_read(touch.index_line);
      end else if (index_owner[set] != touch.index_key) begin
        conflict = 1'b1;
      end
      foreach (touch.data_lines[i]) begin
        set = int'(touch.data_lines[i][7:0]);
        if (!data_owner.exists(set)) begin
          data_owner[set] = touch.data_lines[i];
          expect_read(touch.data_lines[i]);
        end else if (data_owner[set] != touch.data_lines[i]) begin
          conflict = 1'b1;
        end
      end
    endfunction

    // Both buffers were emptied
    function void cold();
      data_owner.delete();
      index_owner.delete();
    endfunction

    function void start();
      model.memory.clear_reads();
      expected.delete();
      conflict = 1'b0;
      on = 1'b1;
    endfunction

    function void finish(string phase, bit quiet = 1'b0);
      int wrong;
      bit [39:0] line;
      on = 1'b0;
      if (conflict) begin
        fail($sformatf("%s: the test's lines share a buffer set, so read counts are not fixed", phase));
        return;
      end
      wrong = 0;
      if (model.memory.reads.first(line))
        do begin
          if (!expected.exists(line)) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("%s: line %h read %0d times, expected none", phase, line, model.memory.reads[line]));
          end
        end while (model.memory.reads.next(line));
      if (expected.first(line))
        do begin
          if (model.memory.reads_of(line) != expected[line]) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("%s: line %h read %0d times, expected %0d", phase, line, model.memory.reads_of(line),
                             expected[line]));
          end
        end while (expected.next(line));
      if (!quiet || wrong != 0)
        note($sformatf("%s: %0d memory reads, %0d lines expected once each, %0d wrong", phase, model.memory.total_reads,
                       expected.size(), wrong));
    endfunction

  endclass

  // Index-line contents for the runs' layouts
  class porrima_layout;

    static function bit [31:0] slot_index(bit elem8, longint line_offset, int slot);
      if (elem8)
        return 32'(line_offset * 8 + slot);
      return 32'(line_offset * 16 + slot);
    endfunction

    // Write the indices of one dense line into its index line
    static function void write_indices(bit [39:0] index_line, bit elem8, bit odd, bit [31:0] indices[16]);
      bit [511:0] data;
      data = memory.line_data(index_line);
      if (elem8) begin
        for (int k = 0; k < 8; k++)
          data[32*(8*int'(odd) + k) +: 32] = indices[k];
      end else begin
        for (int k = 0; k < 16; k++)
          data[32*k +: 32] = indices[k];
      end
      memory.write_line(index_line, data, cycle);
    endfunction

    static function void set_indices(int w, longint dense, bit [31:0] indices[16]);
      write_indices(porrima_model::index_line_of(model.descriptors[w], 40'(dense)), model.descriptors[w].elem8,
                    dense[0], indices);
    endfunction

    // Element k in line base + k / group, at slot (mult * k + add) mod E
    static function void write_groups(bit [39:0] index_line, bit elem8, bit odd, longint base, int group, int mult, int add);
      bit [31:0] indices[16];
      int elements;
      elements = elem8 ? 8 : 16;
      for (int k = 0; k < 16; k++)
        indices[k] = slot_index(elem8, base + k / group, (mult * k + add) % elements);
      write_indices(index_line, elem8, odd, indices);
    endfunction

    static function void set_groups(int w, longint dense, longint base, int group, int mult, int add);
      write_groups(porrima_model::index_line_of(model.descriptors[w], 40'(dense)), model.descriptors[w].elem8,
                   dense[0], base, group, mult, add);
    endfunction

    // Dense line d in lines 2d and 2d+1, eight elements in each
    static function void fill_pairs(int w, int count);
      bit [31:0] indices[16];
      for (int dense = 0; dense < count; dense++) begin
        for (int k = 0; k < 8; k++) begin
          indices[k] = slot_index(1'b0, 2 * dense, ((3 * k + dense) % 8) * 2 + (dense % 2));
          indices[k + 8] = slot_index(1'b0, 2 * dense + 1, ((5 * k + dense + 1) % 8) * 2 + ((dense + 1) % 2));
        end
        set_indices(w, dense, indices);
      end
    endfunction

    // Dense line d in lines d and d+1
    static function void fill_sliding(int w, int count);
      bit [31:0] indices[16];
      for (int dense = 0; dense < count; dense++) begin
        for (int k = 0; k < 8; k++) begin
          indices[k] = slot_index(1'b0, dense, ((3 * k + dense) % 8) * 2 + (dense % 2));
          indices[k + 8] = slot_index(1'b0, dense + 1, ((5 * k + dense) % 8) * 2 + ((dense + 1) % 2));
        end
        set_indices(w, dense, indices);
      end
    endfunction

    // Each element in a line drawn at random from a region of lines
    static function void fill_scattered(int w, int first, int count, int region);
      bit [31:0] indices[16];
      int elements;
      elements = model.descriptors[w].elem8 ? 8 : 16;
      for (int dense = first; dense < first + count; dense++) begin
        for (int k = 0; k < 16; k++)
          indices[k] = slot_index(model.descriptors[w].elem8, range(0, region - 1), range(0, elements - 1));
        set_indices(w, dense, indices);
      end
    endfunction

    static function void set_random(int w, longint dense);
      bit [31:0] indices[16];
      for (int k = 0; k < 16; k++)
        indices[k] = random32();
      set_indices(w, dense, indices);
    endfunction

    static function void set_repeated(int w, longint dense, bit [31:0] index);
      bit [31:0] indices[16];
      for (int k = 0; k < 16; k++)
        indices[k] = index;
      set_indices(w, dense, indices);
    endfunction

    // Elements alternate between two lines of one data-buffer set
    static function void set_same_set(int w, longint dense, longint base);
      bit [31:0] indices[16];
      for (int k = 0; k < 16; k++)
        indices[k] = slot_index(model.descriptors[w].elem8, base + 256 * (k % 2), (3 * k + dense) % 8);
      set_indices(w, dense, indices);
    endfunction

    // Odd elements far enough past the data base to wrap past 2^46
    static function void set_wrapping(int w, longint dense);
      bit [31:0] indices[16];
      for (int k = 0; k < 16; k++)
        indices[k] = (k % 2) ? 32'(64 + 16 * dense + k) : 32'(16 * (dense % 4) + k);
      set_indices(w, dense, indices);
    endfunction

    // Half the indices near 2^32
    static function void set_far(int w, longint dense);
      bit [31:0] indices[16];
      for (int k = 0; k < 16; k++)
        indices[k] = (k < 8) ? 32'hffff_fff0 + 32'(k) : 32'(k);
      set_indices(w, dense, indices);
    endfunction

  endclass

  porrima_read_tracker tracker;

endpackage
