Earlier releases rebuilt with release 1.3's scripts
===================================================

Release 1.3 changed scripts that the earlier releases share with it
(``flow/clock_tree.tcl``, ``flow/clock_skew.tcl``, ``flow/config.mk``,
``flow/flow.mk``, ``flow/grade.mk``, ``flow/eco.mk``, ``flow/views.mk``,
``flow/group_paths.tcl``, ``flow/mutants.mk`` and the ``Makefile``). Each
earlier release's target was therefore run once from a clean clone beside
the lock folder: releases 1.2 and 1.0 at commit ``8cacaba``, release 1.1 at
commit ``b8ce1ba``, which differs from ``8cacaba`` only in records,
documents and the tools' README. For releases 1.2 and 1.0 the target's own
build steps were run first, while another release's sign-off runs used the
machine, and the target was then started and found them up to date, so
that only one whole sign-off run went at a time.

Release 1.2 (``make signoff-1.2``)
----------------------------------

The build (synthesis, patches, grade synthesis, both grade layouts to GDS
and views, both release-1.0 layouts to their final DEF) took 10 minutes;
the target then ran both sign-off runs with ``--record`` and every own
check in 46 minutes, and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS kapuas_isq_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kapuas_isq_narrow_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both grade layouts' final DEF files are byte for byte those that the work
folder held from release 1.2, and ``--record`` left ``runs/signoff.csv``
unchanged, so every recorded figure of ``signoff_15`` and ``signoff_16``
came out the same. Power (138.0 / 137.6 mW), setup (+37.8 /
+44.1 ps), hold (+14.9 / +13.5 ps), IR drop (1.29% / 1.27%) and clock
skew (57.1 / 30.4 ps) read as before. Every own check passed: clock skew,
floorplan and spares with the spare-flop case, model check, views test,
group report, scan shift, equivalence, reset-known and upset on the
patched RTL, and the three pin comparisons. These runs are ``signoff_19``
(base) and ``signoff_20`` (narrowed).

Release 1.0 (``make signoff-1.0``)
----------------------------------

The build (synthesis and both revisions to GDS and views) took about five
minutes; the target then ran both sign-off runs with ``--record`` and every
own check in 52 minutes, and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS kapuas_isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kapuas_isq_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure
of ``signoff_6`` and ``signoff_7`` came out the same: setup +15.2 / +22.5
ps, hold +12.9 / +16.0 ps, power 129.4 / 129.2 mW, IR drop 1.22% / 1.20%,
clock skew 43.2 / 37.4 ps (sign-off's figure). Every own check passed:
clock skew, floorplan, model check (2.27 / 2.16 ps), views test, scan
shift, equivalence, reset-known, upset and the pin comparison. These runs
are ``signoff_21`` (base) and ``signoff_22`` (narrowed).

Release 1.1 (``make signoff-1.1``)
----------------------------------

A first run at ``8cacaba`` was cut off when the machine was replaced, after
the base ECO configuration had given ``SIGNOFF PASS`` (29 checks passed);
its narrowed run and own checks never ended, and it decided nothing. The
target was then run whole on a clean clone of ``b8ce1ba`` with an empty
build folder, alone on the machine but for a CI run in its last 13
minutes. The build (synthesis, both patches, both release-1.0 revisions to
their routed databases, both ECOs to GDS and views) took 3 minutes, the
base sign-off run 12, the narrowed one 16, and the own checks 8; the target
ended with exit 0 after 39 minutes.

.. code-block:: text

   SIGNOFF PASS kapuas_isq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kapuas_isq_narrow_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure
of ``signoff_10`` and ``signoff_11`` came out the same. Every own check
passed on both ECO layouts: clock skew (insertion 279.6 / 275.7 ps, 43.6 /
37.3 ps across branches, as recorded), floorplan and spares (42 / 42 / 38
per region) with the spare case failing as it must, model check (2.19 /
2.16 ps) with its three failing cases, views test, scan shift through 16
chains, the own equivalence check (EQUIVALENT), the payload fault bench
(39 of 39, and it fails on the release-1.0 RTL as it must), reset-known,
upset and the pin comparison of the two ECO layouts (603 ports, PASS).
These runs are ``signoff_23`` (base) and ``signoff_24`` (narrowed).
