// Porrima-SGE reference model

package porrima_model_pkg;

  localparam int WINDOWS = 8;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;
  localparam bit [31:0] LENGTH_LIMIT = 32'h4000_0000;

  localparam bit [11:0] REG_COMMAND = 12'h100;
  localparam bit [11:0] REG_STATUS = 12'h104;
  localparam bit [11:0] REG_WALKS = 12'h108;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Window descriptor as stored
  typedef struct packed {
    bit        enable;
    bit        elem8;
    bit [39:0] start;
    bit [30:0] length;
    bit [39:0] index_base;
    bit [45:0] data_base;
  } porrima_window_t;

  typedef porrima_window_t [WINDOWS-1:0] porrima_table_t;

  // Lines a request touches
  typedef struct {
    bit          error;
    int          window;
    bit [39:0]   index_line;
    bit [32:0]   index_key;
    bit [39:0]   data_lines[$];
  } porrima_touch_t;

  typedef struct {
    bit [45:0] addr;
    bit [9:0]  tag;
    bit        write;
    longint    accepted;
    longint    floor;
  } porrima_request_t;

  function automatic bit [31:0] mix32(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Default contents of a line that no test has written
  function automatic bit [31:0] hash_word(bit [39:0] line, int word, int version);
    bit [31:0] upper;
    upper = {line[39:32], word[3:0], version[19:0]};
    return mix32(line[31:0] ^ mix32(upper ^ 32'h9e37_79b9));
  endfunction

  // Effective data base, aligned to the element size
  function automatic bit [45:0] effective_base(porrima_window_t window);
    bit [45:0] base;
    base = window.data_base;
    base[1:0] = 2'b00;
    if (window.elem8)
      base[2] = 1'b0;
    return base;
  endfunction

  // Memory image with a version history for every line
  class porrima_memory;

    int         current[bit [39:0]];
    bit [511:0] content[bit [55:0]];
    longint     since[bit [55:0]];
    longint     delivered[bit [55:0]];
    bit         fetched[bit [55:0]];
    int         reads[bit [39:0]];
    int         total_reads;

    function new();
      total_reads = 0;
    endfunction

    static function bit [55:0] key(bit [39:0] line, int version);
      return {line, version[15:0]};
    endfunction

    function int version_of(bit [39:0] line);
      if (current.exists(line))
        return current[line];
      return 0;
    endfunction

    function bit [511:0] data_of(bit [39:0] line, int version);
      bit [511:0] data;
      if (content.exists(key(line, version)))
        return content[key(line, version)];
      for (int word = 0; word < 16; word++)
        data[32*word +: 32] = hash_word(line, word, version);
      return data;
    endfunction

    function bit [511:0] line_data(bit [39:0] line);
      return data_of(line, version_of(line));
    endfunction

    function longint start_of(bit [39:0] line, int version);
      if (version == 0)
        return 0;
      return since[key(line, version)];
    endfunction

    // Replace a line that the design has never read, else add a version
    function void write_line(bit [39:0] line, bit [511:0] data, longint now);
      int version;
      version = version_of(line);
      if (fetched.exists(key(line, version))) begin
        version++;
        current[line] = version;
        since[key(line, version)] = now;
      end
      content[key(line, version)] = data;
    endfunction

    // Change a data line to fresh contents
    function void bump(bit [39:0] line, longint now);
      int version;
      version = version_of(line) + 1;
      current[line] = version;
      since[key(line, version)] = now;
    endfunction

    // Read as the memory accepts the request
    function void fetch(bit [39:0] line, output int version, output bit [511:0] data);
      version = version_of(line);
      data = data_of(line, version);
      fetched[key(line, version)] = 1'b1;
      total_reads++;
      if (reads.exists(line))
        reads[line]++;
      else
        reads[line] = 1;
    endfunction

    function void deliver(bit [39:0] line, int version, longint now);
      if (!delivered.exists(key(line, version)))
        delivered[key(line, version)] = now;
    endfunction

    function void clear_reads();
      reads.delete();
      total_reads = 0;
    endfunction

    function int reads_of(bit [39:0] line);
      if (reads.exists(line))
        return reads[line];
      return 0;
    endfunction

    // A version can appear in a response when the design has received it
    // and it was still current after the floor of the request.
    function void usable_versions(bit [39:0] line, longint floor, longint answered, ref int versions[$]);
      versions.delete();
      for (int version = version_of(line); version >= 0; version--) begin
        if (version < version_of(line) && start_of(line, version + 1) <= floor)
          break;
        if (delivered.exists(key(line, version)) && delivered[key(line, version)] <= answered)
          versions.push_back(version);
      end
    endfunction

  endclass

  // Register map, window descriptors history, flush floors and response check
  class porrima_model;

    porrima_memory    memory;
    porrima_table_t   descriptors;
    porrima_table_t   history[$];
    longint           visible[$];
    longint           flush_written[$];
    longint           flush_answered[$];
    longint           reset_floor;
    porrima_request_t pending[$];
    int               table_used;
    int               checked;
    int               checked_errors;
    int               checked_data;

    function new(porrima_memory memory);
      this.memory = memory;
      descriptors = '0;
      history.push_back(descriptors);
      visible.push_back(0);
      reset_floor = 0;
      table_used = 0;
      checked = 0;
      checked_errors = 0;
      checked_data = 0;
    endfunction

    // Table state that a compare after the given edge sees
    function void commit_table(longint at);
      if (descriptors == history[$])
        return;
      if (visible[$] >= at + 1) begin
        history[$] = descriptors;
        return;
      end
      history.push_back(descriptors);
      visible.push_back(at + 1);
    endfunction

    static function bit [31:0] register_value(porrima_table_t state, bit [11:0] addr);
      int w;
      porrima_window_t window;
      bit [45:0] base;
      if (addr >= 12'h100)
        return 32'd0;
      w = addr[7:5];
      window = state[w];
      base = window.data_base;
      if (window.elem8)
        base[2] = 1'b0;
      case (addr[4:2])
        3'd0: return window.start[31:0];
        3'd1: return {24'd0, window.start[39:32]};
        3'd2: return {1'b0, window.length};
        3'd3: return window.index_base[31:0];
        3'd4: return {24'd0, window.index_base[39:32]};
        3'd5: return {base[31:2], 2'b00};
        3'd6: return {18'd0, base[45:32]};
        default: return {30'd0, window.elem8, window.enable};
      endcase
    endfunction

    // Expected read at the edge that took the address; dynamic registers are judged by the test
    function bit [31:0] read_expected_at(bit [11:0] addr, longint at, output bit [1:0] resp, output bit dynamic);
      bit [11:0] word;
      porrima_table_t state;
      state = history[0];
      foreach (history[i])
        if (visible[i] <= at)
          state = history[i];
      word = {addr[11:2], 2'b00};
      resp = RESP_OKAY;
      dynamic = 1'b0;
      if (word > REG_WALKS) begin
        resp = RESP_SLVERR;
        return 32'd0;
      end
      if (word == REG_STATUS || word == REG_WALKS)
        dynamic = 1'b1;
      return register_value(state, word);
    endfunction

    // Apply an accepted write; returns 1 when it requests a flush
    function bit write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, longint at, output bit [1:0] resp);
      bit [11:0] word;
      bit [31:0] stored;
      bit [31:0] merged;
      bit [31:0] mask;
      int w;
      bit was_enabled;
      bit flush;
      word = {addr[11:2], 2'b00};
      resp = RESP_OKAY;
      flush = 1'b0;
      for (int b = 0; b < 4; b++)
        mask[8*b +: 8] = {8{strobe[b]}};

      if (word > REG_WALKS || word == REG_STATUS || word == REG_WALKS) begin
        resp = RESP_SLVERR;
        return 1'b0;
      end

      if (word == REG_COMMAND) begin
        if (strobe[0] && data[0])
          flush = 1'b1;
        if (flush)
          flush_requested(at);
        return flush;
      end

      // Merge enabled bytes into the stored value
      w = word[7:5];
      stored = register_value(descriptors, word);
      if (word[4:2] == 3'd5)
        stored[2] = descriptors[w].data_base[2];
      merged = (stored & ~mask) | (data & mask);
      was_enabled = descriptors[w].enable;
      case (word[4:2])
        3'd0: descriptors[w].start[31:0] = merged;
        3'd1: descriptors[w].start[39:32] = merged[7:0];
        3'd2: descriptors[w].length = (merged > LENGTH_LIMIT) ? LENGTH_LIMIT[30:0] : merged[30:0];
        3'd3: descriptors[w].index_base[31:0] = merged;
        3'd4: descriptors[w].index_base[39:32] = merged[7:0];
        3'd5: descriptors[w].data_base[31:0] = {merged[31:2], 2'b00};
        3'd6: descriptors[w].data_base[45:32] = merged[13:0];
        default: begin
          descriptors[w].enable = merged[0];
          descriptors[w].elem8 = merged[1];
        end
      endcase
      commit_table(at);
      if (word[4:2] == 3'd7 && !was_enabled && descriptors[w].enable) begin
        flush = 1'b1;
        flush_requested(at);
      end
      return flush;
    endfunction

    function void flush_requested(longint at);
      flush_written.push_back(at);
      flush_answered.push_back(FOREVER);
    endfunction

    // The write response of the latest flush write rose before this edge
    function void flush_answer(longint at);
      for (int i = flush_answered.size() - 1; i >= 0; i--)
        if (flush_answered[i] == FOREVER) begin
          flush_answered[i] = at;
          break;
        end
    endfunction

    // Control reset: the descriptors clears at the latest edge the reset rules allow
    function void cfg_reset(longint clear_edge);
      descriptors = '0;
      commit_table(clear_edge);
    endfunction

    // Core reset: requests in flight are aborted and both buffers walked
    function void core_reset(longint at);
      pending.delete();
      reset_floor = at;
    endfunction

    // Flushes whose write response rose before the request, and the latest core reset
    function longint floor_for(longint accepted);
      longint floor;
      floor = (reset_floor <= accepted) ? reset_floor : 0;
      for (int i = 0; i < flush_written.size(); i++)
        if (flush_answered[i] <= accepted && flush_written[i] > floor)
          floor = flush_written[i];
      return floor;
    endfunction

    function void accept(bit [45:0] addr, bit [9:0] tag, bit write, longint at);
      porrima_request_t request;
      request.addr = addr;
      request.tag = tag;
      request.write = write;
      request.accepted = at;
      request.floor = 0;
      pending.push_back(request);
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    function longint oldest_accepted();
      if (pending.size() == 0)
        return -1;
      return pending[0].accepted;
    endfunction

    // Lowest enabled window that holds the line, or -1
    static function int match(porrima_table_t state, bit [39:0] line);
      bit [39:0] offset;
      for (int w = 0; w < WINDOWS; w++) begin
        offset = line - state[w].start;
        if (state[w].enable && offset < {9'd0, state[w].length})
          return w;
      end
      return -1;
    endfunction

    // Address of element k of dense line L
    static function bit [45:0] element_addr(porrima_window_t window, bit [511:0] index_data, bit [39:0] dense, int k);
      bit [31:0] index;
      bit [45:0] offset;
      if (window.elem8) begin
        index = index_data[32*(8*dense[0] + k) +: 32];
        offset = {11'd0, index, 3'b000};
      end else begin
        index = index_data[32*k +: 32];
        offset = {12'd0, index, 2'b00};
      end
      return effective_base(window) + offset;
    endfunction

    static function bit [39:0] index_line_of(porrima_window_t window, bit [39:0] dense);
      bit [39:0] relative;
      relative = window.elem8 ? (dense >> 1) : dense;
      return window.index_base + relative;
    endfunction

    // Lines a request would touch under the present descriptors and memory
    function void touches(bit [45:0] addr, bit write, output porrima_touch_t touch);
      int w;
      bit [39:0] dense;
      bit [39:0] relative;
      bit [511:0] index_data;
      bit [45:0] element;
      bit known;
      int count;
      touch.data_lines.delete();
      w = match(descriptors, addr[45:6]);
      touch.window = w;
      touch.error = write || w < 0;
      if (touch.error)
        return;
      dense = addr[45:6] - descriptors[w].start;
      relative = descriptors[w].elem8 ? (dense >> 1) : dense;
      touch.index_line = index_line_of(descriptors[w], dense);
      touch.index_key = {w[2:0], relative[29:0]};
      index_data = memory.line_data(touch.index_line);
      count = descriptors[w].elem8 ? 8 : 16;
      for (int k = 0; k < count; k++) begin
        element = element_addr(descriptors[w], index_data, dense, k);
        known = 1'b0;
        foreach (touch.data_lines[i])
          if (touch.data_lines[i] == element[45:6])
            known = 1'b1;
        if (!known)
          touch.data_lines.push_back(element[45:6]);
      end
    endfunction

    // Check the gathered data against every index and data version allowed
    function bit gather_ok(porrima_window_t window, bit [39:0] dense, longint floor, longint answered,
                           bit [511:0] data, output string detail);
      int index_versions[$];
      int data_versions[$];
      bit [39:0] index_line;
      bit [511:0] index_data;
      bit [511:0] source;
      bit [45:0] element;
      bit [63:0] got;
      bit [63:0] want;
      bit found;
      bit all_found;
      int count;
      string first_detail;

      index_line = index_line_of(window, dense);
      memory.usable_versions(index_line, floor, answered, index_versions);
      if (index_versions.size() == 0) begin
        detail = $sformatf("index line %h was never delivered in a usable version", index_line);
        return 1'b0;
      end
      count = window.elem8 ? 8 : 16;
      first_detail = "";
      foreach (index_versions[i]) begin
        index_data = memory.data_of(index_line, index_versions[i]);
        all_found = 1'b1;
        for (int k = 0; k < count && all_found; k++) begin
          element = element_addr(window, index_data, dense, k);
          got = window.elem8 ? data[64*k +: 64] : {32'd0, data[32*k +: 32]};
          memory.usable_versions(element[45:6], floor, answered, data_versions);
          found = 1'b0;
          foreach (data_versions[j]) begin
            source = memory.data_of(element[45:6], data_versions[j]);
            want = window.elem8 ? source[64*element[5:3] +: 64] : {32'd0, source[32*element[5:2] +: 32]};
            if (want == got)
              found = 1'b1;
          end
          if (!found) begin
            all_found = 1'b0;
            if (first_detail == "") begin
              source = memory.line_data(element[45:6]);
              want = window.elem8 ? source[64*element[5:3] +: 64] : {32'd0, source[32*element[5:2] +: 32]};
              first_detail = $sformatf("element %0d: got %h, expected %h from line %h byte %0d (index line %h version %0d, %0d usable data versions)",
                                       k, got, want, element[45:6], element[5:0], index_line, index_versions[i],
                                       data_versions.size());
            end
          end
        end
        if (all_found) begin
          detail = "";
          return 1'b1;
        end
      end
      detail = first_detail;
      return 1'b0;
    endfunction

    // Check the response at the head of the order; returns 1 when it matches
    function bit check(bit [9:0] tag, bit error, bit [511:0] data, longint at, output string detail);
      porrima_request_t request;
      int w;
      bit [39:0] line;
      bit [39:0] dense;
      string reason;

      if (pending.size() == 0) begin
        detail = $sformatf("response with tag %h but no request outstanding", tag);
        return 1'b0;
      end
      request = pending.pop_front();
      request.floor = floor_for(request.accepted);
      checked++;
      if (tag != request.tag) begin
        detail = $sformatf("tag %h, expected %h (request address %h accepted at cycle %0d)",
                           tag, request.tag, request.addr, request.accepted);
        return 1'b0;
      end

      // Try each descriptors state that the compare could have seen, in order
      line = request.addr[45:6];
      reason = "no descriptors state lies between request and response";
      for (int i = table_used; i < history.size(); i++) begin
        if (visible[i] > at)
          break;
        if (i + 1 < history.size() && visible[i + 1] <= request.accepted)
          continue;
        w = match(history[i], line);
        if (request.write || w < 0) begin
          if (error && data == '0) begin
            table_used = i;
            checked_errors++;
            detail = "";
            return 1'b1;
          end
          reason = $sformatf("expected an error response (%s), got error %0d", request.write ? "write" : "no window", error);
        end else if (error) begin
          reason = $sformatf("unexpected error response, window %0d serves line %h", w, line);
        end else begin
          dense = line - history[i][w].start;
          if (gather_ok(history[i][w], dense, request.floor, at, data, reason)) begin
            table_used = i;
            checked_data++;
            detail = "";
            return 1'b1;
          end
          reason = $sformatf("window %0d dense line %0d: %s", w, dense, reason);
        end
      end
      detail = $sformatf("tag %h address %h accepted at cycle %0d: %s", tag, request.addr, request.accepted, reason);
      return 1'b0;
    endfunction

  endclass

endpackage
