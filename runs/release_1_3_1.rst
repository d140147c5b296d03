Release 1.3.1
=============

After ``make signoff`` at ``8362820`` (``runs/signoff_25_26.rst``), the
same clean clone was brought to ``a88b18b``, which adds the run records,
empties the pending list and changes the specification only, and
``signoff run --release`` ran on both release 1.3 configurations, one
after the other, at ten threads:

.. code-block:: text

   SIGNOFF PASS kapuas_isq_900_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kapuas_isq_narrow_900_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

================  =====================  =====================
Run               Base                   Narrowed
================  =====================  =====================
Verdict           SIGNOFF PASS, 29       SIGNOFF PASS, 30
Time              16 min                 16 min
Record check      20 of 20 items         20 of 20 items
================  =====================  =====================

Every figure is that of ``signoff_25`` and ``signoff_26``, which are those
of release 1.3. Release 1.3.1 is commit ``a88b18b``.

CI on a clean clone of ``a88b18b``, beside these runs at four sign-off
threads: 39 steps passed, 0 failed, in 15 minutes. It runs the corrected
payload fault bench and its failing cases where it ran the zero-start run,
and no longer the dry-run steps.
