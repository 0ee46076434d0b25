# Extraction of a routed DEF with the platform's rules

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: extract: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Read the layout
foreach lef [need EXTRACT_LEFS] {
  read_lef $lef
}
read_def [need EXTRACT_DEF]

# Extract at the rules' first corner and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need EXTRACT_RULES]
write_spef [need EXTRACT_SPEF]
puts "extract: wrote $::env(EXTRACT_SPEF)"
