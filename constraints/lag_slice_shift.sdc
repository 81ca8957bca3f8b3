# Lookup slice, scan shift mode

set clk_period 10000
set scan_en_value 1

# Budgets at the top's pins
set top_input_delay {ingress 3000 egress 3000 scan 3000}
set top_output_delay {result 3000 copy 3000 scan 3000}

source [file join [file dirname [info script]] lag_slice.sdc]
