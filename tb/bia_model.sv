class bia_model;
  int lanes;
  bit [31:0] origin[32];
  bit [31:0] grid[32];
  bit [31:0] ramp[32];
  bit [31:0] scan_reg;
  bit [31:0] origin_min;
  bit [63:0] table_word[2][256];
  bit table_known[2][256];
  bit [31:0] staging[2];

  bia_scan scans[$];
  bit scan_open;
  int scan_count;

  bit pair_active;
  int pair_row;
  bit [7:0] pair_seen;

  int unsigned cnt_pixels;
  int cnt_drop_beat;
  int cnt_drop_x;
  int cnt_drop_x_zero;
  int cnt_drop_y;
  int cnt_drop_y_negative;
  bit cnt_sat;
  bit cnt_sat_max;
  bit cnt_dropped;

  int errors;
  int beats_checked;
  int pairs_checked;
  int table_misses;
  int lost_window;
  int highest_row;

  function new(int count = 2);
    lanes = count;
    errors = 0;
    beats_checked = 0;
    pairs_checked = 0;
    table_misses = 0;
    lost_window = 8;
    highest_row = 0;
    scan_count = 0;
    for (int l = 0; l < 2; l++) begin
      for (int a = 0; a < 256; a++) begin
        table_word[l][a] = 64'h0;
        table_known[l][a] = 1'b0;
      end
    end
    core_reset();
  endfunction

  function void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // register shadow

  function void core_reset();
    for (int b = 0; b < 32; b++) begin
      origin[b] = 32'h0;
      grid[b] = 32'h0;
      ramp[b] = 32'h0;
    end
    scan_reg = 32'h0;
    origin_min = 32'h0;
    staging[0] = 32'h0;
    staging[1] = 32'h0;
    scans.delete();
    scan_open = 1'b0;
    pair_active = 1'b0;
    cnt_pixels = 0;
    cnt_drop_beat = 0;
    cnt_drop_x = 0;
    cnt_drop_x_zero = 0;
    cnt_drop_y = 0;
    cnt_drop_y_negative = 0;
    cnt_sat = 1'b0;
    cnt_sat_max = 1'b0;
    cnt_dropped = 1'b0;
    // tables are rewritten after a core reset, since no rule says what they keep
    for (int l = 0; l < 2; l++) begin
      for (int a = 0; a < 256; a++) table_known[l][a] = 1'b0;
    end
  endfunction

  function void write(bit [15:0] address, bit [31:0] data);
    int b;
    int lane;
    int word;
    if (address < 16'h0100) begin
      b = int'(address[7:3]);
      if (b >= 16 * lanes) return;
      case (address[2:0])
        3'd0: origin[b] = data & 32'hffff00ff;
        3'd1: grid[b] = data & 32'hffff0777;
        3'd2: ramp[b] = data & 32'h0000ffff;
        default: ;
      endcase
    end else if (address == 16'h0100) begin
      scan_reg = data & 32'h00030f3f;
    end else if (address == 16'h0101) begin
      origin_min = data & 32'h0000ffff;
    end else if (address == 16'h0102) begin
      if (data[0]) begin
        cnt_sat = 1'b0;
        cnt_sat_max = 1'b0;
      end
      if (data[3]) cnt_dropped = 1'b0;
    end else if (address == 16'h0103) begin
      cnt_drop_beat = 0;
    end else if (address == 16'h0104) begin
      cnt_drop_x = 0;
      cnt_drop_x_zero = 0;
    end else if (address == 16'h0105) begin
      cnt_drop_y = 0;
    end else if (address == 16'h0106) begin
      cnt_pixels = 0;
    end else if (address >= 16'h8000 && address < 16'h8000 + 16'(512 * lanes)) begin
      lane = int'(address[9]);
      word = int'(address[8:1]);
      if (!address[0]) begin
        staging[lane] = data;
      end else begin
        table_word[lane][word] = {data, staging[lane]};
        table_known[lane][word] = 1'b1;
      end
    end
  endfunction

  // expected read data; 0 where the value is not predictable here
  function bit expect_read(bit [15:0] address, output bit [31:0] value);
    int lane;
    int word;
    value = 32'h0;
    if (address < 16'h0100) begin
      if (int'(address[7:3]) >= 16 * lanes) return 1'b1;
      case (address[2:0])
        3'd0: value = origin[address[7:3]];
        3'd1: value = grid[address[7:3]];
        3'd2: value = ramp[address[7:3]];
        default: value = 32'h0;
      endcase
      return 1'b1;
    end
    if (address == 16'h0100) begin
      value = scan_reg;
      return 1'b1;
    end
    if (address == 16'h0101) begin
      value = origin_min;
      return 1'b1;
    end
    if (address >= 16'h0102 && address <= 16'h0106) return 1'b0;
    if (address >= 16'h8000 && address < 16'h8000 + 16'(512 * lanes)) begin
      lane = int'(address[9]);
      word = int'(address[8:1]);
      if (!table_known[lane][word]) return 1'b0;
      value = address[0] ? table_word[lane][word][63:32] : table_word[lane][word][31:0];
      return 1'b1;
    end
    return 1'b1;
  endfunction

  function int line_step();
    return int'(scan_reg[5:0]);
  endfunction

  function int bound();
    return int'(scan_reg[11:8]);
  endfunction

  function int first_pair(int v);
    int row;
    row = int'(origin_min[15:0]) + v * line_step() - bound();
    if (row < 0) row = 0;
    return row & ~1;
  endfunction

  function int last_pair(bia_frame f, int b0);
    int row;
    if (f.beats == 0) return b0 - 2;
    row = int'(origin_min[15:0]) + f.v_last * line_step() - bound() - 1;
    if (f.top > row) row = f.top;
    return row & ~1;
  endfunction

  // warp arithmetic

  function int lane_of(int b);
    return lanes == 2 ? b & 1 : 0;
  endfunction

  function bit [7:0] point_address(int b, int r, int k, output bit half);
    int n;
    bit [7:0] mask;
    bit [7:0] value;
    bit [7:0] a;
    n = r * (1 << int'(grid[b][10:8])) + k;
    mask = grid[b][23:16];
    value = grid[b][31:24];
    a = 8'((n >> 1) % 256);
    half = n[0];
    return (a & ~mask) | (value & mask);
  endfunction

  function bit [31:0] point(int b, int r, int k);
    bit half;
    bit [7:0] a;
    int lane;
    lane = lane_of(b);
    a = point_address(b, r, k, half);
    if (!table_known[lane][a]) table_misses++;
    return half ? table_word[lane][a][63:32] : table_word[lane][a][31:0];
  endfunction

  function int interpolate(bit [15:0] p00, bit [15:0] p01, bit [15:0] p10, bit [15:0] p11,
                           int s, int t, int fu, int fv, int shift);
    longint sum;
    sum = longint'($signed(p00)) * (s - fu) * (t - fv)
        + longint'($signed(p01)) * fu * (t - fv)
        + longint'($signed(p10)) * (s - fu) * fv
        + longint'($signed(p11)) * fu * fv;
    sum = (sum + (longint'(1) << (shift - 1))) >>> shift;
    return int'(sum);
  endfunction

  // the six grid words a run fetches
  function void needed_words(bia_beat_t beat, ref int list[$]);
    int b;
    int c0;
    int g;
    bit half;
    bit [7:0] a;
    b = int'(beat.beamlet);
    if (!scan_reg[16] || b >= 16 * lanes) return;
    c0 = int'(beat.start_x) >> int'(grid[b][2:0]);
    g = int'(beat.start_y) >> int'(grid[b][6:4]);
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 3; k++) begin
        a = point_address(b, g + r, c0 + k, half);
        list.push_back(lane_of(b) * 256 + int'(a));
      end
    end
  endfunction

  function void splat(bia_frame f, bia_beat_t beat);
    int b;
    int u0;
    int v;
    int ls;
    int bnd;
    int ox;
    int oy;
    int su;
    int sv;
    int slope;
    int field_last;
    int base;
    int ylo;
    int yhi;
    int u;
    int p;
    int dx;
    int dy;
    int s;
    int t;
    int c;
    int fu;
    int g;
    int fv;
    bit [31:0] p00;
    bit [31:0] p01;
    bit [31:0] p10;
    bit [31:0] p11;
    int px;
    int py;
    int x;
    int y;
    int fx;
    int fy;
    int r;
    int wx[2];
    int wy[2];
    int w;
    int xx;
    int yy;

    b = int'(beat.beamlet);
    u0 = int'(beat.start_x);
    v = int'(beat.start_y);

    // A beamlet without a lane is dropped at the pop. The drain never sees it, so its line moves neither
    // the scan's base nor its last reach, and a scan without a run sends no row.
    if (b >= 16 * lanes) begin
      f.drop_beat++;
      return;
    end

    ls = line_step();
    bnd = bound();
    ox = int'($signed(origin[b][7:0]));
    oy = int'(origin[b][31:16]);
    su = int'(grid[b][2:0]);
    sv = int'(grid[b][6:4]);
    slope = int'(ramp[b][7:0]);
    field_last = int'(ramp[b][15:8]);
    base = oy + v * ls;
    ylo = base - bnd;
    yhi = base + bnd + 1;
    f.beats++;
    f.pixels += 16;
    if (yhi > f.top) f.top = yhi;
    f.v_last = v;

    for (int i = 0; i < 16; i++) begin
      u = u0 + i;
      p = int'(beat.data[8*i +: 8]);
      dx = 0;
      dy = 0;

      // grid interpolation
      if (scan_reg[16]) begin
        s = 1 << su;
        t = 1 << sv;
        c = u >> su;
        fu = u - c * s;
        g = v >> sv;
        fv = v - g * t;
        p00 = point(b, g, c);
        p01 = point(b, g, c + 1);
        p10 = point(b, g + 1, c);
        p11 = point(b, g + 1, c + 1);
        dx = interpolate(p00[15:0], p01[15:0], p10[15:0], p11[15:0], s, t, fu, fv, su + sv);
        dy = interpolate(p00[31:16], p01[31:16], p10[31:16], p11[31:16], s, t, fu, fv, su + sv);
      end

      // position
      px = 256 * (ox + u) + dx;
      py = 256 * base + dy;
      x = px >>> 8;
      y = py >>> 8;
      fx = px & 255;
      fy = py & 255;

      // seam ramp
      if (!scan_reg[17]) r = 255;
      else if (u > field_last) r = 0;
      else begin
        r = slope * (1 + ((u < field_last - u) ? u : field_last - u));
        if (r > 255) r = 255;
      end

      // footprint
      wx[0] = 256 - fx;
      wx[1] = fx;
      wy[0] = 256 - fy;
      wy[1] = fy;
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 2; j++) begin
          w = (wx[j] * wy[k] * r) >> 16;
          xx = x + j;
          yy = y + k;
          if (w == 0) begin
            if (xx < 0 || xx > 63) f.drop_x_zero++;
          end else if (xx < 0 || xx > 63) begin
            f.drop_x++;
          end else if (yy < ylo || yy > yhi || yy < 0) begin
            f.drop_y++;
            if (yy < 0) f.drop_y_negative++;
          end else begin
            f.add(yy, xx, p, w);
          end
        end
      end
    end
  endfunction

  // detector side

  function void accept(bia_beat_t beat);
    bia_scan s;
    int limit;
    if (!scan_open) begin
      // no pair can match until a steered beat sets the base
      s = new(scan_count, -2);
      scan_count++;
      scans.push_back(s);
      scan_open = 1'b1;
    end
    s = scans[scans.size() - 1];
    if (s.running.beats == 0 && int'(beat.beamlet) < 16 * lanes) begin
      s.b0 = first_pair(int'(beat.start_y));
      s.next_pair = s.b0;
    end
    s.beats.push_back(beat);
    s.running.lowest_row = 32'h7fffffff;
    splat(s.running, beat);
    if (s.running.lowest_row < s.b0)
      fail($sformatf("bench: beamlet %0d line %0d reaches row %0d below the scan's first row %0d",
                     beat.beamlet, beat.start_y, s.running.lowest_row, s.b0));
    if (scans[0] == s) begin
      limit = pair_active ? pair_row + 2 : s.next_pair;
      if (s.running.lowest_row < limit)
        fail($sformatf("beamlet %0d line %0d reaches row %0d, but rows below %0d have already left",
                       beat.beamlet, beat.start_y, s.running.lowest_row, limit));
    end
    if (beat.last) begin
      s.closed = 1'b1;
      scan_open = 1'b0;
      s.running.last_pair = last_pair(s.running, s.b0);
    end
  endfunction

  // rst_det_n: the newest beats may have been lost with the FIFO
  function void det_reset();
    bia_scan s;
    bia_frame f;
    int n;
    int highest;
    if (!scan_open) return;
    s = scans[scans.size() - 1];
    n = s.beats.size();
    highest = s.b0 - 2;
    if (scans[0] == s) highest = pair_active ? pair_row : s.next_pair - 2;
    s.candidates.delete();
    for (int k = (n > lost_window ? n - lost_window : 0); k <= n; k++) begin
      if (k == n) begin
        f = s.running;
      end else begin
        f = new();
        for (int i = 0; i < k; i++) splat(f, s.beats[i]);
      end
      f.last_pair = last_pair(f, s.b0);
      if (f.last_pair >= highest) s.candidates.push_back(f);
    end
    if (s.candidates.size() == 0) fail("rows of the interrupted scan have already passed every possible end");
    s.closed = 1'b1;
    s.by_reset = 1'b1;
    scan_open = 1'b0;
  endfunction

  // frame-store side

  function void finish(bia_scan s);
    bia_frame f;
    f = null;
    foreach (s.candidates[i]) if (f == null && s.complete(s.candidates[i])) f = s.candidates[i];
    if (f == null) f = s.candidates[0];
    if (s.by_reset)
      $display("scan %0d ended by rst_det_n: %0d of %0d beats were popped (%0d candidates left)", s.id, f.beats,
               s.beats.size(), s.candidates.size());
    cnt_pixels += f.pixels;
    cnt_drop_beat += f.drop_beat;
    cnt_drop_x += f.drop_x;
    cnt_drop_x_zero += f.drop_x_zero;
    cnt_drop_y += f.drop_y;
    cnt_drop_y_negative += f.drop_y_negative;
    if (f.saturated) cnt_sat = 1'b1;
    if (f.touched_max) cnt_sat_max = 1'b1;
    if (f.drop_beat > 0 || f.drop_x > 0 || f.drop_y > 0) cnt_dropped = 1'b1;
  endfunction

  function bit start_pair(int pair);
    bia_scan s;
    bia_frame keep[$];
    forever begin
      if (scans.size() == 0) begin
        fail($sformatf("fs beat of row %0d while no scan is expected", pair));
        return 1'b0;
      end
      s = scans[0];
      keep.delete();
      foreach (s.candidates[i]) if (!s.complete(s.candidates[i])) keep.push_back(s.candidates[i]);
      if (pair == s.next_pair && keep.size() > 0) begin
        s.candidates = keep;
        pair_active = 1'b1;
        pair_row = pair;
        pair_seen = 8'h00;
        return 1'b1;
      end
      if (s.count_complete() > 0) begin
        finish(s);
        void'(scans.pop_front());
        continue;
      end
      fail($sformatf("fs row pair %0d out of order: scan %0d expects pair %0d next", pair, s.id, s.next_pair));
      s.next_pair = pair;
      pair_active = 1'b1;
      pair_row = pair;
      pair_seen = 8'h00;
      return 1'b1;
    end
  endfunction

  function void observe(int row, int column, bit [127:0] data);
    int pair;
    int index;
    bia_scan s;
    bia_frame keep[$];
    bit [127:0] expected;
    pair = row & ~1;
    index = (row & 1) * 4 + column;
    if (!pair_active) begin
      if (!start_pair(pair)) return;
    end else if (pair != pair_row) begin
      fail($sformatf("fs beat of row %0d column %0d arrived while pair %0d was incomplete (seen %b)",
                     row, column, pair_row, pair_seen));
      return;
    end
    if (pair_seen[index]) begin
      fail($sformatf("fs beat of row %0d column %0d sent twice", row, column));
      return;
    end
    s = scans[0];
    foreach (s.candidates[i]) if (s.candidates[i].beat(row, column) == data) keep.push_back(s.candidates[i]);
    if (keep.size() == 0) begin
      expected = s.candidates[0].beat(row, column);
      fail($sformatf("fs mismatch at row %0d column %0d (scan %0d): got %h expected %h",
                     row, column, s.id, data, expected));
      for (int i = 0; i < 16; i++) begin
        if (data[8*i +: 8] != expected[8*i +: 8]) begin
          $display("  x %0d: got %0d expected %0d (sum/weight %h)", 16 * column + i, data[8*i +: 8],
                   expected[8*i +: 8], s.candidates[0].acc.exists(row * 64 + 16 * column + i) ?
                   s.candidates[0].acc[row * 64 + 16 * column + i] : 32'h0);
        end
      end
    end else begin
      s.candidates = keep;
    end
    beats_checked++;
    if (row > highest_row) highest_row = row;
    pair_seen[index] = 1'b1;
    if (pair_seen == 8'hff) begin
      pair_active = 1'b0;
      s.next_pair += 2;
      pairs_checked++;
    end
  endfunction

  // finish scans whose rows have all left; with quiet set, also an interrupted scan whose
  // shortest possible end has been reached
  function bit settled(bit quiet);
    while (scans.size() > 0 && !pair_active) begin
      if (scans[0].count_complete() == scans[0].candidates.size() ||
          (quiet && scans[0].count_complete() > 0)) begin
        finish(scans[0]);
        void'(scans.pop_front());
      end else begin
        break;
      end
    end
    return scans.size() == 0 && !pair_active;
  endfunction

  function string pending_text();
    if (scans.size() == 0) return pair_active ? $sformatf("pair %0d incomplete (seen %b)", pair_row, pair_seen) : "none";
    return $sformatf("%0d scans still expected; scan %0d expects pair %0d next (%0d beats, closed %0d, last pair %0d)",
                     scans.size(), scans[0].id, scans[0].next_pair, scans[0].beats.size(), scans[0].closed,
                     scans[0].candidates[0].last_pair);
  endfunction

  function void abandon();
    scans.delete();
    scan_open = 1'b0;
    pair_active = 1'b0;
  endfunction

  // counters and status, with the output settled
  function void check_counters(bit [31:0] status, bit [31:0] drop_beat, bit [31:0] drop_x,
                               bit [31:0] drop_y, bit [31:0] pixels);
    int expected_x;
    if (status[31:4] != 0 || status[1] || status[2])
      fail($sformatf("STATUS %h with the slice idle", status));
    if (status[0] != cnt_sat && !(status[0] && cnt_sat_max))
      fail($sformatf("STATUS.saturated %0d, expected %0d", status[0], cnt_sat));
    if (status[3] != cnt_dropped) fail($sformatf("STATUS.dropped %0d, expected %0d", status[3], cnt_dropped));
    if (int'(drop_beat) != (cnt_drop_beat > 65535 ? 65535 : cnt_drop_beat))
      fail($sformatf("DROP_BEAT %0d, expected %0d", drop_beat, cnt_drop_beat));
    // a footprint pixel of weight 0 is not sent, so it is not counted either
    expected_x = cnt_drop_x > 65535 ? 65535 : cnt_drop_x;
    if (int'(drop_x) != expected_x)
      fail($sformatf("DROP_X %0d, expected %0d (%0d more footprint pixels of weight 0 fell outside)", drop_x,
                     expected_x, cnt_drop_x_zero));
    if (int'(drop_y) != (cnt_drop_y > 65535 ? 65535 : cnt_drop_y))
      fail($sformatf("DROP_Y %0d, expected %0d", drop_y, cnt_drop_y));
    if (pixels != cnt_pixels) fail($sformatf("PIXELS %0d, expected %0d", pixels, cnt_pixels));
  endfunction
endclass
