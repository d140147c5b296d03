Setup loss at SS between signoff_4 and signoff_6
================================================

The base revision's setup slack at SS in mode func fell from +44.1 ps in
``signoff_4`` (commit ``b15b9f4``) to +15.2 ps in ``signoff_6`` (commit
``22bbf15``). Both worst paths run from a south wakeup input to a south
flop of a primary entry. This record compares the same endpoints in both
layouts and names the cause. No RTL, constraint or flow script was changed.

Both layouts were timed again in OpenSTA (openroad) from their DEF, the
sign-off command's SS extraction, the SS Liberty files and
``constraints/func.sdc``. The runs reproduce the sign-off figures exactly
(``worst slack max 44.11`` and ``worst slack max 15.22``). The layout of
``signoff_4`` is still in a work folder of its own, and its DEF has the
checksum that the run's ``report.json`` lists, so nothing was rebuilt.

Cause
-----

The loss lies in the data path from the wakeup pins, not in the clock. Over
the 96 primary south flops, the path from the port to the flop got 32.2 ps
longer on average, and 26.7 ps of that lies in the buffer tree between
the pin and the first logic cell. The clock relation got 7.9 ps better.

The worst path of each run, in ps:

==================================  ====================  ====================
Part of the path                    ``signoff_4``         ``signoff_6``
==================================  ====================  ====================
Start                               wakeup_remote_tag[4]  wakeup_remote_tag[6]
End (primary entry, source)         31, 1                 12, 1
Reference clock pin, late           293.4                 269.6
Capture clock at the flop, early    252.9                 237.8
Capture less reference              -40.5                 -31.8
Pin to the first logic cell         103.9                 174.5
Logic to the flop                   171.5                 139.2
Port to flop, total                 275.4                 313.7
Library setup                       21.0                  20.2
Slack                               +44.1                 +15.2
==================================  ====================  ====================

In ``signoff_4`` the tree that drives ``wakeup_remote_tag[4]`` into the
entry array is an input BUFx6f, three strong inverters (INVx5, INVx6,
INVx8) and a BUFx12f. In ``signoff_6`` the tree from
``wakeup_remote_tag[6]`` starts with a BUFx3, then an INVx4 and an INVx2,
and ends in a BUFx3 with a fanout of 15 and a BUFx4 from the long-net split
that drives 25.8 fF::

  1    2.39   11.80   19.44 1056.69 v input1253/Y (BUFx3_ASAP7_75t_SL)
  5   11.84   35.23   17.26 1073.95 ^ rebuffer4632/Y (INVx4_ASAP7_75t_SL)
  5   10.78   50.97   27.28 1101.22 v rebuffer6593/Y (INVx2_ASAP7_75t_SL)
 15   16.31   49.59   49.88 1151.10 v rebuffer6018/Y (BUFx3_ASAP7_75t_SL)
  6   25.84   62.75   57.97 1209.07 v max_length9049/Y (BUFx4_ASAP7_75t_SL)
  1    0.62   17.23   59.28 1268.35 v u_primary.u_entry_array._14464_/Y (AO22x1_ASAP7_75t_R)

The trees of all 16 tag inputs, read from the routed DEF:

========================================  ===============  ===============
Wakeup tag trees                          ``signoff_4``    ``signoff_6``
========================================  ===============  ===============
Cell at the pin (most inputs)             BUFx6f, BUFx12f  BUFx3, BUFx2
Wire on the port net itself               1.2 to 7.0 um    1.2 to 2.5 um
Buffers per input, mean                   33.4             24.2
Wire per input, mean                      1,086 um         870 um
Buffer levels, mean                       6.2              6.1
========================================  ===============  ===============

The trees carry less wire in ``signoff_6``, so the entries did not move
farther from the pins. The input buffers still stand within 2.5 um of
their pins. The difference is the strength of the trees, which comes from
how hard repair worked on them at global route.

Where the trees were built
--------------------------

``signoff_4``'s own build log repeats ``grt_3`` figure for figure, and
``signoff_6``'s repeats ``grt_5`` up to the port buffers, after which the
flow read +15.74 ps. The repair after global routing stops
once the worst slack reaches the setup margin of 0 ps in the flow's
timing, so its result depends on how far behind it starts:

===========  ===========  ===========  =================================  =========
Run          Commit       After the    Global route, before repair        After
                          tree                                            repair
