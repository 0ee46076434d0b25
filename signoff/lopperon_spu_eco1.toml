# ECO 1 of Lopperon-SPU: the configuration ring fix on the released layout
# The power grid is the release's, so its IR feed points are too.
include = ["signoff/lopperon_spu.limits.toml", "signoff/power_sources.toml"]
design = "$eco1_design"

# make bench-eco1-on-release points this at a copy whose sources are release
# 1.0's RTL with the testbench patch alone.
[vars]
eco1_design = "eco/design_eco1.json"

[files]
synth = "build/flow/synth/eco1/lopperon_spu.v"
def = "build/flow/results/asap7/lopperon_spu/eco1/6_final.def"
gds = "build/flow/results/asap7/lopperon_spu/eco1/6_final.gds"

# Start of the ECO
# The release's final layout, as the frozen flow's timing ECO left it. Added
# cells are no change of placement, so only the cells that the patch removes
# and the new sinks of the clock trees are listed. The removed gates are those
# that the layout script reports as dead (FLW-0958 in its log), named as in
# the release, and the list follows the RTL patch.
[frozen]
start = "build/flow/results/asap7/lopperon_spu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_11633_", "_11634_", "_11635_", "_11636_", "_11637_", "_11638_", "_11639_", "_11640_", "_11641_", "_11642_",
  "rebuffer544", "rebuffer546",
  "u_ring._159_", "u_ring._161_", "u_ring._166_", "u_ring._167_", "u_ring._168_", "u_ring._169_", "u_ring._170_",
  "u_ring._171_", "u_ring._172_", "u_ring._218_", "u_ring._219_", "u_ring._221_", "u_ring.u_cg_status_ring._02_",
  "u_ring.cfg_req_seen_q*",
  "u_ring.cfg_need_q*", "u_ring.cfg_live_q*", "u_ring.st_live_q*", "u_ring.u_cfg_need_sync.*",
]
reason = "the gates _11633_ to _11642_, rebuffer544, rebuffer546 and the listed u_ring gates formed the release's cones of the changed points (the data of desc_ready, u_ring.st_xfer_q[0], cfg_core_q, cfg_ack_q, cfg_req_q and st_ack_q, and the enables of u_cg_status_ring and u_cg_cfg_xfer), and were removed once the patched cones replaced them; cfg_req_seen_q is the register that the patch removes, a sink of core_clk; cfg_need_q and cfg_live_q are new sinks of core_clk, and st_live_q and the two stages of u_cfg_need_sync new sinks of ring_clk"

# Goals of the ECO
# The equivalence check between the release's synthesized netlist and the patched one finds
# 9 changed pins of the release: the data of desc_ready, u_ring.st_xfer_q[0],
# cfg_core_q[1:0], cfg_ack_q, cfg_req_q and st_ack_q, and the enables of
# u_cg_status_ring and u_cg_cfg_xfer. The patch adds 5 registers (cfg_need_q,
# cfg_live_q, st_live_q and the two stages of u_cfg_need_sync) and removes
# cfg_req_seen_q.
#
# Added: the patched netlist's fan-in cone of those pins and of the new
# registers' data holds 54 gates, and the 5 registers come as scan flops, so
# 59 cells. Repair may add up to 2 buffers for each new register (its scan hop
# and its data) and 2 for setup on desc_ready, 12 in all, so at most 71.
[[goal]]
figure = "cells_added"
max = 71

# Removed: at most the release layout's fan-in cone of the same pins and of
# the removed register's data, 67 cells (the 52 gates of the release's
# synthesized cone and 15 buffers and copies that repair added), and the
# removed register, so at most 68. Gates that also feed unchanged points stay.
[[goal]]
figure = "cells_removed"
max = 68

# Rerouted: the 56 output nets of the copied gates (two are full adders), the
# 5 output nets of the new registers, the 46 nets that the copied cone reads,
# the 40 nets that the release's cone read, the 9 nets that left the changed
# pins, the 5 nets of the removed register, for each new register its clock
# leaf, scan enable and two scan hops (20), and 2 nets for each repair cell
# (24), so at most 205. Nets on more than one of these lists count once in
# the run.
[[goal]]
figure = "nets_rerouted"
max = 205

# Mutants
# The patch changes spu_ring alone. The other modules are those of release 1.0,
# whose own configuration draws its mutants over every module, so here they are
# simulated as written and the draw falls in spu_ring and in the top, which
# the sign-off does not let a configuration keep.
[[mutants.keep]]
module = "spu_hypothesis"
reason = "unchanged from release 1.0, where the release configuration draws mutants in it"

