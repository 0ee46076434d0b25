# Release 1.2: global routing capacity and repair

source $::env(DESIGN_DIR)/grt_layers.tcl

# Narrow the setup repair at global route
# With the release's settings one end at -8.8 ps made the repair size 6,383
# cells at once, 1,719 of them up, to keep every end a margin above its aim.
# GRT_REPAIR_ARGS holds the repair's own options for this stage.
source $::env(DESIGN_DIR)/r12/repair_args.tcl
narrow_repair GRT_REPAIR_ARGS
