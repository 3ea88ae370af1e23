// Repeatable random numbers

class aq_random;
  bit [31:0] state;

  function new(int unsigned seed);
    state = seed ^ 32'h9E37_79B9;
    if (state == 0)
      state = 32'd1;
  endfunction

  function int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int range(int low, int high);
    return low + int'(next() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return (next() % 100) < percent;
  endfunction

  function bit [31:0] word();
    return next();
  endfunction
endclass
