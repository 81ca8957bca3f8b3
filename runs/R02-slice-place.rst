R02 Slice through global placement
==================================

``make slice-place`` on the committed RTL at 1,024 buckets took 5 min 41 s on
eight threads (synthesis 40 s, floorplan 25 s, power grid 62 s, placement
212 s). The timing report reads::

   setup WNS 51.9 ps, TNS 0.0 ps at the slow corner
   hold WNS -11.0 ps at the fast corner, ideal clocks
   cells 21931 (LVT 9804, RVT 12127, SLVT 0, SLVT share 0.0%)
   utilization 52.2%
   global route: Total 909503 230020 25.29% 0 / 0 / 0

The core is 83.86 x 121.50 um (outline 86.02 x 123.66 um, aspect 1.44), and
the starting utilization is 51.9% of cells, taps and macros after the scan
swap. The worst paths end at the ``egr_ready`` and ``scan_out[0]`` ports (+52
and +65 ps), which their port budgets set. Internal paths keep about 175 ps,
the longest being the broadcast address to the activity word (771 ps), the
expander loop (740 ps) and the member read to the copy port (739 ps). The hold
misses are all at the macros' 50 ps hold and are repaired after the clock
tree.

Decisions taken in this run:

* Every bucket bank faces the centre, so the two inner banks share the middle
  channel. Against facing pairs, the wire length fell by 4.2% (177,343 to
  169,953 um).
* Synthesis maps to LVT and RVT only. With SLVT allowed, ABC used 28.5% SLVT
  and the placed slack was +41 ps. Without it, +61 ps.
* The M5 strap pitch was halved to 2.7 um, which brought the estimated static
  drop from 1.48% to 0.48% against the slice's 0.6% share. This estimate rests
  on an assumed activity and the typical-only macro model, so it is not a
  measurement.
* One tie cell drove 284 constant mask pins. Each tied pin now gets its own tie
  cell during placement.

Not run: the clock tree, routing and every sign-off check after placement.
The early sign-off run (``signoff run signoff/lag_slice.toml --early
build/lag_slice/4_place.odb``) passed lock, placement (taps), exceptions,
constrained and sdc.
