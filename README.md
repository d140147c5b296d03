# Kapuas-ISQ

Kapuas-ISQ is the lockstep-checked integer issue scheduler of an automotive
safety core. Two copies of a 48-entry issue queue run the same micro-op
stream, the checker two cycles behind the primary, and the shared logic
between them compares every grant. A mismatch kills the unchecked issues,
which both copies then reissue; a second mismatch of the same entry rolls the
core back. A decayed count of divergences raises a fault report on its own
200 MHz clock. The block is one flat level in ASAP7, built for 850 MHz at the
slow corner, with about 50,000 cells and 16 payload SRAM macros.

It is delivered in two revisions: `base`, and `narrow`, which gives the
vector unit to the north a full-width strip of 8.1 um along the north edge.
Release 1.1 adds a compare of the two copies' payloads and spare cells, made
as an ECO on both routed layouts of release 1.0.

![Placement of the narrowed revision of release 1.1, north up: copy regions, loop fences, macros, spare clusters and the strip given up](runs/placement_narrow_eco1.png)

The design is described in `doc/`: the specification (`doc/specification.rst`,
with floorplan, clocking and budgets of both revisions and the release 1.1
change), the interface (`doc/interface.rst`, every port and register), the
design review (`doc/design_review.rst`), the testbench (`doc/testbench.rst`),
the protocol model (`doc/protocol_model.rst`) and the integration notes
(`doc/integration.rst`). Run records are in `runs/`.

## Status

**Release 1.1** is commit `4b2d4ec`, signed off in both revisions.
`make signoff` from a clean checkout of `999b663` built both release-1.0
revisions, applied both ECOs and ran the whole sign-off command on both ECO
configurations (`runs/signoff_10_11.rst`): the base revision gave `SIGNOFF
PASS` (`signoff_10`, 29 checks passed); in the narrowed revision every item
passed, and the verdict read `SIGNOFF FAIL` (`signoff_11`, 28 passed) only
because the pending list still held the row of an earlier run's slew miss,
under which nothing failed any more. Commit `4b2d4ec` adds only the run
records and empties the pending list. On the same build at that commit,
`signoff run --release` gave `SIGNOFF PASS` on both configurations
(30 checks passed in each, `runs/release_1_1.rst`). `make signoff` on a
clean clone of `89c1334`, which adds only records, gave `SIGNOFF PASS` on
both configurations (`signoff_12`, `signoff_13`, 29 checks passed each)
with every recorded figure the same (`runs/signoff_10_11.rst`).

**Release 1.0** is commit `22bbf15`, signed off in both revisions: `make
signoff` from a clean checkout gave `SIGNOFF PASS` on both configurations
(`signoff_6`, `signoff_7`, `runs/signoff_6_7.rst`), and `signoff run
--release` passed on both (`runs/release_1.rst`). Its RTL, constraints,
flow scripts and sign-off configurations are unchanged in release 1.1, so
`make signoff-1.0` rebuilds and signs it off again; that was not rerun for
release 1.1.

The counts of checks passed in this README include the lock compare, which
compares the project's copy of the locked limits with the lock folder beside
the checkout. In a checkout without that folder the compare reads not
applicable, and each verdict counts one check fewer.

CI (`make ci`) passed on a clean clone of commit `36de672`: 27
steps passed, 0 failed, in 18 minutes, the sign-off steps at eight threads.

