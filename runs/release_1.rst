Release 1.0
===========

Release 1.0 is commit ``22bbf15``. On a clean clone of that commit,
``make signoff`` built both revisions and signed them off (``signoff_6``
and ``signoff_7``, ``runs/signoff_6_7.rst``). The release bars were then
applied to the same build, one configuration at a time::

  signoff run signoff/kapuas_isq.toml --release -j 10
  signoff run signoff/kapuas_isq_narrow.toml --release -j 10

==========  =====================================  ==========
Revision    Verdict                                Time
==========  =====================================  ==========
Base        SIGNOFF PASS, 29 checks passed         45 min
Narrowed    SIGNOFF PASS, 30 checks passed         40 min
==========  =====================================  ==========

With ``--release`` nothing may be open, and the record check compares every
figure with ``runs/signoff.csv`` as written by ``make signoff``; it passed
in both runs. Not applicable in both: antenna (no antenna rules in the
kit), rebuilt (no view is committed), levels (one flat level) and faults
(no planted fault of the project's own); frozen also in the base
configuration, which freezes nothing.

The figures of the release runs equal those of ``signoff_6`` and
``signoff_7``: worst setup +15.2 and +22.5 ps, worst hold +12.9 and
+16.0 ps, static drop 1.22% and 1.20% on VDD.

What the release does not cover is the same as for the sign-off runs: the
DRC deck judged 40 of the 200 windows it draws over each die, LVS traced
metal to the cells' pins without device extraction, and the payload macros
have a typical timing view only.
