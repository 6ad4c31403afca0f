class bia_random;
  bit [31:0] state;

  function new(int seed);
    state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (state == 0) state = 32'h1;
    for (int i = 0; i < 8; i++) void'(word());
  endfunction

  function bit [31:0] word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int range(int low, int high);
    return low + int'(word() % (high - low + 1));
  endfunction

  function bit [127:0] pixels();
    return {word(), word(), word(), word()};
  endfunction

  function bia_beat_t beat(int b, int u0, int v, bit last);
    bia_beat_t result;
    result.data = pixels();
    result.beamlet = b[4:0];
    result.start_x = u0[7:0];
    result.start_y = v[11:0];
    result.last = last;
    return result;
  endfunction
endclass
