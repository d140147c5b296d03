Release 1.3
===========

Release 1.3, the 900 MHz grade with gated payload macro clocks, is commit
``82102bd``. On a clean clone of ``5880bab``, beside the lock folder,
``make signoff`` built release 1.3 in both outlines and signed them off
(``signoff_17`` and ``signoff_18``, ``runs/signoff_17_18.rst``). The clone
was then brought to ``82102bd``, which adds the mutant proofs on a named
release's RTL (``flow/mutants.mk``, ``make power-mutant-proofs``), the run
records, that run's ``runs/signoff.csv``, the placement pictures, the
documents and the tools' README, and changes no source, constraint or rule
that builds the layouts. The release bars were applied to the same
build, one configuration at a time::

  signoff run signoff/kapuas_isq_900_power.toml --release -j 10
  signoff run signoff/kapuas_isq_narrow_900_power.toml --release -j 10

==========  =====================================  ==========
Outline     Verdict                                Time
==========  =====================================  ==========
Base        SIGNOFF PASS, 29 checks passed         24 min
Narrowed    SIGNOFF PASS, 30 checks passed         23 min
==========  =====================================  ==========

From the log::

  SIGNOFF PASS kapuas_isq_900_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kapuas_isq_narrow_900_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both, with 20 items each, and every figure came
out as in ``signoff_17`` and ``signoff_18``: power 95.0 and 94.3 mW at TT
(goal at most 110), worst setup +44.2 and +50.0 ps at SS, worst hold +15.2
and +15.4 ps at FF, starting utilization 44.87% and 48.92%, die 19,804 and
18,198 um2. Not applicable in both: antenna, rebuilt, levels and faults; in
the base outline also frozen, which only the narrowed configuration sets.

CI passed on a clean clone of ``82102bd``: 40 steps, 0 failed, in 19
minutes at four sign-off threads, while the release 1.0 sign-off runs went
on.
