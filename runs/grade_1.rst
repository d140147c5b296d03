900 MHz grade, first layouts
============================

These runs took the release 1.1 sources to both outlines at 1111 ps and
decided the grade's flow. The layouts were built in the work folder at
commits ``7497304`` to ``4420a64``, at seven threads each, and timed in the
flow's own timer. The whole runs of the grade from a clean checkout are in
``runs/signoff_15_16.rst``.

Synthesis (``synth_g900``)
--------------------------

``make grade-synth`` synthesized the patched sources against
``constraints/func_900.sdc``:

===========================  ======================================
Figure                       Value
===========================  ======================================
Cells, registers             49,319, 9,257
Standard cells               6,886.7 um2
Macros at their LEF outline  1,634.3 um2
Together                     8,521.0 um2 (release 1.0: 8,431.8)
SLVT                         14.13% of cells
Starting utilization         44.46% base, 48.48% narrowed
Estimate, ideal clocks       -174.4 ps (10% late derate, no repair)
===========================  ======================================

The synthesis estimate of the layout (wires, tree and port buffers)
met the clock with 13 ps. Its worst path by fan-out alone runs from the
checker's lag stage through the select into a ready bit, with two
unbuffered nets of 37 and 76 loads, which placement buffers.

First layouts, setup repaired to 30 ps
---------------------------------------

The grade's flow variants use the floorplan scripts of release 1.0 unchanged
and repair setup to a 30 ps margin after the tree and on global routes.
Release 1.0 and 1.1 repaired to 0 ps, which left the south tag trees weak
(``runs/setup_loss.rst``).

===========================  ================  ================
Stage                        Base              Narrowed
===========================  ================  ================
Placed, after repair         -165.8 ps         -28.3 ps
Global route, before repair  -100.9 ps         not read
Global route, after repair   +32.9 / +18.9 ps  +33.7 / +18.5 ps
Overflow at global route     1 track           1 track
Routed, setup / hold         +24.1 / +13.7 ps  +35.2 / +14.0 ps
Router violations            0                 0
===========================  ================  ================

Setup and hold at global route and after routing are the flow's, with both
corners loaded. Placed timing is the flow's at SS, read after the flow
buffers every net over 90 um, which follows the last repair at placement.
In the base outline the worst paths were a south pin into the checker's
lag stage through an inverter of 14 loads (-165.8 ps), and in the clock
group the payload compare (-134.0 ps): a checker macro's read data through
four such buffers (250 ps) into the signature, the compare and
``rob_index``. The tree's repair took the block to -68.9 ps and the global
route's to +32.9 ps, so the run went on to detailed routing.

The worst path of each group, at SS on extracted wires (``make
group-report``), after routing:

========================  =========  =========
Group                     Base       Narrowed
========================  =========  =========
Loop, primary             +81.6 ps   +64.6 ps
Loop, checker             +95.2 ps   +83.6 ps
Kill fan-out              +83.2 ps   +85.3 ps
Compare to rob_index      +106.3 ps  +111.1 ps
Compare to broadcast_tag  +137.6 ps  +135.9 ps
South pins                +17.8 ps   +50.3 ps
West pins                 +103.5 ps  +130.2 ps
To issue\_                +166.7 ps  +135.4 ps
To rob\_                  +216.9 ps  +193.1 ps
To broadcast\_            +139.7 ps  +103.6 ps
========================  =========  =========

The kill registers clocked at 284.5 ps (base) against 285.5 ps for the
primary's entries, and at 270.5 against 266.8 ps in the narrowed outline.

Cause by cause
--------------

The plan named four places where release 1.1's layout would miss at
1111 ps. Before: release 1.1's sign-off slack at 850 MHz, and the plan's
estimate of it at 1111 ps. After: the grade's first base layout.

========================  ===================  =========  =========
Cause                     Release 1.1, 850     Estimate,  Grade,
                          MHz                  1111 ps    1111 ps
========================  ===================  =========  =========
Kill fan-out              +44.4 ps             -21 ps     +83.2 ps
Compare to rob_index      +58.7 ps             -6.3 ps    +106.3 ps
Compare to broadcast_tag  +64.4 ps             -0.6 ps    +137.6 ps
South pins                port to flop 314 ps  -7 ps      +17.8 ps
Loop                      +72.7 ps             +8 ps      +81.6 ps
========================  ===================  =========  =========

