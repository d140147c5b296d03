# Kapuas-ISQ

Kapuas-ISQ is the lockstep-checked integer issue scheduler of an automotive
safety core. Two copies of a 48-entry issue queue run the same micro-op
stream, the checker two cycles behind the primary, and the shared logic
between them compares every grant. A mismatch kills the unchecked issues,
which both copies then reissue; a second mismatch of the same entry rolls the
core back. A decayed count of divergences raises a fault report on its own
200 MHz clock. The block is one flat level in ASAP7, built for 850 MHz at the
slow corner, with about 50,000 cells and 16 payload SRAM macros.

![Placed base revision](runs/placed_base.png)

The design is described in `doc/`: the specification (`doc/specification.rst`,
with floorplan, clocking and budgets), the interface (`doc/interface.rst`,
every port and register), the design review (`doc/design_review.rst`), the
testbench (`doc/testbench.rst`), the protocol model
(`doc/protocol_model.rst`) and the integration notes
(`doc/integration.rst`). Run records are in `runs/`.

## Status

The base revision is routed to GDS, and the whole sign-off run has been
made once on it (run `signoff_1`, layout from commit `532ad87`, run with
`-D flow=build/flow_fix`, which the committed scripts rebuild). The design
is **not signed off**: the run ends `SIGNOFF FAIL` with 27 checks passed
and the static IR drop over its limit, which now stands in
`signoff/pending` with the own skew check's miss. The narrowed revision has not been started, and RTL
freeze has not been declared. CI passed on a clean clone at commit `2255224` (17 passed, 0 failed, 15 minutes).

| Item | State |
| --- | --- |
| Specification, interface, design review | written; `doc/` |
| RTL, full size, `ENTRIES` = 48 | 48,630 cells after synthesis (51,093 at the first) |
| Reference model and testbench | 12 runs pass on the RTL and on both netlists (bench, gatesim) |
| Coverage, mutants | 100% of lines and branches; mutants at the bar (5 survivors listed in `doc/testbench.rst`) |
| Protocol model | 4 configurations pass; `doc/protocol_model.rst` |
| Equivalence | final netlist equal to synthesis and to the RTL (equiv, rtl) |
| Floorplan, scan, placement | pass, placed timing clean at SS |
| Clock tree, routing, GDS | routed with no violation, LVS and DRC pass |
| Timing after extraction | setup +28.2 ps, hold +8.8 ps worst over both modes and every corner |
| Static IR drop | 2.08% on VDD and 2.37% on VSS, over the 2% limit (pending) |
| Clock skew | own check after routing: 72.4 ps in the checker and 78.6 ps across branches against 60, one port-path register 34.1 ps from the mean (pending) |
| Narrowed revision, hand-off views | open |

## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| `clk` setup and hold, SS and FF, 5% OCV, extracted | slack >= 0 | setup +28.2 ps, hold +8.8 ps (worst of `func` and `shift`, every corner) | `signoff_1` |
| `fault_clk` 200 MHz | slack >= 0 | met | `signoff_1` |
| Port budgets (530, 590, 765, 470 ps, 2.2 ns) | as constrained | met (slack check) | `signoff_1` |
| South inputs (`wakeup_`) at placement | slack >= 0 | +65.8 ps worst of 18 inputs | `place_6` |
| Divergence to `rob_` | at most 5 cycles after the grant | 5 cycles, by design and bench assertion | bench |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | `signoff_1` |
| SLVT share | at most 35% of cells | 14.3% of 59,879 cells | final netlist |
| Outline and utilization | about 2:1, 44% | core 196.074 x 97.740 um, 2.006, 44.00% | `place_6` |
| Copy regions | at least 10 um apart | 10.8 um | `place_6` |
| Signal routing | M1 to M7 | M7 at most | `signoff_1` routing |
| Static IR drop | under 2% per rail | 2.08% VDD, 2.37% VSS | `signoff_1` |
| Size | about 50,000 cells | 48,630 synthesized, 48,013 logic cells in the final netlist | synthesis, `signoff_1` |
| Power | (none stated) | 130.3 mW on the workload run, macros at 2 mW each | `signoff_1` |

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
| `make model` | runs the protocol models (outside CI) |
| `make ci` | the integration checks that CI runs |
| `make signoff` | the whole build to GDS, the sign-off command and the own checks (outside CI) |

The test command is `make ci`, which `.ci/run` calls. `build/` should be a
link to a folder outside the checkout.
