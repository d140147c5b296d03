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

The base revision is synthesized and placed on its designed floorplan at
the real clock. Figures below come from commit `dab0af1` (placement, run
`place_5`) and from the sign-off function checks at commit `a504e05`.
The design is **not signed off**. The clock tree and global route stages
run (commit `d910917`, `runs/route_1.rst`), but detailed routing does not
close yet, so there is no GDS and no whole `signoff run`. The narrowed
revision has not been started. RTL freeze has not been declared.

| Item | State |
| --- | --- |
| Specification, interface, design review | written; `doc/` |
| RTL, full size, `ENTRIES` = 48 | 48,630 cells after synthesis (51,093 at the first) |
| Reference model and testbench | 12 runs pass on the RTL (`signoff --only bench`) |
| Mutants | 26 of 30 and the control bar met (`signoff --only mutants`) |
| Coverage | 100% of lines and branches (`signoff --only coverage`) |
| Protocol model | see `doc/protocol_model.rst` |
| Synthesis, equivalence of the placed netlist | pass |
| Floorplan, scan, placement, placed timing | pass, no failing endpoint at SS |
| Clock tree and global route | run: port-path registers within 27 ps of the mean, 9 tracks of overflow |
| Detailed routing, GDS, whole sign-off run | open: routing stops at 3,167 violations |
| Narrowed revision, hand-off views | open |


## Targets

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| `clk` setup at SS with 5% OCV | 1176 ps, slack >= 0 | +87.4 ps placed, ideal clocks, estimated wires | `place_5` |
| Hold at FF | slack >= 0 | +13.9 ps at global route, estimated wires | `grt_1` |
| `fault_clk` 200 MHz | slack >= 0 | +2697.6 ps placed | `place_5` |
| South port budget (`wakeup_` in, 765 ps) | slack >= 0 | +74.6 ps placed, every `wakeup_` input | `place_5` |
| West, east, north budgets | slack >= 0 | +142.7 (`dispatch_` in), +183.8 (`issue_`), +273.7 (`rob_`) ps placed | `place_5` |
| Divergence to `rob_` | at most 5 cycles after the grant | 5 cycles, by design and bench assertion | bench |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | `signoff --only bench`, `a504e05` |
| SLVT share | at most 35% of cells | 13.3% placed | `place_5` |
| Outline and utilization | about 2:1, 44% | core 196.074 x 97.740 um, 2.006, 44.00% | `place_5` |
| Copy regions | at least 10 um apart | 10.8 um | `place_5` |
| Signal routing | M1 to M7 | M7 at most (placement settings) | `place_5` |
| Static IR drop | under 2% per rail | not measured by sign-off yet | |
| Size | about 50,000 cells | 48,630 | synthesis at `dab0af1` |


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
| `make signoff` | the whole build to GDS, the sign-off command and the own checks (outside CI; it stops at detailed routing today) |

The test command is `make ci`, which `.ci/run` calls. `build/` should be a
link to a folder outside the checkout.