===========  ===========  ===========  =================================  =========
``grt_3``    ``af82bb8``  -96.8        -137.4 ps at 419 endpoints;        +26.4
                                       1,217 buffers inserted, 912
                                       removed, 11,059 cells resized
``grt_4``    ``ac31ea6``  +11.6        -1.3 ps at 1 endpoint; sizing      +22.0
                                       only, no buffer kept
``grt_5``    ``f4619de``  +3.2         -3.9 ps at 2 endpoints; 265        +15.7
                                       inserted, 208 removed
===========  ===========  ===========  =================================  =========

The repair table of ``grt_3``, where the south flops led the list for
four passes (columns kept: pass, removed buffers, resized cells, inserted
buffers, WNS, TNS, violating endpoints, worst endpoint)::

  0 |   0 |    0 |    0 | -137.370 | -39705.5 | 419 | u_primary.u_entry_array.g_entry\[29\].g_source\[1\].ready$_DFF_P_/D
 2b | 783 | 6426 |  866 |  -17.653 |   -596.6 |  65 | u_primary.u_entry_array.g_entry\[42\].g_source\[0\].south$_DFF_P_/D
 4b | 912 | 8165 | 1206 |    0.448 |    -75.1 |  15 | u_primary.u_entry_array.g_entry\[29\].g_source\[0\].south$_DFF_P_/D

and that of ``grt_5``, where one sizing pass ended the repair::

  0 |   0 |    0 |    0 |   -3.886 |     -4.1 |   2 | u_primary.u_entry_array.g_entry\[8\].g_source\[0\].ready$_DFF_P_/D
 1s |   0 | 6411 |    0 |    9.941 |      0.0 |   0 | u_primary.u_entry_array.g_entry\[23\].g_source\[0\].south$_DFF_P_/D

