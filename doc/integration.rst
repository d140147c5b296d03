Integration notes
=================

Kapuas-ISQ is delivered as one hardened block, ``kapuas_isq``, in two
revisions of the same netlist: ``base`` and ``narrow``. The narrowed revision
gives up a full-width strip along the north edge. West, east and south pins
keep their positions and layers in both revisions, and the north pins move
with the edge in the same order.

Release 1.1 changes no port, pin, macro or pipeline cycle. The block now
also compares the payloads of both copies, so a divergence can come from a
payload difference (cause bit 1), and ``INJECT`` bit 3 selects a payload
injection for self-test software. Both revisions of release 1.1 are ECOs on
the routed release-1.0 layouts, with every release-1.0 cell in place, and
carry spare cell clusters for later fixes in metal. The figures on this page
are those of release 1.0 (commit ``22bbf15``); the release 1.1 figures of
power, clock and timing are in its sign-off record, ``runs/signoff_10_11.rst``,
and its views are built by ``make views FLOW_VARIANT=base_eco1`` (or
``narrow_eco1``).

Release 1.2 is a 900 MHz grade of the release 1.1 function, laid out again
on the same dies with the same pins. What changes for you at that grade is
in the section "Release 1.2: the 900 MHz grade" below. Its figures are from
the sign-off record ``runs/signoff_15_16.rst`` (commit ``4420a64``).

Release 1.3 gates the clocks of the 900 MHz grade's payload macros, which
lowers its power, and keeps every port, pin and die of release 1.2. What
changes for you is in the section "Release 1.3: power recovery of the 900
MHz grade" below. Its figures are from the sign-off runs ``signoff_17`` and ``signoff_18`` (``runs/signoff_17_18.rst``, commit ``5880bab``).

Release 1.3.1 is release 1.3 signed off with corrected benches. Its
layouts, views and figures are those of release 1.3, byte for byte
(``runs/signoff_25_26.rst``).

Release 1.4 fixes two faults of release 1.3's register logic and is laid
out again with release 1.3's ports, pins and dies. What changes for you is
in the section "Release 1.4: register-interface fixes" below. Its figures
are from the sign-off runs ``signoff_27`` and ``signoff_28``
(``runs/signoff_27_28.rst``, commit ``388d15e``).

What you connect
----------------

=====================  ===========================================================
Edge                   Neighbour
=====================  ===========================================================
West                   rename: ``dispatch_`` micro-op lanes, packets, ready and
                       status responses
East                   register read: ``issue_`` per port
South                  execution clusters: ``wakeup_`` tags in, ``broadcast_``
                       tags out
North                  ROB: ``rob_kill``, ``rob_rollback``, ``rob_index``; the
                       safety manager: ``fault_report_``; clocks, resets and scan
=====================  ===========================================================

Every output comes straight from a flip-flop. Every input is driven in the
block's constraints by ``BUFx2_ASAP7_75t_R``, and every output is loaded with
4 fF. The budgets outside the block are the specification's:

======================  ==========  ===========
Interface               Direction   Delay
======================  ==========  ===========
``dispatch_``           in and out  530 ps
``issue_``              out         590 ps
``wakeup_``             in          765 ps
``broadcast_``          out         765 ps
``rob_``                out         470 ps
``fault_report_``       out         2200 ps on ``fault_clk``
======================  ==========  ===========

The port delays count from the mean clock arrival at the block's registers,
so the top's tree must deliver ``clk`` to the block's clock pin with the
latency that the block's timing views state.

What the neighbours must do
---------------------------

The rules that the block relies on are stated in the interface description,
under "Dispatch link" and "Assumptions about the neighbours". In short:

* Rename's ready flags cover every tag shown on ``broadcast_``,
  ``wakeup_load`` and ``wakeup_remote`` up to two cycles before the
  transfer, and never a tag that was not shown there.
* A tag is not given to a new producer within 16 cycles of its last
  appearance on those buses.
* A tag must not be given to a new producer while a micro-op that names it
  as a source is still in the queue.
* The load unit and the other cluster never return the tag of a cancelled
  micro-op, and return no tag earlier than three cycles after its issue.
* After ``rob_rollback`` rename sends ``RESTART`` before it resends.

Clocks and resets
-----------------

``clk`` and ``fault_clk`` are asynchronous, and only the fault flag crosses
between them, through the block's own synchronizer. Each reset is synchronous
to its own clock and resets only its own domain. In scan shift both clock
ports run at 100 MHz with ``scan_enable`` at 1.

