typedef struct packed {
  logic         last;
  logic [11:0]  start_y;
  logic [7:0]   start_x;
  logic [4:0]   beamlet;
  logic [127:0] data;
} bia_beat_t;

class bia_frame;
  bit [31:0] acc[int];
  int beats;
  int top;
  int v_last;
  int unsigned pixels;
  int drop_beat;
  int drop_x;
  int drop_x_zero;
  int drop_y;
  int drop_y_negative;
  bit saturated;
  bit touched_max;
  int last_pair;
  int lowest_row;

  function new();
    beats = 0;
    top = -1;
    v_last = -1;
    pixels = 0;
    drop_beat = 0;
    drop_x = 0;
    drop_x_zero = 0;
    drop_y = 0;
    drop_y_negative = 0;
    saturated = 0;
    touched_max = 0;
    last_pair = -2;
    lowest_row = 32'h7fffffff;
  endfunction

  function void add(int row, int x, int value, int weight);
    int key;
    bit [31:0] word;
    int sum;
    int total;
    key = row * 64 + x;
    word = acc.exists(key) ? acc[key] : 32'h0;
    sum = int'(word[31:12]) + value * weight;
    total = int'(word[11:0]) + weight;
    if (sum > 20'hfffff) begin
      sum = 20'hfffff;
      saturated = 1;
    end else if (sum == 20'hfffff) begin
      touched_max = 1;
    end
    if (total > 12'hfff) begin
      total = 12'hfff;
      saturated = 1;
    end else if (total == 12'hfff) begin
      touched_max = 1;
    end
    acc[key] = {sum[19:0], total[11:0]};
    if (row < lowest_row) lowest_row = row;
  endfunction

  // normalized pixel: round(sum / weight), clamped, 0 without weight
  function bit [7:0] pixel(int row, int x);
    int key;
    bit [31:0] word;
    int sum;
    int total;
    int value;
    key = row * 64 + x;
    if (!acc.exists(key)) return 8'd0;
    word = acc[key];
    sum = int'(word[31:12]);
    total = int'(word[11:0]);
    if (total == 0) return 8'd0;
    value = (sum + total / 2) / total;
    if (value > 255) value = 255;
    return value[7:0];
  endfunction

  function bit [127:0] beat(int row, int column);
    bit [127:0] data;
    for (int i = 0; i < 16; i++) data[8*i +: 8] = pixel(row, 16 * column + i);
    return data;
  endfunction
endclass
