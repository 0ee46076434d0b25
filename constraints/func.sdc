# Functional mode

set ::sdc_mode func

# Hold scan_en low. It is static in functional operation, and the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_in low as well. The scan multiplexers ignore it while scan_en is low, and the
# specification gives it no functional budget.
set_case_analysis 0 [get_ports scan_in*]
