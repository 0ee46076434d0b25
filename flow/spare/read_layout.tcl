# Read a layout written as DEF into the fill stage

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# Mark the dont_touch cells again
# A DEF keeps no dont_touch flag, so the stage that wrote it listed them:
# release 1.2's own and the combinational spares and tie cells. The spare
# flops and clock gates stay free, since the tree builder stops on a
# dont_touch flop.
set handle [open $::env(RESULTS_DIR)/dont_touch.txt]
set marked 0
foreach name [split [string trim [read $handle]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 959 "The layout has no cell $name of the dont_touch list."
  }
  $inst setDoNotTouch 1
  incr marked
}
close $handle
utl::info FLW 957 "Marked $marked cells dont_touch."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
