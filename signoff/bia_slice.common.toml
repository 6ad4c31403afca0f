# modes, crossings and power: the same for every layout of the two-lane block

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock-domain crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_det_n"]
to = ["u_rst_det.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the detector reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage[1]", "u_rst_det.stage[1]"]
reason = "each domain's reset is seen in the other FIFO domain and in the ring domain through a two-stage synchronizer of both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.halt_req", "u_fifo.write_done"]
reason = "FIFO halt handshake, one level signal each way"

# the read side clears its copy of the write pointer only while both sides are halted
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
gated_by = ["u_fifo.halt_req", "u_fifo.u_sync_write_done.stage[1]"]
reason = "Gray-coded FIFO write pointer, cleared by the halt handshake"

# the write side clears its copy of the read pointer only while both sides are halted
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
gated_by = ["u_fifo.u_sync_halt_req.stage[1]", "u_fifo.write_run"]
reason = "Gray-coded FIFO read pointer, cleared by the halt handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req", "u_ring.core_ack"]
reason = "four-phase request and acknowledge of the ring access"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].beat"]
reason = "FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_we", "u_ring.hold_addr", "u_ring.hold_wdata"]
reason = "held access registers, copied by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_hold"]
reason = "held read data, sent by the ring side only once the synchronized acknowledge is seen"

# feed points of the assumed bumps are in the included bump file
[power]
mode = "func"
corner = "$power_corner"
workload = "test=workload"
# sustained traffic only, without the ring programming ahead of it
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
