R08 Slice clock tree, routing and sign-off timing
=================================================

The floorplan of R02 failed at detailed routing. ``place_at`` snapped the
macros to rows but not to the M4 track grid, so every macro pin lay off the
tracks::

   [WARNING DRT-0418] Term g_bucket_bank\[0\].u_bucket_bank.u_macro/rdata_out[0] has no pins on routing grid
   (1,001 such lines)
   [ERROR DRT-0255] Maze Route cannot find path of net g_group_list\[0\].u_group_list.read_data\[14\].

The fix takes, for each macro, the nearest row that puts its M4 pins on the
48 nm track pitch, which the row grid meets every eight rows. It moves the
lists and the member table up by four rows and the group tables down by
seven. The run below used that floorplan from a copy of the script in a build
folder, and the clock tree, global and detailed routing stages were started
directly rather than through make. The fix was committed to
``flow/slice_floorplan.tcl`` afterwards, so the whole slice has not yet been
rebuilt with ``make slice-final`` from a clean checkout. The aligned floorplan
placed at +50.0 ps setup, -10.4 ps hold with ideal clocks and 21,914 cells.

Detailed routing took 44 min 38 s and ended with no violation::

   [INFO DRT-0267] cpu time = 05:06:59, elapsed time = 00:44:38, memory = 8693.31 (MB)
   router violations 0
   [INFO ANT-0002] Found 0 net violations.

The flow's own summary after each stage, at the slow corner for setup and the
fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Mean flop clock arrival
     - Skew
     - Macros ahead of flops
   * - placement, aligned floorplan (ideal clocks)
     - +50.0 ps
     - -10.4 ps
     - 21,914
     - 
     - 
     - 
   * - clock tree
     - +45.0 ps
     - +9.3 ps
     - 24,312
     - 204.5 ps
     - 22.5 ps
     - 22.1 ps
   * - global route
     - +25.4 ps
     - +10.0 ps
     - 24,400
     - 213.9 ps
     - 22.9 ps
     - 11.6 ps
   * - routed and extracted
     - +3.0 ps
     - +5.7 ps
     - 24,400
     - 188.1 ps
     - 26.2 ps
     - 9.1 ps

Global routing had no overflow (27.5% of the capacity used). The clock tree
hangs each macro's clock gates on the register tree through a buffer of their
own, at a point that clocks the macros ahead of the mean flop arrival, so the
macros' 50 ps hold needed few buffers. The cell count grew by 2,469 through the
tree and hold repair. No SLVT cell was used.

Sign-off's timing group (``signoff run signoff/lag_slice.toml --only timing``)
passed every check on the routed slice, in both modes at SS, TT and FF::

   slack        setup/func/SS 0.002953 ns, g_group_table[1].select_reg/QN to
                u_activity.g_group[6].u_gate.g_small.u_icg/ENA
                hold/func/FF 0.005659 ns
   clocks       clock_arrival_clk_func_SS 0.188 ns, port skew 7.5 ps (at most 50),
                clock slew 21.9 ps at TT (at most 60)
   electrical   0 pins over slew or capacitance
   sdc, constrained, exceptions, corners, parasitics: pass

The insertion delay of 188 ps at SS is within the 350 ps that the slice may
take, and the skew of 26 ps is within the block's 100 ps. Paths through the
macros rest on their typical-only views with the 10% derate, so their slack is
an estimate. The hold slack of 5.7 ps is close to the 4 to 6 ps that flat
timing across the hierarchy can take away, so the block-level margin is thin.

The GDS is streamed by the installed flow scripts' DEF-to-GDS utility, called
from ``flow/slice.mk``, and not yet by a KLayout script of the project's own.

The full sign-off run of the slice was started at the end of the session and
had not finished, so DRC, LVS, equivalence, gate-level simulation, power and
IR are not judged yet. The layout and hand-off views (LEF and one Liberty view
per corner) were written but not yet read by the top.
