# Destination-resolution block, functional mode

set clk_period 1000
set axi_clk_period 2000
set scan_en_value 0

# Budgets at the pins
set input_delay {ingress 450 egress 400 axi 900 other 450}
set output_delay {result 500 copy 550 axi 1000 other 550}

source [file join [file dirname [info script]] lag_top.sdc]
