// counts of the workload run's steady window for scripts/power_census.py, bound into the RTL

module power_window;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
      $fatal(1, "power probe: +power_from_ns and +power_to_ns are required");
  end

  function automatic bit inside_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction
endmodule

module power_probe_bank (
  input logic clk,
  input logic op_valid,
  input logic merge_valid,
  input logic read_enable,
  input logic write_enable,
  input logic select_low,
  input logic select_high,
  input logic select_forward,
  input logic sweep_busy
);

  power_window window ();

  longint cycles, operations, merges, reads, writes, read_updates, forwarded, forwarded_after_update, clears, sweeps;
  logic   last_update = 1'b0;

  always @(posedge clk) begin
    if (window.inside_window()) begin
      cycles++;
      operations += op_valid;
      merges += merge_valid;
      reads += read_enable;
      writes += write_enable;
      if (merge_valid) begin
        if (select_low || select_high) read_updates++;
        else if (select_forward) begin
          forwarded++;
          forwarded_after_update += last_update;
        end
        else clears++;
      end
      sweeps += sweep_busy;
    end
    last_update <= merge_valid && (select_low || select_high || select_forward);
  end

  final $display("POWER_PROBE %m cycles=%0d operations=%0d merges=%0d reads=%0d writes=%0d read_updates=%0d forwarded=%0d forwarded_after_update=%0d clears=%0d sweeps=%0d",
                 cycles, operations, merges, reads, writes, read_updates, forwarded, forwarded_after_update, clears, sweeps);
endmodule

module power_probe_xbar (
  input logic         clk,
  input logic [7:0]   entering,
  input logic [7:0]   valid_first,
  input logic [255:0] granted,
  input logic [255:0] data_first,
  input logic [255:0] data_second
);

  power_window window ();

  longint cycles;
  longint loads_first [8], loads_second [8];
  longint toggles_first [8], toggles_second [8], gated_first [8], gated_second [8];
  logic [255:0] held_first = '0, held_second = '0;

  // held_* model the registers with a gate on the entering valid: they load only when it is set
  always @(posedge clk) begin
    if (window.inside_window()) begin
      cycles++;
      for (int bank = 0; bank < 8; bank++) begin
        loads_first[bank] += entering[bank];
        loads_second[bank] += valid_first[bank];
        toggles_first[bank] += $countones(granted[bank*32 +: 32] ^ data_first[bank*32 +: 32]);
        toggles_second[bank] += $countones(data_first[bank*32 +: 32] ^ data_second[bank*32 +: 32]);
        if (entering[bank]) gated_first[bank] += $countones(granted[bank*32 +: 32] ^ held_first[bank*32 +: 32]);
        if (valid_first[bank]) gated_second[bank] += $countones(held_first[bank*32 +: 32] ^ held_second[bank*32 +: 32]);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (entering[bank]) held_first[bank*32 +: 32] <= granted[bank*32 +: 32];
      if (valid_first[bank]) held_second[bank*32 +: 32] <= held_first[bank*32 +: 32];
    end
  end

  final begin
    for (int bank = 0; bank < 8; bank++)
      $display("POWER_PROBE %m.bank%0d cycles=%0d loads_first=%0d loads_second=%0d toggles_first=%0d toggles_second=%0d gated_first=%0d gated_second=%0d",
               bank, cycles, loads_first[bank], loads_second[bank], toggles_first[bank], toggles_second[bank],
               gated_first[bank], gated_second[bank]);
  end
endmodule

module power_probe_unpacker (
  input logic clk,
  input logic head_valid,
  input logic tail_valid,
  input logic push,
  input logic ready
);

  power_window window ();

  longint cycles, pushes, takes, head_loads, tail_loads;
  logic   take;

  assign take = head_valid && ready;

  always @(posedge clk) begin
    if (window.inside_window()) begin
      cycles++;
      pushes += push;
      takes += take;
      head_loads += (take && tail_valid) || (push && (take || !head_valid));
      tail_loads += push && head_valid && !(take && !tail_valid);
    end
  end

  final $display("POWER_PROBE %m cycles=%0d pushes=%0d takes=%0d head_loads=%0d tail_loads=%0d",
                 cycles, pushes, takes, head_loads, tail_loads);
endmodule

bind tile_bank power_probe_bank power_probe (
  .clk            (clk),
  .op_valid       (op_valid),
  .merge_valid    (merge_valid),
  .read_enable    (read_enable),
  .write_enable   (write_enable),
  .select_low     (select_low),
  .select_high    (select_high),
  .select_forward (select_forward),
  .sweep_busy     (sweep_busy)
);

bind bank_xbar power_probe_xbar power_probe (
  .clk         (clk),
  .entering    (lane_used | dr_grant),
  .valid_first (stage_valid[0]),
  .granted     (granted_data),
  .data_first  (stage_data[0]),
  .data_second (stage_data[1])
);

bind unpacker power_probe_unpacker power_probe (
  .clk        (clk),
  .head_valid (beat_valid[0]),
  .tail_valid (!room[0]),
  .push       (push[0]),
  .ready      (beat_ready[0])
);
