# Kapuas-ISQ

Kapuas-ISQ is the lockstep-checked integer issue scheduler of an automotive
safety core. Two copies of a 48-entry issue queue run the same micro-op
stream, the checker two cycles behind the primary, and the shared logic
between them compares every grant. A mismatch kills the unchecked issues,
which both copies then reissue; a second mismatch of the same entry rolls the
core back. A decayed count of divergences raises a fault report on its own
200 MHz clock. The block is one flat level in ASAP7, built for 850 MHz at the
slow corner, with about 50,000 cells and 16 payload SRAM macros.

It is delivered in two revisions of one frozen netlist: `base`, and
`narrow`, which gives the vector unit to the north a full-width strip of
8.1 um along the north edge.

![Routed narrowed revision, north up](runs/final_narrow.png)

The design is described in `doc/`: the specification (`doc/specification.rst`,
with floorplan, clocking and budgets of both revisions), the interface
(`doc/interface.rst`, every port and register), the design review
(`doc/design_review.rst`), the testbench (`doc/testbench.rst`), the protocol
model (`doc/protocol_model.rst`) and the integration notes
(`doc/integration.rst`). Run records are in `runs/`.

## Status

Both revisions are routed to GDS and **signed off**. `make signoff`, run
from a clean checkout of commit `22bbf15`, rebuilt both from the RTL and
ended with `SIGNOFF PASS` on both configurations: `signoff_6` (base, 28
checks passed) and `signoff_7` (narrowed, 29 passed, its frozen ports and
pin order held). Every own check passed on both layouts, and
`signoff/pending` is empty. Record: `runs/signoff_6_7.rst`.

**Release 1.0** is commit `22bbf15`. On the same clean clone, `signoff run
--release` passed on both configurations: `SIGNOFF PASS` with 29 checks
for the base revision and 30 for the narrowed one, with the record check
judged against `runs/signoff.csv` (`runs/release_1.rst`). The figures in
this README come from that commit.

**RTL freeze.** The RTL is frozen at commit `f511e3a`. The narrowed revision
is placed and routed again from the same synthesized netlist; only
placement, clock tree, scan order, sizing and buffering differ.

CI (`make ci`) passed on a clean clone of commit `22bbf15`: 23 steps
passed, 0 failed, in 23 minutes at four threads.

| Item | State |
| --- | --- |
| Specification, interface, design review | written; `doc/` |
| RTL, full size, `ENTRIES` = 48 | frozen at `f511e3a`; 48,630 cells after synthesis |
| Testbench, coverage, mutants | 12 runs pass on the RTL and on both netlists; 100% of lines and branches; mutants 27 of 30, control 20 of 20 (3 survivors listed in `doc/testbench.rst`) |
| Protocol model | 4 configurations pass; `doc/protocol_model.rst` |
| Equivalence | both routed netlists proved equal to the synthesized netlist at every compare point (equiv) and to the RTL (rtl) but for 20 of 29,595 points, the ten bits of each copy's free-entry count, which rest on 64 random runs of 20,000 cycles because the check's proof engine leaves that count of 48 next-state bits undecided; both proved equal to the RTL with the scan enable off (`make equiv`) |
| Floorplan, scan, placement | pass on both routed layouts (`make check-final`) |
| Routing, GDS | 0 overflow at global route, 0 router violations, 0 opens or shorts in both |
| Hand-off views | built by `make views` for both revisions; models within 2.27 ps of the block (`make model-check`) |
| Pin comparison | 603 ports: west, east and south unchanged, north in order on the new edge (`make compare-pins`) |

Open: three mutants survive, each listed with its reason in
`doc/testbench.rst`. Setup at SS in the base revision fell from +44.1 ps
(first full pass) to +15.2 ps, on a south input path; the cause has not
been analysed. The DRC deck judges only 40 of the 200 windows that
the sign-off command draws, and LVS traces metal without device
extraction (below). The payload macros have a typical timing view only, so
paths through them are estimates.

## Targets

Measured figures come from the `make signoff` run at commit `22bbf15`:
`signoff_6` for the base revision and `signoff_7` for the narrowed one
(`runs/signoff_6_7.rst`), and from the project's own checks of the same run.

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

Checks that were not applicable in both runs: antenna (the kit has no
antenna rules), rebuilt (no view is committed), levels (one flat level),
faults (the project plants no fault of its own) and record (written by
`--record`, not compared). The base configuration freezes nothing; the
narrowed one freezes ports and pin order against the base layout.

- **DRC** figures (0 judged violations) cover 40 of the 200 windows that the
  sign-off command draws over each die. The rest of each layout was checked
  only by the router's own rules. Markers of 13 rules that stock blocks
  also break (66,264 and 63,498) are not judged.
- **LVS** figures come from tracing the GDS's metal and vias to the cells'
  pins and comparing the connections with the database. The kit has no
  LVS deck, so no device was extracted.
- **Timing** through the payload macros rests on their typical view,
  derated by 10%, and one RC rule set serves the slow and the fast corner.
- **Equivalence** of 20 compare points of the RTL check rests on random
  cycles; the own equivalence check proves each routed netlist equal to the
  RTL with scan held off.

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
| `make signoff` | both revisions to GDS and views, the sign-off command on both configurations, and every own check (outside CI) |

The project's own checks cover what the sign-off command does not
measure: utilization and aspect ratio, region separation and buffer
membership, the SLVT share, scan chains and shift, the tree's skew and
insertion delay, reset to known values in four-state simulation, the routed
netlist's equivalence to the RTL, the pin comparison of the two revisions
and the timing models against the block. Each has a test case on which it
is seen to fail (`tests/`, the `*-test` targets).

The test command is `make ci`, which `.ci/run` calls. `build/` should be a
link to a folder outside the checkout.
