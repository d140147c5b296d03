Release 1.4 from a clean checkout
=================================

``make signoff`` ran on a clean clone of commit ``388d15e``, beside the
lock folder, in 57 minutes at six layout threads per outline and ten
sign-off threads, and ended with exit 0. It synthesized the fixed RTL at
1111 ps, laid it out in both outlines (``base_900_fix``,
``narrow_900_fix``), built release 1.3's layouts for the frozen comparison
and the pin comparison, ran the whole sign-off command with ``--record`` on
``signoff/kapuas_isq_900_fix.toml`` (``signoff_27``, base outline) and
``signoff/kapuas_isq_narrow_900_fix.toml`` (``signoff_28``, narrowed
outline), then every own check. CI ran beside it on another clean clone.

.. code-block:: text

   SIGNOFF PASS kapuas_isq_900_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kapuas_isq_narrow_900_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS fix-registers-test: both fault cases fail on release 1.3's RTL
   PASS fix-registers-test: the saturated case of the unit test fails on release 1.3's RTL
   random: 200 passed, 0 failed (see build/fix/random_seeds/verdicts.txt)
   55 passed, 0 failed
   pins: PASS 603 ports (west 278 same, east 236 same, south 36 same, north 51 follows edge, supply 2 listed)

The layouts
-----------

The fixed RTL synthesized into 49,542 cells (release 1.3: 49,780), and
each layout was placed, clocked and routed from scratch with release 1.3's
settings. The ``frozen`` check found no change of ports, pins, pin order or
outline against release 1.3's layout of the same outline. ``equiv`` proved
every output, register, clock, reset and macro input of each routed netlist
equal to the new synthesized netlist, with the scan enable at 0. The
layouts built earlier in the working checkout from the same commit's
sources have the same synthesized netlist and ``final.def`` files, byte for
byte.

======================================  ====================  ====================  ====================
Figure                                  Release 1.3, base     Release 1.4, base     Release 1.4,
                                        (``signoff_25``)      (``signoff_27``)      narrowed
                                                                                    (``signoff_28``)
======================================  ====================  ====================  ====================
Setup, SS, ``func``                     +44.2 ps              +43.2 ps              +46.6 ps
Hold, FF                                +15.2 ps              +10.8 ps              +12.8 ps
Power on the workload, TT               95.0 mW               94.8 mW               94.3 mW
Of which in the macros                  70.5 mW               70.5 mW               70.5 mW
Static drop, VDD / VSS                  0.80% / 0.75%         0.80% / 0.75%         0.78% / 0.77%
Wire length                             577,110 um            576,487 um            549,255 um
Placed cells                            59,938                59,912                59,143
SLVT share                              19.39%                18.51%                17.93%
Starting utilization                    44.87%                44.54%                48.56%
Port skew at SS (limit 55.6 ps)         22.5 ps               18.9 ps               18.5 ps
``clk`` skew, latest pin at SS          42.4 ps, 282.7 ps     36.7 ps, 274.8 ps     41.1 ps, 278.0 ps
Worst slew, SS (limit 0.32 ns)          0.229 ns              0.245 ns              0.250 ns
Mutants, control mutants                29 of 30, 20 of 20    29 of 30, 20 of 20    29 of 30, 20 of 20
======================================  ====================  ====================  ====================

Hold at FF is the figure that moved most. The sign-off keeps 10 ps of hold
margin as a goal, and the base layout meets it by 0.8 ps. The hold repair
on the routed wires inserts delay buffers only where hold is below 13 ps,
so a layout can end anywhere above that point less the few ps that
extraction moves.

Worst path of each group at SS on extracted wires, in the flow's timer
(``make group-report``, part of the own checks), against release 1.3's
(``runs/signoff_17_18.rst``):

========================  ==========  ==========  ==========  ==========
Group                     1.4 base    1.4 narr.   1.3 base    1.3 narr.
========================  ==========  ==========  ==========  ==========
Loop, primary             +70.3 ps    +79.0 ps    +90.2 ps    +79.3 ps
Loop, checker             +70.6 ps    +80.5 ps    +82.0 ps    +76.2 ps
Kill fan-out              +94.1 ps    +80.7 ps    +86.8 ps    +92.3 ps
Compare to rob_index      +127.8 ps   +135.6 ps   +145.9 ps   +124.5 ps
Compare to broadcast_tag  +133.9 ps   +139.7 ps   +165.6 ps   +155.4 ps
South pins                +44.6 ps    +42.4 ps    +45.2 ps    +34.2 ps
West pins                 +114.0 ps   +104.9 ps   +103.3 ps   +102.4 ps
To issue\_                +148.8 ps   +154.3 ps   +156.7 ps   +139.3 ps
To rob\_                  +183.5 ps   +211.5 ps   +159.2 ps   +246.3 ps
To broadcast\_            +102.1 ps   +132.2 ps   +127.5 ps   +119.4 ps
Write gate enables        +215.2 ps   +197.6 ps   +192.8 ps   +197.6 ps
Read gate enables         +164.6 ps   +147.2 ps   +195.9 ps   +150.9 ps
========================  ==========  ==========  ==========  ==========

The west group, which holds the changed address path, is led by payload
bits (``dispatch_payload[158]`` base, ``dispatch_payload[137]``
narrowed), so the packet address path into ``u_config_registers`` has
more. The slacks of the changed paths themselves, into the packet address
and the fault flag's registers, were not reported; every path meets setup
at sign-off.

The mutant draw gave the same survivor as in release 1.3,
``u_primary.lane_payload[86]`` stuck at 1 in the beat's hold.
``make fix-mutant-proofs`` proved it equivalent at the block's outputs on
release 1.4's RTL (``PROVED EQUIVALENT``, 81 s), in the working checkout.

Own checks
----------

======================================  ====================================================
Check                                   Result
======================================  ====================================================
Register cases on release 1.3's RTL     fail on both faults, as they must
Unit tests on release 1.4's RTL         divergence counter 40 of 40, lockstep 697 of 697
Random run, seeds 1 to 200, 1111 ps     200 passed
Payload fault bench                     55 of 55; its failing cases fail, as they must
Reset-known, upset, port upset          pass; the port upset case fails on release 1.2's RTL
Clock skew, macro insertion case        pass on both; the weak-gate case fails, as it must
Floorplan, spares, spare flops          pass on both; the spare-flop case fails, as it must
Model check, views test                 pass on both, with every failing case failing
Group report                            written for both
Scan shift                              pass on both, 16 chains
Equivalence to the fixed RTL            EQUIVALENT on both, scan enable off
Pin comparison                          pass: the two layouts, and each against release 1.3's
======================================  ====================================================

Not run
-------

The release targets of releases 1.0 to 1.3 were not run again. The design
descriptions of releases 1.2 and 1.3 now give ``clk`` at 1111 ps, so their
bench runs change period: the lock, design and bench checks of release
1.2's configuration passed in the working checkout, and those of release
1.3's in the clean clone after this run. Their recorded bench figures in
``runs/signoff.csv`` are still those taken at 1176 ps, so a release run of
either needs ``make signoff-1.3`` or ``make signoff-1.2`` with
``--record`` first.
