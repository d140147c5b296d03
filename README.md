# Kapuas-ISQ

Kapuas-ISQ is the lockstep-checked integer issue scheduler of an automotive
safety core. Two copies of a 48-entry issue queue run the same micro-op
stream, the checker two cycles behind the primary, and the shared logic
between them compares every grant and every issued payload. A mismatch kills
the unchecked issues, which both copies then reissue, and a second mismatch
of the same entry rolls the core back. A decayed count of divergences raises
a fault report on its own 200 MHz clock. The block is one flat level in
ASAP7 with about 50,000 cells and 16 payload SRAM macros, delivered in two
outlines: `base`, and `narrow`, which gives the vector unit to the north a
full-width strip of 8.1 um. The newest release, 1.3.1, runs at 900 MHz with
gated payload macro clocks.

![Placement of the narrowed outline of release 1.3, north up: copy regions, loop fences, macros with their clock gates, spare clusters, and the strip given up](runs/placement_narrow_900_power.png)

## Releases

| Release | Commit | What it is | Base | Narrowed |
| --- | --- | --- | --- | --- |
| 1.3.1 | `a88b18b` | release 1.3 signed off: its layouts unchanged, its payload fault bench and testbench corrected | SIGNOFF PASS (`signoff_25`; release run) | SIGNOFF PASS (`signoff_26`; release run) |
| 1.3 | `82102bd` | 900 MHz grade with gated payload macro clocks and bound-port writes, 95 mW | SIGNOFF PASS (`signoff_17`; release run), one own check missed | SIGNOFF PASS (`signoff_18`; release run), the same miss |
| 1.2 | `0925ed8` | the release 1.1 function laid out again at 1111 ps, spare cells and flops | SIGNOFF PASS (`signoff_15`; release run) | SIGNOFF PASS (`signoff_16`; release run) |
| 1.1 | `4b2d4ec` | payload signature compare and spare cells, an ECO on release 1.0's layouts | SIGNOFF PASS (`signoff_10`; release run) | SIGNOFF PASS (release run; `signoff_11` failed on a stale pending row only) |
| 1.0 | `22bbf15` | first release at 850 MHz | SIGNOFF PASS (`signoff_6`; release run) | SIGNOFF PASS (`signoff_7`; release run) |

Each earlier release's state, figures and changes are in the release notes
(`doc/release_notes.rst`), and each run's record is in `runs/`.

## Release 1.3.1

Release 1.3.1 is release 1.3's layouts signed off. Its RTL, netlists,
constraints and layouts are those of release 1.3; only its benches are
corrected (`eco/power_bench.patch`). The payload fault bench now writes
every row of both port replicas in its warm-up and gains 16 cases on the
macro clock gates: 55 of 55 pass from unknown macro contents, where the
bench as first released passed 26 of 39 (`runs/bench_1_3_1.rst`). The
testbench's random run failed on seed 14 through its own tag bookkeeping,
now corrected: seeds 1 to 200 pass (`make power-random-seeds`).

`make signoff` from a clean checkout of `8362820` gave `SIGNOFF PASS` on
both outlines, with every own check passing and exit 0, in 45 minutes
(`runs/signoff_25_26.rst`). Both `final.def` files are byte for byte those
of a rebuild at release 1.3's commit `82102bd`, and `runs/signoff.csv`
came out unchanged. On the same build at `a88b18b`, `signoff run
--release` gave `SIGNOFF PASS` on both (29 and 30 checks passed, record check 20 items each) (`runs/release_1_3_1.rst`). CI passed on a clean
clone of `a88b18b` (39 steps, 0 failed, 15 minutes at four sign-off threads). The targets of releases 1.0 to 1.2 were not run
again: of the files that this release changes, `tools/tools.mk`,
`tests/tests.mk` and `flow/eco.mk` are read by them, but the lines that
changed define only the removed dry-run check and zero-start option and a
bench-file variable whose default keeps release 1.1's command (`make -n`
of its own checks prints the same commands as at `67c577d`).

Figures of `signoff_25` and `signoff_26` (the same as release 1.3's
`signoff_17` and `signoff_18`); the limits are the grade's with a goal on
power (`signoff/kapuas_isq_900_power.limits.toml`).

