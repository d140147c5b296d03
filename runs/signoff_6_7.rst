Both revisions from a clean checkout
====================================

``make signoff`` ran on a clean clone of commit ``22bbf15``. It synthesized
the RTL, built both revisions to GDS side by side (six threads each), wrote
the views of each, ran the whole sign-off command on
``signoff/kapuas_isq.toml`` (``signoff_6``) and on
``signoff/kapuas_isq_narrow.toml`` (``signoff_7``) with ``--record``, then
every own check on both layouts. It took 93 minutes and exited 0.

Verdicts
--------

====================  =====================  =====================
                      Base (``signoff_6``)   Narrowed (``signoff_7``)
====================  =====================  =====================
Verdict               SIGNOFF PASS           SIGNOFF PASS
Checks passed         28                     29
Not applicable        frozen, antenna,       antenna, rebuilt,
                      rebuilt, levels,       levels, faults,
                      faults, record         record
====================  =====================  =====================

Antenna is not applicable because the kit has no antenna rules, rebuilt
because no view is committed, levels because the block is one flat level,
faults because the project plants no fault of its own, and record because
``--record`` writes the figures rather than comparing them. The base
configuration freezes nothing. The narrowed one freezes the ports and the
order of the pins on each edge against the base layout, and both held
(0 changes each).

Slack by mode and corner, in ps:

======  ======  ==============  ==============
Mode    Corner  Base            Narrowed
                setup / hold    setup / hold
======  ======  ==============  ==============
func    SS      +15.2 / +34.1   +22.5 / +27.2
func    TT      +120.8 / +26.3  +126.2 / +26.1
func    FF      +175.0 / +12.9  +176.4 / +16.0
shift   SS      +7463 / +34.1   +7512 / +27.2
shift   TT      +7573 / +26.3   +7602 / +26.1
shift   FF      +7634 / +12.9   +7653 / +16.0
======  ======  ==============  ==============

The worst setup path of the base revision runs from ``wakeup_remote_tag[6]``
to a primary entry's south flop, and its worst hold path between two
age-matrix flops of the primary at FF. Both configurations hold the worst
hold slack to 10 ps as a goal, and both goals passed.

Other figures
-------------

============================  ======================  ======================
Figure                        Base                    Narrowed
============================  ======================  ======================
Global route, after repair    0 over capacity         0 over capacity
Detailed router               0 violations            0 violations
Sign-off routing              0 violations, opens     0 violations, opens
                              or shorts; M7 at most   or shorts; M7 at most
DRC                           0 judged; 66,264 stock  0 judged; 63,498 stock
                              markers, 40 of 200      markers, 40 of 200
                              windows                 windows
LVS                           pass (metal traced to   pass (metal traced to
                              cell pins)              cell pins)
Static drop VDD / VSS         1.22% / 1.14%           1.20% / 1.17%
Power at TT                   129.4 mW                129.2 mW
Worst slew at SS              0.246 ns (0.32)         0.242 ns (0.32)
Port skew at FF               22.2 ps (58.8)          20.5 ps (58.8)
Clock slew at TT              47.5 ps (60)            48.1 ps (60)
Cells placed                  57,554                  57,196
Cell area                     8,248.0 um2             8,193.1 um2
Core and die area             19,164 / 19,804 um2     17,576 / 18,198 um2
Routed utilization            52.2%                   56.5%
Wire                          559,978 um              542,417 um
Coverage, mutants             100% lines and          the same
                              branches; 27 of 30,
                              control 20 of 20
============================  ======================  ======================

The project's own checks
------------------------

================  =====================================  =====================================
Check             Base                                   Narrowed
================  =====================================  =====================================
check-final       44.00%, aspect 2.006, regions 10.8 um  47.97%, aspect 2.187, regions
                  apart, 16 chains of 9,199 flops,       10.8 um apart, 16 chains of 9,199
                  SLVT 11.42% of 57,554 cells            flops, SLVT 10.29% of 57,196 cells
clock-skew        insertion 235.9 to 265.8 ps at SS;     insertion 238.5 to 276.0 ps at SS;
                  skew 29.9 (primary), 28.2 (checker),   skew 37.4, 26.3, 37.4 ps; port
                  29.9 ps across; port window +17.3 ps   window +20.5 ps
model-check       PASS, worst 2.27 ps                    PASS, worst 2.16 ps
views-test        fails on each of its four cases        the same
scan-shift        16 chains shift through unchanged      the same
equiv             EQUIVALENT with scan held off          EQUIVALENT with scan held off
================  =====================================  =====================================

``reset-known``, ``upset`` and the pin comparison (603 ports: 278 west, 236
east and 36 south pins the same, 51 north pins on the new edge in the same
order, two supply pins) passed after them.

Against the first full pass
---------------------------

=======================  ===================  ===================
Figure                   ``signoff_4``        ``signoff_6``, base
=======================  ===================  ===================
Global route             1 track over         0 over
Setup at SS              +44.1 ps             +15.2 ps
Hold at FF               +6.1 ps              +12.9 ps
Wire                     753,893 um           559,978 um
Cell area                8,539.2 um2          8,248.0 um2
Insertion, skew across   295.6 ps, 48.7 ps    265.8 ps, 29.9 ps
=======================  ===================  ===================

The worst setup path at SS is still a south input into a primary south
flop, and it lost 28.9 ps against the first full pass. Its cause was not
analysed in this run. Setup stays positive at every corner.

Not checked here
----------------

The DRC deck judged 40 of the 200 windows that the command draws over the
die. LVS traced the GDS's metal and vias to the cells' pins; the kit has no
LVS deck, so no device was extracted. The payload macros have a typical
timing view only, so paths through them are estimates. One RC rule set
serves the slow and the fast corner. The platform has no fill rules. Of the
29,595 compare points of the RTL check, 20 rest on 64 random runs of
20,000 cycles in each revision: the ten bits of each copy's free-entry
count (``u_primary.u_allocator.free_count`` and
``u_checker.u_allocator.free_count``), which the check's proof engine
leaves undecided. The count is formed from all 48 next-state valid and
mask bits. The own equivalence check proves the whole routed netlist equal
to the RTL.