| Item | State |
| --- | --- |
| Specification, interface, design review | written; `doc/`; release 1.1 findings DR-25 to DR-30 with their coverage |
| RTL, full size, `ENTRIES` = 48 | release 1.0 frozen at `f511e3a`; release 1.1 as `eco/rtl.patch` |
| Testbench, coverage, mutants | 12 runs pass on the patched RTL and on both ECO netlists; 100% of lines and branches; mutants 28 of 30, control 20 of 20 on the patched RTL (2 survivors listed in `doc/testbench.rst`) |
| Payload fault bench | 39 cases pass on the patched RTL, 38 fail on the release-1.0 RTL (`make eco-payload-faults`) |
| Equivalence | both ECO netlists proved equal to the reference (equiv, every point) and to the patched RTL (rtl) but for 19 of 29,770 points, the allocators' free counts, on 64 random runs of 20,000 cycles; both proved equal to the patched RTL with the scan enable off (own check) |
| ECO | every release-1.0 cell in place: 888 cells added to the base revision and 1,066 to the narrowed one, none removed, resized or moved (`runs/signoff_10_11.rst`) |
| Floorplan, spares, scan | floorplan and spare checks, spare case and scan shift through every chain pass on both ECO layouts (`make eco-own-checks`); spares per region 42 in the primary, 42 in the checker, 38 in the gap |
| Clock tree (own targets) | both ECO layouts pass: insertion at most 279.6 ps (base) and 275.7 ps (narrowed) against 300, 43.6 and 37.3 ps across branches against 60 |
| Routing, GDS | 0 router violations, 0 opens or shorts in both |
| Hand-off views | built for both ECO revisions; models within 2.19 ps (base) and 2.16 ps (narrowed) of the block (`make model-check`) |
| Pin comparison | 603 ports of the two ECO layouts: west, east and south unchanged, north in order on the new edge (`make eco-compare-pins`) |

Open: two mutants survive on the patched RTL (`doc/testbench.rst`). The
DRC deck judges only 40 of the 200 windows that the sign-off command draws,
and LVS traces metal without device extraction. The payload macros have a
typical timing view only, so paths through them are estimates. The cause of
the setup loss of release 1.0 since `signoff_4` is in `runs/setup_loss.rst`;
no change was made for it. The release-1.0 configurations were not run
again for release 1.1. `signoff/pending` is empty.

## What changed in release 1.1

Each copy folds both 45-bit halves of every payload that it issues or reads
into 8-bit signatures, and the shared logic compares them with the issued
tags in G+4. A row read or written at the wrong address, in either copy,
and a row left stale by a lost write, then fail the check as a tag
difference does (cause bit 1). Release 1.0 compared only parity, which such
a row keeps, so a fault in a copy's payload addressing went unseen; the
mutant draw of release 1.0 had shown one (the design review, DR-25 to
DR-30). `INJECT` bit 3 selects a payload injection, so that software can
exercise the compare. No port, macro or pipeline cycle is added.

Spare cell clusters (inverter, NAND, NOR, AOI, XOR, tie) in each copy's
regions and the gap allow later fixes in metal.

The change is an ECO on each revision's routed release-1.0 database: `make`
rebuilds release 1.0 from its unchanged sources, applies the patches in
`eco/` to a copy, and runs the ECO stage (`flow/eco.tcl`) on the routed
database before filler cells. Only flip-flop, macro and input-buffer pins
are read or changed, because layout repair restructured the logic between
registers; registers whose next state changes get a gate in front of their
D pins (`runs/release_1_1_eco.rst`).

## Targets

Release 1.1 figures come from the `make signoff` run at commit `999b663`:
`signoff_10` for the base revision and `signoff_11` for the narrowed one
(`runs/signoff_10_11.rst`), and from the project's own checks of the same
run; the release runs at `4b2d4ec` gave the same figures
(`runs/release_1_1.rst`).

