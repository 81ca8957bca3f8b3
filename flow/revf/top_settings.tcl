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
# more than the global route's estimate (R34).
#
# The south strip therefore holds only the south edge's port buffers until
# legalization. Timing-driven placement still keeps the buffers of its
# repairs: left to the repairs after the blockages were gone
# (-keep_resize_below_overflow 0), the row channel took 652 slice-output
# repeaters instead of 336, and the global route read the slices' clock pins
# 250 to 355 ps apart (R35).
set south_strip_logic 0
