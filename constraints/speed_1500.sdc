# Lopperon-SPU 1,500 MHz grade: core period

# Set the grade's core period
# Read ahead of constraints/lopperon_spu.sdc, and after a mode file, so that
# the shift mode keeps its own 100 MHz period.
if {![info exists ::core_period]} { set ::core_period 666 }
