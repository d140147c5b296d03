First clock tree and routing attempt
====================================

This run took the placed base revision (``place_5``) through the clock tree
and global route to a detailed route that did not close. The figures are in
``runs/runs.csv`` as ``cts_1``, ``grt_1`` and ``drt_1``.

Clock tree
----------

``clk`` is split at its port into three head buffers, one for each copy and
one for the shared logic, and each branch is built separately, so that no
clock buffer serves two branches. Each macro clock pin (25 fF) is driven by a
buffer of its own from the net above the nearest leaf of its copy. Delay
buffers ahead of the early heads bring the branch means together.

=========  ============================  ==========  ==========
Branch     Slow min / mean / max (ps)    Slow skew   Fast skew
=========  ============================  ==========  ==========
primary    240 / 261 / 290               49.4        44.4
checker    248 / 265 / 304               55.4        38.8
shared     272 / 277 / 282               9.8         14.1
fault_clk  40 / 40 / 41                  0.8         0.8
=========  ============================  ==========  ==========

The farthest port-path register lies 27.0 ps from the mean arrival at the
slow corner and 17.5 ps at the fast one, inside sign-off's 30 ps window. The
checker's largest insertion delay (304 ps) and the spread across branches
(63 ps) miss the tree's own targets of 300 ps and 60 ps by a few
picoseconds, which the skew check reports as a failure.

Global route
------------

=============================  =====================  =====================
                               First attempt          This run
=============================  =====================  =====================
overflow                       26,075 tracks          9 tracks on 9 edges
setup WNS before repair        -298 ps                -116 ps
setup WNS / TNS after repair   not reached            -7.0 / -13.1 ps (slow)
hold WNS                       not reached            +13.9 ps (fast)
=============================  =====================  =====================

Splitting the tree, building it with the regions inclusive and moving its
buffers back into their copy, giving the macros their own buffers, and
layer adjustments of 0.10 on M2 and 0 above took the overflow from 26,075
tracks to 9. The 9 are one track each in one column at x = 39 um, where an
M5 strap's via stacks meet the west edge of the loop fences.

Detailed route
--------------

The router stopped after 25 minutes 46 seconds::

  violations by iteration: 141,844  81,120  27,579  12,609  8,746  4,584  2,597  3,167

About 2,100 of the remaining violations lie at x = 33 to 50 um, the west
end of both loop fences, where the dispatch write buses enter the entry
arrays, and about 650 inside the primary's fence at x = 75 to 90 um. They
are shorts and spacing on M2, M4 and M6. The fences were sized at 0.55 of
their units' synthesized area, so they are far denser than the 51% of the
core as a whole, and the repairs add buffers inside them.

Next
----

Give the loop units more room where the buses enter before routing again,
and judge the result at global route. Fill, the final report, the GDS and
the routed skew measurement were not reached.

Correction: this record said that the fast-corner RVT library lacks the
XOR and XNOR timing arcs of the slow one. It does not. The fast library
adds unconditional arcs to the same conditional ones, and every arc of the
netlist is timed at both corners (``runs/arcs.rst``).
