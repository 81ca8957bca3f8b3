# Revision F top settings, on top of revision C's
#
# The slices' pins face north, so the south row's pins stand at the bottom
# of the row channel, and the hard blockage over the channel leaves the
# south strip, 125 um below them, as near to them as the north strip. On
# revision F's RTL, revision C's placement put 35 logic cells and 6 flops
# of the broadcast's reply pipeline and the ECC status there, among them
# u_broadcast.rp_valid_q[4] and [6], and strung the timing-driven
# placement's buffers of bc_data[13] to the south row down to the south
# strip and back. Extracted, those wires cost the worst paths about 125 ps
# more than the global route's estimate (R34's run, read in R35).
#
# The south strip therefore holds only the south edge's port buffers until
# legalization. Timing-driven placement still keeps the buffers of its
# repairs: left to the repairs after the blockages were gone
# (-keep_resize_below_overflow 0), the row channel took 652 slice-output
# repeaters instead of 336, and the global route read the slices' clock pins
# 250 to 355 ps apart (R35).
set south_strip_logic 0

# The second ECO round sizes down the cells of every path that keeps its
# setup margin, and so always runs. The first round's 685 hold cells would
# take the routed top from 3,479.9 to about 3,530 um2 of cells, over
# revision D's area goal of 3,535 um2 once the spares' 25 um2 join them. On
# the routed database before the first round, this recovery took 208 um2
# off 2,092 cells, against 41 um2 at 50% of the paths (R35, in a script
# outside the flow).
set eco_area_recovery {eco2 100}
set eco_skip_when_met {}

# Both ECO rounds take every wire off once their cells are legal and route
# the top again from a new global route (flow/top/eco.tcl)
set eco_full_route {eco eco2}

# The second round's area recovery keeps its hands off the drivers of nets
# whose pins lie 30 um or more apart, the repeaters of the long wires among
# them (flow/top/eco.tcl). At 100% of the paths and with no such limit, it
# took 1,293 of those repeaters down to BUFx2 and the finished top missed
# setup by 42.8 ps (R36). On the first round's database, 3,535 nets have
# pins 30 um or more apart and 5,174 20 um or more (R36).
set eco_recovery_keep_um 30
