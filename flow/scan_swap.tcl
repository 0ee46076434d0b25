# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap the flops
# Each DFFHQNx<n> becomes SDFHx<n> of its Vt under the same name, with D, CLK
# and QN on their nets and SE on scan_en. SI stays open until the chains are
# stitched after global placement. The instances are rebuilt, because the
# masters' pins differ and swapMaster refuses them.
set swapped 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "No scan twin for [$inst getName] ($master_name)."
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr by_master [$scan_master getName]
  incr swapped
}

# Check that no plain flop is left
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 921 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]."
}

# Read the constraints again
# Exceptions that name a rebuilt flop were dropped with it, and the stage
# writes its constraints after this step.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

dict for {master count} $by_master {
  utl::info FLW 922 "Swapped $count flops to $master."
}
utl::info FLW 923 "Swapped $swapped flops in all."
