Fourth whole sign-off run: ``make signoff`` from a clean checkout
=================================================================

Commit b15b9f4 adds the clock balance stage after detailed routing
(``flow/clock_eco.tcl``). A clean clone of that commit, with an empty build
folder, ran ``make signoff SIGNOFF_THREADS=10``: synthesis, the layout to
GDS on 6 threads, the whole sign-off command with ``--record``, then every
own check on the final layout and netlist. It took 48 minutes and exited 0.
The final netlist is byte for byte the one that the same scripts built in
a work folder of their own, so the build repeats.

The verdict::

  SIGNOFF PASS kapuas_isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the figures that ``--record`` wrote to ``runs/signoff.csv``::

  setup_slack_ns=0.044112 hold_slack_ns=0.006086 power_mw=130.39
  cell_area_um2=8539.2 core_area_um2=19164 wire_length_um=7.5389e+05

Clock balance stage
-------------------

The stage read the router's database (setup +22.40 ps, hold +6.79 ps in
the flow's own timing), timed the tree on extracted wires, and in one pass
swapped twelve clock cells: the checker head's delay buffer from LVT to
SLVT, and eleven clock gates (five in the checker, six in the primary)
from RVT to LVT. The registers then spanned 249.5 to 297.4 ps at the slow
corner in the flow's timing, with setup +33.19 ps and hold +7.86 ps. A
second pass found only ungated registers past the window's end, whose
leaf buffers are already SLVT, and stopped. No wire moved: the routing
check reads the same 753,893 um and 840,835 vias as the third run.

Results
-------

Slack by mode and corner, in ps:

======  ======  =======  ======  =============================================
Mode    Corner  Setup    Hold    Worst hold path
======  ======  =======  ======  =============================================
func    SS      +44.1    +23.6   a checker entry flop to the next scan input
func    TT      +133.0   +15.5   the same kind
func    FF      +177.3   +6.1    ``scan_in[5]`` to a primary age-matrix flop
shift   SS      +7567    +23.6
shift   TT      +7640    +15.5
shift   FF      +7680    +6.1
======  ======  =======  ======  =============================================

The worst setup path at every corner runs from ``wakeup_remote_tag[4]`` to
a primary entry's south flop.

==============  =======  =========================================================
Check           Verdict  Figures or reason
==============  =======  =========================================================
lock            PASS     the project's copy of the locked limits is current
electrical      PASS     worst slew 0.253 ns at SS (limit 0.32), worst load
                         14.4 fF (limit 23.0); 0 pins over
clocks          PASS     port skew 20.8 ps at SS (limit 58.8), 20.8 at TT,
                         20.7 at FF; clock slew 40.1 ps at TT (limit 60)
ir              PASS     VDD 1.221% (8.54 mV), VSS 1.139% (7.97 mV), limit 2%
power           PASS     130.4 mW on the workload at TT; 107.4 mW in the
                         macros, clock 5.1 mW, leakage 2.2 mW
routing         PASS     0 violations, 0 opens of 62,299 nets, 0 shorts,
                         nothing above M7
drc             PASS     0 violations judged; 70,077 markers in 13 rules that
                         stock blocks also break; 40 of 200 windows
lvs             PASS     0 opens, 0 shorts; metal and vias traced to cell pins
antenna         N/A      the kit has no antenna rules; the router's own check
                         found 0 violations
coverage        PASS     100% of 458 lines and 161 branches
mutants         PASS     27 of 30, control 20 of 20
gatesim         PASS     12 runs on each netlist, four starts each
equiv, rtl      PASS     as in the third run; 20 of 29,595 RTL compare points
                         rest on random cycles
rest            PASS     placement, design, bench, size, structure, crossings,
                         macros, grid, parasitics, corners, sdc, constrained,
                         exceptions, goals
==============  =======  =========================================================

The project's own checks, run by ``make signoff`` after the command:

================  =======  ===================================================
Check             Verdict  Figures
================  =======  ===================================================
clock-skew        PASS     see below
check-final       PASS     utilization at the floorplan 44.00%, aspect 2.006,
                           regions 10.8 um apart, 0 cells or buffers outside
                           their region, 16 chains with 9,199 flops, none
                           across domains; SLVT 15.50% of 60,809 cells
reset-known       PASS     every control output known from the end of reset
upset             PASS     the false entry is gone and every resent micro-op
                           issued once
scan-shift        PASS     16 chains shift their input through unchanged
equiv             PASS     routed netlist equal to the RTL with
                           ``scan_enable`` at 0
================  =======  ===================================================

Clock skew
----------

The routed tree, timed on its extracted wires at the slow corner:

=========  =========  ========  ========  ========  =======
Branch     Registers  Min, ps   Mean, ps  Max, ps   Skew
=========  =========  ========  ========  ========  =======
primary    4138       246.9     271.8     293.9     47.0
checker    4504       247.5     273.9     295.6     48.2
all clk    9191       246.9     272.5     295.6     48.7
=========  =========  ========  ========  ========  =======

Port-path registers lie within +20.8 ps of the mean at SS and +21.0 ps at
FF (window 30 ps). Every target of the tree is met: 60 ps per branch and
across, 300 ps insertion delay. The clock-skew row leaves the pending
list, which is now empty.

What this run does not cover
----------------------------

Global routing still ends with one track over the adjusted capacity on
one M2 gcell edge (14 of 16 tracks used there); the detailed router
ended with none. The platform has no metal fill rules, so no fill was
added. The DRC deck ran on 40 of the 200 windows that the command draws.
The narrowed revision and the hand-off views were not run.

``runs/final_base.png`` is the layout picture of this run's database; it
is the same picture as the third run's, since the stage moved no wire.
