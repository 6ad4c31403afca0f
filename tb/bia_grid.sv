class bia_grid;
  int pattern;
  int seed;
  int bound;
  int random_dx;
  int slope_step[2][4];

  function new(int number);
    pattern = 0;
    seed = number;
    bound = 1;
    random_dx = 512;
    for (int l = 0; l < 2; l++) for (int r = 0; r < 4; r++) slope_step[l][r] = 0;
  endfunction

  function bit [31:0] hash(int a, int b, int c);
    bit [31:0] h;
    h = 32'(a) * 32'h9e3779b1 ^ 32'(b) * 32'h85ebca77 ^ 32'(c) * 32'hc2b2ae3d ^ 32'(seed) * 32'h27d4eb2f;
    h ^= h >> 15;
    h *= 32'h2c1b3c6d;
    h ^= h >> 12;
    return h;
  endfunction

  // one control point: dy in bits 31:16, dx in bits 15:0
  function bit [31:0] point(int lane, int address, int half);
    int n;
    int dx;
    int dy;
    int k;
    int limit;
    n = address * 2 + half;
    dx = 32 + (n * 29 + lane * 17) % 193;
    dy = 32 + (n * 41 + lane * 7 + 60) % 193;
    case (pattern)
      1: begin
        // negative offsets in the upper half of the table
        if (address >= 128) dx = -40 - (n * 37) % 900;
      end
      2: begin
        // linear in the grid column, so positions compress or stretch along a run
        k = (address & 1) * 2 + half;
        dx = 64 + k * slope_step[lane][address >> 6];
        dy = 128;
      end
      3: begin
        limit = 256 * bound - 1;
        dx = int'(hash(lane, address, half) % (2 * random_dx + 1)) - random_dx;
        dy = limit <= 0 ? 0 : int'(hash(lane + 7, address, half) % (2 * limit + 1)) - limit;
      end
      default: ;
    endcase
    return {dy[15:0], dx[15:0]};
  endfunction

  function bit [63:0] word(int lane, int address);
    return {point(lane, address, 1), point(lane, address, 0)};
  endfunction
endclass
