# 1,500 MHz grade: scan stitch, port buffers and repair after the clock tree

# Stitch the chains by leaf as release 1.2 does, buffer the long hops, give
# the scan inputs their port buffers, then buffer the scan outputs and repair
# timing.
source $::env(DESIGN_DIR)/r12/scan_stitch.tcl
source $::env(DESIGN_DIR)/g1500/scan_hops.tcl
set ::port_buffers_scan 1
source $::env(DESIGN_DIR)/g1500/port_buffers.tcl
source $::env(DESIGN_DIR)/r12/repair_args.tcl
narrow_repair CTS_REPAIR_ARGS
source $::env(DESIGN_DIR)/cts_repair.tcl
