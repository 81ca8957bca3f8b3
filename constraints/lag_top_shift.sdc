# Destination-resolution block, scan shift mode

set clk_period 10000
set axi_clk_period 20000
set scan_en_value 1

# Budgets at the pins
set input_delay {ingress 3000 egress 3000 axi 3000 other 3000}
set output_delay {result 3000 copy 3000 axi 3000 other 3000}

source [file join [file dirname [info script]] lag_top.sdc]
