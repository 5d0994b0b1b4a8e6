// Gather crossbar

module porrima_xbar (
  input [511:0] line,
  input [63:0] select,
  output [511:0] words
);

  // Select one 32-bit word of the line for each response position
  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : position
      assign words[32*p +: 32] = line[32*select[4*p +: 4] +: 32];
    end
  endgenerate

endmodule
