Release 1.4 release runs
========================

After ``make signoff`` at ``388d15e`` (``runs/signoff_27_28.rst``), the
same clean clone was brought to ``7a8c9b0``, which adds the run records,
the documents, the mutant proof target and the shorter CI, and changes no
source, constraint or layout script. ``signoff run --release`` ran on both
release 1.4 configurations, one after the other, at ten threads, on the
layouts of that run:

.. code-block:: text

   SIGNOFF PASS kapuas_isq_900_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kapuas_isq_narrow_900_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

================  =====================  =====================
Run               Base                   Narrowed
================  =====================  =====================
Verdict           SIGNOFF PASS, 30       SIGNOFF PASS, 30
Time              about 17 min           about 19 min
Record check      20 of 20 items         20 of 20 items
================  =====================  =====================

The pending list is empty. CI ran beside the release runs on another clean
clone of ``7a8c9b0``: 38 steps passed, 0 failed, in 15 minutes at four
sign-off threads.
