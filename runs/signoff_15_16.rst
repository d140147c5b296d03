900 MHz grade from a clean checkout
===================================

``make signoff`` ran on a clean clone of commit ``4420a64``, beside the lock
folder, in 42 minutes. It synthesized the release-1.0 RTL, applied the
patches in ``eco/``, synthesized the patched sources at 1111 ps, built both
grade layouts to GDS and views (six threads each) and both release-1.0
layouts to their final DEF, ran the whole sign-off command with
``--record`` on ``signoff/kapuas_isq_900.toml`` (``signoff_15``, base
outline) and ``signoff/kapuas_isq_narrow_900.toml`` (``signoff_16``,
narrowed outline), then the own checks of both grade layouts, the
four-state reset and upset runs on the patched RTL and the pin
comparisons. The target ended with exit 0. The base layout came out the
same as the work folder's at seven threads (``runs/grade_1.rst``, second
layouts): every group's slack below is the figure read there.

Verdicts
--------

====================  ========================  ===========================
                      Base (``signoff_15``)     Narrowed (``signoff_16``)
====================  ========================  ===========================
Verdict               SIGNOFF PASS              SIGNOFF PASS
Checks passed         28                        29
Not applicable        frozen, antenna,          antenna, rebuilt, levels,
                      rebuilt, levels,          faults, record
                      faults, record
====================  ========================  ===========================

From the log::

  SIGNOFF PASS kapuas_isq_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kapuas_isq_narrow_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The narrowed configuration freezes ports and pin order against the base
grade's layout: 0 changes of each.

Timing
------

Sign-off's slack, extracted, 5% OCV, macros on their typical view derated
by 10%:

=================  ==================  ==================
Mode and corner    Base setup / hold   Narrowed
=================  ==================  ==================
func SS            +37.8 / +27.7 ps    +44.1 / +33.1 ps
func TT            +125.7 / +23.1 ps   +131.0 / +23.5 ps
func FF            +167.3 / +15.0 ps   +172.3 / +13.5 ps
shift SS           +7502 / +27.7 ps    +7570 / +33.1 ps
shift TT           +7599 / +23.1 ps    +7642 / +23.5 ps
shift FF           +7653 / +14.9 ps    +7681 / +13.5 ps
=================  ==================  ==================

The worst setup path at SS is a south pin into a primary entry's south
flop in both outlines (``wakeup_remote_tag[6]`` and ``wakeup_load_tag[4]``).
The worst hold path at FF runs from ``scan_in[11]`` into a checker input
register in the base outline. Hold keeps the 10 ps margin in both
(``hold_slack_ns`` goal).

Worst path of each group at SS on extracted wires, in the flow's timer
(``make group-report``, part of the own checks):

========================  ==========  ==========  =====================================
Group                     Base        Narrowed    Worst path (base)
========================  ==========  ==========  =====================================
Loop, primary             +62.9 ps    +68.7 ps    south flop to a pending bit
Loop, checker             +82.4 ps    +64.0 ps    lag stage to the free count
Kill fan-out              +82.5 ps    +71.5 ps    ``kill`` to a primary pending bit
Compare to rob_index      +115.4 ps   +132.1 ps   checker macro read data
Compare to broadcast_tag  +128.4 ps   +119.7 ps   checker macro read data
South pins                +41.7 ps    +39.1 ps    ``wakeup_remote_tag[6]``
West pins                 +109.4 ps   +55.7 ps    ``dispatch_packet``
To issue\_                +150.8 ps   +137.2 ps   ``issue_dest_tag[2]``
To rob\_                  +188.9 ps   +203.8 ps   ``rob_kill``
To broadcast\_            +99.4 ps    +113.4 ps   ``broadcast_tag[9]``
========================  ==========  ==========  =====================================

The flow's timer reads the south group 3.9 ps (base) and 5.0 ps (narrowed)
above sign-off. In the base layout the checker's signature cells stand at a
mean of (165.7, 84.9) um, among the checker's macro columns (macros at a
mean of (171.9, 70.2) um), and the compare's at (152.3, 50.1) um in the gap
beside them. Clock arrival at SS, late, mean of the clock pins:

