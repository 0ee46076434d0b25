# Power grid of lopperon_spu

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap pitch
# Row model of Graziano et al., "Power Supply Design Parameters for
# Switching-Noise Control in Deep-Submicron Circuits Design Flows",
# section 3.3, equations (12) and (14): a rail with a uniform current i per
# micron, fed at both ends by straps at pitch P, drops r * i * P^2 / 8 midway.
#   r  The rail is the cells' M1 rail under an M2 followpin, both 0.018 um
#      wide in the technology LEF. At that width M1 has 70.4 and M2 46.2
#      ohm/um (the platform's layer resistance), 27.9 ohm/um together.
#   i  Full-load cell power is 0.14 W: 0.126 W from the placed netlist at
#      the fast corner with inputs toggling at 0.3, plus a tenth for the
#      clock tree. Over 7,000 um2 of cells that is 20 uW/um2, or 26 uA/um2
#      at 0.77 V. Each rail feeds the rows on both sides, one row height
#      of 0.27 um in all, so i = 2 * 0.27 * 26 = 14 uA/um.
#   The budget is 3% of 0.7 V, 21 mV per rail. The rails get a third of it,
#   7 mV, and the straps and vias the rest, so
#   P = sqrt(8 * 7 mV / (27.9 ohm/um * 14 uA/um)) = 12.0 um.
# The pitch is rounded down to 10.8 um, two M6 pitches, which leaves 5.7 mV
# in the middle of a rail.
set m5_pitch 10.8

# Core grid
# The M7 straps are the block's supply pins, where the top's M8 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts apart, because the default via arrays break the V6
# spacing rule between M6 and M7 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids
# M5 straps cross the horizontal M4 supply pins of each fakeram and meet the
# core's M6 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
