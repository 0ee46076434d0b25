# Lopperon-SPU 1,500 MHz grade: core period and SRAM checks

# Set the grade's core period
# Read ahead of constraints/lopperon_spu.sdc, and after a mode file, so that
# the shift mode keeps its own 100 MHz period.
if {![info exists ::core_period]} { set ::core_period 666 }

# Derate the SRAMs' setup and hold checks by 10% too
# The common constraints derate the SRAMs' arcs, whose typical view would
# otherwise be timed as if it held at SS and FF, but not the checks of their
# inputs. The late factor lengthens setup and the early one lengthens hold.
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