Outline and pins
----------------

Both revisions are routed from the same frozen netlist. The narrowed
revision keeps the base width and south edge and gives up a strip along the
north edge, so that the same cells start at 48% instead of 44%.

==========================  =========================  =========================
Item                        Base                       Narrowed
==========================  =========================  =========================
Die                         198.234 x 99.900 um        198.234 x 91.800 um
Core                        (1.080, 1.080) to          (1.080, 1.080) to
                            (197.154, 98.820) um       (197.154, 90.720) um
Core area, aspect           19,164 um2, 2.006          17,576 um2, 2.187
Starting utilization        44.00%                     47.97%
Strip given up              none                       8.1 um along the north
                                                       edge
==========================  =========================  =========================

West pins are on M4, east pins on M6, and south and north pins on M5, each
0.192 um deep into the die. West and east pins lie below y = 90.675 um, the
narrowed core's north edge, so both revisions place them alike. The table
below gives every bus by edge. It is generated from the pin comparison of
the two routed layouts (``make pin-table``), which fails on any port added,
lost, moved between edges, or moved on the west, east or south edge, and on
north pins out of order. Its last run compared 603 ports: 278 west, 236 east
and 36 south pins the same, 51 north pins on the new edge in the same order
and at the same x, and the two supply pins.

.. include:: pin_table.rst

Power
-----

The block's supplies ``VDD`` and ``VSS`` are M9 straps, 1.6 um wide at a
5.4 um pitch, which the top's grid feeds from above. The database declares
the M9 straps as the supply pins, and the LEF abstract gives the M8 straps
below them as pin shapes too. M8 and M9 carry nothing else; the block uses
M1 to M7 for signals. The static drop
below was computed by sign-off (runs ``signoff_6`` and ``signoff_7``) at the
workload's power with every payload
macro at its Liberty power plus the 2 mW that the specification assumes.
The IR-drop limit of 2% per rail covers the block alone. The top must hold
its own share of the drop, because the drops of the two levels add.

=================================  ==================  ==================
Figure                             Base                Narrowed
=================================  ==================  ==================
Static drop, VDD                   1.22% (8.53 mV)     1.20% (8.38 mV)
Static drop, VSS                   1.14% (7.97 mV)     1.17% (8.16 mV)
Power on the workload at TT        129.4 mW            129.2 mW
Of which in the 16 payload macros  107.5 mW            107.5 mW
=================================  ==================  ==================

Clocks, insertion delay and skew
--------------------------------

``clk`` enters on the north edge and splits at the port into a branch for
each copy and one for the shared logic. The figures are the project's own
skew check on the routed tree with extracted wires (``make clock-skew``),
as latency from the ``clk`` pin to the registers' clock pins, from the
``make signoff`` run at commit ``22bbf15``.

==========================  ======================  ======================
Figure                      Base                    Narrowed
==========================  ======================  ======================
Insertion at SS, min to     235.9 to 265.8 ps,      238.5 to 276.0 ps,
max, mean                   mean 248.5 ps           mean 255.5 ps
Insertion at FF, min to     123.0 to 164.6 ps,      129.8 to 163.6 ps,
max, mean                   mean 143.2 ps           mean 147.4 ps
Skew at SS: primary,        29.9, 28.2, 5.5 ps;     37.4, 26.3, 10.7 ps;
checker, shared; across     29.9 ps                 37.4 ps
Skew at FF, across          41.6 ps                 33.8 ps
Port registers, farthest    +17.3 ps at SS,         +20.5 ps at SS,
from the mean               +21.3 ps at FF          +16.2 ps at FF
``fault_clk`` insertion     66.8 to 69.7 ps         59.9 to 62.0 ps
at SS
==========================  ======================  ======================

The port budgets count from the mean arrival of ``clk`` at the block's
registers. Your tree must deliver ``clk`` to the block's pin so that this
mean lines up with the registers on the other side of each interface, or
you must add the latency above to your budget.

Port budgets and slack
----------------------

Sign-off times every port with its budget against the mean clock arrival,
with 5% OCV and extracted wires. The worst slack of each revision, over both
modes and every corner, is in the table of the README and in the run
records. The slack left at each edge, in the functional mode, is below. It
comes from the block side of the model check of the ``make signoff`` run
at commit ``22bbf15``, which times the routed block with the hand-off SDC.

