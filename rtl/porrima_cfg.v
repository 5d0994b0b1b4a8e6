// Control registers and window table

module porrima_cfg (
  input clk,
  input reset,
  input scan_en,

  // AXI4-Lite slave
  input cfg_awvalid,
  output cfg_awready,
  input [11:2] cfg_awaddr,
  input cfg_wvalid,
  output cfg_wready,
  input [31:0] cfg_wdata,
  input [3:0] cfg_wstrb,
  output cfg_bvalid,
  input cfg_bready,
  output [1:0] cfg_bresp,
  input cfg_arvalid,
  output cfg_arready,
  input [11:2] cfg_araddr,
  output cfg_rvalid,
  input cfg_rready,
  output [31:0] cfg_rdata,
  output [1:0] cfg_rresp,

  // status from the core domain
  input core_flush_busy,
  input core_walk,
  input [15:0] core_walks,

  // flush request and window table
  output flush_pulse,
  output table_settling,
  output [7:0] window_enable,
  output [7:0] window_elem8,
  output [7:0] window_wrap,
  output [319:0] window_start,
  output [319:0] window_end,
  output [319:0] window_index_base,
  output [351:0] window_data_base
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [2:0] WORD_START_LO = 3'd0;
  localparam [2:0] WORD_START_HI = 3'd1;
  localparam [2:0] WORD_LENGTH = 3'd2;
  localparam [2:0] WORD_INDEX_LO = 3'd3;
  localparam [2:0] WORD_INDEX_HI = 3'd4;
  localparam [2:0] WORD_DATA_LO = 3'd5;
  localparam [2:0] WORD_DATA_HI = 3'd6;
  localparam [2:0] WORD_CONTROL = 3'd7;

  localparam [9:0] ADDRESS_COMMAND = 10'h040;
  localparam [9:0] ADDRESS_STATUS = 10'h041;
  localparam [9:0] ADDRESS_WALKS = 10'h042;

  // Merge write data into a word under byte strobes
  function [31:0] merge;
    input [31:0] old_word;
    input [31:0] data;
    input [3:0] strobe;
    integer b;
    begin
      for (b = 0; b < 4; b = b + 1) begin
        merge[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_word[8*b +: 8];
      end
    end
  endfunction

  function [7:0] merge_byte;
    input [7:0] old_byte;
    input [7:0] data;
    input strobe;
    begin
      merge_byte = strobe ? data : old_byte;
    end
  endfunction

  // Write handshake
  // AW and W are taken together, and only with no write response pending.
  reg bvalid_q;
  reg [1:0] bresp_q;

  wire write_do = cfg_awvalid & cfg_wvalid & ~bvalid_q & ~reset;
  wire [9:0] write_address = cfg_awaddr[11:2];
  wire [31:0] write_data = cfg_wdata;
  wire [3:0] write_strobe = cfg_wstrb;

  // Decode the write
  wire [2:0] write_window = write_address[5:3];
  wire [2:0] write_word = write_address[2:0];
  wire write_to_window = write_address[9:6] == 4'd0;
  wire write_to_command = write_address == ADDRESS_COMMAND;
  wire write_legal = write_to_window | write_to_command;

  // Select the addressed window's current fields
  wire [247:0] window_length;
  wire [7:0] window_data_bit2;
  reg [7:0] enable_q;
  reg [7:0] elem8_q;
  wire [39:0] old_start = window_start[40*write_window +: 40];
  wire [39:0] old_index = window_index_base[40*write_window +: 40];
  wire [45:3] old_data;
  wire [30:0] old_length;
  wire old_enable = window_enable[write_window];
  wire old_elem8 = window_elem8[write_window];

  // Merge the write into the addressed fields
  wire [31:0] merged_start_lo = merge(old_start[31:0], write_data, write_strobe);
  wire [7:0] merged_start_hi = merge_byte(old_start[39:32], write_data[7:0], write_strobe[0]);
  wire [31:0] merged_length = merge({1'b0, old_length}, write_data, write_strobe);
  wire [31:0] merged_index_lo = merge(old_index[31:0], write_data, write_strobe);
  wire [7:0] merged_index_hi = merge_byte(old_index[39:32], write_data[7:0], write_strobe[0]);
  wire [5:0] merged_data_lo_low = write_strobe[0] ? write_data[7:2] : {old_data[7:3], window_data_bit2[write_window]};
  wire [31:2] merged_data_lo = {merge_byte(old_data[31:24], write_data[31:24], write_strobe[3]), merge_byte(old_data[23:16], write_data[23:16], write_strobe[2]), merge_byte(old_data[15:8], write_data[15:8], write_strobe[1]), merged_data_lo_low};
  wire [5:0] merged_data_hi_top = write_strobe[1] ? write_data[13:8] : old_data[45:40];
  wire [45:32] merged_data_hi = {merged_data_hi_top, merge_byte(old_data[39:32], write_data[7:0], write_strobe[0])};

  // Clamp the length to 2^30 dense lines
  wire length_above_limit = merged_length[31] | (merged_length[30] & (|merged_length[29:0]));
  wire [30:0] clamped_length = length_above_limit ? 31'h4000_0000 : merged_length[30:0];

  // Recompute the window end one cycle after a start or length write
  // The add is taken off the AXI input path. While it is pending the core
  // holds its window compare, so no request sees a stale end.
  reg end_pending;
  reg [2:0] end_window;

  wire end_source_write = write_do & write_to_window & (|write_strobe) & ((write_word == WORD_START_LO) | (write_word == WORD_START_HI) | (write_word == WORD_LENGTH));
  wire [39:0] end_start = window_start[40*end_window +: 40];
  wire [30:0] end_length = window_length[31*end_window +: 31];
  wire [40:0] new_end = {1'b0, end_start} + {10'd0, end_length};

  always @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
      end_window <= 3'd0;
    end else begin
      end_pending <= end_source_write;
      end_window <= write_window;
    end
  end

  wire [1:0] new_control = write_strobe[0] ? write_data[1:0] : {old_elem8, old_enable};
  wire enable_rise = write_to_window & (write_word == WORD_CONTROL) & write_strobe[0] & write_data[0] & ~old_enable;
  wire command_flush = write_to_command & write_strobe[0] & write_data[0];

  // Window registers

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : window
      wire selected = write_do & write_to_window & (write_window == w) & (|write_strobe);
      wire start_lo_load = reset | (selected & (write_word == WORD_START_LO));
      wire start_hi_load = reset | (selected & (write_word == WORD_START_HI));
      wire length_load = reset | (selected & (write_word == WORD_LENGTH));
      wire index_lo_load = reset | (selected & (write_word == WORD_INDEX_LO));
      wire index_hi_load = reset | (selected & (write_word == WORD_INDEX_HI));
      wire data_lo_load = reset | (selected & (write_word == WORD_DATA_LO));
      wire data_hi_load = reset | (selected & (write_word == WORD_DATA_HI));
      wire end_load = reset | (end_pending & (end_window == w));
      wire start_lo_clk;
      wire start_hi_clk;
      wire length_clk;
      wire index_lo_clk;
      wire index_hi_clk;
      wire data_lo_clk;
      wire data_hi_clk;
      wire end_clk;
      reg [30:0] length;
      reg [31:0] start_lo;
      reg [7:0] start_hi;
      reg [31:0] index_lo;
      reg [7:0] index_hi;
      reg [31:2] data_lo;
      reg [13:0] data_hi;
      reg [39:0] end_line;
      reg wrap;

      porrima_clock_gate u_start_lo_gate (.clk(clk), .enable(start_lo_load), .scan_en(scan_en), .gated_clk(start_lo_clk));
      porrima_clock_gate u_start_hi_gate (.clk(clk), .enable(start_hi_load), .scan_en(scan_en), .gated_clk(start_hi_clk));
      porrima_clock_gate u_length_gate (.clk(clk), .enable(length_load), .scan_en(scan_en), .gated_clk(length_clk));
      porrima_clock_gate u_index_lo_gate (.clk(clk), .enable(index_lo_load), .scan_en(scan_en), .gated_clk(index_lo_clk));
      porrima_clock_gate u_index_hi_gate (.clk(clk), .enable(index_hi_load), .scan_en(scan_en), .gated_clk(index_hi_clk));
      porrima_clock_gate u_data_lo_gate (.clk(clk), .enable(data_lo_load), .scan_en(scan_en), .gated_clk(data_lo_clk));
      porrima_clock_gate u_data_hi_gate (.clk(clk), .enable(data_hi_load), .scan_en(scan_en), .gated_clk(data_hi_clk));
      porrima_clock_gate u_end_gate (.clk(clk), .enable(end_load), .scan_en(scan_en), .gated_clk(end_clk));

      always @(posedge start_lo_clk) begin
        start_lo <= reset ? 32'd0 : merged_start_lo;
      end

      always @(posedge start_hi_clk) begin
        start_hi <= reset ? 8'd0 : merged_start_hi;
      end

      always @(posedge length_clk) begin
        length <= reset ? 31'd0 : clamped_length;
      end

      always @(posedge index_lo_clk) begin
        index_lo <= reset ? 32'd0 : merged_index_lo;
      end

      always @(posedge index_hi_clk) begin
        index_hi <= reset ? 8'd0 : merged_index_hi;
      end

      always @(posedge data_lo_clk) begin
        data_lo <= reset ? 30'd0 : merged_data_lo;
      end

      always @(posedge data_hi_clk) begin
        data_hi <= reset ? 14'd0 : merged_data_hi;
      end

      always @(posedge end_clk) begin
        end_line <= reset ? 40'd0 : new_end[39:0];
        wrap <= reset ? 1'b0 : new_end[40];
      end

      always @(posedge clk) begin
        if (reset) begin
          enable_q[w] <= 1'b0;
          elem8_q[w] <= 1'b0;
        end else if (selected & (write_word == WORD_CONTROL)) begin
          enable_q[w] <= new_control[0];
          elem8_q[w] <= new_control[1];
        end
      end

      // Bit 2 of the data base is used as 0 with 8-byte elements
      assign window_length[31*w +: 31] = length;
      assign window_data_bit2[w] = data_lo[2];
      assign window_start[40*w +: 40] = {start_hi, start_lo};
      assign window_end[40*w +: 40] = end_line;
      assign window_wrap[w] = wrap;
      assign window_index_base[40*w +: 40] = {index_hi, index_lo};
      assign window_data_base[44*w +: 44] = {data_hi, data_lo[31:3], data_lo[2] & ~elem8_q[w]};
    end
  endgenerate

  assign window_enable = enable_q;
  assign window_elem8 = elem8_q;
  assign old_length = window_length[31*write_window +: 31];
  assign old_data = window_data_base[44*write_window+1 +: 43];

  // Write response
  always @(posedge clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (write_do) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_legal ? RESP_OKAY : RESP_SLVERR;
    end else if (cfg_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // Flush request pulse
  // The pulse is not masked by reset, so a flush written just before a cfg
  // reset still reaches the core domain.
  reg flush_pulse_q;

  always @(posedge clk) begin
    if (reset) begin
      flush_pulse_q <= 1'b0;
    end else begin
      flush_pulse_q <= write_do & (command_flush | enable_rise);
    end
  end

  // Read handshake
  reg rvalid_q;
  reg [1:0] rresp_q;
  reg [31:0] rdata_q;

  wire read_do = cfg_arvalid & ~rvalid_q & ~reset;
  wire [9:0] read_address = cfg_araddr[11:2];

  // Decode the read
  wire [2:0] read_window = read_address[5:3];
  wire [2:0] read_word = read_address[2:0];
  wire read_from_window = read_address[9:6] == 4'd0;
  wire [39:0] read_start = window_start[40*read_window +: 40];
  wire [39:0] read_index = window_index_base[40*read_window +: 40];
  wire [45:2] read_data_base = window_data_base[44*read_window +: 44];
  wire [30:0] read_length = window_length[31*read_window +: 31];
  reg [31:0] window_word;
  reg [31:0] read_value;
  reg read_legal;

  always @(*) begin
    case (read_word)
      WORD_START_LO: window_word = read_start[31:0];
      WORD_START_HI: window_word = {24'd0, read_start[39:32]};
      WORD_LENGTH: window_word = {1'b0, read_length};
      WORD_INDEX_LO: window_word = read_index[31:0];
      WORD_INDEX_HI: window_word = {24'd0, read_index[39:32]};
      WORD_DATA_LO: window_word = {read_data_base[31:2], 2'b00};
      WORD_DATA_HI: window_word = {18'd0, read_data_base[45:32]};
      default: window_word = {30'd0, window_elem8[read_window], window_enable[read_window]};
    endcase
  end

  always @(*) begin
    read_legal = 1'b1;
    if (read_from_window) begin
      read_value = window_word;
    end else if (read_address == ADDRESS_COMMAND) begin
      read_value = 32'd0;
    end else if (read_address == ADDRESS_STATUS) begin
      read_value = {30'd0, core_walk, flush_pulse_q | core_flush_busy};
    end else if (read_address == ADDRESS_WALKS) begin
      read_value = {16'd0, core_walks};
    end else begin
      read_value = 32'd0;
      read_legal = 1'b0;
    end
  end

  // Read response
  wire read_data_clk;

  porrima_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_do | reset),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always @(posedge read_data_clk) begin
    rdata_q <= reset ? 32'd0 : read_value;
  end

  always @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else if (read_do) begin
      rvalid_q <= 1'b1;
      rresp_q <= read_legal ? RESP_OKAY : RESP_SLVERR;
    end else if (cfg_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // Outputs, held low in reset
  assign cfg_awready = write_do;
  assign cfg_wready = write_do;
  assign cfg_bvalid = bvalid_q & ~reset;
  assign cfg_bresp = bresp_q;
  assign cfg_arready = ~rvalid_q & ~reset;
  assign cfg_rvalid = rvalid_q & ~reset;
  assign cfg_rdata = rdata_q;
  assign cfg_rresp = rresp_q;
  assign flush_pulse = flush_pulse_q;
  assign table_settling = end_pending;

endmodule
