// Porrima-SGE testbench shared state

package porrima_tb_pkg;

  import porrima_model_pkg::*;

  longint cycle = 0;
  int errors = 0;
  bit [31:0] random_state = 32'h1234_5678;

  porrima_memory memory;
  porrima_model model;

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

  function automatic int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

endpackage
