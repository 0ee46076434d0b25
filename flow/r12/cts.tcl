# Release 1.2: scan stitch and repair after the clock tree

# Stitch the chains by leaf, then buffer the scan outputs and repair timing
# as the frozen flow does after its tree.
source $::env(DESIGN_DIR)/r12/scan_stitch.tcl
source $::env(DESIGN_DIR)/r12/repair_args.tcl
narrow_repair CTS_REPAIR_ARGS
source $::env(DESIGN_DIR)/cts_repair.tcl
