First route
===========

The first pass from the placed design through the clock tree, routing and GDS ran at commit 738e1c9
with a hold margin of 10 ps, and took 2 min 56 s on eight threads. The router finished with no
violation, and the flow's own timing after detailed routing read:

=========== ============ ===========
Scene       Setup WNS    Hold WNS
=========== ============ ===========
func SS     +9.0 ps      +26.5 ps
func FF     +349.6 ps    +7.4 ps
shift SS    +935.9 ps    +13.7 ps
shift FF    +966.4 ps    +1.7 ps
=========== ============ ===========

Sign-off's groups logic, timing, layout and decks then ran on this layout (run in build/signoff_phys).
Seventeen checks passed and four failed:

- slack: ``hold/shift/FF -0.002472 ns (at least 0), scan_in[14] to u_fifo.g_entry[6].beat[126]$_DFF_P_/SI;
  1 of 28513 endpoints miss``. The flow had read +1.7 ps on the same scene, so its extraction and
  sign-off's differ by about 4 ps on this short port path.
- crossings: 10,150 crossings had no entry. The configuration now lists every crossing by scheme and
  reason; the Gray pointer synchronizers name the halt handshake that clears them under gated_by.
- power and ir: the bench did not build, because its class files were listed out of order.

The fix was a hold margin of 20 ps in place of 10 (run 3), and the crossing entries.
