# Lookup slice, functional mode

set clk_period 1000
set scan_en_value 0

# Budgets at the top's pins
set top_input_delay {ingress 450 egress 400 scan 450}
set top_output_delay {result 500 copy 550 scan 550}

source [file join [file dirname [info script]] lag_slice.sdc]
