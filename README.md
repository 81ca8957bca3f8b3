# Destination-resolution block

This repository holds the destination-resolution block of a VOQ chassis packet
processor, in ASAP7 at 1.0 GHz. Eight lookup slices (`lag_slice`, hardened once
and placed eight times as `u_slice0` to `u_slice7`) each resolve one ingress
descriptor per cycle into a fabric destination and a CRC-32 hash, and expand
egress descriptors into one copy per cycle. The top (`lag_top`) holds the
AXI4-Lite registers, the staging file of bucket changes, the migration
sequencer and the broadcast that writes all eight table copies. Each slice
holds nine fakeregfile macros, so the block has 72.

![Top placed on the early slice abstract](doc/images/lag_top_place.png)

The top after global placement on the early abstract of the placed slice (run
R03). The top logic sits in the north strip, and the slices stand in two rows
of four.

## Status

Revision A is taken through global placement at both levels. The slice is
routed with a GDS (R08), and its full sign-off run gives **SIGNOFF PASS
lag_slice** (R09, figures in `runs/signoff.csv`). That database was built with
stages run by hand on a floorplan fix that was committed afterwards, and a
rebuild from a clean checkout has not been run yet. The block is **not signed
off**, because the top has no sign-off run yet. Open are the top's clock tree, scan, routing and GDS, its
sign-off run and IR analysis, a passing `make signoff`, the hand-off views and
revision B. Closed are the specification, the protocol models, the RTL of both
levels, the testbench with its workload figures, coverage and mutant bars, and
the placed designs with their floorplan checks. The figures below come from the runs named in the table, on commits
`2f881bb` to `4700a3a`. R08 ran on the slice RTL, unchanged since `2e47efc`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells | about 22,000 | 21,453 synthesized, 21,931 placed | R01, R02 |
| Buckets per slice | 768 to 1,536 | 1,024 | R01 |
| Top cells | about 14,000 | 14,002 synthesized | R07 |
| Macros | 9 a slice, 72 in all | 9 a slice | R02 |
| Slice starting utilization | 52% | 51.9% | R02 |
| Slice aspect | at most 1.5:1 | 1.44 (86.02 x 123.66 um outline) | R02 |
| Slice setup at placement, SS, 5% OCV, 30 ps | WNS no worse than -50 ps | +51.9 ps, TNS 0 | R02 |
| Top setup at placement, functional mode | met | -183.8 ps on five scan outputs, TNS -1,002 ps | R07 |
| Channels between slices | at most 12 um, plain | 5.4 um vertical, 10.8 um row, no logic cells | R07 |
| Routing layers | M1 to M5 slice, M1 to M7 top | as set in the flow and checked | R04, R07 |
| SLVT share | at most 32% | 0% in the slice, 2.1% at the top | R02, R03 |
| Ingress latency | at most 10 cycles | 8 cycles | R06 |
| Lookup rate per slice | at least 0.99 | 1.0 | R06 |
| Copy rate per slice | at least 0.99 | 1.0 | R06 |
| Line and branch coverage | 90% | 98.9% lines, 98.3% branches (top) | R06 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 18, slice 28 and 19 | R06 |
| Core clock 1.0 GHz at SS with hold at FF | met after routing | slice: setup +3.0 ps at SS, hold +5.7 ps at FF; top not routed | R08 |
| Insertion delay and skew | 590, 350, 700 ps, skew 100 ps | slice: 188 ps at SS, skew 26 ps; top has no tree | R08 |
| Clock slew at registers | at most 60 ps at TT | slice: 21.9 ps | R08 |
| Static IR drop | 0.6% slice, 1.4% top | slice: 0.225% (VSS), 0.221% (VDD); top not analysed | R09 |
| Slice power on the workload | | 36.07 mW at TT, 27.93 mW of it in the macros (estimate) | R09 |
| Slice DRC and LVS | no class of error beyond a stock block's | pass | R09 |

The slice's power and drop rest on the typical-only macro views and the
macro powers of the limits, so they are estimates. The own scan shift
simulation passes on the four chains of the placed slice and fails on the top,
whose flops are not yet scan flops (listed in `signoff/pending`).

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
| `make signoff` | Builds the slice to GDS and runs its sign-off and own checks, then the top through placement and its sign-off run, which fails until the top is routed |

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
