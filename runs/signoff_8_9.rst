Release 1.1 from a clean checkout
=================================

``make signoff`` ran on a clean clone of commit ``2764fd8``, beside the lock
folder. It synthesized the release-1.0 RTL, built both release-1.0
revisions to their routed databases (six threads each), applied the patches
in ``eco/`` and synthesized the patched RTL for the equivalence reference,
ran the ECO stage on both routed databases, took both ECO layouts to GDS and
views, and ran the whole sign-off command with ``--record`` on
``signoff/kapuas_isq_eco1.toml`` (``signoff_8``) and
``signoff/kapuas_isq_narrow_eco1.toml`` (``signoff_9``), then the own
checks of both ECO layouts.

Verdicts
--------

====================  =======================  =========================
                      Base (``signoff_8``)     Narrowed (``signoff_9``)
====================  =======================  =========================
Verdict               SIGNOFF PASS             SIGNOFF FAIL
Checks passed         29                       28
Failed                none                     electrical
Not applicable        antenna, rebuilt,        antenna, rebuilt,
                      levels, faults, record   levels, faults, record
====================  =======================  =========================

The narrowed configuration failed only ``electrical``: four pins over the
slew limit at SS, the worst ``eco_primary_inject_flip_1/B`` at 350.1 ps
against 320 ps. The net is the ECO's copy of the primary's beat transfer,
an AND2x2 beside the dispatch pins that drives the injection gates at both
lane registers, about 140 um apart. The drivers of the injection's long nets
were made strong afterwards (``runs/release_1_1_eco.rst``); the whole runs of that
version are not yet made, so the narrowed revision of release 1.1 is not
signed off, and ``signoff/pending`` lists it.

Both configurations freeze placement, ports, pins, pin order and outline
against their revision's release-1.0 database before filler cells, and
both held, with 0 changes of each kind.

ECO size
--------

As the frozen check counts them, and split by the ECO stage's log:

=====================================  ============  ============
Cells and nets                         Base          Narrowed
=====================================  ============  ============
Added, in all                          942           1,134
Logic of the change (58 flip-flops)    731           731
Spare cells (2 of them flip-flops)     122           122
Clock buffers of the new flops         6             6
Delay buffers of the hold stage        83            275
Removed, resized, moved                0, 0, 0       0, 0, 0
Nets routed again                      1,844         2,465
=====================================  ============  ============

Spares per region, as the floorplan check counts them: 42 in the primary,
42 in the checker and 38 in the gap, in both revisions.

Timing before and after
-----------------------

Slack by mode and corner, in ps. Before is release 1.0 (``signoff_6`` and
``signoff_7`` at ``22bbf15``); the ECO starts from the same databases, which
``make`` rebuilds from unchanged sources.

======  ======  ========================  ========================
Mode    Corner  Base, setup / hold        Narrowed, setup / hold
                before, after             before, after
======  ======  ========================  ========================
func    SS      +15.2 / +34.1,            +22.5 / +27.2,
                +15.6 / +31.1             +22.2 / +35.2
func    TT      +120.8 / +26.3,           +126.2 / +26.1,
                +120.9 / +24.2            +123.2 / +26.5
func    FF      +175.0 / +12.9,           +176.4 / +16.0,
                +175.5 / +12.9            +173.6 / +16.4
shift   SS      +7463 / +34.1,            +7512 / +27.2,
                +7462 / +31.1             +7512 / +35.2
shift   TT      +7573 / +26.3,            +7602 / +26.1,
                +7572 / +24.2             +7602 / +26.5
shift   FF      +7634 / +12.9,            +7653 / +16.0,
                +7634 / +12.9             +7653 / +16.4
======  ======  ========================  ========================

The worst setup path is still the release-1.0 one in both revisions, from a
south wakeup pin to a primary entry's south flop (``runs/setup_loss.rst``).
The worst paths through the new logic, in the ECO stage's timing at SS with
the routed wires, run from a checker macro through its signature and the
compare into a ``rob_index`` or ``broadcast_tag`` register:

==================================================  =========  =========
Path                                                Base       Narrowed
==================================================  =========  =========
checker macro to ``u_rollback_control.rob_index``   +49.7 ps   +45.0 ps
checker macro to ``broadcast_tag``                  +50.9 ps   +66.7 ps
==================================================  =========  =========

Scan hops into the new record flops left hold at -14.4 ps (base) and
-13.4 ps (narrowed) after the ECO stage; the routed flow's hold stage
repaired them with 83 and 275 delay buffers, ending at +13.4 and +17.1 ps in
the flow's timing.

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
Coverage, mutants             100% lines and          the same RTL
                              branches; 28 of 30,
                              20 of 20 in control
Routing                       0 violations, opens     the same
                              or shorts; M7 at most
DRC                           0 judged (66,644 stock  0 judged (63,688)
                              markers; 40 of 200
                              windows)
LVS                           pass (metal traced)     pass (metal traced)
IR drop                       1.22% VDD, 1.14% VSS    1.20% VDD, 1.17% VSS
Power at TT                   129.9 mW, 107.6 in the  129.6 mW, 107.6
                              macros
Clock slew at TT              47.5 ps (60)            48.2 ps (60)
Port skew at SS               17.0 ps (58.8)          20.0 ps (58.8)
Cells placed, utilization     58,496, 52.9%           58,330, 57.4%
Synthesized cells of the      49,030                  49,030
reference
============================  ======================  ======================

Own checks
----------

=================================  =====================  =====================
Check                              Base                   Narrowed
=================================  =====================  =====================
Clock skew (own targets, SS)       FAIL: shared           PASS
                                   insertion 301.1 ps
                                   (300), 65.1 ps across
                                   branches (60)
Floorplan, spares per region       PASS; 42, 42, 38       PASS; 42, 42, 38 (see
                                                          below)
Spare in the wrong region (case)   fails, as it must      fails, as it must
Model check, views test            PASS, 2.19 ps          PASS, 2.16 ps
Scan shift, every chain            PASS                   PASS
Equivalence to the patched RTL     EQUIVALENT             EQUIVALENT
=================================  =====================  =====================

The payload fault bench passed (39 cases), as did the four-state reset and
upset checks on the patched RTL and the pin comparison of the two ECO
layouts (603 ports). In this run the narrowed floorplan check was judged
against the base outline's targets, and the fault bench's failing case
stopped on a missing log folder; both were errors of the make targets, fixed
after the run, and both checks then gave the results above when run again
by hand on the same build. The clock skew miss comes from the six clock
buffers that feed the new record flops: they add a level below the shared
leaf nets. It stands in ``signoff/pending``.

Not run or not judged
---------------------

The release run (``signoff run --release``) of release 1.1 was not made in
this session. DRC covers 40 of the 200 windows that the sign-off command
draws, LVS traces metal without extracting devices, and the macros have a
typical timing view only, as in release 1.0.