============================  ==============  ==============  ==============  ==============
Ports                         Base setup      Base hold       Narrowed        Narrowed
                              at SS (ps)      at FF (ps)      setup at SS     hold at FF
============================  ==============  ==============  ==============  ==============
West ``dispatch_`` inputs     +98.8           +31.2           +118.7          +34.6
South ``wakeup_`` inputs      +33.0           +40.0           +36.2           +35.5
North ``scan_in``             +229.6          +26.6           +284.6          +28.1
North ``rst_n``               +142.6          +51.2           +120.7          +38.7
North ``fault_rst_n``         +2633.3         +28.0           +2632.0         +29.3
West ``dispatch_`` outputs    +351.1          +44.3           +315.7          +43.6
East ``issue_``               +170.9          +55.7           +179.2          +58.5
South ``broadcast_``          +162.8          +45.0           +168.0          +40.3
North ``rob_``                +265.0          +53.7           +268.4          +48.8
North ``fault_report_``       +2448.2         +84.2           +2501.2         +83.9
North ``scan_out``            +147.0          +57.7           +174.2          +45.7
============================  ==============  ==============  ==============  ==============

Hold margin
-----------

Each revision keeps at least 10 ps of hold slack at sign-off, beyond the
8 ps hold uncertainty, and both sign-off configurations hold the worst hold
slack to it. On this kit hold inside a block reads 4 to 6 ps worse in flat
timing at the core than in the block alone, and the views differ from the
block's own timing by up to 2.3 ps (below). Keep the 10 ps in mind when
you time the core from the views: a path into the block can lose that much
before it fails.

Hand-off views
--------------

``make views`` writes each revision's views into ``build/views/base/`` or
``build/views/narrow/`` from its final database. None of them is committed.

==========================  ===================================================
View                        How it is written
==========================  ===================================================
``kapuas_isq.gds``          the flow's GDS merge, the payload macros as
                            empty cells
``kapuas_isq.lef``          abstract with every signal pin, ``VDD`` and
                            ``VSS`` on the M8 and M9 straps, and obstructions
                            over the whole die on M1 to M9
``kapuas_isq_ss.lib``,      timing model of the functional mode, one corner
``kapuas_isq_ff.lib``       loaded in each timer run, from the mode's SDC
                            without its ``set_driving_cell`` lines
``kapuas_isq.v``            routed netlist
``kapuas_isq_ss.spef``,     extracted from the final layout; the platform
``kapuas_isq_ff.spef``      has one rule set, so both come from the same rules
``kapuas_isq_func.sdc``,    each mode's constraints as the timer reads them
``kapuas_isq_shift.sdc``    on the routed layout, with every port budget
                            resolved to a register clock pin
==========================  ===================================================

The Liberty models carry the block's derates in their setup, hold and pulse
width checks, and not in their delay arcs. Derate the model's delay arcs
like any cell, and set ``set_timing_derate -cell_check 1.0`` on the model so
that its checks are not derated twice. A model has no TT view, because no
power view is delivered. The hand-off SDC names register clock pins, so it
serves the netlist and SPEF, not the Liberty model.

``make model-check`` times every port of the routed block and of a
one-instance wrapper of its model under the same constraints, and fails
above 5 ps. The ``make signoff`` run at commit ``22bbf15`` gave:

==========  ==================================  ==================================
Revision    Worst difference at SS              Worst difference at FF
==========  ==================================  ==================================
Base        1.97 ps (dispatch inputs, hold)     2.27 ps (rob outputs, setup)
Narrowed    2.06 ps (scan_out outputs, setup)   2.16 ps (rob outputs, setup)
==========  ==================================  ==================================

Release 1.2: the 900 MHz grade
------------------------------

Release 1.2 runs ``clk`` at 900 MHz for the core's faster speed bin. It has
the function, ports and pipeline cycles of release 1.1, and both outlines
are synthesized and laid out again from the release 1.1 sources. The
neighbours close at the same grade, so every budget outside the block
shrinks with the period. The rules under "What the neighbours must do" and
the 10 ps hold margin are unchanged.

Clocks
~~~~~~

=============  ============  ============
Clock          850 MHz       900 MHz
=============  ============  ============
``clk``        1176 ps       1111 ps
``fault_clk``  5000 ps       the same
scan shift     10,000 ps     the same
=============  ============  ============

The uncertainty stays 30 ps for setup and 8 ps for hold, with 5% OCV at SS.
The tree keeps its targets: at most 300 ps of insertion at SS, and at most
60 ps of skew within each branch and across branches. The port budgets
count from the mean arrival of ``clk`` at the block's registers, as at
850 MHz.