No change was needed for the kill fan-out: its registers keep the shared
branch's mean arrival, and the RTL change that the plan lists for it was
not made. The payload compare, synthesized with the design, has over
100 ps at SS, and the placer put the checker's signature folds at a mean
of x = 147.5 um, beside the first macro column (x = 154.6 um).

The repair margin made the difference on the south pins and the loop. The
same base layout with a margin of 0 ps (``build/flow_margin0``, the flow's
figures):

======================  ===========  ============
Figure                  Margin 0 ps  Margin 30 ps
======================  ===========  ============
Global route, repaired  +11.5 ps     +32.9 ps
Routed, setup           +13.0 ps     +24.1 ps
South pins              +7.9 ps      +17.8 ps
Loop, primary           +38.0 ps     +81.6 ps
Kill fan-out            +38.8 ps     +83.2 ps
Compare to rob_index    +69.9 ps     +106.3 ps
West pins               +67.4 ps     +103.5 ps
======================  ===========  ============

Whole sign-off of the first base layout (``signoff_14``)
---------------------------------------------------------

A whole run of ``signoff/kapuas_isq_900.toml`` on the first base layout (at
``7497304``, whose configurations had no power setting yet) ended in
SIGNOFF FAIL. Every check
passed but two:

::

   power    fail   period/clk: the workload test=workload runs clk at 1.176 ns,
                   and the mode func signs it off at 1.111 ns
   ir       error  the workload's power is not known

The testbench runs ``clk`` at 850 MHz unless it is given ``+period_ns``.
Both grade configurations now run the workload with
``+period_ns=1.111`` (``[power]``). With that setting ``--only power,ir``
on the same layout passed, at 138.1 mW. The run's other figures: setup
+20.3 ps at SS, hold +15.0 ps at FF (func and shift alike), 59,836 cells
placed, 53.7% utilization, 584,905 um of wire, 0 router and 0 judged DRC
violations (66,673 stock markers), mutants 28 of 30 with 20 of 20 in
control logic, coverage 100% of lines and branches.

Spare cells
-----------

The flow's spare clusters first stood on the whole grid, the macro columns
included. Placed timing (the flow's, at SS) showed what clusters between
the macro columns cost:

=================  =========  =============  ==================
Placed, clk group  No spares  Spares on the  Spares west of the
                              whole grid     macro columns, trial
                                             hook
=================  =========  =============  ==================
Base               -134.0 ps  -61.8 ps       +4.4 ps
Narrowed           +7.1 ps    -72.6 ps       +64.4 ps
=================  =========  =============  ==================

In the narrowed outline the clusters between the columns stood on the
paths of the macros' write data and of ``dispatch_packet``'s fan-out. The
rule keeps the clusters west of the macro columns: 592 cells with 74 spare
flops in the base outline (32 in each copy, 10 in the gap), 464 with 58 in
the narrowed one (24, 24, 10).

Second layouts, with spare cells
--------------------------------

==========================  ================  ================
Stage                       Base              Narrowed
==========================  ================  ================
Placed, south group         +4.6 ps           -15.7 ps
Placed, clock group         -105.8 ps         -25.3 ps
Global route, after repair  +29.0 / +18.9 ps  +40.2 / +19.2 ps
Overflow at global route    2 tracks          2 tracks
Routed, setup / hold        +33.4 / +15.7 ps  +39.4 / +16.2 ps
==========================  ================  ================

The own clock-skew check failed on them: it counted a spare flop of a copy
as shared logic, so four checker macros seemed to hang beside shared
sinks. It now takes a spare flop's branch from its name (``4420a64``), and
passes: 0 of 32 macro clock pins off their copy's tree, 57.1 ps across the
branches at SS in the base outline (limit 60), 30.4 ps in the narrowed one.

Not run
-------

The first layouts were not signed off in the narrowed outline. Placed
timing of the first base layout stayed 15% of the period short, over the
5% that the plan allows before routing, because the flow reads it after
its long-net buffering and before the tree's repair. The run was judged at
global route instead, where it met with 32.9 ps. The second layouts read
-105.8 ps (base) and -25.3 ps (narrowed) at placement, both on the payload
compare from a checker macro through the long-net buffers, and were judged
at global route the same way. Their placed figures were read after
``signoff_15`` and ``signoff_16``, from the same databases. The spare-cell
trial's +4.4 ps (base), made with a trial copy of the hook, was not
repeated by the committed rule; the difference was not looked into.
