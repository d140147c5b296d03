Release 1.1 from a clean checkout, second pass
==============================================

``make signoff`` ran on a clean clone of commit ``999b663``, beside the lock
folder, in 100 minutes. It synthesized the release-1.0 RTL, built both
release-1.0 revisions to their routed databases (six threads each), applied
the patches in ``eco/``, synthesized the patched RTL for the equivalence
reference, ran the ECO stage on both routed databases, took both ECO
layouts to GDS and views, ran the whole sign-off command with ``--record``
on ``signoff/kapuas_isq_eco1.toml`` (``signoff_10``) and
``signoff/kapuas_isq_narrow_eco1.toml`` (``signoff_11``), then the own
checks of both ECO layouts.

Since ``signoff_8`` and ``signoff_9`` (``runs/signoff_8_9.rst``, commit
``2764fd8``), the injection's long nets have strong drivers and the clock
buffers of the new shared flops hang one tree level higher
(``runs/release_1_1_eco.rst``).

Verdicts
--------

====================  =======================  =========================
                      Base (``signoff_10``)    Narrowed (``signoff_11``)
====================  =======================  =========================
Verdict               SIGNOFF PASS             SIGNOFF FAIL
Checks passed         29                       28
Failed                none                     electrical, on a pending
                                               row only
Not applicable        antenna, rebuilt,        antenna, rebuilt,
                      levels, faults, record   levels, faults, record
====================  =======================  =========================

Every item of the narrowed run passed. ``electrical`` failed only on the
pending list: the clone still carried the row that ``signoff_9`` had left
for the slew miss, and the command fails a pending row under which nothing
fails. The row was removed in ``4b2d4ec``; the release run of the same
build, with an empty pending list, is in ``runs/release_1_1.rst``.

Both configurations freeze placement, ports, pins, pin order and outline
against their revision's release-1.0 database before filler cells; both
held, with 0 changes of each kind.

ECO size
--------

As the frozen check counts them, and split by the ECO stage's log:

=====================================  ============  ============
Cells and nets                         Base          Narrowed
=====================================  ============  ============
Added, in all                          888           1,066
Logic of the change (58 flip-flops)    731           731
Spare cells (2 of them flip-flops)     122           122
Clock buffers of the new flops         6             6
Delay buffers of the hold stage        29            207
Removed, resized, moved                0, 0, 0       0, 0, 0
Nets routed again                      1,790         2,366
=====================================  ============  ============

Spares per region, as the floorplan check counts them: 42 in the primary,
42 in the checker and 38 in the gap, in both revisions.

Timing before and after
-----------------------

Slack by mode and corner, in ps. Before is release 1.0 (``signoff_6`` and
``signoff_7`` at ``22bbf15``); the ECO starts from the same databases, which
``make`` rebuilds from unchanged sources. Hold is the same in both modes.

======  ======  ========================  ========================
Mode    Corner  Base, setup / hold        Narrowed, setup / hold
                before, after             before, after
======  ======  ========================  ========================
func    SS      +15.2 / +34.1,            +22.5 / +27.2,
                +16.3 / +31.1             +22.7 / +35.4
func    TT      +120.8 / +26.3,           +126.2 / +26.1,
                +121.8 / +24.2            +124.1 / +26.6
func    FF      +175.0 / +12.9,           +176.4 / +16.0,
                +175.0 / +12.9            +174.1 / +16.3
shift   SS      +7463 / +34.1,            +7512 / +27.2,
                +7462 / +31.1             +7512 / +35.4
shift   TT      +7573 / +26.3,            +7602 / +26.1,
                +7572 / +24.2             +7602 / +26.6
shift   FF      +7634 / +12.9,            +7653 / +16.0,
                +7634 / +12.9             +7653 / +16.3
======  ======  ========================  ========================

The worst setup path is still the release-1.0 one in both revisions, from a
south wakeup pin to a primary entry's south flop (``runs/setup_loss.rst``).
The worst paths through the new logic, in the ECO stage's timing at SS with
the routed wires, run from a checker macro through its signature and the
compare into a ``rob_index`` or ``broadcast_tag`` register:

==================================================  =========  =========
Path                                                Base       Narrowed
==================================================  =========  =========
checker macro to ``u_rollback_control.rob_index``   +47.4 ps   +44.3 ps
checker macro to ``broadcast_tag``                  +48.4 ps   +64.7 ps
==================================================  =========  =========

After the ECO stage's routing the flow read hold at +0.65 ps (base) and
+6.81 ps (narrowed), on scan hops into the new record flops; the routed
flow's hold stage brought them to +13.3 and +17.0 ps in the flow's timing
with 29 and 207 delay buffers.

