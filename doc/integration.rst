Integration notes
=================

Kapuas-ISQ is delivered as one hardened block, ``kapuas_isq``, in two
revisions of the same netlist: ``base`` and ``narrow``. The narrowed revision
gives up a full-width strip along the north edge. West, east and south pins
keep their positions and layers in both revisions, and the north pins move
with the edge in the same order.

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
* The load unit and the other cluster never return the tag of a cancelled
  micro-op, and return no tag earlier than three cycles after its issue.
* After ``rob_rollback`` rename sends ``RESTART`` before it resends.

Clocks and resets
-----------------

``clk`` and ``fault_clk`` are asynchronous, and only the fault flag crosses
between them, through the block's own synchronizer. Each reset is synchronous
to its own clock and resets only its own domain. In scan shift both clock
ports run at 100 MHz with ``scan_enable`` at 1.

Power
-----

The block's supplies ``VDD`` and ``VSS`` are M9 straps, which the top's grid
feeds from above. The block uses M1 to M7 for signals and M8 and M9 for power
only. The IR-drop limit of 2% per rail covers the block alone. The top must
hold its own share of the drop, because the drops of the two levels add.

Hand-off views
--------------

Each revision is handed over as its GDS, LEF abstract, Liberty timing views at
the slow and fast corners, netlist, SPEF and SDC. The repository does not yet
build these views, because the block is not routed yet.
