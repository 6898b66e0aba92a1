// Noiseless sample values of both readers for the eight patterns that start with bit 0.
module expected_values (
  input  logic         clk,
  input  logic [47:0]  taps,
  output logic [127:0] expected
);

  // The taps are registered first, because they come from the far side of
  // the block and the sum of four taps fills a cycle on its own.
  logic [47:0] held;

  always_ff @(posedge clk) begin
    held <= taps;
  end

  function automatic logic signed [7:0] tap(input logic [47:0] set, input int reader, input int index);
    return 8'(signed'(set[24*reader + 6*index +: 6]));
  endfunction

  // Pattern p holds bits (0, p[2], p[1], p[0]) of x[n] .. x[n-3]. The other
  // eight patterns are the negated values of their complements.
  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 2; reader++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        expected[8*(8*reader + pattern) +: 8] <= tap(held, reader, 0)
                                                 + (pattern[2] ? -tap(held, reader, 1) : tap(held, reader, 1))
                                                 + (pattern[1] ? -tap(held, reader, 2) : tap(held, reader, 2))
                                                 + (pattern[0] ? -tap(held, reader, 3) : tap(held, reader, 3));
      end
    end
  end

endmodule
