Worst paths, release 1.0 and release 1.1
=========================================

Excerpts of sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, five paths a path
group), made by ``make worst-paths WORST_RUN=<run folder>`` (scripts/worst_paths.py): the five worst setup
paths at SS in mode func and the five worst hold paths at FF in each mode. Release 1.0 is sign-off run SO-3
(commit 5b635b1, layout of commit cd80105, run 6); release 1.1 is sign-off run SO-4 (layout of run 8,
commit d12b587). Clock stages count the cells from the clock port to the register, the clock
multiplexer and any clock gate among them; the first step is the register's clock-to-output; a data path
of one cell is a direct connection, the endpoint's own line aside.

Release 1.0
-----------

::

  release 1.0 setup, mode func at SS: the 5 worst of 20 paths in the report
    1. slack 23.4 ps, group clk_core
       from u_drain.g_norm[3].u_normalizer.g_half[0].g_step[2].step_divisor[0]$_DFF_P_
       to   u_drain.g_norm[3].u_normalizer.g_half[0].g_step[5].step_remainder[10]$_DFF_P_/D
       launch clock 9 clock stages, 248.9 ps; capture clock 9 stages, 1208.2 ps; 27 cells on the data path, first step 77.7 ps; data arrival 1146.2 ps
    2. slack 26.2 ps, group clk_core
       from u_drain.g_norm[3].u_normalizer.g_half[0].g_step[2].step_divisor[0]$_DFF_P_
       to   u_drain.g_norm[3].u_normalizer.g_half[0].g_step[5].step_remainder[11]$_DFF_P_/D
       launch clock 9 clock stages, 248.9 ps; capture clock 9 stages, 1208.2 ps; 27 cells on the data path, first step 77.7 ps; data arrival 1143.3 ps
    3. slack 27.9 ps, group clk_core
       from u_drain.g_norm[7].u_normalizer.g_half[1].g_step[5].step_divisor[0]$_DFF_P_
       to   u_drain.g_buffer[0].g_slot[11].stored[8]$_DFF_P_/D
       launch clock 9 clock stages, 248.3 ps; capture clock 9 stages, 1206.8 ps; 27 cells on the data path, first step 76.8 ps; data arrival 1131.8 ps
    4. slack 27.9 ps, group clk_core
       from g_bank[0].u_bank.clr_data[33]$_DFF_P_
       to   u_drain.g_norm[0].u_normalizer.g_half[1].g_step[2].step_remainder[9]$_DFF_P_/D
       launch clock 9 clock stages, 247.2 ps; capture clock 9 stages, 1208.1 ps; 29 cells on the data path, first step 89.9 ps; data arrival 1153.1 ps
    5. slack 28.5 ps, group clk_core
       from u_drain.g_norm[5].u_normalizer.g_half[0].g_step[5].step_divisor[0]$_DFF_P_
       to   u_drain.g_buffer[1].g_slot[13].stored[0]$_DFF_P_/D
       launch clock 9 clock stages, 257.9 ps; capture clock 9 stages, 1209.5 ps; 28 cells on the data path, first step 84.2 ps; data arrival 1133.2 ps
  
  release 1.0 hold, mode func at FF: the 5 worst of 15 paths in the report
    1. slack 17.4 ps, group clk_core
       from u_cfg.acc_rdata[16]$_SDFFE_PP0P_
       to   u_cfg.g_beamlet[15].grid_q[17]$_SDFF_PP0_/SI
       launch clock 8 clock stages, 131.5 ps; capture clock 9 stages, 166.5 ps; 1 cells on the data path, first step 50.8 ps; data arrival 183.3 ps
    2. slack 17.5 ps, group clk_core
       from u_unpacker.trk_end$_SDFF_PP0_
       to   u_drain.g_lane[0].u_runs.g_entry[0].stored_line[11]$_DFF_P_/SI
       launch clock 8 clock stages, 132.0 ps; capture clock 9 stages, 163.3 ps; 1 cells on the data path, first step 46.0 ps; data arrival 178.4 ps
    3. slack 17.6 ps, group clk_core
       from u_cfg.acc_rdata[8]$_SDFFE_PP0P_
       to   u_cfg.g_beamlet[16].grid_q[19]$_SDFF_PP0_/SI
       launch clock 8 clock stages, 131.4 ps; capture clock 9 stages, 166.1 ps; 1 cells on the data path, first step 49.2 ps; data arrival 180.9 ps
    4. slack 17.7 ps, group clk_core
       from u_xbar.stage_data[1][239]$_DFF_P_
       to   g_bank[7].u_bank.merge_contrib[7]$_DFF_P_/D
       launch clock 8 clock stages, 132.6 ps; capture clock 9 stages, 170.6 ps; 3 cells on the data path, first step 34.5 ps; data arrival 189.3 ps
    5. slack 17.8 ps, group clk_core
       from u_cfg.g_beamlet[19].ramp_q[7]$_SDFF_PP0_
       to   u_cfg.g_beamlet[21].ramp_q[7]$_SDFF_PP0_/SI
       launch clock 9 clock stages, 139.5 ps; capture clock 9 stages, 164.7 ps; 1 cells on the data path, first step 43.9 ps; data arrival 183.8 ps
  
  release 1.0 hold, mode shift at FF: the 5 worst of 5 paths in the report
    1. slack 6.0 ps, group clk_scan
       from scan_in[12]
       to   u_drain.g_norm[6].u_normalizer.g_half[1].g_step[5].step_divisor[11]$_DFF_P_/SI
       launch clock 10 clock stages, 144.6 ps; capture clock 10 stages, 174.0 ps; 3 cells on the data path, first step 14.4 ps; data arrival 193.7 ps
    2. slack 14.6 ps, group clk_scan
       from scan_in[11]
       to   u_drain.g_norm[6].u_normalizer.g_half[1].g_step[2].step_remainder[11]$_DFF_P_/SI
       launch clock 10 clock stages, 144.6 ps; capture clock 10 stages, 172.4 ps; 3 cells on the data path, first step 22.8 ps; data arrival 200.5 ps
    3. slack 16.3 ps, group clk_scan
       from det_data[50]
       to   u_fifo.g_entry[6].beat[50]$_DFF_P_/D
       launch clock 10 clock stages, 144.6 ps; capture clock 10 stages, 169.8 ps; 4 cells on the data path, first step 0.8 ps; data arrival 194.6 ps
    4. slack 16.6 ps, group clk_scan
       from det_data[50]
       to   u_fifo.g_entry[7].beat[50]$_DFF_P_/D
       launch clock 10 clock stages, 144.6 ps; capture clock 10 stages, 170.8 ps; 4 cells on the data path, first step 0.8 ps; data arrival 194.9 ps
    5. slack 16.7 ps, group clk_scan
       from det_data[50]
       to   u_fifo.g_entry[4].beat[50]$_DFF_P_/D
       launch clock 10 clock stages, 144.6 ps; capture clock 10 stages, 169.9 ps; 4 cells on the data path, first step 0.8 ps; data arrival 194.7 ps
  
