# Lopperon-SPU release 1.6: functional ECO 2 in metal only on the spare base
# A coded index at or beyond the hypothesis count selects the lowest cost. The
# outline, macros, pins and power grid are the spare base's, so the IR feed
# points are too.
include = ["signoff/lopperon_spu.limits.toml", "signoff/power_sources.toml"]
design = "$eco2_design"

# make bench-eco2-on-release points this at a copy whose sources are release
# 1.5's RTL with ECO 2's testbench patch alone.
[vars]
eco2_design = "eco2/design_eco2.json"

[files]
synth = "build/flow/synth/eco2/lopperon_spu.v"
def = "build/flow/results/asap7/lopperon_spu/eco2/6_final.def"
gds = "build/flow/results/asap7/lopperon_spu/eco2/6_final.gds"

# Start of the change
# The spare base's final layout, whose DEF and GDS the change's build and its
# layout check hold to release 1.5's digests (eco2/eco2.mk).
[frozen]
start = "build/flow/results/asap7/lopperon_spu/spare/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "wafers of release 1.5 are held before M1, so the change connects spares in the metal layers alone: every cell, tap and filler of the spare base stays in its place, no cell is added, removed, moved or resized, and only the nets that the change file touches have new wiring"

# Goals of release 1.6
# eco2/change.tcl touches 17 nets: the six new nets of the two groups, the
# compare, two index bits at their staging flops and two at the inverters
# that drove the table, the two nets that it removes, the tie nets of groups
# 03 and 26, and the two tie nets that it routes again. The spares switch
# only with the descriptor's index, so power and area keep the spare base's
# bounds.
[[goal]]
figure = "nets_rerouted"
max = 17

[[goal]]
figure = "power_mw"
max = 53.3

[[goal]]
figure = "cell_area_um2"
max = 7790

# Mutants
# The patch changes spu_hypothesis alone. The other modules are those of
# release 1.5, whose configurations draw their mutants in them, so here they
# are simulated as written and the draw falls in spu_hypothesis, in the SRAM
# wrapper spu_sram_64x256, which is not kept either, and in the top, which the
# sign-off does not let a configuration keep.
[[mutants.keep]]
module = "spu_ring"
reason = "changed by ECO 1 and unchanged since, where ECO 1's configuration draws mutants in it"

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
model = ["build/eco2/src/tb/fakeram7_64x256.v"]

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
reason = "the flops are swapped for scan flops after the floorplan and the nine chains are stitched by clock tree leaf after the tree is built; the RTL leaves scan_in unread and ties scan_out low"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]", "win_data[170]", "win_data[171]", "win_data[172]", "win_data[173]", "win_data[174]", "win_data[175]", "win_data[176]", "win_data[177]", "win_data[178]", "win_data[179]", "win_data[180]", "win_data[181]", "win_data[182]", "win_data[183]", "win_data[184]", "win_data[185]", "win_data[186]", "win_data[187]", "win_data[188]", "win_data[189]", "win_data[190]", "win_data[191]", "win_data[192]", "win_data[193]", "win_data[194]", "win_data[195]", "win_data[196]", "win_data[197]", "win_data[198]", "win_data[199]", "win_data[200]", "win_data[201]", "win_data[202]", "win_data[203]", "win_data[204]", "win_data[205]", "win_data[206]", "win_data[207]", "win_data[208]", "win_data[209]", "win_data[210]", "win_data[211]", "win_data[212]", "win_data[213]", "win_data[214]", "win_data[215]", "win_data[216]", "win_data[217]", "win_data[218]", "win_data[219]", "win_data[220]", "win_data[221]", "win_data[222]", "win_data[223]", "win_data[224]", "win_data[225]", "win_data[226]", "win_data[227]", "win_data[228]", "win_data[229]", "win_data[230]", "win_data[231]", "win_data[232]", "win_data[233]", "win_data[234]", "win_data[235]", "win_data[236]", "win_data[237]", "win_data[238]", "win_data[239]", "win_data[240]", "win_data[241]", "win_data[242]", "win_data[243]", "win_data[244]", "win_data[245]", "win_data[246]", "win_data[247]", "win_data[248]", "win_data[249]", "win_data[250]", "win_data[251]", "win_data[252]", "win_data[253]", "win_data[254]", "win_data[255]"]
reason = "the reference cache resolves the integer part of each motion vector, so only the low four bits of each predictor are read; desc_data[159:150] and win_data[255:170] are reserved"