Other figures
-------------

============================  ======================  ======================
Figure                        Base                    Narrowed
============================  ======================  ======================
Equivalence, ``equiv``        every point proved      every point proved
Equivalence, ``rtl``          19 of 29,770 points     19 of 29,771 points
                              on random cycles (the
                              allocators' free
                              counts), the rest
                              proved
Bench, gate simulation        16 and 24 items pass;   the same
                              ``issues_per_kcycle``
                              2000
Coverage, mutants             100% of 506 lines and   the same RTL
                              178 branches; 28 of
                              30 mutants, 20 of 20
                              in control
Slew and load, worst          257.7 ps (320),         254.9 ps (320),
                              12.7 fF (23.0)          10.9 fF (23.0)
Routing                       0 violations, opens     the same
                              or shorts; M7 at most
DRC                           0 judged (66,634 stock  0 judged (63,670)
                              markers; 40 of 200
                              windows)
LVS                           pass (metal traced)     pass (metal traced)
IR drop                       1.22% VDD, 1.14% VSS    1.20% VDD, 1.17% VSS
Power at TT                   129.9 mW, 107.6 in the  129.6 mW, 107.6
                              macros
Clock slew at TT              47.5 ps (60)            48.1 ps (60)
Port skew at SS               17.0 ps (58.8)          20.0 ps (58.8)
Cells placed, utilization     58,442, 52.9%           58,262, 57.4%
Synthesized cells of the      49,030                  49,030
reference
============================  ======================  ======================

Own checks
----------

=================================  =====================  =====================
Check                              Base                   Narrowed
=================================  =====================  =====================
Clock skew (own targets, SS)       PASS: insertion        PASS: 275.7 ps, 37.3
                                   279.6 ps (300), 43.6   ps
                                   ps across branches
                                   (60)
Floorplan, spares per region       PASS; 42, 42, 38       PASS; 42, 42, 38
Spare in the wrong region (case)   fails, as it must      fails, as it must
Model check, views test            PASS, 2.19 ps          PASS, 2.16 ps
Scan shift, every chain            PASS, 16 chains        PASS, 16 chains
Equivalence to the patched RTL     EQUIVALENT             EQUIVALENT
=================================  =====================  =====================

The base VSS drop was read from the release run of the same build
(``runs/release_1_1.rst``), because that run emptied the report folder of
``signoff_10`` before its VSS item was read; the figures of this record that
the release run reports too (slack by mode and corner, VDD drop, power,
cells, utilization, clock slew, port skew, DRC markers, mutants, coverage)
are the same in both.

The payload fault bench passed (39 cases) and failed on the release-1.0
RTL, as it must; the four-state reset and upset checks on the patched RTL
and the pin comparison of the two ECO layouts (603 ports) passed. Every own
check of the run passed.

Not run or not judged
---------------------

DRC covers 40 of the 200 windows that the sign-off command draws, LVS
traces metal without extracting devices, and the macros have a typical
timing view only, as in release 1.0. The release-1.0 configurations were
not run again.

Repeated at the record commit
-----------------------------

``make signoff`` ran again on a clean clone of ``89c1334`` (the records of
this file and ``runs/release_1_1.rst`` on top of ``4b2d4ec``), beside the
lock folder, on a replacement machine of the same kind, in 100 minutes,
exit 0 (``signoff_12`` base, ``signoff_13`` narrowed). With the pending
list empty both verdicts pass. The ``runs/signoff.csv`` that ``--record``
wrote is byte for byte the committed one, so every recorded figure above
came out the same. Excerpts of the run's log::

  SIGNOFF PASS kapuas_isq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kapuas_isq_narrow_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  clock skew: clk        slow        9251        236.0        249.0        279.6       43.6
  clock skew: clk        slow        9251        238.4        255.7        275.7       37.3
  pins: PASS 603 ports (west 278 same, east 236 same, south 36 same, north 51 follows edge, supply 2 listed)
  SCAN SHIFT PASS: 16 chains shift their input through unchanged
  PASS eco-payload-faults fails on the release-1.0 RTL, as it must

and of each run's report (slack in ns, base then narrowed)::

  cells_added 888, removed 0, resized 0, moved 0; setup_slack_func_SS_ns 0.016322, hold_slack_func_FF_ns 0.012882
  cells_added 1066, removed 0, resized 0, moved 0; setup_slack_func_SS_ns 0.022682, hold_slack_func_FF_ns 0.016303

The placement pictures of both ECO layouts came out byte for byte the
committed ones. The own checks of the run passed as listed above, both equivalence runs
ended ``EQUIVALENT``, and the failing cases of the views test failed as
they must. The release runs were not repeated on this build.
