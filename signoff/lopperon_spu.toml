# The IR feed points are generated from the routed DEF by scripts/power_sources.py
include = ["signoff/lopperon_spu.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/lopperon_spu/base/1_2_yosys.v"
def = "build/flow/results/asap7/lopperon_spu/base/6_final.def"
gds = "build/flow/results/asap7/lopperon_spu/base/6_final.gds"

# fakeram7_64x256 ships only an empty stub, so the project's own model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

# Modes
# Each mode file sets its clocks and holds scan_en before the common constraints are read.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/lopperon_spu.sdc"]
vars = {}

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/lopperon_spu.sdc"]
vars = {}

# Configuration handshake, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_q*"]
reason = "configuration request toggle into u_ring.u_cfg_req_sync on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_xfer_q*"]
reason = "configuration word, held from the request toggle until the acknowledge returns; cfg_core_q loads it only when the synchronized request differs from the acknowledge, or in the first cycle after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack_q*"]
reason = "configuration acknowledge toggle into u_ring.u_cfg_ack_sync on ring_clk"

# Status handshake, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.st_req_q*"]
reason = "status request toggle into u_ring.u_st_req_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.st_xfer_q*"]
reason = "status word, held from the request toggle until the acknowledge returns; the clock gate of status_ring_q opens only when the synchronized request differs from the acknowledge, or while the ring is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.st_ack_q*"]
reason = "status acknowledge toggle into u_ring.u_st_ack_sync on core_clk"

# Resets
# The crossings search skips the shift mode, which only shifts the chains, so this entry names
# func alone. An entry for shift matches nothing there and fails.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain (u_core_rst_sync, u_ring.u_ring_rst_sync)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the nine chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"