========================  ==========  ==========
Registers                 Base        Narrowed
========================  ==========  ==========
``kill``, ``rollback``    270.4 ps    267.3 ps
Primary's entries         262.2 ps    266.8 ps
Checker's entries         277.4 ps    272.7 ps
Shared registers          269.8 ps    268.3 ps
========================  ==========  ==========

Layout and power
----------------

==============================  ==========================  ==========================
Figure                          Base                        Narrowed
==============================  ==========================  ==========================
Cells placed                    59,912                      59,456
Utilization, routed             53.6%                       58.1%
Starting utilization (goal)     44.46% (43.5 to 46.2)       48.48% (47.5 to 50.4)
SLVT (own check)                20.12% of 59,912            19.33% of 59,456
Spare cells, primary /          256 / 256 / 80              192 / 192 / 80
checker / gap
Spare flops, the same           32 / 32 / 10                24 / 24 / 10
Wire                            577,651 um                  545,724 um
Router violations, DRC judged   0, 0 (64,850 stock          0, 0 (63,113 stock
                                markers, 40 of 200          markers, 40 of 200
                                windows)                    windows)
LVS                             pass, metal traced          pass, metal traced
Slew, worst at SS               0.229 ns (0.32)             0.218 ns (0.32)
Load, worst                     11.5 fF (23.0)              9.6 fF (23.0)
Static IR drop VDD / VSS        1.29% / 1.20%               1.27% / 1.23%
Power at TT, workload at        138.0 mW (113.7 in the      137.6 mW (113.7)
1111 ps                         macros)
Clock slew at TT, port skew     42.4 ps, 23.2 ps            45.6 ps, 13.0 ps
at SS
==============================  ==========================  ==========================

Clock tree, own check on extracted wires (``make clock-skew``):

==========================  ==========================  ==========================
Figure                      Base                        Narrowed
==========================  ==========================  ==========================
Insertion at SS, min to     226.4 to 283.5 ps           237.3 to 267.7 ps
max
Skew at SS, primary /       43.2 / 43.3 / 5.5 ps        23.5 / 28.7 / 9.4 ps
checker / shared
Across branches, SS / FF    57.1 / 45.6 ps              30.4 / 28.9 ps
Macro clock pins off their  0 of 32                     0 of 32
copy's tree
Port window at SS, FF       +23.2, +18.7 ps             +13.0, +14.3 ps
==========================  ==========================  ==========================

Equivalence and tests
---------------------

``equiv`` proved every output, register, clock, reset and macro input equal
to the grade's synthesized netlist in both outlines. ``rtl`` proved them
equal to the patched RTL but for 20 of 29,839 points (base) and 20 of
29,827 (narrowed), the allocators' free counts, which rest on 64 random runs
of 20,000 cycles with 0 differences. The own check proved each routed
netlist equal to the patched RTL with the scan enable held off
(EQUIVALENT, exit 0). The bench passed on the RTL and both netlists,
``issues_per_kcycle`` 2000, coverage 100% of lines and branches, mutants
28 of 30 and 20 of 20 in control logic (survivors in
``runs/mutant_proofs.rst``).

Own checks
----------

Every own check passed on both layouts: check-final (regions, buffers,
spares and spare flops by region, chain and branch, chains, SLVT), its
failing case for a misplaced spare flop, clock-skew, scan shift through all
16 chains, the model check (worst difference 2.32 ps base, 2.36 ps
narrowed, limit 5 ps) and its failing cases, the views test, reset-known and
upset on the patched RTL, and the pin comparisons: the two grade layouts
with each other (603 ports, west, east and south the same, north following
the edge), and each grade layout with release 1.0's layout of its outline
(603 ports, every one the same).

Not run
-------

The release-1.0 and release-1.1 configurations were not run again
(``make signoff-1.0``, ``make signoff-1.1``). Their RTL, constraints and
configurations are unchanged since ``22bbf15`` and ``4b2d4ec``. Of the
scripts that they share with the grade, ``flow/config.mk``,
``flow/flow.mk`` and ``flow/views.mk`` changed only for the grade's
variants, ``flow/clock_skew.tcl`` only in naming the grade's spare flops,
``scripts/check_floorplan.tcl`` only in judgements that need the grade's
spare flops, and the ``Makefile`` only in the name of the release 1.1
target and a synthesis constraint variable whose default is the old file.
