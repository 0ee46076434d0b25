# Read a layout written as DEF into the fill stage

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# Mark the combinational spares and tie cells
# A DEF keeps no dont_touch flag. The flops and clock gates stay free, since
# the tree builder stops on a dont_touch flop.
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![regexp {_(flop|icg)$} $name]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
utl::info FLW 957 "Marked $marked spares dont_touch."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