With the issue pipeline inside the loop fence (``ac31ea6``), placement left
the block close to met, so the repair never rebuilt the wakeup trees, and
they kept the small drivers of placement repair. The 44.1 ps of
``signoff_4`` was a by-product of a deep violation elsewhere at its global
route (an entry's ``ready`` flop), not a property of its floorplan. The
soft blockage of ``f4619de`` lies at x = 154 to 196 um, east of the wakeup
pins (x = 97.5 to 100.8 um), and touches no tree. The 6.3 ps between
``grt_4`` and ``grt_5`` comes with the new placement and its repair, not
from the blocked rows.

Part of the sign-off difference comes after global route. The clock
balance stage of ``signoff_4`` raised the flow's setup from +22.40 to
+33.19 ps, and sign-off read 10.9 ps more than the flow on that layout.
On ``signoff_6`` the stage kept 63 swaps with the flow's setup unchanged
at +17.09 ps, and sign-off read +15.2 ps.

The south flops' clock
----------------------

The south flops are not the margin to recover. The capture flop of the worst
path is clocked 31.8 ps before the reference pin only in the setup check,
which takes the late arrival of the reference and the early arrival of
the capture flop. Midway between early and late, the values that the port
budget is built on, the flop is later than the reference:

==================================  =========  =========  =========
``signoff_6``, SS                   Early      Late       Midway
==================================  =========  =========  =========
Reference pin (mean register)       227.3      269.6      248.5
Entry 12, source 1, south flop      237.8      276.4      257.1
All 96 primary south flops, mean                          251.2
==================================  =========  =========  =========

The gap of 31.8 ps is the on-chip variation derate of both clock paths. Of
it, about 12 ps lies on the trunk that both paths share (the ``clk`` port
and ``clk_primary_head``: 79.8 ps late against 67.8 ps early), which the
timer does not give back for a reference pin. In ``signoff_4`` the same
gap was larger (-40.5 ps at its worst endpoint, -45.2 ps on average), so
the clock did not cause the loss.

What would recover the margin
-----------------------------

Stronger wakeup trees recover most of it. Global-route repair with a
positive setup margin (``SETUP_SLACK_MARGIN``, which
``flow/global_route_repair.tcl`` passes to the repair, at about 30 ps) would
make the repair work on the south paths, as it did in ``grt_3``. If the trees
come back to the strength of ``signoff_4``, the mean of 26.7 ps returns,
which puts setup at SS near +40 ps. This is an estimate from the two
layouts, not a run.

Useful skew on the primary south flops' clock branch would also add
margin, ps for ps, although the flops are not early. The paths that these
flops launch keep at least 106.0 ps of setup at SS, and the paths into
them keep at least 62.3 ps of hold at SS. Hold at FF sets the limit. The
worst hold into a primary south flop at FF is +30.0 ps (from
``g_entry[17].source_tag[7]``), and +30.2 ps from a port, so about 20 ps
of delay at FF fits inside the 10 ps that the specification keeps. The
leaf buffers of these flops also drive other registers (``clkbuf_leaf_84``
drives 41), so such a change must be timed on every register it moves.

Port buffer placement gives nothing, because every wakeup tag input already
has its first cell within 2.5 um of its pin. A tighter fence is not
indicated either, since the trees already carry 20% less wire than in
``signoff_4``.

Before and after
----------------

The worst endpoints of both runs, at SS in mode func, in ps. Capture is the
early clock arrival at the flop. Data runs from the port's input delay to
the flop's D pin, and buffers count the cells between the pin and the first
logic cell. Each run's worst port into the endpoint is given, which differs
between the runs.

============  ==================  ==============  =========  =========  ========  ==========
Entry,        Port (4 / 6)        Slack           Capture    Data       Buffers   Pin to
source                                                                            logic
============  ==================  ==============  =========  =========  ========  ==========
12, 1         remote_tag[4] /     +75.5 / +15.2   268.1 /    261.4 /    6 / 5     145.8 /
              remote_tag[6]                       237.8      313.7                174.5
18, 1         remote_tag[4] /     +51.7 / +17.1   257.1 /    269.1 /    7 / 6     145.5 /
              remote_tag[5]                       236.9      310.3                179.4
20, 1         remote_tag[4] /     +81.8 / +17.2   268.3 /    254.4 /    5 / 5     102.8 /
              remote_tag[4]                       237.0      310.7                157.2
23, 1         remote_tag[4] /     +56.7 / +17.4   257.7 /    265.9 /    7 / 6     145.5 /
              remote_tag[5]                       237.6      309.8                179.4
0, 1          remote_tag[4] /     +69.8 / +18.2   265.5 /    256.5 /    5 / 5     102.8 /
              load_tag[5]                         232.4      303.5                145.3
35, 1         remote_tag[4] /     +44.2 / +21.4   243.2 /    267.6 /    7 / 5     145.5 /
              load_tag[2]                         245.4      319.0                138.6
27, 1         remote_tag[4] /     +44.9 / +43.8   252.5 /    275.5 /    5 / 3     103.9 /
              load_tag[3]                         228.5      284.2                102.5
41, 1         remote_tag[4] /     +45.1 / +44.9   242.8 /    266.2 /    5 / 3     103.9 /
              load_tag[3]                         230.7      285.3                102.5
31, 1         remote_tag[4] /     +44.1 / +50.9   252.9 /    275.4 /    5 / 5     103.9 /
              remote_tag[2]                       226.5      267.3                130.7
============  ==================  ==============  =========  =========  ========  ==========

Over all 96 primary south flops:

==========================  ===============  ===============
Mean, ps                    ``signoff_4``    ``signoff_6``
==========================  ===============  ===============
Slack                       +60.4            +37.9
Reference pin, late         293.4            269.6
Capture, early              248.2            232.3
Capture less reference      -45.2            -37.3
Port to flop                253.8            286.0
Pin to the first logic      114.2            141.0
Logic to the flop           139.5            145.0
==========================  ===============  ===============

The reference pin is the register nearest the mean clock arrival: a
checker age-matrix flop in ``signoff_4`` (mean 272.5 ps) and a primary
``source_tag`` flop in ``signoff_6`` (mean 248.5 ps). The checker's south
flops take no port path, because their tags pass the checker's delay line
first, and their worst setup slack is +148.8 ps.

Not checked
-----------

The recovery figures are estimates. No layout was rebuilt with a setup
margin at global route or with a skewed south branch. Only ``signoff_6`` was
timed for hold and for the paths that the south flops launch, and only
``signoff_4`` and ``signoff_6`` were timed at all: the global-route
databases of ``grt_3`` to ``grt_5`` were not, so the trees' strength at that
stage is read from the repair logs alone. Mode shift, TT and FF setup
were not looked at. The timing here uses the sign-off command's
extraction, which serves every corner with one rule set.