What limits them:

- Setup 1 to 5: the drain's normalizers. Each path runs through three divide steps (``g_step[2]`` to
  ``g_step[5]``, carry chains of FAx1 and MAJx2 cells, 27 to 29 cells) or from the last divide step into the
  drain's row buffer, and starts behind nine clock stages (the mode multiplexer and the normalizer's clock
  gate among them). The cone's depth is the limit; the clock adds nothing, since launch and capture share
  the tree down to their gates and the reconvergence credit returns 27 ps.
- Hold in func 1, 2, 3 and 5: scan Q-to-SI steps between registers under different gate branches or units
  (capture clock 25 to 35 ps after the launch clock at FF), each padded by a hold buffer to the flow's 20 ps
  margin; 4: the crossbar into a bank's merge register, padded alike. Sign-off reads 17 to 18 ps on them: the
  placement-order chains and the blanket margin set them, not the logic.
- Hold in shift 1 and 2: the scan inputs ``scan_in[12]`` and ``scan_in[11]``, whose minimum input delay of
  0 ps counts from the mean clock arrival while the first register of each chain sat on a branch 30 ps
  later; the port budget of mode shift is the limit. 3 to 5: ``det_data[50]`` into the detector FIFO's
  entries, the same port budget in mode shift.

Release 1.1
-----------

