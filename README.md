# Kapuas-ISQ

Kapuas-ISQ is the lockstep-checked integer issue scheduler of an automotive
safety core. Two copies of a 48-entry issue queue run the same micro-op
stream, the checker two cycles behind the primary, and the shared logic
between them compares every grant. A mismatch kills the unchecked issues,
which both copies then reissue; a second mismatch of the same entry rolls the
core back. A decayed count of divergences raises a fault report on its own
200 MHz clock. The block is one flat level in ASAP7, built for 850 MHz at the
slow corner, with about 50,000 cells and 16 payload SRAM macros, and in
release 1.2 for a 900 MHz grade, whose power release 1.3 cuts by a third.

It is delivered in two revisions: `base`, and `narrow`, which gives the
vector unit to the north a full-width strip of 8.1 um along the north edge.
Release 1.1 adds a compare of the two copies' payloads and spare cells, made
as an ECO on both routed layouts of release 1.0. Release 1.2 is the 900 MHz
grade: the release 1.1 function synthesized and laid out again at 1111 ps
in both outlines, on the same dies and pins, with spare cells and spare
flops in every region. Release 1.3 is the grade with each payload macro's
read and write clocks gated by its enables, and each dispatch writing only
the macros of its micro-op's bound port: 95.0 mW on the workload where
release 1.2 drew 138.0 mW.

![Placement of the narrowed outline of release 1.3, north up: copy regions, loop fences, macros with their clock gates, spare clusters with their spare flops, and the strip given up](runs/placement_narrow_900_power.png)

The design is described in `doc/`: the specification (`doc/specification.rst`,
with floorplan, clocking and budgets of both revisions, the release 1.1
change, the 900 MHz grade and release 1.3), the interface (`doc/interface.rst`, every port and register), the
design review (`doc/design_review.rst`), the testbench (`doc/testbench.rst`),
the protocol model (`doc/protocol_model.rst`) and the integration notes
(`doc/integration.rst`). Run records are in `runs/`.

## Status

**Release 1.3**, the 900 MHz grade with gated payload macro clocks, passes
the sign-off command in both outlines, with one own check missed (below), so
it is not yet signed off. `make signoff` from a clean checkout of
`5880bab` built release 1.3 in both outlines and ran the whole sign-off
command on both of its configurations (`runs/signoff_17_18.rst`):
`SIGNOFF PASS` on the base outline (`signoff_17`, 28 checks passed) and on
the narrowed one (`signoff_18`, 29 passed), with 95.0 mW and 94.3 mW on the
workload against the goal of 110 mW. Every own check passed but one: the
payload fault bench, locked with the testbench, fails 13 of its 39 cases in
four-state simulation because its warm-up expects both port replicas of
every row to be written, which release 1.3 no longer does; with every
register and macro row starting at 0 it passes all 39. That run is listed
as a miss in `signoff/pending` (`payload_faults_power`), and `make signoff`
exits non-zero on it. The bench is locked with the testbench, so the miss
stays until the locked bench is changed for release 1.3. Release 1.3 is commit
`82102bd`, which adds records, documents and the mutant proofs on a named
release's RTL: on the same build at that commit, `signoff run --release`
gave `SIGNOFF PASS` on both configurations (29 and 30 checks passed,
`runs/release_1_3.rst`). The first layouts and the choice of the macro
clock structure are in `runs/power_1.rst`.

The scripts that the earlier releases share with release 1.3 changed, so
each earlier release's target was run again from a clean checkout, of
`8cacaba` for releases 1.2 and 1.0 and of `b8ce1ba` for release 1.1
(`runs/signoff_19_24.rst`). `make signoff-1.2` gave `SIGNOFF
PASS` on both grade configurations (28 and 29 checks passed) with every
recorded figure of `signoff_15` and `signoff_16`, and every own check
passed; both grade layouts came out byte for byte as before. `make
signoff-1.0` gave `SIGNOFF PASS` on both release-1.0 configurations (28 and
29 checks passed) with every recorded figure of `signoff_6` and
`signoff_7`, and every own check passed. `make signoff-1.1` gave `SIGNOFF
PASS` on both release 1.1 configurations (29 checks passed in each,
`signoff_23`, `signoff_24`) with every recorded figure of `signoff_10` and
`signoff_11`, and every own check passed.

