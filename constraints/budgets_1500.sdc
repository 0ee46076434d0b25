# Lopperon-SPU 1,500 MHz grade: port budgets

# Scale the functional port budgets with the period
# Read after constraints/lopperon_spu.sdc, whose delays for the four west
# interfaces these replace. Each is the 1,350 MHz grade's budget times 666/741,
# rounded up to the ps. The shift mode keeps its 4 ns for every port.
# grade_budgets may be set ahead of this file to time the grade against other
# budgets, as the report of the 1,350 MHz grade's arrivals does.
if {![info exists ::grade_budgets]} {
    set ::grade_budgets {window 270 template 333 descriptor 300 result 333}
}

if {$::sdc_mode ne "shift"} {
    # Reuse the mean arrival of the common constraints where it is in scope
    if {[info exists core_arrival]} {
        set grade_arrival $core_arrival
    } else {
        set grade_arrival [at_mean_arrival core_clk]
    }
    foreach {interface delay} $::grade_budgets {
        set grade_budget($interface) $delay
    }

    # Window write
    set_input_delay {*}$grade_arrival -max $grade_budget(window) [get_ports {win_valid win_bank* win_addr* win_last win_data*}]
    set_output_delay {*}$grade_arrival -max $grade_budget(window) [get_ports win_ready]

    # Template
    set_input_delay {*}$grade_arrival -max $grade_budget(template) [get_ports {tpl_valid tpl_last tpl_data*}]
    set_output_delay {*}$grade_arrival -max $grade_budget(template) [get_ports tpl_ready]

    # Descriptor
    set_input_delay {*}$grade_arrival -max $grade_budget(descriptor) [get_ports {desc_valid desc_data*}]
    set_output_delay {*}$grade_arrival -max $grade_budget(descriptor) [get_ports desc_ready]

    # Result
    set_input_delay {*}$grade_arrival -max $grade_budget(result) [get_ports res_ready]
    set_output_delay {*}$grade_arrival -max $grade_budget(result) [get_ports {res_valid res_data*}]
}
