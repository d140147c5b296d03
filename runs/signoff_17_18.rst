Release 1.3 from a clean checkout
=================================

``make signoff`` ran on a clean clone of commit ``5880bab``, beside the lock
folder, in 59 minutes. It synthesized the release-1.0 RTL, applied the
patches in ``eco/`` and ``eco/power.patch``, synthesized the grade's and
release 1.3's sources at 1111 ps, built both release 1.3 layouts to GDS,
views and placement pictures (six threads each) and both release 1.2
layouts to their final DEF, ran the whole sign-off command with
``--record`` on ``signoff/kapuas_isq_900_power.toml`` (``signoff_17``, base
outline) and ``signoff/kapuas_isq_narrow_900_power.toml`` (``signoff_18``,
narrowed outline), then every own check. The target ended with exit 2,
because ``power-payload-faults`` failed as listed below; every other step
passed. The base layout came out the same as the work folder's at seven
threads (``runs/power_1.rst``, layout 3): the sign-off figures of its trial
run are the same to the last digit.

Verdicts
--------

====================  ========================  ===========================
                      Base (``signoff_17``)     Narrowed (``signoff_18``)
====================  ========================  ===========================
Verdict               SIGNOFF PASS              SIGNOFF PASS
Checks passed         28                        29
Not applicable        frozen, antenna,          antenna, rebuilt, levels,
                      rebuilt, levels,          faults, record
                      faults, record
====================  ========================  ===========================

From the log::

  SIGNOFF PASS kapuas_isq_900_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kapuas_isq_narrow_900_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The narrowed configuration freezes ports and pin order against release
1.3's base layout: 0 changes of each.

Power
-----

On the sustained workload at 1111 ps, TT, every payload macro at its
Liberty power plus 2.12 mW (the goal is at most 110 mW):

==================================  =============  =============  =============  =============
Figure                              1.2 base       1.2 narrowed   1.3 base       1.3 narrowed
                                    (signoff_15)   (signoff_16)   (signoff_17)   (signoff_18)
==================================  =============  =============  =============  =============
``power_mw``                        138.0 mW       137.6 mW       95.0 mW        94.3 mW
Macros (16)                         113.7 mW       113.7 mW       70.5 mW        70.5 mW
Internal                            91.3 mW        91.2 mW        48.4 mW        48.0 mW
Switching                           10.5 mW        10.3 mW        10.4 mW        10.2 mW
Leakage                             2.25 mW        2.25 mW        2.26 mW        2.26 mW
Clock network                       4.94 mW        4.88 mW        5.16 mW        4.68 mW
Macro clock pin edges, share of     100%           100%           43 to 45%      43 to 45%
``clk``'s edges
==================================  =============  =============  =============  =============

The instance table of ``signoff_17`` gives each macro 2.14 mW of internal
power, against 4.84 mW in release 1.2, with 0.13 mW of leakage. The 16
gates take 0.22 mW and their eight clock buffers 0.10 mW. On the
workload every micro-op is written once and read once, so each port's
write gate and read gate of a bank open equally often: the annotated
activity gives each gated macro clock 43.2% to 45.0% of ``clk``'s edges,
on both pins. Release 1.2's macros clocked on every edge. The estimate of
about 99 mW (the specification, "Targets" of release 1.3) is 4 mW above
the result.

Timing
------

Sign-off's slack, extracted, 5% OCV, macros on their typical view derated
by 10%:

=================  ==================  ==================
Mode and corner    Base setup / hold   Narrowed
=================  ==================  ==================
func SS            +44.2 / +25.2 ps    +50.0 / +23.5 ps
func TT            +123.9 / +20.5 ps   +136.8 / +20.9 ps
func FF            +163.2 / +15.2 ps   +177.6 / +15.4 ps
shift SS           +7507 / +25.2 ps    +7472 / +23.5 ps
shift TT           +7602 / +20.5 ps    +7577 / +20.9 ps
shift FF           +7655 / +15.2 ps    +7637 / +15.4 ps
=================  ==================  ==================

The worst setup path at SS is a south pin into a primary entry's south
flop in both outlines (``wakeup_remote_tag[6]`` and ``wakeup_load_tag[3]``),
as in release 1.2 (+37.8 and +44.1 ps). The worst hold paths at FF run
along scan chains (a port bit's QN into the next entry's SI in the base
outline). Hold keeps the 10 ps margin in both.

Worst path of each group at SS on extracted wires, in the flow's timer
(``make group-report``, part of the own checks):

========================  ==========  ==========  ==========  ==========
Group                     1.3 base    1.3 narr.   1.2 base    1.2 narr.
========================  ==========  ==========  ==========  ==========
Loop, primary             +90.2 ps    +79.3 ps    +62.9 ps    +68.7 ps
Loop, checker             +82.0 ps    +76.2 ps    +82.4 ps    +64.0 ps
Kill fan-out              +86.8 ps    +92.3 ps    +82.5 ps    +71.5 ps
Compare to rob_index      +145.9 ps   +124.5 ps   +115.4 ps   +132.1 ps
Compare to broadcast_tag  +165.6 ps   +155.4 ps   +128.4 ps   +119.7 ps
South pins                +45.2 ps    +34.2 ps    +41.7 ps    +39.1 ps
West pins                 +103.3 ps   +102.4 ps   +109.4 ps   +55.7 ps
To issue\_                +156.7 ps   +139.3 ps   +150.8 ps   +137.2 ps
To rob\_                  +159.2 ps   +246.3 ps   +188.9 ps   +203.8 ps
To broadcast\_            +127.5 ps   +119.4 ps   +99.4 ps    +113.4 ps
Write gate enables        +192.8 ps   +197.6 ps
Read gate enables         +195.9 ps   +150.9 ps
========================  ==========  ==========  ==========  ==========