| Target | Limit | Base (`signoff_10`) | Narrowed (`signoff_11`) |
| --- | --- | --- | --- |
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed; release run SIGNOFF PASS, 30 passed | every item passed; `electrical` failed on a stale pending row only (above); release run SIGNOFF PASS, 30 passed |
| `clk` setup, SS, 5% OCV, extracted | slack >= 0 | +16.3 ps (func), +7462 ps (shift) | +22.7 ps (func), +7512 ps (shift) |
| Hold, FF, both modes | slack >= 0; 10 ps kept | +12.9 ps | +16.3 ps |
| Slew and load | Liberty and SDC limits | 0.258 ns (0.32), 12.7 fF (23.0) | 0.255 ns (0.32), 10.9 fF (23.0) |
| Clock slew at TT, port skew at SS | 60 ps; 58.8 ps | 47.5 ps; 17.0 ps | 48.1 ps; 20.0 ps |
| Clock tree (own targets) | 60 ps per branch and across, 300 ps at SS | 43.6 ps across, 279.6 ps | 37.3 ps across, 275.7 ps |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | 2000 |
| Frozen start (placement, ports, pins, pin order, outline) | 0 changes | 0 of each | 0 of each |
| ECO size | every start cell in place | 888 cells added (731 logic, 122 spares, 6 clock buffers, 29 hold buffers), 0 removed, resized or moved; 1,790 nets routed again | 1,066 added (731, 122, 6, 207), 0, 0, 0; 2,366 nets |
| Die area (goal) | 19,804 / 18,198 um2 | 19,804 um2 | 18,198 um2 |
| Static IR drop | under 2% per rail | 1.22% VDD, 1.14% VSS | 1.20% VDD, 1.17% VSS |
| DRC, the kit's deck | no class of error beyond a stock block's | 0 judged, on 40 of the 200 windows drawn | 0 judged, the same |
| LVS | every pin and port on its net | pass, metal traced, no device extraction | pass, the same way |
| Power | (none stated) | 129.9 mW at TT, 107.6 in the macros | 129.6 mW, 107.6 in the macros |
| Size | about 50,000 cells | 49,030 in the reference netlist, 58,442 placed | 49,030, 58,262 placed |

Release 1.0 figures, from `make signoff` at commit `22bbf15` (`signoff_6`
and `signoff_7`, `runs/signoff_6_7.rst`):

| Target | Limit | Base (`signoff_6`) | Narrowed (`signoff_7`) |
| --- | --- | --- | --- |
| `clk` setup, SS, 5% OCV, extracted | slack >= 0 | +15.2 ps (func), +7463 ps (shift) | +22.5 ps (func), +7512 ps (shift) |
| Hold, FF, both modes | slack >= 0; 10 ps kept | +12.9 ps | +16.0 ps |
| `fault_clk` 200 MHz | slack >= 0 | met | met |
| Port budgets (530, 590, 765, 470 ps, 2.2 ns) | as constrained | met; port window 22.2 ps at FF (58.8) | met; 20.5 ps (58.8) |
| Slew and load | Liberty and SDC limits | 0.246 ns (0.32), 10.8 fF (23.0) | 0.242 ns (0.32), 10.1 fF (23.0) |
| Divergence to `rob_` | at most 5 cycles after the grant | 5 cycles, by design and bench assertion | the same netlist |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | 2000 |
| SLVT share | at most 35% of cells | 11.42% of 57,554 | 10.29% of 57,196 |
| Outline | about 2:1, long side west to east | 196.074 x 97.740 um core, 2.006 | 196.074 x 89.640 um core, 2.187 |
| Starting utilization | 44%, or 48% once the strip is given | 44.00% | 47.97% |
| Die area (locked goal) | at most 19,810 um2 | 19,804 um2 | 18,198 um2 |
| Copy regions | at least 10 um apart | 10.8 um | 10.8 um |
| Clock tree (own targets) | 60 ps per branch and across, 300 ps at SS | 29.9 ps across, 265.8 ps | 37.4 ps across, 276.0 ps |
| Signal routing | M1 to M7 | M7 at most | M7 at most |
| Static IR drop | under 2% per rail | 1.22% VDD, 1.14% VSS | 1.20% VDD, 1.17% VSS |
| Global route | no overflow | 0 | 0 |
| DRC, the kit's deck | no class of error beyond a stock block's | 0 judged, on 40 of the 200 windows drawn | 0 judged, on 40 of the 200 windows drawn |
| LVS | every pin and port on its net | pass, by tracing metal to the cells' pins; no device extraction | pass, the same way |
| Power | (none stated) | 129.4 mW at TT, 107.5 in the macros | 129.2 mW, 107.5 in the macros |
| Size | about 50,000 cells | 48,630 synthesized, 48,013 logic cells routed | the same netlist |

## What each check covers

Checks that were not applicable: antenna (the kit has no antenna rules),
rebuilt (no view is committed), levels (one flat level), faults (the
project plants no fault of its own) and record in the runs that write it
(`--record`). Each release 1.1 configuration freezes placement, ports,
pins, pin order and outline against its release-1.0 database before filler
cells; of release 1.0, the narrowed configuration freezes ports and pin
order against the base layout.

