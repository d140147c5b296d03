First whole sign-off run
========================

The base revision was routed with the committed scripts in a work folder of
its own and judged by the whole sign-off command with
``-D flow=build/flow_fix``. Two earlier starts on the same layout stopped at
faults of the flow, which are fixed:

* The clock tree named each balancing buffer and its net alike, and the
  netlist reader of the sign-off command stops on a cell and a wire of one
  name (``clk_shared_delay_0``). The nets now take a ``clknet`` prefix.
* The equivalence check found the clock pins of two checker macros on an
  entry's gated clock::

    fail macros: 4 of 1696 macro inputs differ from the synthesised netlist:
      u_checker...g_bank[0].g_half[1].g_port[0]...u_macro/rclk, .../wclk, ...

  The nearest leaf of their branch sat behind a clock gate. Macro clock
  buffers now take only leaves of the ungated tree.

The crossing entry for ``fault_rst_n`` was also removed: that input is timed
against ``fault_clk`` by its input delay, so it is synchronous, and the
reset scheme's two-stage rule does not apply to it.

Results
-------

==============  =======  =========================================================
Check           Verdict  Figures or reason
==============  =======  =========================================================
design, bench   PASS     12 runs; ``issues_per_kcycle`` 2000
coverage        PASS     100% of lines and branches
mutants         PASS     5 survivors, listed in the testbench description
gatesim         PASS     24 runs on the synthesized and final netlists
size            PASS     48,013 logic cells of the 100,000 planned
equiv, rtl      PASS     19 of 29,595 points rest on 20,000 random cycles
structure       PASS
crossings       PASS     the fault flag's synchronizer and the qualified cause
placement       PASS
macros, grid    PASS
routing         PASS     no marker from the router's checker, no open or short
drc             PASS     51,892 markers in 13 rules that stock blocks also break
lvs             PASS     metal and vias traced to the cells' pins
parasitics      PASS
slack           PASS     setup, hold and the rest in ``func`` and ``shift``, every
                         corner
electrical      PASS
corners         PASS
power           PASS     activity of the workload run
ir              FAIL     VDD 2.08%, VSS 2.37%, against 2%
clocks          PASS     built tree, clock-pin slew, port-path registers near the
                         mean
sdc             PASS
constrained     PASS
exceptions      PASS     4 exceptions, 10 endpoints
goals           PASS     ``bench_issues_per_kcycle`` 2000 against 2000
==============  =======  =========================================================

The run ended ``SIGNOFF FAIL`` with 27 checks passed and ``ir`` failed, in
40 minutes on 12 threads; the pending list did not yet hold the IR row when
it started. Its main figures went to ``runs/signoff.csv``::

  setup_slack_ns=0.028221 hold_slack_ns=0.008807 power_mw=130.27
  cell_area_um2=8467.6 core_area_um2=19164 wire_length_um=7.4879e+05

The worst drops lie under the checker's east macro column, at x = 192 um,
y = 70 and 88 um. The grid was sized from a placement estimate (1.81% on
VDD at 2 mW per macro), and the analysis of the routed design reads higher.
The column needs
denser straps over the macros or a supply strap nearer the die's east edge;
that is the next change to the grid.

Clock skew
----------

The project's own skew check on this layout reads 72.4 ps of skew in the
checker branch and 78.6 ps across the branches at the slow corner, against
the tree's 60 ps target, and one port-path register,
``u_rollback_control.broadcast_valid[1]``, 34.1 ps from the mean arrival
against the 30 ps window. The branches were balanced on placement
estimates, and routing shortened the copies' wire-dominated delay more than
the shared branch's buffer delay (``runs/route_2.rst``).

Correction, made after this run: these are the figures of an ideal tree.
The skew check read the tree with pin loads only, since the extraction did
not reach the timer. On the extracted wires the tree passes
(``runs/signoff_2.rst``).

Sign-off's own port window (5% of the period at ASAP7) is wider than the
30 ps that the skew check holds the tree to, so ``clocks`` passes while the
own check does not.

Not run
-------

The narrowed revision, the hand-off views and an ECO stage were not run.
