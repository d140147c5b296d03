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
full-width strip of 8.1 um. The newest release, 1.4, runs at 900 MHz with
gated payload macro clocks and fixes two faults of release 1.3's register
logic.

![Placement of the narrowed outline of release 1.4, north up: copy regions, loop fences, macros with their clock gates, spare clusters, and the strip given up](runs/placement_narrow_900_fix.png)

## Releases

| Release | Commit | What it is | Base | Narrowed |
| --- | --- | --- | --- | --- |
| 1.4 | `7a8c9b0` | release 1.3 with a `WRITE` to address 13 ignored and the fault flag raised at the saturated count, laid out again | SIGNOFF PASS (`signoff_27`; release run) | SIGNOFF PASS (`signoff_28`; release run) |
| 1.3.1 | `a88b18b` | release 1.3 signed off: its layouts unchanged, its payload fault bench and testbench corrected | SIGNOFF PASS (`signoff_25`; release run) | SIGNOFF PASS (`signoff_26`; release run) |
| 1.3 | `82102bd` | 900 MHz grade with gated payload macro clocks and bound-port writes, 95 mW | SIGNOFF PASS (`signoff_17`; release run), one own check missed | SIGNOFF PASS (`signoff_18`; release run), the same miss |
| 1.2 | `0925ed8` | the release 1.1 function laid out again at 1111 ps, spare cells and flops | SIGNOFF PASS (`signoff_15`; release run) | SIGNOFF PASS (`signoff_16`; release run) |
| 1.1 | `4b2d4ec` | payload signature compare and spare cells, an ECO on release 1.0's layouts | SIGNOFF PASS (`signoff_10`; release run) | SIGNOFF PASS (release run; `signoff_11` failed on a stale pending row only) |
| 1.0 | `22bbf15` | first release at 850 MHz | SIGNOFF PASS (`signoff_6`; release run) | SIGNOFF PASS (`signoff_7`; release run) |

Each earlier release's state, figures and changes are in the release notes
(`doc/release_notes.rst`), and each run's record is in `runs/`.

## Release 1.4

Release 1.4 is release 1.3 with two faults of its shared register logic
fixed (`eco/fix.patch`). A `WRITE` to the unlisted address 13 no longer
arms a payload injection, and a divergence at the saturated count of 255
raises the fault flag again. The reference model, the divergence counter's
unit test and the testbench's register cases change with it
(`eco/fix_bench.patch`). The cases fail on release 1.3's RTL
(`runs/fix_1.rst`). The fixed RTL is synthesized at 1111 ps and laid out
again in both outlines on release 1.3's dies, pins and flow settings,
instead of the metal-only change that the plan first described
(design review, "Review of release 1.4").

`make signoff` from a clean checkout of `388d15e` gave `SIGNOFF PASS` on
both outlines, with every own check passing and exit 0, in 57 minutes
(`runs/signoff_27_28.rst`). On the same build at `7a8c9b0`, `signoff run --release`
gave `SIGNOFF PASS` on both (30 checks passed each, record check 20 items
each; `runs/release_1_4.rst`). CI passed on a clean clone of `7a8c9b0`
(38 steps, 0 failed, 15 minutes at four sign-off threads).

Figures of `signoff_27` and `signoff_28`; the limits are the grade's with a
goal on power (`signoff/kapuas_isq_900_power.limits.toml`).

| Target | Limit | Base (`signoff_27`) | Narrowed (`signoff_28`) |
| --- | --- | --- | --- |
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed | **SIGNOFF PASS**, 29 passed |
| Power, workload at 1111 ps, TT, macros at +2.12 mW | at most 110 mW | **94.8 mW**, 70.5 in the macros | **94.3 mW**, 70.5 in the macros |
| `clk` setup, SS, 5% OCV, extracted | slack >= 0 at 1111 ps | +43.2 ps (func), +7495 ps (shift) | +46.6 ps (func), +7509 ps (shift) |
| Hold, FF, both modes | slack >= 0; 10 ps kept | +10.8 ps | +12.8 ps |
| Port budgets | as constrained | met; port skew 18.9 ps at SS (55.6) | met; 18.5 ps (55.6) |
| Slew and load | Liberty and SDC limits | 0.245 ns (0.32), 36.4 fF (46.1) | 0.250 ns (0.32), 11.0 fF (23.0) |
| Clock tree (own targets) | 60 ps across, 300 ps at SS; macro pins within 60 ps | 36.7 ps, 274.8 ps; 33.7 ps | 41.1 ps, 278.0 ps; 30.9 ps |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | 2000 |
| SLVT share | at most 35% of cells | 18.51% of 59,912 | 17.93% of 59,143 |
| Die, starting utilization | 19,804 / 18,198 um2; at most 46.2% / 50.4% | 19,804 um2, 44.54% | 18,198 um2, 48.56% |
| Copy regions | at least 10 um apart | 10.8 um | 10.8 um |
| Static IR drop | under 2% per rail | 0.80% VDD, 0.75% VSS | 0.78% VDD, 0.77% VSS |
| DRC, LVS | no class of error beyond a stock block's | 0 judged on 40 of 200 windows; metal traced | the same |
| Bench, coverage, mutants | sign-off bars | pass; 100% lines and branches; 29 of 30, control 20 of 20 | the same |
| Own RTL checks | pass | register cases fail on release 1.3 and pass; payload faults 55 of 55, reset-known, upsets; 200 random seeds | the same RTL |
| Pins, die | release 1.3's | unchanged (`frozen`, pin comparison) | unchanged |
| Size | about 50,000 cells | 49,542 synthesized, 59,912 placed | 49,542, 59,143 placed |

