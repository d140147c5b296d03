# Kapuas-ISQ

Kapuas-ISQ is the lockstep-checked integer issue scheduler of an automotive
safety core. Two copies of a 48-entry issue queue run the same micro-op
stream, the checker two cycles behind the primary, and the shared logic
between them compares every grant. A mismatch kills the unchecked issues,
which both copies then reissue; a second mismatch of the same entry rolls the
core back. A decayed count of divergences raises a fault report on its own
200 MHz clock. The block is one flat level in ASAP7, built for 850 MHz at the
slow corner, with about 50,000 cells and 16 payload SRAM macros.

![Routed base revision](runs/final_base.png)

The design is described in `doc/`: the specification (`doc/specification.rst`,
with floorplan, clocking and budgets), the interface (`doc/interface.rst`,
every port and register), the design review (`doc/design_review.rst`), the
testbench (`doc/testbench.rst`), the protocol model
(`doc/protocol_model.rst`) and the integration notes
(`doc/integration.rst`). Run records are in `runs/`.

## Status

The base revision is routed to GDS and **signed off**: `make signoff`,
run from a clean checkout of commit `b15b9f4`, rebuilt it from the RTL and
the whole sign-off run `signoff_4` (`runs/signoff_4.rst`) ended
`SIGNOFF PASS` with 28 checks passed and six not applicable (no antenna
rules in the kit, no frozen, rebuilt, hardened or planted-fault items, and
the record written rather than compared). Every own check passed on the
same layout, and `signoff/pending` is empty. The figures below come from
that run unless a row names another.

**RTL freeze.** The RTL is frozen at commit `f511e3a`, the last change to
`rtl/`; no run or test of the first full pass called for an RTL change.
From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and its run record.

CI (`make ci`) passed on a clean clone of commit `b3c5076`: 17 steps
passed, 0 failed, in 13 minutes.

Open: the narrowed revision and the hand-off views have not been started.
Global routing ends with one track over the adjusted capacity on one M2
edge (the detailed router ends clean), and three mutants survive, each
listed with its reason in `doc/testbench.rst`.

| Item | State |
| --- | --- |
| Specification, interface, design review | written; `doc/` |
| RTL, full size, `ENTRIES` = 48 | frozen at `f511e3a`; 48,630 cells after synthesis |
| Reference model and testbench | 12 runs pass on the RTL and on both netlists (bench, gatesim) |
| Coverage, mutants | 100% of 458 lines and 161 branches; mutants 27 of 30, control 20 of 20 (3 survivors listed in `doc/testbench.rst`) |
| Protocol model | 4 configurations pass; `doc/protocol_model.rst` |
| Equivalence | final netlist equal to synthesis and to the RTL (equiv, rtl; 20 of 29,595 points of the RTL compare rest on random cycles); the routed netlist proved equal to the RTL with the scan enable off (`make equiv`) |
| Floorplan, scan, placement | pass, on the routed layout too (`make check-final`): 16 chains, 9,199 flops |
| Clock tree | built, 0 buffers shared by the copies, balanced on routed wires by flavor swaps; own skew check passes |
| Routing, GDS | 0 violations, opens or shorts; LVS and DRC pass |
| Timing after extraction | setup +44.1 ps, hold +6.1 ps worst over both modes and every corner |
| Static IR drop | 1.22% on VDD, 1.14% on VSS |
| Narrowed revision, hand-off views | open |

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| `clk` setup and hold, SS, TT and FF, 5% OCV, extracted | slack >= 0 | setup +44.1 ps (SS), hold +6.1 ps (FF); worst of `func` and `shift` | `signoff_4` |
| `fault_clk` 200 MHz | slack >= 0 | met | `signoff_4` |
| Port budgets (530, 590, 765, 470 ps, 2.2 ns) | as constrained | met (slack check) | `signoff_4` |
| Slew and load | Liberty and SDC limits | worst slew 0.253 ns (0.32), worst load 14.4 fF (23.0) | `signoff_4` |
| Divergence to `rob_` | at most 5 cycles after the grant | 5 cycles, by design and bench assertion | bench |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | `signoff_4` |
| SLVT share | at most 35% of cells | 15.50% of 60,809 cells | `signoff_4`, `make check-final` |
| Outline and utilization | about 2:1, 44% | core 196.074 x 97.740 um, 2.006, 44.00% | `signoff_4`, `make check-final` |
| Copy regions | at least 10 um apart | 10.8 um | `signoff_4`, `make check-final` |
| Clock port window | within 30 ps of the mean (sign-off: 58.8 ps) | +20.8 ps | `signoff_4`, `make clock-skew` |
| Clock tree skew and insertion | 60 ps per branch and across, 300 ps at SS | primary 47.0, checker 48.2, across 48.7 ps; insertion 295.6 ps | `signoff_4`, `make clock-skew` |
| Signal routing | M1 to M7 | M7 at most | `signoff_4` routing |
| Static IR drop | under 2% per rail | 1.22% VDD, 1.14% VSS | `signoff_4` |
| Size | about 50,000 cells | 48,630 synthesized, 48,013 logic cells in the final netlist | synthesis, `signoff_4` |
| Power | (none stated) | 130.4 mW on the workload run at TT; 107.4 mW of it in the macros, each at its Liberty power plus the locked 2 mW | `signoff_4` |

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
| `make place` | floorplan, power grid, scan, placement and placed timing into `build/flow/` |
| `make equiv NETLIST=...` | proves a netlist equal to the RTL |
| `make bench` | builds the testbench and runs every run |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make final` | clock tree, global and detailed routing, fill and GDS of the base revision into `build/flow/`, each stage's database kept |
| `make clock-skew` | skew, insertion delay and port window of the routed tree on extracted wires, with the tree's structure rules |
| `make check-final` | the floorplan, region, buffer, chain and SLVT checks on the routed layout and netlist |
| `make scan-shift SCAN_NETLIST=...` | shifts a pattern through every scan chain of a netlist |
| `make reset-known`, `make upset` | the four-state reset run, and an upset of a free entry's valid bit |
| `make model` | runs the protocol models (outside CI) |
| `make ci` | the integration checks that CI runs |
| `make signoff` | the whole build to GDS, the sign-off command and the own checks (outside CI) |

The project's own checks cover what the sign-off command does not
measure: utilization and aspect ratio, region separation and buffer
membership, the SLVT share, scan chains and shift, the tree's skew and
insertion delay, reset to known values in four-state simulation, and the
routed netlist's equivalence to the RTL. Each has a test case on which it
is seen to fail (`tests/`, the `*-test` targets).

The test command is `make ci`, which `.ci/run` calls. `build/` should be a
link to a folder outside the checkout.
