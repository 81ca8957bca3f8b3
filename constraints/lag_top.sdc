# Destination-resolution block constraints

source /opt/signoff/sdc.tcl

# Clocks
# axi_clk is divided from clk outside the block and enters on its own pin.
# Its rising edges fall on rising edges of clk, so both clocks start at 0 and
# the paths between them are timed.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
# The slices' views cover every corner and the top holds no SRAM, so no
# instance needs the 10% derate of a typical-only view.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en at the mode's value. The implementation flow sets
# flow_scan_en_free and leaves it switching, so that hold repair also sees
# the shift paths.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# North edge, ingress descriptors
set ingress [get_ports {ing_valid[*] ing_key[*] ing_group[*] ing_tag[*]}]
set_input_delay {*}$core_outside -max [dict get $input_delay ingress] $ingress
set_input_delay {*}$core_outside -min 0 $ingress

# North edge, results and the ingress ready
set results [get_ports {ing_ready[*] res_valid[*] res_dest[*] res_hash[*] res_tag[*] res_error[*]}]
set_output_delay {*}$core_outside -max [dict get $output_delay result] $results
set_output_delay {*}$core_outside -min 0 $results

# South edge, egress descriptors
set egress [get_ports {egr_valid[*] egr_group[*] egr_hash[*] egr_meta[*]}]
set_input_delay {*}$core_outside -max [dict get $input_delay egress] $egress
set_input_delay {*}$core_outside -min 0 $egress

# South edge, copies and the egress ready
set copies [get_ports {egr_ready[*] cpy_valid[*] cpy_dest[*] cpy_port[*] cpy_meta[*] cpy_last[*]}]
set_output_delay {*}$core_outside -max [dict get $output_delay copy] $copies
set_output_delay {*}$core_outside -min 0 $copies

# West edge, AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max [dict get $input_delay axi] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_output_delay {*}$axi_outside -max [dict get $output_delay axi] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# West edge, resets, each in the domain of its synchronizer
set_input_delay {*}$core_outside -max [dict get $input_delay other] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max [dict get $input_delay other] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# West edge, scan. The last chain shifts on axi_clk and the others on clk.
set axi_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max [dict get $input_delay other] [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [dict get $output_delay other] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi_outside -max [dict get $input_delay other] [get_ports scan_in\[$axi_chain\]]
set_input_delay {*}$axi_outside -min 0 [get_ports scan_in\[$axi_chain\]]
set_output_delay {*}$axi_outside -max [dict get $output_delay other] [get_ports scan_out\[$axi_chain\]]
set_output_delay {*}$axi_outside -min 0 [get_ports scan_out\[$axi_chain\]]