::

  run 8 setup, mode func at SS: the 5 worst of 20 paths in the report
    1. slack 22.8 ps, group clk_core
       from g_bank[6].u_bank.clr_data[12]$_DFF_P_
       to   u_drain.g_norm[6].u_normalizer.g_half[0].g_step[2].step_remainder[11]$_DFF_P_/D
       launch clock 9 clock stages, 247.6 ps; capture clock 9 stages, 1206.5 ps; 23 cells on the data path, first step 95.0 ps; data arrival 1157.4 ps
    2. slack 22.9 ps, group clk_core
       from u_drain.g_norm[6].u_normalizer.g_half[0].g_step[2].step_divisor[0]$_DFF_P_
       to   u_drain.g_norm[6].u_normalizer.g_half[0].g_step[5].step_remainder[9]$_DFF_P_/D
       launch clock 9 clock stages, 248.0 ps; capture clock 9 stages, 1208.7 ps; 26 cells on the data path, first step 69.4 ps; data arrival 1159.9 ps
    3. slack 24.6 ps, group clk_core
       from g_bank[1].u_bank.clr_data[6]$_DFF_P_
       to   u_drain.g_norm[1].u_normalizer.g_half[0].g_step[2].step_remainder[11]$_DFF_P_/D
       launch clock 8 clock stages, 241.1 ps; capture clock 9 stages, 1206.7 ps; 27 cells on the data path, first step 109.1 ps; data arrival 1155.3 ps
    4. slack 25.4 ps, group clk_core
       from u_drain.g_norm[6].u_normalizer.g_half[0].g_step[5].step_divisor[0]$_DFF_P_
       to   u_drain.g_buffer[0].g_slot[10].stored[0]$_DFF_P_/D
       launch clock 9 clock stages, 250.6 ps; capture clock 9 stages, 1212.6 ps; 27 cells on the data path, first step 88.2 ps; data arrival 1142.4 ps
    5. slack 25.8 ps, group clk_core
       from u_drain.g_norm[6].u_normalizer.g_half[0].g_step[5].step_divisor[0]$_DFF_P_
       to   u_drain.g_buffer[1].g_slot[10].stored[0]$_DFF_P_/D
       launch clock 9 clock stages, 250.6 ps; capture clock 9 stages, 1212.7 ps; 27 cells on the data path, first step 88.2 ps; data arrival 1142.5 ps
  
  run 8 hold, mode func at FF: the 5 worst of 15 paths in the report
    1. slack 6.9 ps, group clk_core
       from u_fifo.read_gray[0]$_DFFE_PP_
       to   u_fifo.g_sync_write[0].u_sync.stage[1]$_SDFF_PP0_/SI
       launch clock 8 clock stages, 133.5 ps; capture clock 8 stages, 156.3 ps; 1 cells on the data path, first step 22.7 ps; data arrival 156.4 ps
    2. slack 7.0 ps, group clk_core
       from u_fifo.read_gray[1]$_DFFE_PP_
       to   u_fifo.g_sync_write[3].u_sync.stage[0]$_SDFF_PP0_/SI
       launch clock 8 clock stages, 133.6 ps; capture clock 8 stages, 156.3 ps; 1 cells on the data path, first step 22.8 ps; data arrival 156.5 ps
    3. slack 8.1 ps, group clk_core
       from u_fifo.read_gray[3]$_DFFE_PP_
       to   u_fifo.g_sync_write[3].u_sync.stage[1]$_SDFF_PP0_/SI
       launch clock 8 clock stages, 133.1 ps; capture clock 8 stages, 155.7 ps; 1 cells on the data path, first step 23.5 ps; data arrival 156.7 ps
    4. slack 8.4 ps, group clk_core
       from g_lane[1].u_lane.buffer_count[2]$_SDFF_PP0_
       to   g_lane[0].u_lane.run_yhi[11]$_DFFE_PP_/SI
       launch clock 8 clock stages, 133.5 ps; capture clock 8 stages, 154.3 ps; 1 cells on the data path, first step 24.8 ps; data arrival 158.9 ps
    5. slack 8.7 ps, group clk_core
       from u_cfg.pixel_count[0]$_SDFF_PP0_
       to   u_cfg.saturated$_SDFFE_PP0P_/SI
       launch clock 8 clock stages, 131.5 ps; capture clock 8 stages, 154.1 ps; 1 cells on the data path, first step 23.8 ps; data arrival 155.5 ps
  
  run 8 hold, mode shift at FF: the 5 worst of 5 paths in the report
    1. slack 6.9 ps, group clk_scan
       from u_fifo.read_gray[0]$_DFFE_PP_
       to   u_fifo.g_sync_write[0].u_sync.stage[1]$_SDFF_PP0_/SI
       launch clock 9 clock stages, 140.6 ps; capture clock 9 stages, 163.7 ps; 1 cells on the data path, first step 22.7 ps; data arrival 163.5 ps
    2. slack 7.0 ps, group clk_scan
       from u_fifo.read_gray[1]$_DFFE_PP_
       to   u_fifo.g_sync_write[3].u_sync.stage[0]$_SDFF_PP0_/SI
       launch clock 9 clock stages, 140.7 ps; capture clock 9 stages, 163.7 ps; 1 cells on the data path, first step 22.8 ps; data arrival 163.6 ps
    3. slack 8.1 ps, group clk_scan
       from u_fifo.read_gray[3]$_DFFE_PP_
       to   u_fifo.g_sync_write[3].u_sync.stage[1]$_SDFF_PP0_/SI
       launch clock 9 clock stages, 140.2 ps; capture clock 9 stages, 163.1 ps; 1 cells on the data path, first step 23.5 ps; data arrival 163.8 ps
    4. slack 8.4 ps, group clk_scan
       from g_lane[1].u_lane.buffer_count[2]$_SDFF_PP0_
       to   g_lane[0].u_lane.run_yhi[11]$_DFFE_PP_/SI
       launch clock 9 clock stages, 140.6 ps; capture clock 9 stages, 161.7 ps; 1 cells on the data path, first step 24.8 ps; data arrival 166.0 ps
    5. slack 8.7 ps, group clk_scan
       from u_cfg.pixel_count[0]$_SDFF_PP0_
       to   u_cfg.saturated$_SDFFE_PP0P_/SI
       launch clock 9 clock stages, 138.6 ps; capture clock 9 stages, 161.5 ps; 1 cells on the data path, first step 23.8 ps; data arrival 162.6 ps
  
