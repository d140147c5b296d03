Release 1.3.1 benches
=====================

Release 1.3's payload fault bench and testbench are corrected by
``eco/power_bench.patch``, which ``make power-sources`` applies to release
1.3's copy of the sources after ``eco/power.patch``. The RTL, netlists and
layouts of release 1.3 do not change. These runs were made in the work
folder at commit ``8362820`` and again by ``make signoff`` from a clean
checkout of it (``runs/signoff_25_26.rst``).

Payload fault bench
-------------------

The bench as locked (``make power-payload-faults`` at ``67c577d``) passed
26 of its 39 cases on release 1.3's RTL in four-state simulation. Its
warm-up fills the queue once, with the two micro-ops of each beat bound to
opposite ports. Release 1.3 writes a row only into the replica of its
micro-op's bound port, so half the rows of each replica stayed unknown, and
the warm-up's own check reported them:

.. code-block:: text

   payload_fault: FAIL cycle 251: row 1 of copy 0 bank 0 half 0 port 0 was never written
   payload_fault: FAIL warm-up
   payload_fault: 8821 cycles
   26 passed, 13 failed

Each failing case read such a row in one copy, so ``rob_kill`` was unknown
in the compare's cycle. The corrected warm-up fills the queue a second time
once every micro-op of the first fill has survived, with the ports of each
beat swapped. Every row of both replicas of both copies is then written
through the dispatch path, and the warm-up's check passes unchanged. The
bench also gains 16 cases on the macro clock gates of bank 0 (the testbench
description, "Release 1.3's bench"): a write gate pair with its port select
inverted for the target's write, and a read gate held shut for the
target's grant, each once and stuck, in each copy and on each port.

==============================  ==========================  ==========================
Case class                      As locked, ``67c577d``      Corrected, ``8362820``
==============================  ==========================  ==========================
Warm-up                         0 of 1                      1 of 1
Wrong read row, once / stuck    2 of 4 / 2 of 4             4 of 4 / 4 of 4
Wrong write row, once / stuck   2 of 4 / 2 of 4             4 of 4 / 4 of 4
Lost write, once / stuck        2 of 4 / 2 of 4             4 of 4 / 4 of 4
Wrong bank, once / stuck        4 of 4 / 4 of 4             4 of 4 / 4 of 4
Wrong read row, twice           2 of 2                      2 of 2
Flush then lost write           4 of 4                      4 of 4
Wrong write replica,            (none)                      4 of 4 / 4 of 4
once / stuck
Closed read gate, once / stuck  (none)                      4 of 4 / 4 of 4
Total                           26 of 39, 8,821 cycles      55 of 55, 4,073 cycles
==============================  ==========================  ==========================

The failing cases (``make power-payload-faults-test``) both fail as they
must, and the target finds a FAIL line for each of the 16 gate cases in
both logs:

=================================================  ==========================
Case                                               Result
=================================================  ==========================
Release 1.3 RTL, ``payload_differ`` tied to 0      1 passed, 54 failed
(``tests/cases/payload_compare_tied.patch``)
Release 1.0 RTL, gate forces that force nothing    1 passed, 54 failed,
(``tests/cases/payload_gate_forces_ungated.sv``)   ``FAIL cycle`` lines
=================================================  ==========================

``make eco-payload-faults-test`` still fails release 1.1's bench on
release 1.0's RTL as before (1 passed, 38 failed). Five other start values
of the bench's random draw each gave 55 of 55 on release 1.3's RTL.

The simulator applies a force on a gate's ``enable`` to the gate alone,
so in the wrong-replica case the other replica takes a clock edge with
``wen_in`` at 0 and is not written. The bound replica keeps its stale row,
which is what the port reads. The closed-read-gate case relies on the macro
model holding ``rdata_out`` when no read clock comes. Every gate case
faults bank 0, and a stuck case faults only the accesses to the target's
row.

Random seed 14 of the testbench
-------------------------------

The locked testbench's ``random`` run on release 1.3's RTL passed on seeds
1 to 200 except 14, which stopped with:

.. code-block:: text

   BENCH FAIL cycle 6201: tag 236 on wakeup_remote has no producer

The fault is in the testbench. It sends at most one tag a cycle on
``wakeup_remote``, and from about cycle 5,957 its random settings offer
about 1.2 to 1.3 items a cycle (new remote producers, and echoes of about
half of the broadcasts), so its queue for that bus grew from 7 items to 58
by cycle 6,200, and items waited 46 to 61 cycles. Micro-op 7683 took
destination tag 236 in cycle 6141, issued in 6150, and broadcast 236 in
6152 as the model did; the testbench queued an echo of it, 48 items deep.
No kill, rollback, flush or reset came between 6152 and 6201. In 6200 the
testbench's tag bookkeeping freed 236, since 16 cycles had passed since its
last appearance and nothing referred to it, without looking at the queued
echo. The echo went out in 6201, found no producer, and stopped the run.
Every output of the block matched the model up to that cycle. The
interface lets rename reuse a tag 16 cycles after its last appearance and
requires the neighbours to return no tag before its issue plus three, so a
late echo of a freed tag is the testbench's own error. The 20-line print
limit hid 69 more errors of the same origin, among them a stale echo of tag
173 in the cycle in which the testbench gave 173 to a new producer.

The bench patch keeps a tag taken while the ``wakeup_remote`` queue still
holds an item for it. Once the item has gone out, the 16-cycle reuse rule
applies as before. No check of an output changes. Release 1.1's RTL fails
seed 14 with the same 70 errors, because releases 1.1 and 1.2 run the same
testbench; their benches stay as released, and the weakness is listed in
the README.

``make power-random-seeds`` runs ``random`` over seeds 1 to 200, four at a
time, and fails on any failing seed. On the testbench without the patch it
failed on seed 14 as above (``make power-random-seeds POWER_SEEDS=14``).

=======================================  ===============  ===================
Run of ``random`` on release 1.3's RTL   Seeds            Result
=======================================  ===============  ===================
Testbench as locked                      1 to 200         199 pass, 14 fails
Corrected (``make power-random-seeds``)  1 to 200         200 pass, 30 s
Corrected, every run of the list         seed 1           12 of 12 pass
Corrected                                201 to 1000      790 pass, 10 fail
=======================================  ===============  ===================

Seeds 322, 334, 370, 389, 425, 537, 750, 762, 789 and 806 fail with or
without the patch, with "port N granted instance ... while older instance
... was ready", and seed 789 also stalls. Each has two ``rst_n`` pulses
within about five cycles. The testbench clears its record of the micro-ops
in flight only on a reset that falls while none is held, so it misses the
second pulse, which the block and the model obey by clearing the queue
(seed 370: ``rst_n`` low in cycles 397 to 398 and 402 to 403, a beat
taken in 401). This is a second fault of the testbench's bookkeeping. It
is not corrected in this release and stands in the README's open items.
The same runs use one-cycle ``rst_n`` pulses, where the interface asks for
at least two; they pass.
