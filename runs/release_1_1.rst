Release 1.1
===========

Release 1.1 is commit ``4b2d4ec``. On a clean clone of ``999b663``, beside
the lock folder, ``make signoff`` built both release-1.0 revisions, made
both ECOs and signed them off (``signoff_10`` and ``signoff_11``,
``runs/signoff_10_11.rst``). The clone was then brought to ``4b2d4ec``,
which adds only the run records of that run and empties
``signoff/pending``, and the release bars were applied to the same build,
one configuration at a time::

  signoff run signoff/kapuas_isq_eco1.toml -j 10 --release
  signoff run signoff/kapuas_isq_narrow_eco1.toml -j 10 --release

==========  =====================================  ==========
Revision    Verdict                                Time
==========  =====================================  ==========
Base        SIGNOFF PASS, 30 checks passed         27 min
Narrowed    SIGNOFF PASS, 30 checks passed         45 min
==========  =====================================  ==========

With ``--release`` nothing may be open, and the record check compares every
figure with ``runs/signoff.csv`` as written by ``make signoff``. Not
applicable in both: antenna (no antenna rules in the kit), rebuilt (no view
is committed), levels (one flat level) and faults (no planted fault of the
project's own).

The record check passed in both (19 and 20 items). The narrowed release run
reported every figure of ``signoff_11`` unchanged but the bench's run time;
the base release run reported the figures of ``signoff_10`` that its record
lists (slack by mode and corner, drop, power, cells, utilization, clock
slew, port skew, DRC markers, mutants, coverage) unchanged: worst setup
+16.3 and +22.7 ps, worst hold +12.9 and +16.3 ps, static drop 1.22% and
1.20% on VDD, 1.14% and 1.17% on VSS, power 129.9 and 129.6 mW at TT, ECO
size 888 and 1,066 cells added with none removed, resized or moved.

What the release does not cover is the same as for the sign-off runs: the
DRC deck judges 40 of the 200 windows drawn, LVS traces metal without
device extraction, and the payload macros have a typical timing view only.
The release-1.0 configurations were not run again; their sources and
configurations are unchanged since ``22bbf15``.
