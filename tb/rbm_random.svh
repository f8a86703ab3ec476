// Stimulus draws come from this generator and not from $urandom, whose algorithm and seeding differ
// between simulators. Each process that draws owns one, so the values do not depend on process order.
class rbm_random;
  bit [63:0] state;

  // The seed is read here and not passed in, because Verilator drops a function call's value when it
  // is an argument of new.
  function new(int unsigned stream);
    state = {32'(stream), 32'(bench_seed())};
  endfunction

  // SplitMix64
  function bit [63:0] next64();
    bit [63:0] mixed;
    state += 64'h9E37_79B9_7F4A_7C15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function int unsigned next();
    return 32'(next64() >> 32);
  endfunction

  // From low to high, both included; the bounds may come in either order, as with $urandom_range.
  function int unsigned range(int unsigned high, int unsigned low = 0);
    int unsigned bottom = (low < high) ? low : high;
    int unsigned top = (low < high) ? high : low;
    int unsigned span = top - bottom + 1;
    return (span == 0) ? next() : bottom + 32'(next64() % 64'(span));
  endfunction
endclass