[[mutants.keep]]
module = "spu_window_buffer"
reason = "unchanged from release 1.0, where the release configuration draws mutants in it"

[[mutants.keep]]
module = "spu_lane"
reason = "unchanged from release 1.0, where the release configuration draws mutants in it"

[[mutants.keep]]
module = "spu_cost"
reason = "unchanged from release 1.0, where the release configuration draws mutants in it"

[[mutants.keep]]
module = "spu_sorter"
reason = "unchanged from release 1.0, where the release configuration draws mutants in it"

[[mutants.keep]]
module = "spu_sync"
reason = "unchanged from release 1.0, where the release configuration draws mutants in it"

[[mutants.keep]]
module = "spu_clock_gate"
reason = "unchanged from release 1.0, where the release configuration draws mutants in it"

# fakeram7_64x256 ships only an empty stub, so the project's own model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/src/tb/fakeram7_64x256.v"]

# Modes
# Each mode file sets its clocks and holds scan_en before the common constraints are read,
# and the ECO's constraints follow them.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/lopperon_spu.sdc", "eco/eco1.sdc"]
vars = {}

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/lopperon_spu.sdc", "eco/eco1.sdc"]
vars = {}

# Configuration handshake, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_q*"]
reason = "configuration request toggle into u_ring.u_cfg_req_sync on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_xfer_q*"]
reason = "configuration word, held from the request toggle until the acknowledge returns; cfg_core_q loads it only when the synchronized request has toggled at an edge after the core reset ended (cfg_live_q), never in the first cycle after a core reset, and the acknowledge changes at the same edge as the load"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack_q*"]
reason = "configuration acknowledge toggle into u_ring.u_cfg_ack_sync on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_need_q*"]
reason = "configuration need flag, set by the core reset and cleared by the first load after it, into u_ring.u_cfg_need_sync on ring_clk; a level that the ring reads only to start another transfer"

# Status handshake, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.st_req_q*"]
reason = "status request toggle into u_ring.u_st_req_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.st_xfer_q*"]
reason = "status word, held from the request toggle until the acknowledge returns; the clock gate of status_ring_q opens while the ring is in reset, when status_ring_q loads 0, and otherwise only when the synchronized request differs from the acknowledge after the ring's hold-off, whose first edge takes the request into the acknowledge without a load (st_live_q)"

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

# Unread inputs
[[allow]]
what = "unread_input"
names = ["desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]", "win_data[170]", "win_data[171]", "win_data[172]", "win_data[173]", "win_data[174]", "win_data[175]", "win_data[176]", "win_data[177]", "win_data[178]", "win_data[179]", "win_data[180]", "win_data[181]", "win_data[182]", "win_data[183]", "win_data[184]", "win_data[185]", "win_data[186]", "win_data[187]", "win_data[188]", "win_data[189]", "win_data[190]", "win_data[191]", "win_data[192]", "win_data[193]", "win_data[194]", "win_data[195]", "win_data[196]", "win_data[197]", "win_data[198]", "win_data[199]", "win_data[200]", "win_data[201]", "win_data[202]", "win_data[203]", "win_data[204]", "win_data[205]", "win_data[206]", "win_data[207]", "win_data[208]", "win_data[209]", "win_data[210]", "win_data[211]", "win_data[212]", "win_data[213]", "win_data[214]", "win_data[215]", "win_data[216]", "win_data[217]", "win_data[218]", "win_data[219]", "win_data[220]", "win_data[221]", "win_data[222]", "win_data[223]", "win_data[224]", "win_data[225]", "win_data[226]", "win_data[227]", "win_data[228]", "win_data[229]", "win_data[230]", "win_data[231]", "win_data[232]", "win_data[233]", "win_data[234]", "win_data[235]", "win_data[236]", "win_data[237]", "win_data[238]", "win_data[239]", "win_data[240]", "win_data[241]", "win_data[242]", "win_data[243]", "win_data[244]", "win_data[245]", "win_data[246]", "win_data[247]", "win_data[248]", "win_data[249]", "win_data[250]", "win_data[251]", "win_data[252]", "win_data[253]", "win_data[254]", "win_data[255]"]
reason = "the reference cache resolves the integer part of each motion vector, so only the low four bits of each predictor are read; desc_data[159:150] and win_data[255:170] are reserved"
