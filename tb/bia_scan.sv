class bia_scan;
  int id;
  bia_beat_t beats[$];
  bia_frame running;
  bia_frame candidates[$];
  bit closed;
  bit by_reset;
  int b0;
  int next_pair;

  function new(int number, int first_pair);
    id = number;
    running = new();
    closed = 0;
    by_reset = 0;
    b0 = first_pair;
    next_pair = first_pair;
    candidates.push_back(running);
  endfunction

  // a candidate is complete once every pair that it expects has been seen
  function bit complete(bia_frame f);
    return closed && f.last_pair < next_pair;
  endfunction

  function int count_complete();
    int n = 0;
    foreach (candidates[i]) if (complete(candidates[i])) n++;
    return n;
  endfunction
endclass
