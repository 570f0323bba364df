package sbu_tb_random_pkg;

  // A small xorshift generator, so that every simulator draws the same
  // sequence from the same seed.
  class sbu_tb_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 32'd0) begin
        state = 32'd1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction

    function logic [511:0] line_data();
      logic [511:0] value;
      for (int word = 0; word < 16; word++) begin
        value[32*word +: 32] = next();
      end
      return value;
    endfunction
  endclass

endpackage