The compare paths start at a checker macro's read data, whose clock now
passes the pair's buffer and gate, and have 124.5 ps or more. The worst
write gate enable starts at a shared configuration register in the base
outline and at the primary's free count in the narrowed one; the path
from the shared flush and rollback registers that the specification
budgets is not the worst of its group.

Clock tree
----------

The own clock-skew check on extracted wires at SS (``make clock-skew``):

========================================  ==================  ==================
Figure                                    Base                Narrowed
========================================  ==================  ==================
Primary registers                         240.3 to 280.5 ps   231.2 to 274.7 ps
Checker registers                         246.6 to 282.7 ps   249.2 to 283.5 ps
Shared registers                          260.0 to 270.2 ps   249.6 to 258.5 ps
Across branches (target 60 ps)            42.4 ps             52.3 ps
Primary macro pins                        274.0 to 276.5 ps   254.6 to 257.9 ps
Checker macro pins                        247.4 to 285.8 ps   273.5 to 276.4 ps
Macro pins with their copy's registers    40.2 / 39.2 ps      43.5 / 34.3 ps
(primary / checker, target 60 ps)
Port registers, farthest from the mean    +22.5 ps            +25.5 ps
Macro clock pins off their copy's tree    0 of 32             0 of 32
========================================  ==================  ==================

The earliest and latest sinks: in the base outline the primary's earliest
is ``issue_payload[5]`` (240.3 ps) and the checker's latest
``lane_payload[63]`` (282.7 ps), so the tree spans 42.4 ps from the
primary's issue registers to the checker's beat register. In the narrowed
outline it spans from a primary entry's source tag (231.2 ps) to the
checker's ``lane_payload[49]`` (283.5 ps). In both, the latest registers
are the beat registers beside the macro columns, at the east end of each
branch, farthest from its head. Release 1.2's base tree spanned 57.1 ps,
from a primary age-matrix bit (226.4 ps) to a checker age-matrix bit
(283.5 ps). Sign-off's own clock figures: skew 42.4 / 52.3 ps, port skew
22.5 / 25.5 ps at SS (55.6), clock slew 49.1 / 48.6 ps at TT (60).

Other figures
-------------

================================  ==========================  ==========================
Figure                            Base                        Narrowed
================================  ==========================  ==========================
Static IR drop                    0.80% VDD, 0.75% VSS        0.78% VDD, 0.77% VSS
Slew, load                        0.229 ns, 10.6 fF           0.226 ns, 10.4 fF
Cells placed, SLVT                59,938, 19.39%              59,568, 19.62%
Spare cells                       256 / 256 / 80              192 / 192 / 80
Spare flops                       32 / 32 / 10                24 / 24 / 10
Equivalence                       equiv every point; rtl      equiv every point; rtl
                                  all but 20 of 29,857        all but 19 of 29,843
                                  points (random cycles)      points (random cycles)
Own equivalence check             EQUIVALENT                  EQUIVALENT
Model check                       2.31 ps                     2.43 ps
Scan shift                        16 chains                   16 chains
Mutants                           29 of 30, control 20 of 20  the same
DRC, LVS, routing                 0 judged (40 of 200         the same
                                  windows), metal traced,
                                  0 violations
Pins, 603 ports                   PASS against release 1.2's  PASS against release 1.2's
                                  base, every port the same;  narrowed, every port the
                                  PASS against the narrowed   same
                                  (north pins follow the
                                  edge)
================================  ==========================  ==========================

The mutant draw's one survivor is ``u_primary.lane_payload[86]`` stuck at
1 in the beat's hold, as on release 1.1's RTL. ``make power-mutant-proofs``
proves it equivalent at the block's outputs on release 1.3's RTL (85 s),
and the proof's failing case ends NOT EQUIVALENT. The draw includes no
mutant of a write enable's port match (DR-37), so that proof was not
needed. The read-enable mutant that survived on release 1.1's and 1.2's
RTL was not drawn here.

Own checks
----------

======================================  ====================================================
Check                                   Result
======================================  ====================================================
Clock skew, both layouts                pass (above)
Macro insertion case                    fails on a primary gate of ``ICGx1``, as it must
(``power-clock-skew-macro-test``)       (350.9 ps together); the unchanged layout passes
Floorplan, spares, spare flops          pass on both; the spare-flop case fails, as it must
Model check, views test                 pass on both
Scan shift                              pass on both
Equivalence to the patched RTL          EQUIVALENT on both, scan enable off
Reset-known, upset                      pass
Port-bit upset and its case             pass; fails on the release 1.2 RTL, as it must
Payload fault bench, unknown start      **fail**, 26 passed, 13 failed (listed)
Payload fault bench, zero start         pass, 39 of 39
Pin comparisons                         PASS, 603 ports in each of three comparisons
======================================  ====================================================

The four-state payload fault bench fails for the reason given in
``runs/power_1.rst``: its warm-up expects every row of both replicas to be
written, and its cases read rows that release 1.3 leaves unwritten. It is
locked, so it stays a listed miss, and ``make signoff`` exits non-zero on
it.

Not run
-------

The release 1.0, 1.1 and 1.2 targets are recorded separately
(``runs/signoff_19_24.rst``). DRC judged 40 of the 200 windows, LVS traced
metal only, and the macros have a typical view only, as in every release.
