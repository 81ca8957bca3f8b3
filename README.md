# Destination-resolution block

This repository holds the destination-resolution block of a VOQ chassis packet
processor, in ASAP7 at 1.0 GHz. Eight lookup slices (`lag_slice`, hardened once
and placed eight times as `u_slice0` to `u_slice7`) each resolve one ingress
descriptor per cycle into a fabric destination and a CRC-32 hash, and expand
egress descriptors into one copy per cycle. The top (`lag_top`) holds the
AXI4-Lite registers, the staging file of bucket changes, the migration
sequencer and the broadcast that writes all eight table copies. Each slice
holds nine fakeregfile macros, so the block has 72.

![The routed top](doc/images/lag_top_final.png)

The routed top (run R17). The top logic sits in the north strip, the slices
stand in two rows of four, repeaters and clock buffers stand in the row
channel, and the top's M7 wires cross the slices.

## Status

Revision A is signed off at both levels. One `make signoff` from a clean
checkout of `04652ce` (R18) rebuilt both levels to GDS and gave **SIGNOFF
PASS lag_slice** (28 checks passed) and **SIGNOFF PASS lag_top** (30 checks
passed), and the project's own checks passed in the same run: the scan
shift of every chain of both levels, the four-state reset simulation, and
flat timing across the hierarchy with insertion delay and skew.
`signoff/pending` is empty. The run reproduced R14's slice and R17's top
exactly (the same routed netlists), so the figures below come from those
runs.

**RTL freeze.** The RTL is frozen at commit `5f4c9f2`, the last commit that
changed `rtl/`; both signed-off levels are built from it. A later RTL change
needs a reason from a report, a review or a failing test.

Closed: the specification, the protocol models, the RTL of both levels, the
testbench with its workload figures, coverage and mutant bars, both levels'
whole flow and sign-off (scan, clock trees, power grid and IR drop,
placement, routing, two ECO rounds at the top, GDS, LVS, equivalence with the
RTL), the own GDS streamer, the flat timing script, and the scan shift and
four-state reset simulations of both levels. Open: revision B (the
functional ECO).

R17 fixed the top's last misses at their cause. Wires through the vertical
channels, where no repeater can stand, ran about 127 um on M3; routing
obstructions now keep M3 out of those gaps and the slices' free edges beside
them, so they take M5 or M7. The row channel's placement blockage had pushed
126 buffers (R14) about 125 um away from their nets, into the strips; the
flow now moves each buffer back into its nets' box before legalization. The
ECO rounds also upsize clock buffers over 60 ps of clock slew at SS and
repair the paths into the slices with 30 ps more setup uncertainty, for the
slice views' scalar setup arcs without the slice's on-chip variation (see
`runs/R16-channel-wires.rst` and `runs/R17-top-channels-closed.rst`).

