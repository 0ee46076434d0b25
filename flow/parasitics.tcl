# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock value of 51 ohm/um is far above the M4 and M5 that the
# tree is routed on, and it inflates insertion delay and clock buffers.
set_wire_rc -clock -layer M5