| Target | Limit | Base (`signoff_25`) | Narrowed (`signoff_26`) |
| --- | --- | --- | --- |
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | **SIGNOFF PASS**, 29 passed |
| Power, workload at 1111 ps, TT, macros at +2.12 mW | at most 110 mW | **95.0 mW**, 70.5 in the macros | **94.3 mW**, 70.5 in the macros |
| `clk` setup, SS, 5% OCV, extracted | slack >= 0 at 1111 ps | +44.2 ps (func), +7507 ps (shift) | +50.0 ps (func), +7472 ps (shift) |
| Hold, FF, both modes | slack >= 0; 10 ps kept | +15.2 ps | +15.4 ps |
| Port budgets | as constrained | met; port skew 22.5 ps at SS (55.6) | met; 25.5 ps (55.6) |
| Slew and load | Liberty and SDC limits | 0.229 ns (0.32), 10.6 fF (23.0) | 0.226 ns (0.32), 10.4 fF (23.0) |
| Clock tree (own targets) | 60 ps across, 300 ps at SS; macro pins within 60 ps | 42.4 ps, 282.7 ps; 40.2 ps | 52.3 ps, 283.5 ps; 43.5 ps |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | 2000 |
| SLVT share | at most 35% of cells | 19.39% of 59,938 | 19.62% of 59,568 |
| Die, starting utilization | 19,804 / 18,198 um2; at most 46.2% / 50.4% | 19,804 um2, 44.87% | 18,198 um2, 48.92% |
| Copy regions | at least 10 um apart | 10.8 um | 10.8 um |
| Static IR drop | under 2% per rail | 0.80% VDD, 0.75% VSS | 0.78% VDD, 0.77% VSS |
| DRC, LVS | no class of error beyond a stock block's | 0 judged on 40 of 200 windows; metal traced | the same |
| Bench, coverage, mutants | sign-off bars | pass; 100% lines and branches; 29 of 30, control 20 of 20 | the same |
| Own RTL checks | pass | payload faults 55 of 55, reset-known, upsets | the same RTL |
| Size | about 50,000 cells | 49,780 synthesized, 59,938 placed | 49,780, 59,568 placed |

## Open

- DRC judges 40 of the 200 windows that the sign-off command draws, and LVS
  traces metal without device extraction.
- The payload macros have a typical timing view only, so paths through
  them are estimates, and one RC rule set serves both corners.
- The `rtl` check leaves 20 (base) and 19 (narrowed) compare points, the
  allocators' free counts, on random cycles.
- The testbench as locked fails `random` on seed 14 in releases 1.1 to 1.3,
  through its own tag bookkeeping; releases 1.1 and 1.2 keep that
  testbench. Its random run also fails on seeds 322, 334, 370, 389, 425,
  537, 750, 762, 789 and 806, with the correction too: it misses a second
  `rst_n` pulse within five cycles of the first (`runs/bench_1_3_1.rst`).
- The payload fault bench's gate cases fault bank 0 only, and the
  wrong-replica case cannot make the other replica take the write.
- No mutant of a write enable's port match (DR-37) was drawn, so none is
  proved. The release 1.1 read-enable survivor is proved equivalent only at
  the outputs as the interface defines them (`runs/mutant_proofs.rst`).
- Release 1.1's spare cells are 0.2% of its cells, with no spare flop in
  either copy.

## Building and testing

You need the installed ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), Verilator, OpenROAD, KLayout and the sign-off command
`signoff`, which is the project's sign-off and is not part of this
repository. The team's synthesis, layout, simulation and equivalence tools
are called from `tools/`, whose README gives their versions and the step
that each runs. `build/` should be a link to a folder outside the checkout.

| Command | What it does |
| --- | --- |
| `make signoff` | release 1.3.1: both outlines to GDS and views, the sign-off command on both configurations, and every own check (outside CI) |
| `make signoff-1.2`, `signoff-1.1`, `signoff-1.0` | the same for each earlier release |
| `make ci` | the integration checks that CI runs (`.ci/run`) |
| `make power-sources`, `make power-synth` | release 1.3's sources in `build/power/src` (the release 1.1 sources with `eco/power.patch` and `eco/power_bench.patch`), synthesized at 1111 ps |
| `make power-base`, `make power-narrow` | one outline to GDS, views and placement picture |
| `make power-bench`, `make power-random-seeds` | the testbench's runs, and its random run over seeds 1 to 200 |
| `make power-payload-faults` | the payload fault bench (`power-payload-faults-test` shows it failing) |
| `make power-reset-known`, `power-upset`, `power-port-upset` | the four-state reset run and the upset benches |
| `make power-own-checks-base`, `power-own-checks-narrow` | clock skew, floorplan and spares, views and model check, group report, scan shift and equivalence on a layout |
| `make power-compare-pins` | the pins of the two layouts, and of each against release 1.2's of its outline |
| `make mutant-proofs`, `power-mutant-proofs` | proofs of the mutant survivors at the block's outputs |
| `make model` | the protocol models (outside CI) |

A dry run of a sign-off target (`make -n signoff`) only prints the
commands. Each own check has a failing case (the `*-test` targets). The
test command is `make ci`, which `.ci/run` calls.

## Documents

`doc/` holds the specification (floorplan, clocking, budgets, each
release's change), the interface, the design review, the testbench, the
protocol model, the integration notes and the release notes.
