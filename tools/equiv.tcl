# Netlist for the equivalence check

read_db $::env(EQUIV_DATABASE)

# Leave out cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Leaving out [llength $physical] cell types without signal pins."

write_verilog -remove_cells $physical $::env(EQUIV_VERILOG)
