Timing arcs of the XOR, XNOR and half-adder cells at SS and FF
==============================================================

The route records of the first full pass said that the fast RVT library
lacks the XOR and XNOR timing arcs of the slow one, so that hold through
those cells went unchecked at FF. Counting ``timing`` groups gave the
opposite picture: 4 for XOR2xp5, XOR2x1, XOR2x2, XNOR2xp5, XNOR2x1, XNOR2x2
and HAxp5 at SS, and 6 at FF. This record settles it with the timers
themselves.

``flow/report_arcs.tcl`` links the routed netlist with the slow and the fast
libraries as two corners, lists the arcs of one instance of each of these
cells at both corners, and compares the arc sets of every master in the
netlist between the corners. It fails when an arc of one corner has no twin
at the other (``make arc-report`` runs it in the flow's timer). It ran on the
routed netlist of the first full pass (60,825 cells, 316 masters) and on the
routed netlist of the second (56,841 cells, 305 masters), in the flow's timer,
in the open OpenROAD and in OpenSTA, with the flow's library lists and with
sign-off's. All 12 runs ended ``arcs: PASS``, with the same arcs, and delays
within 0.02 ps of each other.

What the count means
--------------------

The flow and sign-off both read ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120``,
which in the platform is a link to a later characterization
(``..._250407``). For XOR2 and XNOR2 that file keeps the four conditional
groups of the slow corner and adds one unconditional, non-unate group for
each input. The timer builds its graph from the library that it links
first, the slow one, and takes each fast delay from the fast group with the
same pins and condition:

============================  ===========================================  ======================================
Cell (flavors used)           SS                                           FF
============================  ===========================================  ======================================
XOR2xp5 R, XOR2x2 R           A to Y and B to Y when the other input is    the same four, plus A to Y and B to Y
                              0 (positive unate) or 1 (negative unate)     with no condition, which the graph
                                                                           passes by
XNOR2xp5 R, XNOR2x2 R         the same shape                               the same four, plus two unconditional
XOR2 and XNOR2, L and SL      four conditional groups                      the same four
HAxp5 R (not in either        nine groups                                  the same nine, plus A to SN and B to SN
netlist)                                                                   with no condition
============================  ===========================================  ======================================

One example from the report, instance ``remap7691`` (XOR2xp5, RVT), A to Y
when B, rise to fall: 21.24 ps at SS and 9.74 ps at FF, so the FF delay
comes from the FF table. No other master differs between the corners, and
no arc of the routed netlist is untimed at either corner. The extra FF
groups are what the flow's warning STA-1122 reports.

Seen to fail
------------

With a copy of the FF library from which the ``when B`` group of XOR2xp5
was deleted, every timer silently timed that arc from the slow table
(17.47 ps at FF instead of 9.74), and the script failed with 2 arcs untimed
at a corner. With the SIMPLE RVT file left out of the fast list, it failed
with 274 arcs in the flow's timer, and the open timers refused to link.

Not checked: sign-off's own edited copies of the sequential libraries (the
platform's were read), and the cell kinds that neither netlist uses (XOR2x1
R, XNOR2x1 R and HAxp5 were read from a two-cell test netlist only).