What limits them:

- Setup 1 to 5: the same normalizer cones, 23 to 27 cells, from a bank's ``clr_data`` register or a divide
  step into a later divide step or the drain's row buffer; nine clock stages on each side. Setup moved by
  under 1 ps (23.4 to 22.8 ps): the setup repair after the tree now aims at -4 ps, which the correlation
  allows (runs/hold_census.rst).
- Hold in both modes 1 to 5: direct scan Q-to-SI steps under one leaf buffer (1 and 3: the FIFO's Gray read
  pointer into the write-pointer synchronizer; 4: between the lanes' registers), with no cell between them.
  The launching register is a fast SDFHx4 in SLVT (23 ps clock-to-output at FF), and the slack is that
  clock-to-output less the 8 ps hold uncertainty and the SI pin's 7.6 ps hold time; the reconvergence credit
  cancels the edges' spread. Nothing pads them, since they keep more than the 5 ps margin.
- The scan and detector inputs of mode shift left the five worst: repair keeps 11 ps on input-port paths in
  shift, and the worst of them reads 20.4 ps at FF in sign-off's table (``scan_in[1]``).

A faster speed grade
--------------------

At 1.0 GHz the normalizers keep 23 ps of setup at SS, the lanes' multiply-accumulate paths into
``head_contribution`` 34 ps, the configuration's scan registers into the drain's ``bound_product`` 57 ps, the
drain's run queue into ``bound_line`` 68 ps and the banks' merge loop through the macro (read data to write
data) 86 ps; the ports keep 186 ps or more (release 1.0, SO-3's timing table of every endpoint). A faster
grade would have to change, in this order:

1. The drain's normalizers: split the six divide steps of a half over one more register stage, or divide with
   a shorter carry chain (carry-save remainder), since each step is a full-width subtract and compare and
   three of them stand between two registers. This alone limits the block above about 1.02 GHz.
2. The lanes' multiply-accumulate (``head_contribution``), about 3% of the period behind.
3. The clock tree: nine stages and 250 ps of insertion at SS, with the mode multiplexer and the clock gate in
   every path. The 5% derates then cost about 25 ps on each side, which the reconvergence credit returns only
   above the gates; fewer stages (gates nearer the root, larger leaves) buy back part of it.
4. The banks' merge loop, which rests on the macro's clock-to-output (typical-only views, derated 10%): it
   keeps 86 ps, so a grade about 9% faster reaches it, and the macro's own speed then limits.

The port budgets do not limit a faster grade first.