==========================  ========================  ========================
Figure                      Base                      Narrowed
==========================  ========================  ========================
Insertion at SS, min to     226.4 to 283.5 ps,        237.3 to 267.7 ps,
max, mean                   250.2 ps                  248.0 ps
Insertion at FF, min to     122.8 to 168.5 ps,        127.5 to 156.4 ps,
max, mean                   141.3 ps                  141.1 ps
Skew at SS: primary,        43.2, 43.3, 5.5 ps;       23.5, 28.7, 9.4 ps;
checker, shared; across     57.1 ps                   30.4 ps
Skew at FF, across          45.6 ps                   28.9 ps
Port registers, farthest    +23.2 ps at SS,           +13.0 ps at SS,
from the mean               +18.7 ps at FF            +14.3 ps at FF
``fault_clk`` insertion     61.2 to 65.1 ps           28.5 to 28.8 ps
at SS
==========================  ========================  ========================

Outside delays
~~~~~~~~~~~~~~

Each delay of the grade is the 850 MHz one times 850/900, rounded up to the
next ps. Drivers and loads are those of release 1.0.

=========================  ==========  ==========================  ==========================
Interface                  Direction   850 MHz                     900 MHz
=========================  ==========  ==========================  ==========================
``dispatch_``              in and out  530 ps                      501 ps
``issue_``                 out         590 ps                      558 ps
``wakeup_``                in          765 ps                      723 ps
``broadcast_``             out         765 ps                      723 ps
``rob_``                   out         470 ps                      444 ps
``fault_report_``          out         2200 ps on ``fault_clk``    the same
``rst_n``, scan ports on   in and out  530 ps                      501 ps
``clk``
``fault_rst_n``            in          2200 ps on ``fault_clk``    the same
=========================  ==========  ==========================  ==========================

In scan shift the scan ports keep 530 ps and every other port 470 ps,
because the shift clock is unchanged.

Pins
~~~~

The grade has the pins of release 1.0, at the same positions and on the
same layers in both outlines, so the pin table above holds for it. The
sign-off of the narrowed grade freezes its ports and pin order against the
base grade's layout. The pin comparison (``make grade-compare-pins``) finds
the west, east and south pins of the two grade layouts the same and the
north pins in order on the moved edge, and every pin of each grade layout
the same as in release 1.0's layout of its outline (603 ports in each
comparison).

Power
~~~~~

Supplies, straps and layers are those of release 1.0, and the block alone
must stay under 2% of drop per rail. The grade's drop analysis counts every
payload macro at its Liberty power plus 2.12 mW, the 2 mW of release 1.0
scaled with the clock.

=================================  ==================  ==================
Figure                             Base                Narrowed
=================================  ==================  ==================
Static drop, VDD                   1.29% (9.05 mV)     1.27% (8.87 mV)
Static drop, VSS                   1.20% (8.43 mV)     1.23% (8.64 mV)
Power on the workload at TT,       138.0 mW            137.6 mW
``clk`` at 1111 ps
Of which in the 16 payload macros  113.7 mW            113.7 mW
=================================  ==================  ==================

Views
~~~~~

``make views FLOW_VARIANT=base_900`` (or ``narrow_900``) writes the grade's
views into ``build/views/base_900/`` (or ``build/views/narrow_900/``) from
the grade's final database. They are the views of "Hand-off views" above:
GDS, LEF, netlist, Liberty at SS and FF, SPEF at SS and FF, and an SDC per
mode. The functional SDC is written from the grade's constraints
(``constraints/func_900.sdc``) and the shift SDC from
``constraints/shift.sdc``, as in release 1.0. The advice on the model's
derates holds unchanged. The models differ from the routed block by at most
2.32 ps (base) and 2.36 ps (narrowed) at any port.

Release 1.3: power recovery of the 900 MHz grade
------------------------------------------------

Release 1.3 is the 900 MHz grade with gated payload macro clocks. A
dispatch writes its payload only into the macros of the port to which the
micro-op is bound, and in functional mode each macro clocks only in the
cycles in which it is written or read. Function, ports, pipeline cycles, clocks, outside delays,
pins and dies are those of release 1.2, and so are the rules under "What
the neighbours must do" and the 10 ps hold margin. The pin comparison
(``make power-compare-pins``) holds the pins of each layout to release
1.2's layout of its outline. The one difference you can see at the ports
is the ``rob_index`` given after an upset of a stored port bit, which the
interface description states under "Kill".

