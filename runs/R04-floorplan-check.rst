R04 Floorplan check on planted faults
=====================================

``scripts/check_floorplan.tcl`` holds the placed slice and the flow's settings
to the floorplan and scan targets. On the placed slice of R02 every check
passed::

   check utilization: ok (51.3% at the start of placement, target 52%)
   check aspect: ok (core 82.24 x 119.34 um, aspect 1.45)
   check pins: ok (499 signal pins; )
   check macros: ok (9 macros; )
   check keepouts: ok (0 cells within 1.0 um of a macro )
   check chains: ok ({chain 0 919 flops} {chain 1 920 flops} {chain 2 920 flops} {chain 3 920 flops}; ...)

``tests/cases/floorplan_faults.tcl`` writes three faulty copies of that
database, and the check failed on each with exit status 1::

   pin_side:          check pins: FAIL (499 signal pins; {egr_valid off the south edge})
   macro_orientation: check macros: FAIL (9 macros; {... PLACED} {... R180})
   chain_cut:         check chains: FAIL ({chain 2 reaches 0 scan loads from scan_in[2]} ...)

These figures are from the placed slice of an earlier RTL build of the same
session. The flow's own stop checks (a constraint that matches nothing, an
unconstrained endpoint, an illegal or mis-facing macro and an unconnected
supply) were each seen to fail on a planted fault in the flow's build folder.
