Second whole sign-off run
=========================

The layout of commit 491cf3f (supply straps at half pitch) was built from
the floorplan to the GDS with the committed scripts and judged by the whole
sign-off command on 10 threads, with ``--record``. The pending list still
held the IR row of the first run.

Its main figures, which ``--record`` wrote to ``runs/signoff.csv`` and
which the third run replaced before they were committed::

  setup_slack_ns=0.044131 hold_slack_ns=0.010559 power_mw=130.646
  cell_area_um2=8543.54 core_area_um2=19164.3 wire_length_um=754390

The run's report folder was lost with the machine's build cache before an
excerpt was taken; the figures below were read from its report while it
stood.

Results
-------

The run ended ``SIGNOFF FAIL``: 26 checks passed, and ``ir`` and
``electrical`` failed.

==============  =======  =========================================================
Check           Verdict  Figures or reason
==============  =======  =========================================================
ir              FAIL     VDD 1.22%, VSS 1.14%, within 2%; the check failed because
                         the pending list still named it, and nothing may pass
                         under a pending row
electrical      FAIL     two slew pins at the slow and typical corners, in
                         ``func`` and ``shift``: ``rebuffer8537/A`` 0.336 ns and
                         ``u_lockstep_compare._1225_/A`` 0.335 ns against
                         0.32 ns; the fast corner and every capacitance passed
slack           PASS     setup ``func`` +44.1 ps at SS, +134.7 at TT, +179.5 at
                         FF; hold +20.5, +15.0, +10.6 ps; ``shift`` setup 7.66 ns
                         or more, hold as ``func``
clocks          PASS     port skew 28.9 ps at SS (limit 58.8); clock slew
                         40.2 ps at TT (limit 60)
power           PASS     130.65 mW on the workload, 107 mW of it in the 16
                         macros (each at its Liberty power and the locked 2 mW)
coverage        PASS     100% of 458 lines and 161 branches
mutants         PASS     27 of 30 over all modules, 18 of 20 in control logic
routing         PASS     no violation, open or short
drc             PASS     68,115 markers in 14 rules that stock blocks also break;
                         the deck read 40 of 200 windows
lvs             PASS
size            PASS     48,013 cells
rest            PASS     design, bench, gatesim, equiv, rtl, structure,
                         crossings, placement, macros, grid, parasitics,
                         corners, sdc, constrained, exceptions, goals
==============  =======  =========================================================

Diagnosis
---------

IR. The halved strap pitch on M8 and M9 and the denser M5 over the macros
took the worst drop from 2.08/2.37% to 1.22/1.14%. The IR row leaves the
pending list.

Slew. Both pins end nets of about 120 um from the primary's issue
pipeline to the compare. On global routes their far-end slew met the limit;
after routing and extraction it came out up to 60% higher. The flow now
splits every net longer than 90 um before the timing repair, repairs slew
with 20% of the limit in hand at the global route, and repairs slew again
after the timing repair, which resizes drivers of long nets.

Clock skew. The project's own skew check had timed the tree with pin loads
only, since the extraction did not reach the timer (``runs/signoff_1.rst``).
The check now reads the extracted wires through SPEF and stops if a branch
net carries none. On the layout of the first whole run it reads 51.4 ps in
the primary, 55.4 ps in the checker, 55.9 ps across the branches, a
largest insertion delay of 296.1 ps against 300 ps, and a port window of
+22.8 ps, and passes. The skew miss of the first run was the measurement,
not the tree.
