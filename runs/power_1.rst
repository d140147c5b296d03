Release 1.3, first layouts
==========================

These runs took the release 1.3 RTL (the release 1.1 sources with
``eco/power.patch``) to both outlines of the 900 MHz grade and decided the
macro clock structure and the order of repair and long-net buffering. The
layouts were built in the work folder at commits ``cc7c68e`` to ``4ae62a8``,
at seven threads each, and timed in the flow's own timer unless a line says
otherwise. The whole runs from a clean checkout are in
``runs/signoff_17_18.rst``.

Synthesis (``synth_power``)
---------------------------

``make power-synth`` synthesized the patched sources against
``constraints/func_900.sdc``:

===========================  ======================================
Figure                       Value
===========================  ======================================
Cells, registers             49,780, 9,257
Standard cells               6,964.0 um2
Macros at their LEF outline  1,634.3 um2
Together                     8,598.3 um2 (release 1.2: 8,521.0)
SLVT                         13.48% of cells
Starting utilization         44.87% base, 48.92% narrowed
===========================  ======================================

Each copy's payload store grew from 318 to 334 cells (43.8 to 50.0 um2)
with its eight gates, and each entry array by about 300 cells, which the
longer fan-out of the beat's port bits accounts for.

RTL checks
----------

==========================================  ==============================================
Check                                       Result
==========================================  ==============================================
Locked testbench, 12 runs                   all pass, ``issues_per_kcycle`` 2000
``make power-reset-known``                  pass
``make power-upset``                        pass
``make power-port-upset``                   pass: kill in cycle 53 (G+5), ``rob_index``
                                            12, rollback in cycle 59
``make power-port-upset-test``              the bench fails on the release 1.2 RTL
                                            (``rob_index`` 40), as it must
``make power-payload-faults``               26 passed, 13 failed
``make power-payload-faults-zero``          39 passed, 0 failed
==========================================  ==============================================

The payload fault bench starts with unknown macro contents. Its warm-up
checks that every row of both port replicas was written, which release 1.3
no longer does, and the cases that make a copy read a row that no micro-op
bound to that port has written since reset drive the compare with unknowns
(``rob_kill`` unknown in cycles 275 and 783, and every later case that
reads such a row). With every register and macro row starting at 0 the
same bench passes all 39 cases. The bench is locked with the testbench, so
it stays unchanged and the first result is listed as a miss.

Layout 1: gates on the leaf's input net
---------------------------------------

Each gate (``ICGx8DC_ASAP7_75t_SL``) stood beside its macro pair and took
its clock from the net above the nearest ungated leaf, where release 1.2's
``BUFx12f`` had. Placement repaired setup again after the long-net
buffering (``flow/place_repair.tcl``) and read +58.2 ps at SS in the base
outline, against -105.8 ps in release 1.2's. The tree stage then ended at
-31.6 ps: its repair reached +48.5 ps, and the long-net buffering that
follows it (64 buffers in 63 nets) put weak ``BUFx2`` cells on the path
from ``wakeup_remote_valid`` to the checker's lag stage. The clock-skew
check on the tree's estimated wires read the primary's macro pins at 339
to 347 ps against registers from 250 to 321 ps (96.4 ps together, 60
allowed), because the leaves near the macros are among the copy's latest
and the gate with two pins is slower than a leaf buffer.

Layout 2: taps moved up the tree, buffering ahead of the repair
---------------------------------------------------------------

The tree stage buffered the long nets before its repair
(``CTS_BUFFER_FIRST``), and each gate's tap moved up its leaf's tree, one
buffer at a time up to three, to the copy's mean register latency:

=========  ==========================  ==========================  ===============
Copy       Macro pins, tap at the      Macro pins, tap moved up    Mean register
           leaf's input                the tree                    latency
=========  ==========================  ==========================  ===============
Primary    338 to 350 ps               255 to 300 ps               263 ps
Checker    289 to 317 ps               251 to 277 ps               260 ps
=========  ==========================  ==========================  ===============

The tree stage read +4.4 ps (base) and +29.9 ps (narrowed), global route
+35.8 / +31.6 ps with no overflow. After routing, though, the base
primary's registers clocked from 240.2 to 326.2 ps, and the routed clock
balance found no cell left to swap (narrowed: 233.3 to 303.6 ps). All
eight of the primary's gates had gone to one net of its tree
(``clknet_4_13_0_clk_primary``). At 5.9 fF of clock pin each plus their
wires, they slowed every leaf under that net, which are the registers near
the macros (``lane_payload``).

Layout 3: a clock buffer for each pair of gates
-----------------------------------------------

The write and the read gate of a pair of halves now share a ``BUFx12f``
of their own west of them, and it is that buffer's tap that moves up the
tree. A tap then carries one buffer's input where it carried two gates.

===========================  ==================  ==================
Stage                        Base                Narrowed
===========================  ==================  ==================
Placed, SS, worst group      +58.2 ps (clock)    +54.1 ps (wakeup)
Tree, setup / hold           +19.5 / +16.2 ps    +18.4 / +12.8 ps
Global route, setup / hold   +36.2 / +17.8 ps    +19.9 / +19.7 ps
Overflow at global route     0                   0
Routed, setup / hold         +45.2 / +17.0 ps    +34.2 / +14.5 ps
Router violations            0                   0
Routed registers, SS         240.3 to 282.7 ps   231.2 to 283.5 ps
===========================  ==================  ==================

The stages' setup and hold come from the stage reports, one corner loaded
at a time; routed figures are on extracted wires. Placed timing is now
read after the last change to the nets, and stayed within 15 ps of the
routed result in the base outline.

The own clock-skew check on the routed layouts:

========================================  ==================  ==================
Figure at SS                              Base                Narrowed
========================================  ==================  ==================
Primary registers                         240.3 to 280.5 ps   231.2 to 274.7 ps
Checker registers                         246.6 to 282.7 ps   249.2 to 283.5 ps
Across branches                           42.4 ps             52.3 ps
Primary macro pins                        274.0 to 276.5 ps   254.6 to 259.6 ps
Checker macro pins                        247.4 to 285.8 ps   273.5 to 289.0 ps
Port registers, farthest from the mean    +22.5 ps            +25.5 ps
========================================  ==================  ==================

Trial sign-off of the base layout
---------------------------------

``signoff run signoff/kapuas_isq_900_power.toml -j 8`` on layout 3 at
``4ae62a8`` passed every check but ``record``, which failed because
``runs/signoff.csv`` had no row for the new configuration yet (23 min):

.. code-block:: text

   PASS  power        4 of 4 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 763 s
   PASS  ir           2 of 2 items passed, 808 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kapuas_isq_900_power: run once with --record, and commit it
   SIGNOFF FAIL kapuas_isq_900_power (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: ``power_mw`` 95.0 (release 1.2: 138.0), 70.5 in the macros
(113.7), setup +44.2 ps at SS, hold +15.2 ps at FF, IR drop 0.79%, clock
skew 42.4 ps, port skew 22.5 ps, clock slew 49.1 ps at TT. The mutant draw
caught 29 of 30; the survivor is ``u_primary.lane_payload[86]`` stuck at 1
in the beat's hold, as on release 1.1's RTL. The draw did not include the
port match of a write enable (DR-37).
