Routing with wider loop fences
==============================

The first attempt (``runs/route_1.rst``) stopped in detailed routing with
3,167 violations at the west end of the loop fences. This run widened the
fences and closed routing. Its figures are ``place_6``, ``cts_2``,
``grt_2`` and ``route_2`` in ``runs/runs.csv``.

Cause
-----

The cell area per 5.4 um column of the primary's band showed the fence far
denser than its surroundings:

==================================  ==========  ===================
Primary band, loop density 0.55     Placed      At global route
==================================  ==========  ===================
loop fence, x = 33.4 to 149.3 um    65.2%       71.6%
fence's west column, x = 33 to 39   70%         90%
west box outside the fence          not read    24 to 42%
==================================  ==========  ===================

Entry-array flip-flops and hold buffers piled up at the fence's west edge,
pulled towards the dispatch pins, and an M5 strap at x = 39.2 um took
horizontal tracks from the same column. Global route judged 31.2% of the
die fuller than detailed routing can fill.

Fix
---

``LOOP_DENSITY`` went from 0.55 to 0.48. Each fence now runs from
x = 16.5 um to 149.3 um, 132.8 um wide against 115.9, over the nearly empty
west box. The east edge, the bands, the 10.8 um gap and the macros did not
move, and the fence still covers the ``wakeup_`` pins (x = 97.5 to
105.1 um).

=====================================  ===================  ===================
                                       Density 0.55         Density 0.48
=====================================  ===================  ===================
fence density at global route          71.6% / 68.5%        60.1% / 59.1%
global route overflow after repair     9 tracks             0
M2 / M4 / M6 usage                     45.1 / 52.6 / 51.8%  38.9 / 49.7 / 49.2%
die fuller than routing can fill       31.2%                12.1%
wire length                            989,926 um           884,249 um
setup buffers, global-route repair     2,275                611
detailed route violations              3,167, stopped       0 after 8 iterations
=====================================  ===================  ===================

Detailed route violations by iteration::

  9,649  3,241  1,832  827  425  2  1  0

Timing
------

One corner loaded at a time, the constraints read again:

=================  =========  ==============  ============
Stage              Corner     Setup WNS (ps)  Hold WNS (ps)
=================  =========  ==============  ============
placement repair   slow       +78.2           not read
clock tree         slow/fast  +8.5            +14.9
global route       slow/fast  +17.0           +14.3
detailed route     slow/fast  +22.3           +6.0
=================  =========  ==============  ============

Placement before its repair read -52.4 ps over 14 endpoints, within the
59 ps aim of that stage. Every ``wakeup_`` input keeps at least 65.8 ps at
placement (``wakeup_load_valid``). Setup TNS is 0 at every stage. Cell area
after routing is 10,232 um2, 53% of the core.

Clock skew
----------

At the clock tree the port-path registers lie within -24.0 and +19.9 ps of
the mean arrival. After routing they do not: the tree builder had put six
delay buffers ahead of the shared branch to match the copies' estimated
276 ps, and routing took about 105 ps off the copies' wire-dominated delay
but only 76 ps off the shared branch. The routed check reads a checker skew
of 72.5 ps, 78.6 ps across the branches (both against 60) and one port-path
register, ``u_rollback_control.broadcast_valid[1]``, 34.2 ps from the mean
(against 30). Balancing the branches on routed or global-route wire delays
is the next change to the tree.

Correction, made after this run: the skew check timed the tree with pin
loads only, because the extraction did not reach the timer, so the figures
above are those of an ideal tree. Timed on the extracted wires, the
layout of the first whole sign-off run, built by the same tree script, reads 51.4 ps in the primary, 55.4 ps in the checker, 55.9 ps across
the branches, a largest insertion delay of 296.1 ps and a port window of
+22.8 ps, and passes (``runs/signoff_2.rst``).

Not checked here
----------------

The router's own count is the only DRC read in this run; the sign-off run
reads the GDS with the kit's deck. The platform has no fill rules, so no
metal fill was added.

Correction: this record said that the fast RVT library lacks the XOR and
XNOR arcs of the slow one. It does not, and hold through those cells is
checked at FF (``runs/arcs.rst``).
