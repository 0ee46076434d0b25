# Scan shift mode

set ::sdc_mode shift

# Shift both clocks at 100 MHz and give every port 4 ns
set ::core_period 10000
set ::port_budget 4000

# Hold scan_en high. This mode times the shift alone, not the capture cycle.
set_case_analysis 1 [get_ports scan_en]
