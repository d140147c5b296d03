Global-route overflow of the base revision, and the narrowed floorplan
======================================================================

The base revision of the first full pass (``signoff_4``) ended global
routing one track over the adjusted capacity of one M2 gcell edge, at the
west end of the primary's loop fence. This record follows that overflow to
its causes, and judges the narrowed revision's floorplan at placement and
global route with the same scripts. Every run here stopped at global route
except the last pair, and all ran at six threads.

Cause in the base revision
--------------------------

The cell area per 1 um column of the primary's band, read from the global
route DEF, peaked where the fence begins (x = 16.5 um):

=============================  =====================
Columns of the primary band    Density at global route
=============================  =====================
x = 10 to 15 um (west box)     0.36 to 0.54
x = 16 to 21 um (fence edge)   0.59 to 0.90
x = 22 to 44 um (fence)        0.45 to 0.73
=============================  =====================

394 hold buffers stood in x = 15 to 24 um, and 341 of them sat on scan
hops between two ``dest_tag_high`` flip-flops of different entries. A scan
hop from one clock net to another is a hold check across two branches of
the tree, with no logic between the flip-flops. The chains crossed from
one clock net to the next at 2,985 of 9,183 hops.

The same DEF showed 1,342 cells of the issue pipeline in the west box,
outside the fence. They are its tag select, which reads the tags of all
48 entries, so every tag bit crossed the fence edge.

Attempts
--------

==  =======================================  ================================  ===========================
No  Change                                   Global route                      Kept
==  =======================================  ================================  ===========================
0   none (``signoff_4`` settings)            1 track over on 1 M2 edge at      baseline
                                             (17.1, 18.2) um; demand
                                             1,288,735
1   density cap of 60% on the west 5.4 um    the placer emptied the strip and  no: the cap acts as a hard
    of each fence                            piled cells at x = 21 to 26 um    blockage here
2   chains grouped by clock net inside       1 track over on 1 M2 edge at      yes: 2,330 hold buffers at
    4 um cells of each strip                 (17.1, 37.1) um                   a 20 ps margin
3   issue pipeline inside the loop fence     2 tracks over on 2 M2 edges at    yes: demand 935,100
                                             (157.3 to 158.5, 2.9 to 4.0)
                                             um
4   soft placement blockage between the      0 over the adjusted capacity      yes
    macro columns and the core edge
==  =======================================  ================================  ===========================

Grouping by clock net kept each strip's serpentine and only sorted the
flip-flops inside each 4 um cell by clock net. On the trial placement it
cut the hops between clock nets from 2,260 to 1,302, for 7% more chain
length (22,219 um against 20,749).

With the issue pipeline inside the fence, the fence holds the entry array,
age matrix, select, allocator and issue pipeline, still from x = 16.5 to
149.3 um, at a density of 0.55. Global-route demand fell by 27%, and the
tightest place moved to the rows below the primary's first macro column.
Those rows lie between the macros and the core edge, and wires that pass
the macros along the edge have only this channel below M5. The blockage
keeps placed logic out of it; it is soft because taps and end caps stand
there.

Narrowed revision
-----------------

The narrowed core has 332 rows, and each band is 138 rows (37.3 um) high
against 153 in the base revision.

==  =======================================  ================================
No  Floorplan                                Placement and global route
==  =======================================  ================================
1   fence sized at 0.48                      the fence reached x = 2.05 um,
                                             west of the band's edge, and the
                                             checker's region placed at 102%
                                             (GPL-0301)
2   fence stops 13.4 um from the band's      2 tracks over on 2 M2 edges;
    west end, density 0.53                   global route saw 26.4% of the die
                                             fuller than detailed routing can
                                             fill
3   and chains grouped by clock net          20 tracks over on 20 M2 edges, at
                                             the fence's west edge
                                             (x = 17.1 um) and x = 28 um in
                                             the checker
4   and issue pipeline inside the fence      0 over after repair; 4.3% of the
    (density 0.61)                           die fuller than detailed routing
                                             can fill
5   and the macro-channel blockage           see below
==  =======================================  ================================

The 13.4 um at the west end of each band hold the dispatch registers and,
in the checker, its two-stage delay line, about 340 um2 of cells in the
checker. A narrower west box would not hold them.

Routed results
--------------

Both revisions were then built to GDS with all four changes (commit
``f4619de``, the flow at six threads). Figures from the
flow's own timing, both corners loaded:

====================================  ==================  ==================
Stage                                 Base                Narrowed
====================================  ==================  ==================
hold buffers after the tree           2,504               2,305
global route, after repair            0 over capacity;    0 over capacity;
                                      setup +15.7 ps,     setup +11.2 ps,
                                      hold +19.0 ps       hold +19.4 ps
utilization after global route        52.1%               56.6%
detailed route                        0 violations,       0 violations,
                                      559,461 um          542,481 um
clock balance stage                   64 swaps; setup     no swap kept; setup
                                      +14.6 ps, hold      +21.3 ps, hold
                                      +13.2 ps            +4.3 ps
====================================  ==================  ==================

The wire length of the first full pass was 753,893 um, so the routed wire
fell by a quarter in the base revision.

The narrowed revision's hold slack fell from +19.4 ps on global routes to
+4.3 ps once routed, below the 10 ps that the specification keeps. The
worst path runs from ``scan_in[8]`` through its input buffer and one hold
buffer, both already RVT, to the scan input of a checker age-matrix flop
that clocks late. The clock balance stage cannot help, because it keeps a
set of swaps only when hold stays above 10 ps. A routed-database ECO that
inserts a delay cell on such paths is the next step; until then the miss
stands in the pending list.

After this record
-----------------

The base layout of ``f4619de`` went through one whole sign-off run in a
work folder (``signoff_5``): ``SIGNOFF PASS`` with 28 checks passed, setup
+16.9 ps at SS and hold +14.8 ps at FF. Two findings on these layouts
changed the flow before the final runs. The narrowed revision's hold of
+4.3 ps led to the hold repair stage on the routed database (``eco_2`` in
``runs/runs.csv``). The first model check of the views failed at 13.4 ps on
dispatch inputs that carried up to 90 um of wire on the port itself, which
led to a buffer beside every such pin. Both revisions were then rebuilt
from a clean checkout (``runs/signoff_6_7.rst``).
