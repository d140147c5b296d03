Third whole sign-off run: the first full pass passes
=====================================================

The base revision was rebuilt from the RTL with the committed scripts of
commit a4ec009 (nets over 90 um split before timing repair, 20% of the slew
limit kept in hand at the global route) in ``build/flow``: synthesis on 4
threads, then ``make final`` on 6 threads, about 10 minutes in all. The
whole sign-off command then ran on it in both modes at every corner, on 10
threads, with ``--record``, in 44 minutes. The pending list held only the
project's own clock-skew row.

The verdict::

  SIGNOFF PASS kapuas_isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the figures that ``--record`` wrote to ``runs/signoff.csv``::

  setup_slack_ns=0.037947 hold_slack_ns=0.006999 power_mw=130.39
  cell_area_um2=8539.2 core_area_um2=19164 wire_length_um=7.5389e+05

Results
-------

==============  =======  =========================================================
Check           Verdict  Figures or reason
==============  =======  =========================================================
slack           PASS     see the table below
electrical      PASS     worst slew 0.253 ns at SS (limit 0.32), worst load
                         14.4 fF (limit 23.0); 0 pins over in either mode
clocks          PASS     port skew 24.9 ps at SS (limit 58.8), 23.2 at TT, 22.0
                         at FF; clock slew 40.1 ps at TT (limit 60)
ir              PASS     VDD 1.221% (8.54 mV), VSS 1.139% (7.97 mV), limit 2%,
                         at the checker's macros at x = 169 and 192 um
power           PASS     130.4 mW on the workload run at TT; 107.4 mW of it in
                         the 16 macros (their Liberty power and the locked
                         2 mW each), clock 5.1 mW, leakage 2.2 mW
routing         PASS     0 violations, 0 opens of 62,299 nets, 0 shorts, nothing
                         above M7; 753,893 um of wire, 840,835 vias
drc             PASS     0 violations judged; 70,077 markers in 13 rules that
                         stock blocks also break; the deck ran on 40 of 200
                         windows
lvs             PASS     0 opens, 0 shorts, 603 ports labelled; the kit has no
                         LVS deck, so metal and vias were traced to cell pins
antenna         N/A      the kit has no antenna rules; the router's own antenna
                         check found 0 net and 0 pin violations
coverage        PASS     100% of 458 lines and 161 branches
mutants         PASS     27 of 30 (90%, bar 85%), control 20 of 20 (bar 70%)
gatesim         PASS     12 runs each on the synthesized and the final netlist,
                         from three random starts and from all ones
equiv           PASS     9,199 registers, 302 outputs, 1,696 macro inputs equal
                         to synthesis, with ``scan_enable`` at 0