## Open

- DRC judges 40 of the 200 windows that the sign-off command draws, and LVS
  traces metal without device extraction.
- The payload macros have a typical timing view only, so paths through
  them are estimates, and one RC rule set serves both corners.
- The `rtl` check leaves 19 (base) and 20 (narrowed) compare points, the
  allocators' free counts, on random cycles.
- Hold at FF in the base layout meets the 10 ps kept by 0.8 ps.
- The testbench causes divergences of cause 0010 only, so the decay-tick
  term of the raise and a cause change at the saturated count are checked
  by the divergence counter's unit test alone.
- The testbench's random run fails on seeds 322, 334, 370, 389, 425, 537,
  750, 762, 789 and 806 at 1176 ps: it misses a second `rst_n` pulse within
  five cycles of the first (`runs/bench_1_3_1.rst`). Seeds above 200 were
  not run for release 1.4.
- The payload fault bench's gate cases fault bank 0 only, and the
  wrong-replica case cannot make the other replica take the write.
- No mutant of a write enable's port match (DR-37) was drawn, so none is
  proved. Release 1.1's spare cells are 0.2% of its cells, with no spare
  flop in either copy.
- The targets of releases 1.0 to 1.3 were not run again. Releases 1.2 and
  1.3 now run their benches at 1111 ps, and their lock, design and bench
  checks pass so, but their rows of `runs/signoff.csv` were recorded at
  1176 ps: rerun `make signoff-1.3` or `signoff-1.2` before a release run.
- CI no longer runs release 1.2's synthesis, placement and early sign-off,
  release 1.3's, or coverage and mutants on release 1.0, whose sources no
  longer change; the delivered release's steps stand in their place.

## Building and testing

You need the installed ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), Verilator, OpenROAD, KLayout and the sign-off command
`signoff`, which is the project's sign-off and is not part of this
repository. The team's synthesis, layout, simulation and equivalence tools
are called from `tools/`, whose README gives their versions and the step
that each runs. `build/` should be a link to a folder outside the checkout.

| Command | What it does |
| --- | --- |
| `make signoff` | release 1.4: both outlines to GDS and views, the sign-off command on both configurations, and every own check (outside CI) |
| `make signoff-1.3`, `signoff-1.2`, `signoff-1.1`, `signoff-1.0` | the same for each earlier release |
| `make ci` | the integration checks that CI runs (`.ci/run`) |
| `make fix-sources`, `make fix-synth` | release 1.4's sources in `build/fix/src` (release 1.3's with `eco/fix.patch` and `eco/fix_bench.patch`), synthesized at 1111 ps |
| `make fix-base`, `make fix-narrow` | one outline to GDS, views and placement picture |
| `make fix-bench`, `fix-random-seeds`, `fix-unit-tests` | the testbench's runs with the register cases, its random run over seeds 1 to 200, and the unit tests |
| `make fix-registers-test` | the register cases and unit test on release 1.3's RTL, where they must fail |
| `make fix-payload-faults`, `fix-reset-known`, `fix-upset`, `fix-port-upset` | the payload fault bench, the four-state reset run and the upset benches |
| `make fix-own-checks-base`, `fix-own-checks-narrow` | clock skew, floorplan and spares, views and model check, group report, scan shift and equivalence on a layout |
| `make fix-compare-pins` | the pins of the two layouts, and of each against release 1.3's of its outline |
| `make mutant-proofs`, `power-mutant-proofs`, `fix-mutant-proofs` | proofs of the mutant survivors at the block's outputs |
| `make model` | the protocol models (outside CI) |

A dry run of a sign-off target (`make -n signoff`) only prints the
commands. Each own check has a failing case (the `*-test` targets). The
test command is `make ci`, which `.ci/run` calls.

## Documents

`doc/` holds the specification (floorplan, clocking, budgets, each
release's change), the interface, the design review, the testbench, the
protocol model, the integration notes and the release notes.
