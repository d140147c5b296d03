Trial netlist and placement
===========================

These runs took the full-size RTL through synthesis to placement on the
designed floorplan at the real clock (1176 ps at the slow corner, 5% derates,
30 ps setup uncertainty, ideal clocks, wires estimated from placement). The
figures are in ``runs/runs.csv``.

Size
----

The first synthesis (run ``synth_1``) gave 51,093 cells at ``ENTRIES`` = 48:

==================  ======  =========  ===========
Unit                Cells   Registers  Area (um2)
==================  ======  =========  ===========
``u_primary``       23,894  4,138      3,333.3
``u_checker``       25,237  4,740      3,520.2
shared logic        1,962   557        293.0
total               51,093  9,435      7,146.5
==================  ======  =========  ===========

Each entry costs about 1,200 cells over both copies, so 46 entries would give
about 48,700 cells. 48 comes nearest the planned 50,000 and stays. The
checker's issue registers, which nothing reads, were then taken out of the
RTL (236 flip-flops), and the long-path fixes below took the entry compare
muxes out, which gives 48,630 cells (6797.5 um2, 9,199 registers). At that
count 50 entries would come nearer 50,000 (about 51,000 cells). The entry
count stays 48, which the first synthesis chose and which the floorplan,
the bank depth and the reviews are built on.

Floorplan
---------

With each copy in a plain band, placement spread the entry array about
44 um west of the ``wakeup_`` pins and the select logic 85 um east of the
array. Fencing each copy's loop units (entry array, age matrix, select,
allocator) in the middle of its band, over the pins, fixed both:

===================================  ===========================  ===========================
Floorplan                            Wakeup / clk WNS, no repair   After a sizing-only repair
===================================  ===========================  ===========================
bands only, density 0.62             -32.0 / -20.5 ps              +48.9 ps, 930 buffers
bands only, density 0.72             -26.2 / -15.0 ps              +68.5 ps, 1,050 buffers
loop fence up to x = 157.8 um        +25.1 / -357.4 ps             +80.0 ps, 30,756 Vt swaps
loop fence one channel short         +30.1 / -95.9 ps              +56.1 ps, sizing only
===================================  ===========================  ===========================

Long paths fixed in the RTL
---------------------------

Run ``place_1`` failed 11 endpoints, all on one path::

  u_checker.u_entry_array.valid[24] -> allocator free-entry select -> write
  strobe -> next valid bits -> 24-bit count -> u_checker.u_allocator.free_count[9]
  slack -95.9 ps

The count now starts from the entries kept or freed, which do not wait for
allocation, and takes the cycle's writes off at the end (``place_2``, worst
-55.2 ps). Its worst path then ran from the lane-to-bank select through a
45-bit parity tree into the macro's ``wdata_in[45]``. Parity is now formed per
lane ahead of the select. The next run (``place_3``, -156.7 ps) showed the
write strobe feeding a mux in front of every entry's compare. The catch-up
window now covers the live buses too, and the strobe only selects the
flip-flops' next state.

Repair at placement
-------------------

Without any repair the placed nets carry slews of 300 ps and more, so a setup
repair now ends the placement stage, and its buffers join their copy's
region. In ``place_5`` the repair started from -12.8 ps on 14 endpoints,
within the 59 ps (5% of the period) that this stage aims at, and ended with
no failing endpoint::

  Iter | Resized |   WNS   |   TNS   | Viol
     0 |       0 | -12.817 |   -72.9 |   14
 final |   39316 |  74.596 |     0.0 |    0

=============  =========  ============
Group          WNS (ps)   Endpoints
=============  =========  ============
wakeup         +74.6      132
dispatch_in    +142.7     527
dispatch_out   +339.5     34
issue          +183.8     236
broadcast      +178.1     18
rob            +273.7     9
fault_report   +2538.1    5
scan           +384.4     16
clk            +87.4      19,132
fault_clk      +2697.6    15
=============  =========  ============

Every ``wakeup_`` input keeps at least 74.6 ps (``wakeup_remote_tag[5]``), the
best 108.3 ps, over its 98 endpoints each, so the south tags stay
unregistered and ``SOUTH_LATENCY`` stays 1. The SLVT share of the placed
netlist is 13.3% of cells.

Not checked here
----------------

Clock tree, hold, routing and extracted timing were not run in these
records. The placed figures use ideal clocks and estimated wires.
