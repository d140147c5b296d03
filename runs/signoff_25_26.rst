Release 1.3.1 from a clean checkout
===================================

``make signoff`` ran on a clean clone of commit ``8362820``, beside the
lock folder, in 45 minutes, and ended with exit 0. It built release 1.3 in
both outlines from the same sources as ``signoff_17`` and ``signoff_18``
(the release 1.1 sources with ``eco/power.patch``, now followed by
``eco/power_bench.patch``, which changes only benches), ran the whole
sign-off command with ``--record`` on
``signoff/kapuas_isq_900_power.toml`` (``signoff_25``, base outline) and
``signoff/kapuas_isq_narrow_900_power.toml`` (``signoff_26``, narrowed
outline), then every own check, the corrected payload fault bench and its
failing cases among them.

.. code-block:: text

   SIGNOFF PASS kapuas_isq_900_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kapuas_isq_narrow_900_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   55 passed, 0 failed
   PAYLOAD FAULTS PASS
   PASS every gate case fails on a tied payload compare
   PASS every gate case fails on the release-1.0 RTL

The same layouts
----------------

Release 1.3's layouts were rebuilt from a clean clone of ``82102bd``, the
commit of release 1.3 (``make power-synth``, then ``make -j 2 power-base
power-narrow``, six threads each, 4 minutes for the layouts). Compared with
this run:

==========================================  ==========================  ==========================
File                                        Base                        Narrowed
==========================================  ==========================  ==========================
Synthesized netlist                         the same, byte for byte     (one netlist)
``final.def``                               the same, byte for byte     the same, byte for byte
``final.gds``                               the same but for the        the same but for the
                                            library and cell dates      library and cell dates
Placement picture                           the same, byte for byte     the same, byte for byte
==========================================  ==========================  ==========================

The GDS files were compared record by record with the date fields of the
library and structure headers cleared. ``--record`` left
``runs/signoff.csv`` unchanged, so every recorded figure of ``signoff_17``
and ``signoff_18`` came out the same: 95.0 / 94.3 mW, setup +44.2 / +50.0 ps
at SS, hold +15.2 / +15.4 ps at FF, wire length 577,110 / 568,965 um. The
group report gives the same worst path in every group as in
``runs/signoff_17_18.rst``, and the committed placement pictures are
byte for byte those of this run. The DEF files of ``signoff_17`` and
``signoff_18`` themselves were not kept, so the comparison is with a
rebuild of release 1.3's commit.

What changed in the sign-off's own runs
---------------------------------------

The sign-off's bench, coverage and mutant draw now run the testbench with
the seed-14 correction (``runs/bench_1_3_1.rst``). Every bench run passes,
lines and branches stay at 100%, and the mutant draw gives 29 of 30 with
the same survivor (``u_primary.lane_payload[86]`` stuck at 1 in the beat's
hold, proved equivalent at the outputs by ``make power-mutant-proofs``),
control 20 of 20.

The worst write gate enable path starts at ``u_config_registers.opcode[1]``
in the base outline (+192.8 ps at SS) and at
``u_primary.u_allocator.free_count[1]`` in the narrowed one (+197.6 ps),
both into a gate of bank 1, port 1. The specification's budget table now
gives them beside the row of the flush and rollback registers.

Own checks
----------

======================================  ====================================================
Check                                   Result
======================================  ====================================================
Clock skew, macro insertion case        pass on both; the ``ICGx1`` case fails, as it must
Floorplan, spares, spare flops          pass on both; the spare-flop case fails, as it must
Model check, views test                 pass on both
Scan shift                              pass on both, 16 chains
Equivalence to the patched RTL          EQUIVALENT on both, scan enable off
Reset-known, upset                      pass
Port-bit upset and its case             pass; fails on the release 1.2 RTL, as it must
Payload fault bench                     pass, 55 of 55, from unknown macro contents
Its failing cases                       fail on a tied payload compare and on the release
                                        1.0 RTL, with a FAIL of every gate case in both
Pin comparisons                         PASS, 603 ports in each of three comparisons
======================================  ====================================================

The payload fault bench passed from a clean checkout, so the pending row
``payload_faults_power`` leaves ``signoff/pending``, which is now empty.

Not run
-------

DRC judged 40 of the 200 windows, LVS traced metal only, and the macros
have a typical view only, as in every release. The targets of releases
1.0 to 1.2 were not run again (the README, "Release 1.3.1").
