Design review
=============

The plan of Kapuas-ISQ was reviewed twice by engineers who had no part in it,
against the requirements and the plan alone. Each finding below gives the
failing case, its severity, the fix that the design carries or the reason for
none, and the testbench run or flow run that covers it. Run names are those of
the testbench description and of ``runs/``.

First review
------------

=====  ========  ===========================================================  ===========================================================  ==========================================
No.    Severity  Failing case                                                 Fix                                                          Covered by
=====  ========  ===========================================================  ===========================================================  ==========================================
DR-1   serious   A producer granted while its consumer sits in the input      Sources are compared at the entry write with the live        bench ``chains``; protocol model
                 register is missed, and the chain stops.                     buses, three cycles of south-bus history and nine cycles
                                                                              of own grants. Rename's flag covers the buses up to two
                                                                              cycles before the transfer.
DR-2   serious   A consumer arrives marked ready by rename because of an      ``broadcast_`` shows only checked issues, so rename's flag   bench ``inject_consumer``
                 unchecked grant; the grant is killed, but the ready bit      never rests on an issue that a kill can cancel. Ready bits
                 stays.                                                       that the window takes from unchecked own grants carry a
                                                                              pending count that a kill clears.
DR-3   serious   A full queue waits for tags that a flush elsewhere           Packets need no entry, and a refused packet sets             bench ``full_flush``
                 cancelled; the flush waits behind ``dispatch_ready`` = 0.    ``dispatch_ready`` for the next cycle.
DR-4   serious   An upset in a stored tag or payload row fails every          A second failed check of an entry rolls back, which clears   bench ``stored``; protocol model
                 reissue, and the core hangs.                                 every entry in both copies.
DR-5   serious   Self-test masks a whole bank, and two-micro-op beats never   A beat whose two micro-ops fit in one bank only is split     bench ``mask``
                 enter again.                                                 over two cycles.
DR-6   serious   ``rst_n`` falls while a beat is transferred, and the beat    The transfer is gated by ``rst_n``, the ready flip-flop is   bench ``resets``
                 is lost at the edge that resets the logic behind the port.   cleared from ``rst_n`` itself, and the logic resets from
                                                                              a registered copy.
DR-7   serious   A flush just after an injected divergence drops the open     Open checks run to the end through a flush. Frees are timed  bench ``flush_offsets``; protocol model
                 check, or frees an entry that a later micro-op took.         by each entry's own age count, which the flush clears, so
                                                                              no free of an old grant can reach a new micro-op.
DR-8   serious   The south input path needs about 420 ps against 381.         The south match has a flip-flop of its own, fed only by the  placed timing of every ``wakeup_`` path,
                                                                              compare. The primary's entry array sits over the             ``runs/``
                                                                              ``wakeup_`` pins. ``SOUTH_LATENCY`` is one named constant.
DR-9   serious   Full-width exclusive regions put the buffers of shared       The regions stop about 3 um short of the die edges, and a    floorplan check; placed timing of the
                 inputs in the gap, 40 um from their pins.                    buffer joins a copy's region when all its sinks are there.   ``wakeup_`` and ``dispatch_`` paths
DR-10  minor     Sizing from Liberty areas makes the macros 20% too small.    Utilization counts macros at their LEF outline.              floorplan check
DR-11  minor     A clear and a new fault one cycle apart make a pulse that    Every flag level lasts at least 24 ``clk`` cycles, and the   bench ``fault``, ``resets``
                 the 200 MHz side never sees.                                 cause is frozen while the flag is set.
DR-12  minor     "Crossing" the threshold was read as reaching it.            The fault rises when an increment takes the count above the  bench ``fault``
                                                                              threshold. The count saturates and stops at zero.
DR-13  minor     The kit's macro model ORs new data into a row.               The project's own macro model overwrites the row.            bench ``workload``
DR-14  minor     The reference documents were cited by position.              Each is cited by title and section.                          the specification
=====  ========  ===========================================================  ===========================================================  ==========================================

Second review
-------------

======  ========  ===========================================================  ===========================================================  ==========================================
No.     Severity  Failing case                                                 Fix                                                          Covered by
======  ========  ===========================================================  ===========================================================  ==========================================
DR-15   serious   ``broadcast_`` sent a grant's tag in G+1, so the other       ``broadcast_`` shows a tag only after its check passed, in   bench ``south_kill``
                  cluster woke and issued a consumer that a later kill could   G+5. The catch-up window reaches far enough back to cover
                  not cancel. Its result came back on ``wakeup_remote`` and    the later broadcast.
                  woke a third micro-op, which read stale data.
DR-16   serious   Micro-ops that rename sent after a rollback but before it    After a rollback, micro-op beats are accepted and dropped    bench ``stored``; protocol model
                  saw the rollback entered the queue after the clear, and      until a ``RESTART`` packet.
                  issued twice once rename resent them.
DR-17   serious   Two flushes in successive cycles restored a one-bit epoch,   There is no epoch bit. Each entry frees itself five cycles   bench ``flush_offsets``; protocol model
                  and the free of an old grant deleted a new micro-op.         after its grant unless killed, and a flush clears the
                                                                               entry together with its age count.
DR-18   serious   A flush could not pass a refused micro-op, so a full queue   Rename may replace a refused micro-op beat with a packet,    bench ``full_flush``
                  behind a faulting load hung.                                 and must hold a packet unchanged until it is taken.
DR-19   serious   An upset valid bit in a free entry made the copies allocate  A rollback clears every entry and all allocation state in    own check ``make upset``; the bench
                  differently, and rollback repeated forever because the       both copies, and the ROB restarts from its oldest            can't set a valid bit from the ports
                  false entry survived it.                                     micro-op that has not retired.
DR-20   minor     A core reset cleared the fault cause while ``fault_clk``     The core's cause register has no reset and changes only      bench ``resets``, ``fault``
                  sampled it.                                                  when the flag rises, at least 24 cycles after it fell or
                                                                               after a reset.
======  ========  ===========================================================  ===========================================================  ==========================================

Findings of the protocol model and the testbench
------------------------------------------------

The protocol model and the testbench later found faults in the rules as first
written. They were reviewed and fixed in the same way.

======  ========  ===========================================================  ===========================================================  ==========================================
No.     Severity  Failing case                                                 Fix                                                          Covered by
======  ========  ===========================================================  ===========================================================  ==========================================
DR-21   serious   Rename gave a flushed micro-op's tag to a new producer at    A tag freed by a flush in cycle c waits until c+6, when      protocol model; bench ``full_flush``
                  once. A grant of the old producer, open at the flush, then   every check open at the flush has ended.
                  woke the new producer's consumer, which issued first.
DR-22   serious   A beat transferred in the cycle before a rollback was        A rollback clears the beat being written, as a flush does.   protocol model; bench ``stored``
                  written on the edge of the clear and issued twice.
DR-23   minor     Stored injection read as inverting the tag twice, so the     The stored mode inverts the entry's tag once, and the grant  protocol model; bench ``stored``
                  stored fault never showed.                                   issues it as stored.
DR-24   serious   A tag shown in the cycle in which ``rst_n`` returns was      ``dispatch_ready`` rises one cycle later, once the           bench ``resets``
                  lost, and the first micro-op after the reset waited for      registered reset has released, so rename's flag covers
                  ever.                                                        that tag.
======  ========  ===========================================================  ===========================================================  ==========================================