The figures come from the runs named in the table: R01 to R07 on commits
`2f881bb` to `4700a3a`, R10 on `7385a01`, R12 on `39b0b10`, R14 on `4b260fd`
(the slice), R17 on `fec8926` (the top), and R18 on `04652ce` (both, from a
clean checkout).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells | about 22,000 | 21,453 synthesized, 25,871 routed | R01, R10 |
| Buckets per slice | 768 to 1,536 | 1,024 | R01 |
| Top cells | about 14,000 | 14,069 synthesized, 27,925 routed without the slices | R14, R17 |
| Macros | 9 a slice, 72 in all | 9 a slice | R02 |
| Slice starting utilization | 52% | 52.2% at placement, 55.8% routed | R10 |
| Slice aspect | at most 1.5:1 | 1.44 (86.02 x 123.66 um outline) | R02 |
| Channels between slices | at most 12 um, plain | 5.56 um vertical, 10.8 um row, no logic cells | R12 |
| Routing layers | M1 to M5 slice, M1 to M7 top | as set in the flow and checked | R04, R10, R17 |
| SLVT share | at most 32% | 0.0% in the slice, 0.0% at the top | R10, R17 |
| Ingress latency | at most 10 cycles | 8 cycles | R06 |
| Lookup rate per slice | at least 0.99 | 1.0 | R10, R17 |
| Copy rate per slice | at least 0.99 | 1.0 | R10, R17 |
| Line and branch coverage | 90% | slice 100% and 100%, top 98.9% and 98.3% | R10, R17 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 93.3% and 95.0%, top 90.0% and 90.0% | R10, R17 |
| Core clock 1.0 GHz at SS with hold at FF | met after routing | slice: setup +46.7 ps, hold +8.2 ps; top: setup +16.7 ps, hold +16.1 ps; flat: setup +10.6 ps at SS, hold +9.1 ps at FF | R10, R17 |
| Insertion delay | 590 ps from the pin, 350 in a slice, 700 for `axi_clk` | slice alone 187.0 ps; flat: 564.0 ps to the latest flop, 155.0 ps inside a slice, 535.9 ps for `axi_clk` | R10, R17 |
| Skew | at most 100 ps | slice alone 26.3 ps; flat over the `clk` flops: 64.7 ps; `axi_clk`: 4.0 ps | R10, R17 |
| Clock slew at registers | at most 60 ps at TT | slice 23.8 ps; top 53.0 ps at `entry[3]_reg` (0 of 3,732 pins over) | R10, R17 |
| Static IR drop | 0.6% slice, 1.4% top | slice 0.225%; top 0.568% (VDD), 0.904% (VSS) at 295.0 mW | R10, R17 |
| Slice power on the workload | | 36.12 mW at TT, 27.93 mW of it in the macros (estimate) | R10 |
| DRC and LVS | no class of error beyond a stock block's | slice pass; top pass (DRC on 215 of 1,073 windows) | R10, R17 |
| Scan chains | 4 a slice, 2 core and 1 AXI at the top | slice: 4 chains of 954 flops shift (79 s); top: 35 chains, 34,260 scan flops shift (1,465 s) | R10, R17 |

The slice's and the top's power and drop rest on the typical-only macro views
and the macro powers of the limits, so they are estimates. The top's drop
comes from the slice abstract whose supply pins are cut into 2.7 um pieces:
the analysis draws a block's current from the middle of each pin shape, and
with whole pins R12 read 3.67%. The four-state reset simulation passes on the
final netlists of both levels.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys, OpenROAD, OpenSTA, Verilator and Icarus Verilog. The flow uses the ASAP7
platform under `/opt/orfs/flow/platforms/asap7`. The protocol models need the
Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement, the floorplan check and `signoff run --early` on both levels |
| `make slice-place` | Slice synthesis, floorplan, power grid, scan and global placement in `build/lag_slice` |
| `make top-place` | Top synthesis, slice abstract, floorplan, power grid and global placement in `build/lag_top` |
| `make check-floorplan` | Holds the placed slice to its floorplan and scan targets |
| `make check-top-floorplan` | Holds the placed top to its arrangement, channel and pin-side targets |
| `make scan-shift` | Shifts a pattern through every scan chain of the latest netlists |
| `make reset-x` | Four-state reset simulation of both levels in Icarus |
| `make model` | Runs the Murphi models of the migration protocol (outside CI) |
| `make images` | Copies the layout pictures into `doc/images` |
| `make slice-final slice-views` | The slice through clock tree, routing, fill, GDS and its views of each corner |
| `make top-final top-views` | The top through scan, clock trees, routing, two ECO rounds on the extracted routed database, fill and GDS, with its views |
| `make flat-timing` | Times the top with all eight slices flat, in both modes at SS and FF, and judges insertion delay and skew |
| `make handoff` | Copies the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels to `build/handoff` |
| `make signoff` | Builds both levels to GDS and runs `signoff run` on each, the scan shift, four-state reset and flat timing checks |

`build/` is a scratch folder. You can make it a link to a cache folder, and
every result can be rebuilt from the committed files.

## Documents

- `doc/interface.rst`: ports, tables, timing, registers and commands, enough
  to verify from.
- `doc/plan.rst`: the design plan with its floorplan, clocking, sizes and
  margins.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/models.rst`: the protocol models.
- `runs/index.rst`: the table of runs, with a record of each.