rtl             PASS     9,179 of 9,199 next states proved; 20 (the checker
                         allocator's free count) rest on 64 random runs of
                         20,000 cycles
size            PASS     48,013 logic cells, 9,199 registers
placement       PASS     60,809 placed cells, taps within 12.4 um (limit 30)
rest            PASS     lock, design, bench, structure, crossings, macros,
                         grid, parasitics, corners, sdc, constrained,
                         exceptions, goals
==============  =======  =========================================================

Slack by mode and corner, in ps:

======  ======  =======  ======  =============================================
Mode    Corner  Setup    Hold    Worst setup path
======  ======  =======  ======  =============================================
func    SS      +37.9    +25.9   ``wakeup_remote_tag[4]`` to a primary south flop
func    TT      +129.3   +15.5   the same
func    FF      +176.1   +7.0    the same
shift   SS      +7567    +25.9   ``fault_rst_n`` to the report reset register
shift   TT      +7640    +15.5
shift   FF      +7680    +7.0
======  ======  =======  ======  =============================================

The worst hold path at FF runs from an age-matrix bit to the scan input
of the next flop on the chain. One set of RC rules serves the slow and the
fast corner in this kit (145.7 pF of wire at both), which the command
notes.

Global routing ended with one track over the adjusted capacity on one M2
gcell edge, at (20.5, 22.8) um in the primary, where 14 of the 16 tracks
are used; the detailed router ended with 0 violations.

The project's own checks
------------------------

Run on the same layout and netlist after the command:

================  =======  ===================================================
Check             Verdict  Figures
================  =======  ===================================================
clock-skew        FAIL     see below; the row stays in ``signoff/pending``
check-final       PASS     utilization at the floorplan 44.00% (44 +- 1),
                           aspect 2.006; copy regions 10.8 um apart; 0 cells
                           and 0 buffers outside their region; 16 chains,
                           9,199 flops, none across domains or ending on a
                           synchronizer; SLVT 15.50% of 60,809 cells
reset-known       PASS     every control output known from the end of reset
upset             PASS     one kill, one rollback, 64 of 64 micro-ops survive
scan-shift        PASS     16 chains shift a pattern through unchanged, on the
                           routed netlist
equiv             PASS     the routed netlist proved equal to the RTL with
                           ``scan_enable`` at 0 (the scan outputs left out)
================  =======  ===================================================

Clock skew
----------

The routed tree, timed on its extracted wires at the slow corner:

=========  =========  ========  ========  ========  =======
Branch     Registers  Min, ps   Mean, ps  Max, ps   Skew
=========  =========  ========  ========  ========  =======
primary    4138       246.8     272.2     299.0     52.2
checker    4504       256.2     283.1     311.4     55.2
shared     549        263.2     265.6     267.1     3.9
macro      16         266.9     283.2     297.3     30.4
all clk    9191       246.8     277.1     311.4     64.6
=========  =========  ========  ========  ========  =======

The port-path registers lie within +24.9 ps of the mean (window 30 ps),
no clock buffer serves both copies, and every macro clock pin is on its
copy's register tree. Two of the tree's targets are missed: the checker's
largest insertion delay, 311.4 ps against 300, and the skew across the
branches, 64.6 ps against 60.

Where the extremes come from. Per register group at the slow corner, the
earliest and the latest groups of both copies are gated subtrees: one
clock gate of an entry drives leaf buffers spread over the whole band
(in the checker, the five leaves of gate ``__02323`` sit at x = 17 to
141 um and clock from 287.8 to 311.4 ps; in the primary, the five of
``__02357`` sit at x = 18 to 148 um and clock from 246.8 to 260.2 ps). The ungated leaves
span 254.8 to 293.2 ps in the primary and 270.5 to 304.4 ps in the
checker. The branch balancing, on placement estimates, gave the checker's
head one delay buffer that left its mean 5 ps after the primary's; once
routed, the checker's mean is 283.1 ps against the primary's 272.2 ps.

Two changes of the tree script were tried on the same placement and not
kept, since each failed the skew check by more:

* Clock gates sized up to ``ICGx3`` (SLVT) before the tree: the largest
  insertion delay fell to 275.0 ps, but the primary's skew rose to 63.8 ps,
  the skew across the branches to 69.3 ps, and one port-path register came
  to +30.1 ps from the mean. Its flow also left one slew pin over the limit
  (0.334 ns, a 138 um net).
* The same, with early register groups padded by delay buffers and no copy
  let past the latest branch: the placement estimates showed no group 20 ps
  early, so nothing was padded, and the routed skew across the branches
  rose to 75.6 ps.

The estimate at the tree stage does not see the spread that routing gives
the gated subtrees. A third change was kept: a clock balance stage after
detailed routing, which times the routed tree on extracted wires and
swaps only the threshold-voltage flavor of clock cells, so that no wire
moves. On this layout it took the checker head's delay buffer to SLVT and
eleven late clock gates to LVT, and the skew check then passed
(``runs/signoff_4.rst``). Placing the gates' leaf buffers with their
registers, or cloning the gates per region, would still shorten the gated
subtrees.

Files
-----

``runs/final_base.png`` is the layout picture of this run's database.
The sign-off report itself is in the build folder and is not committed;
the lines above are taken from it.
