# Lookup slice constraints

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10% because their Liberty view is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Hold scan_en at the mode's value. The implementation flow sets
# flow_scan_en_free and leaves it switching, so that hold repair also sees
# the shift paths.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# A slice budget is the top's budget at its pin plus the top's wiring between
# that pin and the slice pin. The wiring allowance covers the port buffer, up
# to 170 um of M7 across the other slice row and the north or south strip,
# and the offset between the top's and the slice's mean clock arrival.
set outside [at_mean_arrival clk]
set top_wiring 150

# North edge, ingress descriptors
set ingress [get_ports {ing_valid ing_key[*] ing_group[*] ing_tag[*]}]
set_input_delay {*}$outside -max [expr {[dict get $top_input_delay ingress] + $top_wiring}] $ingress
set_input_delay {*}$outside -min 0 $ingress

# North edge, results and the ingress ready
set results [get_ports {ing_ready res_valid res_dest[*] res_hash[*] res_tag[*] res_error}]
set_output_delay {*}$outside -max [expr {[dict get $top_output_delay result] + $top_wiring}] $results
set_output_delay {*}$outside -min 0 $results

# South edge, egress descriptors
set egress [get_ports {egr_valid egr_group[*] egr_hash[*] egr_meta[*]}]
set_input_delay {*}$outside -max [expr {[dict get $top_input_delay egress] + $top_wiring}] $egress
set_input_delay {*}$outside -min 0 $egress

# South edge, copies and the egress ready
set copies [get_ports {egr_ready cpy_valid cpy_dest[*] cpy_port[*] cpy_meta[*] cpy_last}]
set_output_delay {*}$outside -max [expr {[dict get $top_output_delay copy] + $top_wiring}] $copies
set_output_delay {*}$outside -min 0 $copies

# North edge, broadcast and reset from the top's registers. Clock to output
# (50 ps) and a buffered tree to all eight slices, up to 320 um away (300 ps),
# with 50 ps of clock offset.
set broadcast [get_ports {rst bc_valid bc_op[*] bc_addr[*] bc_data[*] bc_inject[*]}]
set_input_delay {*}$outside -max 400 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# North edge, replies to the top's registers. Up to 320 um of buffered wire
# (200 ps), setup (20 ps) and 80 ps of clock offset.
set replies [get_ports {rp_valid rp_active rp_ecc_corrected rp_ecc_uncorrectable rp_ecc_bucket[*]}]
set_output_delay {*}$outside -max 300 $replies
set_output_delay {*}$outside -min 0 $replies

# North edge, scan chains
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {[dict get $top_input_delay scan] + $top_wiring}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {[dict get $top_output_delay scan] + $top_wiring}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# North edge, scan enable. It runs unregistered from the top's west-edge pin
# to all eight slices, so its allowance is 250 ps.
set_input_delay {*}$outside -max [expr {[dict get $top_input_delay scan] + 250}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Give the scan_en paths a shift period of ten core cycles where the flow
# leaves scan_en switching, because scan_en only changes between shift cycles
if {[info exists ::flow_scan_en_free]} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}