**Release 1.2**, the 900 MHz grade, is signed off in both outlines.
`make signoff` from a clean checkout of `4420a64` built the grade in both
outlines and ran the whole sign-off command on both grade configurations
(`runs/signoff_15_16.rst`): `SIGNOFF PASS` on the base outline
(`signoff_15`, 28 checks passed) and on the narrowed one (`signoff_16`,
29 passed), and every own check passed. Release 1.2 is commit `0925ed8`,
which adds only the records of that run: on the same build at that commit,
`signoff run --release` gave `SIGNOFF PASS` on both grade configurations
(29 and 30 checks passed, `runs/release_1_2.rst`). The commits after it add
records, pictures and README lines only. The grade's development runs are in
`runs/grade_1.rst`.

**Release 1.1** is commit `4b2d4ec`, signed off in both revisions.
`make signoff` (then release 1.1's target, now `make signoff-1.1`) from a clean checkout of `999b663` built both release-1.0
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
release 1.1. Neither release-1.0 nor release-1.1 sign-off was run again for
release 1.2; their sources and configurations are unchanged, and the
scripts that they share with the grade changed only for the grade's
variants (`runs/signoff_15_16.rst`, "Not run"). Both were run again
after release 1.3's script changes, and passed (above).

The counts of checks passed in this README include the lock compare, which
compares the project's copy of the locked limits with the lock folder beside
the checkout. In a checkout without that folder the compare reads not
applicable, and each verdict counts one check fewer.

CI (`make ci`) passed on a clean clone of commit `48b5e43`: 40 steps
passed, 0 failed, in 21 minutes at four sign-off threads, beside a mutant
proof run (17 minutes on `b8ce1ba`, 19 on `82102bd`). For release 1.3
it applies the power patch, runs the sign-off command's lock, design and
bench checks on the patched design, the port-bit upset bench with its
failing case and the payload fault bench from zero, synthesizes release
1.3, places its base outline, runs its floorplan check and the early
sign-off, and checks that dry runs of the whole-build targets start no
tool. The grade's and earlier releases' steps are kept.

The table gives the state of release 1.3; the figures of releases 1.2, 1.1
and 1.0 follow under "Targets".

| Item | State |
| --- | --- |
| Specification, interface, design review | written; `doc/`; release 1.3 findings DR-34 to DR-38 with their coverage, and where release 1.3 differs from the plan (DR-34) |
| RTL, full size, `ENTRIES` = 48 | release 1.0 frozen at `f511e3a`; release 1.1 as `eco/rtl.patch`; release 1.3 as `eco/power.patch` on top: 16 macro clock gates (`rtl/macro_clock_gate.sv` in the patch), bound-port writes |
| Synthesis of release 1.3 | 49,780 cells, 8,598.3 um2 with the macros (release 1.2: 8,521.0, bound 8,853), 13.48% SLVT (`runs/power_1.rst`) |
| Testbench, coverage, mutants | the locked testbench passes on the release 1.3 RTL and both netlists, `issues_per_kcycle` 2000; 100% of lines and branches; mutants 29 of 30, control 20 of 20 |
| Mutant survivor | `lane_payload[86]` hold stuck at 1, proved equivalent at the outputs on release 1.3's RTL (`make power-mutant-proofs`); the port-match mutant of DR-37 was not drawn; release 1.1's read-enable survivor proved equivalent at the outputs as the interface defines them (`make mutant-proofs`, `runs/mutant_proofs.rst`) |
| Own RTL checks | reset-known, upset and the port-bit upset (DR-35, with its case on release 1.2's RTL) pass; the payload fault bench fails 13 of 39 in four-state simulation (listed miss, above) and passes 39 of 39 from zero |
| Equivalence | both layouts proved equal to release 1.3's synthesized netlist (equiv, every point) and to its RTL (rtl) but for 20 and 19 points, the allocators' free counts, on random runs; both proved equal to the RTL with the scan enable off (own check) |
| Macro clock structure | 16 `ICGx8DC` gates in SLVT, a clock buffer for each pair, tapped up the tree to the copy's mean latency; macro pins within 40.2 / 43.5 ps of their copy's registers at SS (60), 0 of 32 off their copy's tree; failing case `make power-clock-skew-macro-test` |
| Placed timing | +58.2 ps (base) and +54.1 ps (narrowed) at SS, within 15 ps of the routed result; setup is repaired again after the long-net buffering at placement |
| Floorplan, spares, scan | floorplan, spare and spare-flop checks and scan shift through every chain pass on both layouts; spares 256 / 256 / 80 and 192 / 192 / 80 cells, 32 / 32 / 10 and 24 / 24 / 10 flops |
| Clock tree (own targets) | insertion at most 282.7 ps (base) and 283.5 ps (narrowed) against 300; 42.4 and 52.3 ps across branches against 60 |
| Routing, GDS, views | 0 router violations, 0 opens or shorts; views of both outlines, models within 2.31 / 2.43 ps of the block |
| Pin comparison | 603 ports: the two layouts against each other, and each against release 1.2's of its outline (every port the same) (`make power-compare-pins`) |
| Dry runs | `make -n` of `signoff`, `signoff-1.2`, `signoff-1.1` and `signoff-1.0` starts no tool (`make dry-run`, with its failing case) |

Open: the payload fault bench's four-state run fails as described above,
and is the one row of `signoff/pending`.
The DRC deck judges only 40 of the 200 windows that the sign-off command
draws, and LVS traces metal without device extraction. The payload macros
have a typical timing view only, so paths through them are estimates. The
release 1.1 read-enable mutant stays in the draw's count of survivors: it
differs from the design only in an idle port's payload, and it is proved
equivalent once each issue port's tags and payload are masked with its
valid, as the interface defines them. Release 1.1's spare cells are 0.2% of
its cells, with no spare flop in either copy.

## What changed in release 1.3

Each port's replica of each bank in each copy clocks its writes and its
reads through a clock gate of its own (16 gates for the 32 macro clock
pins), which the macro's write or read enable opens, and a dispatch writes
only the replica of the port to which its micro-op is bound. A port grants
only entries bound to it, so a replica that is not written is never read
in fault-free operation. With one copy's port bit upset, the kill and
rollback still come on time, but `rob_index` can name a stale row's index
(the interface, "Kill"). No port, pipeline cycle or die changes. The macro
clocks of the workload now run in 43 to 45% of the cycles, where release
1.2's ran in every one.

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

Release 1.3 figures come from the `make signoff` run at commit `5880bab`:
`signoff_17` for the base outline and `signoff_18` for the narrowed one
(`runs/signoff_17_18.rst`), and from the project's own checks of the same
run. The limits are the grade's with a goal on power
(`signoff/kapuas_isq_900_power.limits.toml`).

| Target | Limit | Base (`signoff_17`) | Narrowed (`signoff_18`) |
| --- | --- | --- | --- |
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | **SIGNOFF PASS**, 29 passed |
| Power, workload at 1111 ps, TT, macros at +2.12 mW | at most 110 mW | **95.0 mW** (release 1.2: 138.0), 70.5 in the macros | **94.3 mW** (137.6), 70.5 in the macros |
| `clk` setup, SS, 5% OCV, extracted | slack >= 0 at 1111 ps | +44.2 ps (func), +7507 ps (shift) | +50.0 ps (func), +7472 ps (shift) |
| Hold, FF, both modes | slack >= 0; 10 ps kept | +15.2 ps | +15.4 ps |
| Port budgets | as constrained | met; port skew 22.5 ps at SS (55.6) | met; 25.5 ps (55.6) |
| Worst path at SS by group (flow timer) | slack >= 0 | south +45.2, loop +82.0, kill +86.8, compare +145.9, west +103.3, issue +156.7, rob +159.2, gate enables +192.8 ps | south +34.2, loop +76.2, kill +92.3, compare +124.5, west +102.4, issue +139.3, rob +246.3, gate enables +150.9 ps |
| Slew and load | Liberty and SDC limits | 0.229 ns (0.32), 10.6 fF (23.0) | 0.226 ns (0.32), 10.4 fF (23.0) |
| Clock slew at TT | 60 ps | 49.1 ps | 48.6 ps |
| Clock tree (own targets) | 60 ps per branch and across, 300 ps at SS | 42.4 ps across, 282.7 ps | 52.3 ps across, 283.5 ps |
| Macro pins with their copy's registers (own target) | 60 ps at SS | 40.2 ps | 43.5 ps |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | 2000 |
| SLVT share | at most 35% of cells | 19.39% of 59,938 | 19.62% of 59,568 |
| Die area (goal) | 19,804 / 18,198 um2 | 19,804 um2 | 18,198 um2 |
| Starting utilization (goal, from release 1.3's synthesis) | at most 46.2% / 50.4% | 44.87% | 48.92% |
| Static IR drop, macros at 2.12 mW | under 2% per rail | 0.80% VDD, 0.75% VSS | 0.78% VDD, 0.77% VSS |
| DRC, the kit's deck | no class of error beyond a stock block's | 0 judged, on 40 of the 200 windows drawn | 0 judged, the same |
| LVS | every pin and port on its net | pass, metal traced, no device extraction | pass, the same way |
| Size | about 50,000 cells | 49,780 synthesized, 59,938 placed | 49,780, 59,568 placed |

Release 1.2 figures come from the `make signoff` run at commit `4420a64`:
`signoff_15` for the base outline and `signoff_16` for the narrowed one
(`runs/signoff_15_16.rst`), and from the project's own checks of the same
run. The grade's limits are those of release 1.0 with the clock at 1111 ps
and the outside delays scaled by 850/900 (`signoff/kapuas_isq_900.limits.toml`).

| Target | Limit | Base (`signoff_15`) | Narrowed (`signoff_16`) |
| --- | --- | --- | --- |
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | **SIGNOFF PASS**, 29 passed |
| `clk` setup, SS, 5% OCV, extracted | slack >= 0 at 1111 ps | +37.8 ps (func), +7502 ps (shift) | +44.1 ps (func), +7570 ps (shift) |
| Hold, FF, both modes | slack >= 0; 10 ps kept | +14.9 ps | +13.5 ps |
| Port budgets (501, 558, 723, 444 ps, 2.2 ns) | as constrained | met; port skew 23.2 ps at SS (55.6) | met; 13.0 ps (55.6) |
| Worst path at SS by group (flow timer) | slack >= 0 | south +41.7, loop +62.9, kill +82.5, compare +115.4, west +109.4, issue +150.8, rob +188.9 ps | south +39.1, loop +64.0, kill +71.5, compare +119.7, west +55.7, issue +137.2, rob +203.8 ps |
| Kill registers' clock against the primary's entries | (DR-32) | 270.4 against 262.2 ps | 267.3 against 266.8 ps |
| Slew and load | Liberty and SDC limits | 0.229 ns (0.32), 11.5 fF (23.0) | 0.218 ns (0.32), 9.6 fF (23.0) |
| Clock slew at TT | 60 ps | 42.4 ps | 45.6 ps |
| Clock tree (own targets) | 60 ps per branch and across, 300 ps at SS | 57.1 ps across, 283.5 ps | 30.4 ps across, 267.7 ps |
| Throughput | 2 issues per cycle | `issues_per_kcycle` 2000 | 2000 |
| SLVT share | at most 35% of cells | 20.12% of 59,912 | 19.33% of 59,456 |
| Die area (goal) | 19,804 / 18,198 um2 | 19,804 um2 | 18,198 um2 |
| Starting utilization (goal, from the grade's synthesis) | at most 46.2% / 50.4% | 44.46% | 48.48% |
| Copy regions | at least 10 um apart | 10.8 um | 10.8 um |
| Static IR drop, macros at 2.12 mW | under 2% per rail | 1.29% VDD, 1.20% VSS | 1.27% VDD, 1.23% VSS |
| DRC, the kit's deck | no class of error beyond a stock block's | 0 judged, on 40 of the 200 windows drawn | 0 judged, the same |
| LVS | every pin and port on its net | pass, metal traced, no device extraction | pass, the same way |
| Power, workload at 1111 ps | (none stated) | 138.0 mW at TT, 113.7 in the macros | 137.6 mW, 113.7 in the macros |
| Size | about 50,000 cells | 49,319 synthesized, 59,912 placed | 49,319, 59,456 placed |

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
cells; of release 1.0 and of the grade, the narrowed configuration freezes
ports and pin order against the base layout.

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
  the RTL check (20 points in release 1.0, 19 in release 1.1, 20 in the
  grade); the own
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
| `make grade-synth` | synthesizes the release 1.1 sources at 1111 ps into `build/g900/synth/` |
| `make grade-base`, `make grade-narrow` | the 900 MHz grade of one outline to GDS, views and placement picture (flow variants `base_900` and `narrow_900`) |
| `make grade-own-checks FLOW_VARIANT=base_900` | skew, floorplan, spares and spare flops (with a failing case), views and model check, group report, scan shift and equivalence to the patched RTL, on a grade layout |
| `make group-report` | the worst path of each group at SS and the kill registers' clock arrival, on extracted wires |
| `make grade-compare-pins` | the pins of the two grade layouts, and of each against release 1.0's layout of its outline |
| `make mutant-proofs` | proves each mutant survivor of `tests/mutants/` against the patched RTL at the outputs, and the read-enable survivor again with each issue port's tags and payload masked by its valid (`mutant-proofs-test` and `mutant-proofs-qualified-test` show both proofs failing on an observable mutant) |
| `make power-sources`, `make power-synth` | applies `eco/power.patch` on top of the release 1.1 sources in `build/power/src`, and synthesizes them at 1111 ps into `build/power/synth/` |
| `make power-base`, `make power-narrow` | release 1.3 of one outline to GDS, views and placement picture (flow variants `base_900_power` and `narrow_900_power`) |
| `make power-bench`, `make power-port-upset`, `make power-payload-faults`, `make power-payload-faults-zero` | the locked testbench, the port-bit upset bench (`power-port-upset-test` shows it failing on release 1.2's RTL), and the payload fault bench from unknown and from zero starts, on release 1.3's RTL |
| `make power-mutant-proofs` | proves the mutant survivor on release 1.3's RTL |
| `make clock-skew-macro-test FLOW_VARIANT=base_900_power` | shows the clock-skew check failing on a weak macro clock gate |
| `make dry-run` | checks that a dry run of each whole-build target starts no tool (`dry-run-test` shows the check failing) |
| `make signoff` | release 1.3: both outlines to GDS and views, the sign-off command on both configurations, and every own check (outside CI) |
| `make signoff-1.2` | release 1.2: the 900 MHz grade of both outlines, the sign-off command on both grade configurations, and every own check |
| `make signoff-1.1` | release 1.1: both release-1.0 revisions to their routed databases, both ECOs to GDS and views, the sign-off command on both ECO configurations, and every own check |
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
