# Lopperon-SPU constraints

# Mode defaults
# A mode file read ahead of this one overrides these. The flow reads this file alone and gets the
# functional clocks with scan_en free.
if {![info exists ::sdc_mode]} { set ::sdc_mode flow }
if {![info exists ::core_period]} { set ::core_period 741 }
set ring_period 10000

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drive and load
# Timing views are written with port_driver set to an empty string, because the driver names a
# cell of the slow library.
if {![info exists ::port_driver]} { set ::port_driver BUFx4_ASAP7_75t_R }
if {$::port_driver ne ""} {
    set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets
# Delays count from the mean clock arrival at the registers once the tree is built. The shift mode
# sets port_budget, which then holds for every interface.
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]
foreach {interface delay} {window 300 template 370 descriptor 333 result 370} {
    set budget($interface) [expr {[info exists ::port_budget] ? $::port_budget : $delay}]
}

# Window write
set window_inputs [get_ports {win_valid win_bank* win_addr* win_last win_data*}]
set_input_delay {*}$core_arrival -max $budget(window) $window_inputs
set_input_delay {*}$core_arrival -min 0 $window_inputs
set_output_delay {*}$core_arrival -max $budget(window) [get_ports win_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports win_ready]

# Template
set template_inputs [get_ports {tpl_valid tpl_last tpl_data*}]
set_input_delay {*}$core_arrival -max $budget(template) $template_inputs
set_input_delay {*}$core_arrival -min 0 $template_inputs
set_output_delay {*}$core_arrival -max $budget(template) [get_ports tpl_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports tpl_ready]

# Descriptor
set descriptor_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_arrival -max $budget(descriptor) $descriptor_inputs
set_input_delay {*}$core_arrival -min 0 $descriptor_inputs
set_output_delay {*}$core_arrival -max $budget(descriptor) [get_ports desc_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports desc_ready]

# Result
set result_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$core_arrival -max $budget(result) [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max $budget(result) $result_outputs
set_output_delay {*}$core_arrival -min 0 $result_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out]

# Reset and scan pins
# These have no functional budget. They take 40% of their clock's period, the share that the
# shift mode gives every port (4 of 10 ns).
set core_test_budget [expr {0.4 * $::core_period}]
set ring_test_budget [expr {0.4 * $ring_period}]

# Resets
# Both count from the mean clock arrival, like the other ports, so that the hold check of the
# first synchronizer stage sees a reset launched from the top's own clock tree.
set_input_delay {*}$core_arrival -max $core_test_budget [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_arrival -max $ring_test_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_rst_n]

# Scan chains 0 to 7 on core_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max $core_test_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_test_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Scan chain 8 on ring_clk
set_input_delay {*}$ring_arrival -max $ring_test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_arrival -max $ring_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[8]}]

# Scan enable
set_input_delay {*}$core_arrival -max $core_test_budget [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Free scan enable in the flow
if {$::sdc_mode eq "flow"} {
    # Bound scan_en to one shift period. Only the flow leaves it free, so that the chains get hold
    # repair. It reaches both clock domains and changes only between shift and capture.
    set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
    # Drop the hold checks of scan_en, which changes only between shift and capture
    set_false_path -hold -from [get_ports scan_en]
}

# Register names
# Netlists and layouts are flat, with units joined by dots. Synthesis keeps the units as modules and
# sets unit_separator to / before it reads this file.
if {![info exists ::unit_separator]} { set ::unit_separator . }
proc registers {pattern} {
    get_cells [string map [list . $::unit_separator] $pattern]
}

# Asynchronous reset inputs
# Each raw reset feeds only the first stage of its synchronizer, and the bound, with clock latency
# ignored, keeps the wire short. The hold check stays.

# Bound the raw core reset into u_core_rst_sync to two core periods
# Its input delay counts from the mean clock arrival, about 300 ps at SS, which the bound does not
# see on the capture side, and the raw reset only has to settle within the synchronizer's cycles.
set_max_delay -ignore_clock_latency [expr {2 * $::core_period}] -from [get_ports core_rst_n] -to [registers u_core_rst_sync.stage1*]
# Bound the raw ring reset into u_ring_rst_sync
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n] -to [registers u_ring.u_ring_rst_sync.stage1*]

# Ring to core crossings
# core_clk and ring_clk have no fixed phase. Each crossing is bounded to one period of the capturing
# clock with clock latency ignored, so that held data settles before its synchronized request
# enables the capture, and its hold check is dropped.

# Bound the configuration request into u_cfg_req_sync
set_max_delay -ignore_clock_latency $::core_period -from [registers u_ring.cfg_req_q*] -to [registers u_ring.u_cfg_req_sync.stage1*]
# Drop hold on the configuration request, whose clocks have no fixed phase
set_false_path -hold -from [registers u_ring.cfg_req_q*] -to [registers u_ring.u_cfg_req_sync.stage1*]
# Bound the configuration word, which cfg_core_q loads only after the request is synchronized
set_max_delay -ignore_clock_latency $::core_period -from [registers u_ring.cfg_xfer_q*] -to [registers u_ring.cfg_core_q*]
# Drop hold on the configuration word, which is held until the acknowledge returns
set_false_path -hold -from [registers u_ring.cfg_xfer_q*] -to [registers u_ring.cfg_core_q*]
# Bound the status acknowledge into u_st_ack_sync
set_max_delay -ignore_clock_latency $::core_period -from [registers u_ring.st_ack_q*] -to [registers u_ring.u_st_ack_sync.stage1*]
# Drop hold on the status acknowledge, whose clocks have no fixed phase
set_false_path -hold -from [registers u_ring.st_ack_q*] -to [registers u_ring.u_st_ack_sync.stage1*]

# Core to ring crossings

# Bound the configuration acknowledge into u_cfg_ack_sync
set_max_delay -ignore_clock_latency $ring_period -from [registers u_ring.cfg_ack_q*] -to [registers u_ring.u_cfg_ack_sync.stage1*]
# Drop hold on the configuration acknowledge, whose clocks have no fixed phase
set_false_path -hold -from [registers u_ring.cfg_ack_q*] -to [registers u_ring.u_cfg_ack_sync.stage1*]
# Bound the status request into u_st_req_sync
set_max_delay -ignore_clock_latency $ring_period -from [registers u_ring.st_req_q*] -to [registers u_ring.u_st_req_sync.stage1*]
# Drop hold on the status request, whose clocks have no fixed phase
set_false_path -hold -from [registers u_ring.st_req_q*] -to [registers u_ring.u_st_req_sync.stage1*]
# Bound the status word, which status_ring_q loads only after the request is synchronized
set_max_delay -ignore_clock_latency $ring_period -from [registers u_ring.st_xfer_q*] -to [registers u_ring.status_ring_q*]
# Drop hold on the status word, which is held until the acknowledge returns
set_false_path -hold -from [registers u_ring.st_xfer_q*] -to [registers u_ring.status_ring_q*]