Power
~~~~~

Power on the sustained workload may be at most 110 mW at TT in both
outlines, where release 1.2 drew 138.0 mW. The drop analysis still counts
every payload macro at its Liberty power plus 2.12 mW, and the block alone
must stay under 2% of drop per rail.

=================================  ===========  ===========  ========================  ========================
Figure                             Release 1.2  Release 1.2  Release 1.3,              Release 1.3,
                                   base         narrowed     base                      narrowed
=================================  ===========  ===========  ========================  ========================
Power on the workload at TT,       138.0 mW     137.6 mW     95.0 mW         94.3 mW
``clk`` at 1111 ps
Of which in the 16 payload macros  113.7 mW     113.7 mW     70.5 mW   70.5 mW
Static drop, VDD                   1.29%        1.27%        0.80%          0.78%
Static drop, VSS                   1.20%        1.23%        0.75%          0.77%
=================================  ===========  ===========  ========================  ========================

Clocks
~~~~~~

The tree is built again, with 16 macro clock gates where each macro had a
clock buffer of its own, so its latency figures are new. It keeps the grade's targets
of 300 ps insertion at SS and 60 ps of skew, and the port budgets still
count from the mean arrival of ``clk`` at the block's registers.

==========================  ================================  ================================
Figure                      Base                              Narrowed
==========================  ================================  ================================
Insertion at SS, min to     240.3 to         231.2 to
max, mean                   282.7 ps,        283.5 ps,
                            260.1 ps        257.7 ps
Skew at SS across branches  42.4 ps           52.3 ps
Port registers, farthest    +22.5 ps at SS    +25.5 ps at SS
from the mean
==========================  ================================  ================================

Views
~~~~~

``make views FLOW_VARIANT=base_900_power`` (or ``narrow_900_power``)
writes the views of release 1.3 into ``build/views/base_900_power/`` (or
``build/views/narrow_900_power/``), made as for the grade from the final
database, with the functional SDC from ``constraints/func_900.sdc`` and
the shift SDC from ``constraints/shift.sdc``. The advice on the model's
derates holds unchanged. The models differ from the routed block by at
most 2.31 ps (base) and 2.43 ps
(narrowed) at any port.

Release 1.4: register-interface fixes
-------------------------------------

Release 1.4 changes two register behaviours, as the interface description
states them. A ``WRITE`` to address 13, like every other unlisted address,
has no effect, where releases 1.1 to 1.3 armed a payload injection. A
divergence at the saturated count of 255 raises the fault flag when
``THRESHOLD`` is below 255, where releases 1.0 to 1.3 raised nothing until
a decrement had taken the count below 255. Software that clears the flag
with ``DECAY`` at 0 therefore sees a permanent fault reported again. Ports,
pins, dies, pipeline cycles, clocks, outside delays and the rules under
"What the neighbours must do" are those of release 1.3.

The layouts are new, so the figures that you take into the chip's timing
and power are new too:

=================================  ==========================  ==========================
Figure                             Base                        Narrowed
=================================  ==========================  ==========================
Power on the workload at TT,       94.8 mW                     94.3 mW
``clk`` at 1111 ps
Static drop, VDD / VSS             0.80% / 0.75%               0.78% / 0.77%
Insertion at SS, min to max,       238.1 to 274.8 ps,          236.9 to 278.0 ps,
mean                               252.9 ps                    254.1 ps
Skew at SS across branches         36.7 ps                     41.1 ps
Port registers, farthest           +18.9 ps at SS              +18.5 ps at SS
from the mean
=================================  ==========================  ==========================

``make views FLOW_VARIANT=base_900_fix`` (or ``narrow_900_fix``) writes the
views of release 1.4 into ``build/views/base_900_fix/`` (or
``build/views/narrow_900_fix/``), made as for release 1.3.

What was not run
----------------

* DRC: the kit's deck, as sign-off runs it, judges 40 of the 200 windows
  that it draws over the GDS. The rest of the layout was not checked by the
  deck. The detailed router's own check covers the whole layout.
* LVS: the kit has no LVS deck. Sign-off traces the GDS's metal and vias to
  the cells' pins and compares the connections with the database. No device
  is extracted.
* The payload macros have a typical timing view only. Paths through them are
  estimates, derated by 10%.
* One RC rule set serves the slow and the fast corner.
* The platform has no metal fill rules, so no fill was added.
