// Flush and tag walk control

module porrima_flush (
  input clk,
  input reset,

  // flush request from the cfg domain
  input flush_pulse,

  // drain state
  input front_idle,
  input back_idle,

  // pipeline control
  output hold,
  output block,
  output walk_active,
  output [7:0] walk_set,

  // status, to the cfg domain
  output status_flush_busy,
  output status_walk,
  output [15:0] walks
);

  reg flush_seen;
  reg flush_pending;
  reg walking;
  reg walk_after_reset;
  reg walk_serves_flush;
  reg [7:0] walk_count;
  reg [15:0] walk_total;

  // Detect the cfg pulse once
  // The pulse lasts two core cycles. flush_seen samples it in reset too, so
  // a pulse that straddles the end of a core reset is not taken twice.
  wire detect = flush_pulse & ~flush_seen;

  always @(posedge clk) begin
    flush_seen <= flush_pulse;
  end

  // Drain, then walk
  wire flush_busy = flush_pending | (walking & walk_serves_flush);
  wire walk_start = flush_pending & ~walking & front_idle & back_idle;
  wire walk_end = walking & (walk_count == 8'd255);

  // A core reset restarts the walk. Flush requests that were waiting or in
  // their walk, or that arrive during the reset, are served by the reset walk.
  always @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      walking <= 1'b1;
      walk_after_reset <= 1'b1;
      walk_serves_flush <= detect | flush_busy;
      walk_count <= 8'd0;
      walk_total <= 16'd0;
    end else begin
      flush_pending <= detect | (flush_pending & ~walk_start);
      if (walk_start) begin
        walking <= 1'b1;
        walk_after_reset <= 1'b0;
        walk_serves_flush <= 1'b1;
        walk_count <= 8'd0;
      end else if (walking) begin
        walk_count <= walk_count + 8'd1;
        if (walk_end) begin
          walking <= 1'b0;
          walk_after_reset <= 1'b0;
          walk_serves_flush <= 1'b0;
          walk_total <= walk_total + 16'd1;
        end
      end
    end
  end

  assign hold = detect | flush_pending | walking;
  assign block = reset | walk_after_reset;
  assign walk_active = walking & ~reset;
  assign walk_set = walk_count;
  assign status_flush_busy = flush_busy & ~reset;
  assign status_walk = walking & ~reset;
  assign walks = reset ? 16'd0 : walk_total;

endmodule
