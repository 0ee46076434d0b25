# List of dont_touch cells

proc write_dont_touch {block path} {
  set handle [open $path w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $handle [$inst getName]
    }
  }
  close $handle
}