- **DRC** figures (0 judged violations) cover 40 of the 200 windows that the
  sign-off command draws over each die. The rest of each layout was checked
  only by the router's own rules. Markers of 13 rules that stock blocks
  also break (66,264 and 63,498) are not judged.
- **LVS** figures come from tracing the GDS's metal and vias to the cells'
  pins and comparing the connections with the database. The kit has no
  LVS deck, so no device was extracted.
- **Timing** through the payload macros rests on their typical view,
  derated by 10%, and one RC rule set serves the slow and the fast corner.
- **Equivalence** of the allocators' free counts rests on random cycles in
  the RTL check (20 points in release 1.0, 19 in release 1.1); the own
  equivalence check proves each routed netlist equal to its RTL with scan
  held off. The reference of the release 1.1 `equiv` check takes the
  release-1.0 synthesis of every unchanged instance.
- **Forces** on internal nets are used only by the payload fault bench,
  which runs on the RTL, never on a netlist.

## Building

You need the installed ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), Verilator, OpenROAD, and the sign-off command `signoff`,
which is the project's sign-off and is not part of this repository. The
commands of the team's synthesis, layout, simulation and equivalence tools
are in `tools/`, whose README gives their versions and the step that each
runs.

| Command | What it does |
| --- | --- |
| `make synth` | synthesizes the RTL into `build/synth/`, with cells by unit, the copy separation check and the SLVT share |
| `make place` | floorplan, power grid, scan, placement and placed timing into `build/flow/` (`FLOW_VARIANT=narrow` for the narrowed revision) |
| `make final` | clock tree, global and detailed routing, clock balance and hold repair on the routed wires, fill and GDS, each stage's database kept |
| `make views` | the hand-off views of a revision into `build/views/` |
| `make model-check` | each port of the routed block against its Liberty model, 5 ps at most |
| `make compare-pins` | the pins of the two routed revisions, edge by edge; `make pin-table` writes the table of the integration notes |
| `make equiv NETLIST=...` | proves a netlist equal to the RTL |
| `make bench` | builds the testbench and runs every run |
| `make check-floorplan`, `make check-final` | the floorplan, region, buffer, chain and SLVT checks, placed or routed |
| `make clock-skew` | skew, insertion delay and port window of the routed tree on extracted wires |
| `make scan-shift SCAN_NETLIST=...` | shifts a pattern through every scan chain of a netlist |
| `make reset-known`, `make upset` | the four-state reset run, and an upset of a free entry's valid bit |
| `make arc-report` | the timing arcs of every cell of the routed netlist at SS and FF |
| `make model` | runs the protocol models (outside CI) |
| `make ci` | the integration checks that CI runs |
| `make eco-sources` | applies `eco/rtl.patch` and `eco/bench.patch` to a copy of the sources in `build/eco1/src`; fails if a patch no longer applies |
| `make eco-final` | the release 1.1 ECO on the routed release-1.0 database of `FLOW_VARIANT`, to GDS and a placement picture |
| `make eco-bench`, `make eco-payload-faults` | the testbench on the patched RTL, and the payload fault bench (`eco-payload-faults-test` shows it failing on the release-1.0 RTL) |
| `make eco-own-checks` | skew, floorplan and spares (with a failing case), views and model check, scan shift and equivalence to the patched RTL, on an ECO layout |
| `make signoff` | release 1.1: both release-1.0 revisions to their routed databases, both ECOs to GDS and views, the sign-off command on both ECO configurations, and every own check (outside CI) |
| `make signoff-1.0` | the same for release 1.0 alone |

The project's own checks cover what the sign-off command does not
measure: utilization and aspect ratio, region separation and buffer
membership, the SLVT share, scan chains and shift, the tree's skew and
insertion delay, reset to known values in four-state simulation, the routed
netlist's equivalence to the RTL, the pin comparison of the two revisions
and the timing models against the block. Each has a test case on which it
is seen to fail (`tests/`, the `*-test` targets).

The test command is `make ci`, which `.ci/run` calls. `build/` should be a
link to a folder outside the checkout.
