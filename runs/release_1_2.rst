Release 1.2
===========

Release 1.2, the 900 MHz grade, is commit ``0925ed8``. On a clean clone of
``4420a64``, beside the lock folder, ``make signoff`` built the grade in
both outlines and signed them off (``signoff_15`` and ``signoff_16``,
``runs/signoff_15_16.rst``). The clone was then brought to ``0925ed8``,
which adds only the run records of that run, its ``runs/signoff.csv``, the
placement pictures and the documents' figures, and the release bars were
applied to the same build, one configuration at a time::

  signoff run signoff/kapuas_isq_900.toml --release -j 8
  signoff run signoff/kapuas_isq_narrow_900.toml --release -j 8

==========  =====================================  ==========
Outline     Verdict                                Time
==========  =====================================  ==========
Base        SIGNOFF PASS, 29 checks passed         20 min
Narrowed    SIGNOFF PASS, 30 checks passed         20 min
==========  =====================================  ==========

From the log::

  SIGNOFF PASS kapuas_isq_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS kapuas_isq_narrow_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, and the record check compares every
figure with ``runs/signoff.csv`` as ``make signoff`` wrote it. The record
check passed in both, with 20 items each, and every figure came out as in
``signoff_15`` and ``signoff_16``: worst setup +37.8 and +44.1 ps at SS,
worst hold +14.9 and +13.5 ps at FF, power 138.0 and 137.6 mW at TT,
starting utilization 44.46% and 48.48%, die 19,804 and 18,198 um2. Not
applicable in both: antenna (no antenna rules in the kit), rebuilt (no view
is committed), levels (one flat level) and faults (no planted fault of the
project's own); in the base outline also frozen, which only the narrowed
configuration sets.

CI passed on a clean clone of ``0925ed8``: 29 steps, 0 failed, in 11
minutes at six threads, while the release runs went on.

What the release does not cover is the same as for the sign-off runs: the
DRC deck judges 40 of the 200 windows drawn, LVS traces metal without
device extraction, and the payload macros have a typical timing view only.
The release-1.0 and release-1.1 configurations were not run again. The
commits after ``0925ed8`` add records, pictures and README lines only.
