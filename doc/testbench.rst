Kapuas-ISQ testbench
====================

The testbench ``kapuas_isq_tb`` checks the issue scheduler at its ports. It
places the block once as ``dut`` and a cycle-level reference model beside it.
Both see the same inputs, and every output of the block is compared with the
model's in every cycle. Around them the bench runs a model of rename, the load
unit and the other cluster, and a set of checks that do not depend on the
reference model. The model and the bench were written from the interface
description and the specification alone, without the RTL.

Running the bench
-----------------

``make bench`` builds the bench with the simulator and runs every run in
turn. It prints ``PASS`` or ``FAIL`` for each run, the workload's throughput
figure, and the total time. ``make bench-four-state`` runs the same runs in the
team's four-state simulator. Logs are written to ``build/tb/NAME.log``, and
to ``build/tb/NAME.four_state.log`` for the four-state runs.

To repeat one run by hand, start the built bench from the repository root:

.. code-block:: sh

   build/tb/verilator/Vkapuas_isq_tb +test=random +seed=3 +period_ns=1.176

=====================  ===================================================
Plusarg                Meaning
=====================  ===================================================
``+test=NAME``         run to execute (see the table of runs below)
``+seed=N``            seed of the stimulus, 1 by default
``+period_ns=T``       period of ``clk``, 1.176 ns by default
``+trace_from=C``      print the pins and every transfer from cycle C on,
                       for 60 cycles
``+trace_to=C``        last traced cycle
``+flush_tag_hold=N``  cycles for which rename holds a flushed tag in the
                       TB-A case, 6 by default (see "Directed cases")
=====================  ===================================================

A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and
an error. The first 20 failures are printed with their cycle. Every run has a
watchdog of 20,000 cycles, which the ``stored`` run raises by 20 cycles per
rollback for its rollback count. A run fails when micro-ops wait in the queue
for 400 cycles with no issue. All runs together take about 8 seconds in the
simulator.

Timing of the bench
~~~~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` and ``fault_clk`` at 5 ns, offset so that
their edges are always at least 2 ps apart. The bench does all its work on
the falling edge of ``clk``. It first compares the outputs of the cycle that
has just started, then updates its records, then drives the inputs of that
cycle. The cycle counter in the messages counts falling edges. Nothing is
compared before the first reset has acted, so you can also run the bench on
a netlist that starts from random or unknown state.

The reference model
-------------------

``kapuas_isq_model`` has the ports of the block without the scan and
``fault_report_`` ports. It follows the structure of the specification. Two
copies of the queue hold the entry state, the own-grant history of eight
cycles, the south-bus history of three cycles, the input register and the
issue pipeline, and the checker copy sees all its inputs two cycles late. The
shared part holds the grant records, the check of each grant cycle, the
discard state, the registers, the divergence count and the fault flag.

=================================  ==============================================================
Function                           What the model predicts
=================================  ==============================================================
``dispatch_ready``                 the ready rule, computed from the primary's next state, with
                                   packets refused and mask writes
Placement                          bank per lane, the lone micro-op in the bank with more free
                                   entries, split beats, lowest free entry, masked entries
Select                             oldest requesting entry per port, blocked in kill, rollback
                                   and flush cycles
Wakeup                             own grants back to back, south buses with ``SOUTH_LATENCY``,
                                   rename's flag, the catch-up window with pending counts
Kill                               cancelled grants, wakeups undone, history entries dropped,
                                   failed once, ``issue_valid`` gaps
Rollback                           queue and history cleared, beat being written dropped,
                                   discard until ``RESTART``, a ``RESTART`` in cycle K dropped
Flush                              select blocked, queue and split half cleared, open checks
                                   finished
Check                              grant vectors, issued tags and payload signatures of both
                                   copies, skips after a kill, ``rob_index``, ``broadcast_`` at
                                   G+5, frees at G+5
Registers                          every register, ``READ`` data two cycles after the packet
Fault                              count with saturation, decay and cancelling, threshold,
                                   24-cycle levels, held raise and clear, cause, tag and
                                   payload injection
=================================  ==============================================================

``SOUTH_LATENCY`` is a named constant in the model and in the bench. If the
south tags are registered at the pins, set it to 2 in both.

The model assumes that payload parity always passes. No port can break the
parity of a stored payload, because a payload injection stores the parity of
the changed half as well. ``fault_report_flag`` and ``fault_report_cause``
are not predicted cycle by cycle. The bench checks them in a window instead
(see below).

Choices the model makes
~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves the exact cycle open, the model takes the
reading below. The RTL agrees with every one of them.

* The divergence count and ``EVENTS`` change at the end of cycle K, the cycle
  of ``rob_kill`` or ``rob_rollback``, and a fault raised by that increment
  shows in cycle K+1.
* The decay timer is 0 after a reset or a ``DECAY`` write, counts one per
  cycle, and decrements the count when it reaches ``DECAY`` - 1. An
  increment and a decay in one cycle leave the count unchanged, also at 0.
* An ``INJECT`` packet of cycle c arms the copy at the end of cycle c+1
  (c+3 for the checker), so the first grant that it can hit is in c+2. A
  payload injection changes the first micro-op of the chosen port in a beat
  transferred from cycle c+2 on. The change is made as the beat enters the
  input register, so a beat that a flush or rollback then clears still uses
  up the injection.
* The level timer of the fault flag is 0 after reset, and a level lasts
  exactly 24 cycles when a change is held.
* A rollback also drops the beat that is being written in cycle K. A reset
  clears the south-bus history and the own-grant history.

The rename model
----------------

The bench sends micro-ops as rename would. Each beat has one or two lanes
(or none), and a refused beat is held unchanged, except that a ready flag may
rise or the beat is replaced by a packet. Packets wait in a queue and replace
a refused micro-op beat. Ports are balanced per beat or random. The lane
fields of a packet beat, ``dispatch_lane_valid`` included, carry random
values, since the block must ignore them.

Tags come from a free list of 256. A tag goes back to the list only when no
micro-op that names it as a source is still waiting, and then as follows:

* A tag that appeared on a bus returns 17 cycles after its last appearance
  at the earliest, and never sooner than 48 cycles after its first, so that
  it can serve as a ready source for a while.
* A ``FLUSH`` transferred in cycle c leaves the micro-ops in flight open
  until cycle c+6, because a check that was open at the flush can still pass
  and broadcast. Those that have not survived by then are cancelled, and
  their tags return in c+6, the first cycle that the interface allows. A
  reset is handled the same way.
* A tag whose producer was never transferred returns as soon as the producer
  is cancelled.

A ready flag counts only appearances since the tag was given to its current
producer. It is set for every tag that appeared two or more cycles before
the transfer, and at random for tags of the last two cycles. Each time a tag
is given out, the bench checks it against the tag's last appearance and the
last flush that cancelled a producer of it, and fails if either reuse rule
is broken.

Load micro-ops carry their result tag in the payload with ``dest_valid`` at
0, so their consumers depend on ``wakeup_load`` alone. The load unit returns
the tag three or more cycles after an issue that survived. The other cluster
returns tags of its own after a random latency, and can echo tags from
``broadcast_``.

After ``rob_rollback`` in cycle K, rename keeps sending beats until K+2,
sends ``RESTART`` in K+3 (and, in some episodes, a ``RESTART`` in K itself),
and then sends again every micro-op that did not survive, oldest first. A
flush or a reset of the block cancels every micro-op that has not survived.

The payload of each micro-op is laid out as follows:

==============  ==========================================
Bits            Field
==============  ==========================================
``[6:0]``       ROB index, the low bits of the instance
``[31:8]``      instance number, unique per transfer
``[39:32]``     result tag of a load micro-op
``[40]``        load micro-op
``[89:41]``     random
==============  ==========================================

Checks independent of the model
-------------------------------

=========================================  ==================================================
Check                                      Rule
=========================================  ==================================================
Issue once                                 every micro-op survives exactly one issue, unless a
                                           flush or reset cancels it, and is sent again after
                                           a rollback
Issued fields                              port, payload and tags equal what was sent; only
                                           an injection may change the destination tag,
                                           and only in bit 0, or the payload, and only in
                                           bit 44
Producer first                             a surviving issue comes after its producer's
                                           surviving issue, and at least four cycles after
                                           the south tag it waits for
Kill bound                                 ``rob_index`` names a micro-op issued two cycles
                                           earlier, or a waiting micro-op of a port on
                                           which the primary issued nothing. An issue with
                                           an injected tag or payload never survives
Oldest first                               no port grants a micro-op while an older one of
                                           that port is surely ready
Broadcast                                  each ``broadcast_`` tag is the destination of a
                                           surviving issue two cycles earlier, and each
                                           surviving issue that writes a register is shown
Discard                                    a beat dropped after a rollback never issues,
                                           and nothing is granted after the flush or
                                           rollback that cleared it
Reset                                      ``dispatch_ready`` is 0 in the cycle after
                                           ``rst_n`` is 0, and no beat enters while it is 0
Fault report                               ``fault_report_flag`` equals the core's flag of 2
                                           or 3 ``fault_clk`` edges earlier, is 0 while
                                           ``fault_rst_n`` acts, and the cause equals the
                                           core's cause whenever the flag is 1
=========================================  ==================================================

The bench never arms both copies for one micro-op, and it waits for the
rollback that a ``stored`` injection causes before it injects again. Both
copies would otherwise corrupt the micro-op alike, which no check can see.

Runs
----

====================  =====================================================================
Run                   What it shows
====================  =====================================================================
``workload``          The queue is filled behind a late value and drained six times, so
                      that every entry is used with parity on. Then two micro-ops a cycle
                      flow for 3000 cycles, and ``FIGURE issues_per_kcycle`` must be 2000.
``chains``            Dependent micro-ops at full rate, at distances of 1 to 12 cycles, so
                      that each producer is granted, broadcast or returned on each bus in
                      every cycle of its consumer's dispatch window; then single lanes.
``inject_consumer``   An injection on a producer while its consumer arrives at distances
                      of 1 to 10 cycles, for each copy and port. The consumer never
                      survives before the producer's surviving reissue.
``full_flush``        A full queue waiting for a tag that never comes, a flush that
                      replaces the refused beat, status reads behind the full queue, and
                      flushes under traffic, some back to back. Then the TB-A case ten
                      times.
``stored``            ``stored`` injections on each copy and port: a kill, a rollback, two
                      dropped beats, a ``RESTART``, and the resent micro-ops. Also a second
                      ``INJECT`` that replaces the first before it fires, the TB-B and
                      TB-C cases, payload injections (see "Payload injection cases"), a
                      checker injection on every entry and 2100 rollbacks in a row (see
                      "Stored-run sweeps").
``mask``              Bank 0, then bank 1, masked under traffic so that beats split, random
                      masks, one or two free entries, and every entry masked.
``resets``            ``rst_n`` alone for one and three cycles in traffic, ``fault_rst_n``
                      alone, both while the fault is raised, a payload injection of each
                      copy armed over ``rst_n``, which must not fire, and a transfer in
                      the first cycle after each reset.
``flush_offsets``     A flush at offsets from -5 to +5 cycles around the grant of an
                      injected producer and of an ordinary one, flushes in successive
                      cycles with checks open, and flushes around a rollback.
``fault``             Thresholds 0, 3 and 255, a clear within 24 cycles of the rise, a
                      clear followed at once by a new fault, a new fault while a clear is
                      held, saturation at 255 and decay from the top down to 0.
``south_kill``        Loads and echoed broadcasts on the south buses while injections kill
                      grants, so that south wakeups race the kills.
``random``            Three rounds of random traffic, tag and payload injections, flushes,
                      register writes, masks and resets.
``age``               Eight rounds in which allocation first leaves entry order and age
                      order apart, then the queue fills behind one late value, which wakes
                      every entry at once, so that select orders many requesters per port.
====================  =====================================================================

The workload run also prints ``FIGURE workload_start_ns`` and
``FIGURE workload_end_ns``, the window in which the throughput is measured,
for use as the power window.

Directed cases
--------------

Three counterexamples of the protocol model (Kapuas-ISQ protocol model,
section "Counterexamples") are directed cases inside existing runs. Each
prints a ``BENCH`` line with its name when it starts, and each of its
failures begins with that name. Cycles below are those of the block.

Flush tag reuse (TB-A)
~~~~~~~~~~~~~~~~~~~~~~

P waits on a load value L, and Q (no sources, destination T1) is granted in
cycle G, both on port 0. A ``FLUSH`` is transferred in cycle c, from G to
G+4, while Q's check is open. Rename then gives T1 to P' (source L) in the
first cycle that its free list returns it, and sends Q' (source T1, ready
flag clear) in lane 1 of the same beat. L comes back on ``wakeup_load`` 12
cycles later. Q' must not issue before P', and both must survive.

The case runs for each flush offset, first with Q's check passing and then
with Q killed by a ``once`` injection. When Q is killed, T1 never appears on
a bus, and the case checks that rename gives it out in exactly c+6. When Q's
check passes, T1 appears on ``broadcast_`` in G+5 and is held under the
16-cycle rule instead.

The flush rule is what keeps this case safe. A flush keeps the own-grant
history, so Q's grant of cycle G can still wake a consumer that is written
within eight cycles of it. If T1 came back before c+6 and Q's check then
passed, Q' would find Q's grant in its catch-up window and issue while P'
still waits for L. You can see this hazard by shortening rename's hold with
``+flush_tag_hold=N``, which breaks the interface rule and is used by no
run. With N = 4, in the case where Q's check passes and the flush comes in
Q's grant cycle, the block and the model both issue Q' early, and the run
fails with:

.. code-block:: text

   BENCH FAIL cycle 626: TB-A: Q' issued in cycle 619 while P' waited for the load value of cycle 627

Each smaller N adds one more flush offset that fails (offsets 0 to 4-N).
With N = 5 the hazard does not show, as in the protocol model, and only the
bench's own reuse check reports the broken rule. The killed variant never
shows it, because the kill drops Q's grant from the history.

Beat in the rollback's K-1 (TB-B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``INJECT`` arms checker port 0 in ``stored`` mode, and P (no sources) is
sent alone and granted in G. The checker's grant of P carries the inverted
tag, so ``rob_kill`` comes in G+5, P is granted again in G+6, and
``rob_rollback`` comes in K = G+11. A two-lane beat, one micro-op for each
port, is transferred in K-1, so it would be written on the rollback's edge.
Neither micro-op may issue from that transfer. Both must be sent again after
the ``RESTART`` and then survive.

Stored injection into the primary (TB-C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``INJECT`` arms primary port 0 in ``stored`` mode, and P (no sources) is
sent alone and granted in G. P must issue in G+3 and G+9, both times with
bit 0 of ``issue_dest_tag`` inverted. ``rob_kill`` must come in G+5 and
``rob_rollback`` in G+11, each once. The model predicts the same cycles, so
the cycle compare checks them as well. After the ``RESTART``, P must survive
with its own tag.

Stored-run sweeps
-----------------

Checker injection on every entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry of the checker is the target of one ``stored`` injection. For
each row r from 0 to 23 the run masks every entry but r and r+24, so that
the placement rule puts lane 0 of a beat in entry r and lane 1 in entry
r+24. An ``INJECT`` then arms checker port p in ``stored`` mode, and a
two-lane beat of micro-ops without sources is transferred in cycle c. The
target sits in the lane of the bank under test on port p, and its partner
on the other port. The port alternates with the row and the bank, so each
port is tested on 24 entries. The case checks the following:

* ``rob_kill`` comes in c+7 and ``rob_rollback`` in c+13, each once, and
  both give the target's ROB index on ``rob_index``.
* Both micro-ops are sent again after the ``RESTART`` and survive.

A failure names the entry, for example:

.. code-block:: text

   BENCH FAIL cycle 2718: checker entry 22 port 0: 0 kills, first in cycle -1, expected one in 2709

Rollback count
~~~~~~~~~~~~~~

The rollback half of ``EVENTS`` reaches bit 11 only after 2048 rollbacks.
At the end of the run one pair of micro-ops, one per port, is rolled back
again and again until 2100 rollbacks have been shown since the reset. The
next ``INJECT`` is transferred in the cycle after each rollback, which is
after the failing reissue and before the resent pair is granted, so each
rollback takes 17 cycles. The injections alternate between the copies and
the ports. After the last one the pair must survive, and a ``READ`` of
``EVENTS`` must return the kills and rollbacks seen on ``rob_`` since the
reset. The sweep adds about 36,000 cycles and 1.4 seconds to the run.

Payload injection cases
-----------------------

The release 1.1 cases below and the payload fault bench are part of
``eco/bench.patch``, which ``make eco-sources`` applies with the RTL patch to
a copy of the sources in ``build/eco1/src``. ``make eco-bench`` runs the
patched bench there.

From release 1.1 bit 3 of ``INJECT`` selects the target. Every tag
injection of the bench writes it as 0, and the other upper bits stay random.
A payload injection writes it as 1 with a random mode bit, which the block
must ignore. The ``stored`` run has these cases, each after a drain:

=====================================  ================================================================
Case                                   Expected result
=====================================  ================================================================
payload injection, primary port 0      P (no sources) is sent alone and granted in G. It issues in
and 1, checker port 0 and 1            G+3 and G+9, with bit 44 of ``issue_payload`` inverted when the
                                       primary is chosen and unchanged when the checker is.
                                       ``rob_kill`` comes in G+5 and ``rob_rollback`` in G+11, each
                                       once, and both give P's ROB index. ``THRESHOLD`` is 0, so the
                                       kill raises the fault, and a ``READ`` of ``FAULT`` returns the
                                       flag with cause bit 1 alone. P survives after the ``RESTART``.
replaced payload injection             payload injections for checker port 0, then port 1. An op on
                                       port 0 survives with no kill, one on port 1 gives one kill and
                                       one rollback.
tag injection behind a payload         a payload injection for primary port 1, then a ``once`` tag
injection                              injection for primary port 0. The op on port 0 is killed once,
                                       the op on port 1 is killed and rolled back.
payload injection behind a tag         a ``stored`` tag injection for checker port 1, then a payload
injection                              injection for checker port 0. Each port's op is killed and rolled
                                       back.
tag and payload failure in one beat    a ``once`` tag injection for checker port 1 and a payload
                                       injection for checker port 0, then one op on each port in one
                                       two-lane beat granted in G. The kill in G+5 gives the ROB index
                                       of the port-1 op, because the tag compare failed (interface
                                       description, section "Kill"). The rollback in G+11 gives the
                                       index of the port-0 op. Both ops survive.
=====================================  ================================================================

The ``resets`` run arms a payload injection in each copy, applies ``rst_n``
for two cycles after the copy has armed, and then sends one op on the chosen
port, which must survive with no kill. The ``random`` run makes one
injection in four a payload injection, on a random copy and port.

The model stores the changed bit in the entry, so it predicts the changed
``issue_payload``, the kill, the rollback, the cause and ``rob_index`` in
every cycle. Like a ``stored`` tag injection, a payload injection holds off
the next injection until its rollback, because two armed copies would change
one micro-op alike.

Reset directed case
-------------------

The ``resets`` run once failed on the RTL. A tag that appeared on
``wakeup_remote`` or ``wakeup_load`` in the cycle in which ``rst_n`` returns
to 1 was lost, because the block was still in reset, while the first beat
after the reset could omit that tag from its ready flag. The interface
description now keeps ``dispatch_ready`` at 0 for one more cycle, so rename's
flag covers that tag. The directed case stays in the run.

Payload fault bench
-------------------

``payload_fault_tb`` (``tests/unit/payload_fault_tb.sv`` of the patched
sources) checks what the payload compare promises for faults that no port
can cause. It places the block alone, drives its ports and forces internal
nets of the RTL, so it runs on the RTL only and never on a netlist.
``make eco-payload-faults`` runs it in the four-state simulator on the
patched RTL, and ``make eco-payload-faults-test`` shows it failing on the
release-1.0 RTL.
It takes about 3 seconds and 2800 cycles. It prints each case and its
kills and rollbacks, and ends with ``N passed, M failed`` and ``PAYLOAD
FAULTS PASS`` or ``PAYLOAD FAULTS FAIL``. A failure exits with status 1.

The bench first writes every row of every macro in both copies: 48 ops wait
for one remote tag, then all issue. Each case then resets the block, masks
the entries below row r in both banks, so that its single op P is written in
entry r of bank 0, and draws P's payload so that neither half's signature
equals the signature of any stored row. A wrong or stale row can then never
alias P's own row, and every stored row keeps good parity, so a divergence
has cause bit 1 alone. The wrong row is r XOR 3, two address bits away.
Every force lasts from one falling edge of ``clk`` to the next, over the one
rising edge at which the macro reads or writes.

The forces are applied to these nets of copy C (``u_primary`` or
``u_checker``), half H and port P. A macro is
``dut.C.u_payload_store.g_bank[0].g_half[H].g_port[P].u_payload_ram.u_macro``.

==================  ==========================================  ============================================
Case                Forced net                                  Expected result of a transient fault
==================  ==========================================  ============================================
a. wrong read row   ``u_macro.raddr_in`` = r XOR 3 in the       kill only, because the reissue reads the
                    grant's read cycle (G+1 of the copy)        right row
b. wrong write row  ``u_macro.waddr_in`` = r XOR 3 in P's       kill, then rollback, because row r keeps its
                    write cycle                                 stale content for every grant of the entry
c. lost write       ``u_macro.wen_in`` = 0 in P's write cycle   kill, then rollback, as for b
d. wrong bank       ``dut.C.u_issue_pipeline.read_bank``, P's   kill only, because the reissue reads the
                    bit inverted in G+1, which also sets        right bank
                    ``read_bank_q`` in G+2
e. flush, then      A (same ROB index, waits for a tag that     kill, then rollback, because the row holds
lost write          never comes) is written in entry r and      A's stale half
                    flushed. B then takes entry r, and
                    ``u_macro.wen_in`` = 0 in B's write cycle
f. primary wrong    as a, in the primary's half 0 on P's first  kill, then rollback, both naming the ROB
read row            two grants, on port 0 and on port 1         index of row r XOR 3
==================  ==========================================  ============================================

Cases a, b and c run in each copy and half, and case d in each copy and on
each port, since the bank select covers both halves. Each also runs stuck,
with the force applied to every read or write of row r (every read of bank 0
for d). ``THRESHOLD`` is then 3, rename resends P after every rollback, and
``fault_report_flag`` must rise after two or more rollbacks with
``fault_report_cause`` = 0010. In a transient case ``THRESHOLD`` is 0, and
the flag must rise with the same cause.

In every case ``rob_index`` must equal bits 6:0 of the payload that the
primary issued on the failing port two cycles earlier, which is the index
that the primary read. In the transient cases and in f, when the primary
reads a wrong or stale row in half 0, or the wrong bank, that index is not
P's, and the bench checks that it differs. Otherwise it must be P's, which
in case e is also A's. An issue that survives must carry exactly
the payload that was sent.

On the release 1.0 RTL, which compares only tags and parity, the bench
fails 38 of its 39 cases (only the warm-up passes). The first failure shows
a wrong row leaving the block unchecked:

.. code-block:: text

   payload_fault: FAIL cycle 275: op 12 survived with payload 1c4b4acc880cfc300000c8c, sent 311ee6e2b7dafc300000c8c

Release 1.3's bench
~~~~~~~~~~~~~~~~~~~

Release 1.3 writes a dispatch only into the replica of its micro-op's bound
port. The warm-up above binds the two micro-ops of each beat to opposite
ports, so on that RTL it leaves half the rows of each replica unwritten, its
own check fails, and cases that read such a row feed unknowns to the
compare. The bench as locked passes 26 of its 39 cases there.
``eco/power_bench.patch`` corrects the copy in ``build/power/src``, and
``make power-sources`` applies it after ``eco/power.patch``. Cases a to f
keep their checks, expected results and messages.

The corrected warm-up fills the queue twice. The first fill is the one
described above. When every one of its micro-ops has survived, a second
fill sends the same beats with the ports of each beat swapped, so every row
of every replica in both copies has been written through the dispatch path.
The check that no row is unknown is unchanged. Payloads and ROB indices are
now also drawn to differ from every macro's last read data, because a read
gate that does not open returns that data.

The new cases force the clock gates of bank 0 of copy C
(``dut.C.u_payload_store.g_bank[0].g_clock[P]``). The forces are kept in
``tests/unit/payload_gate_forces.sv``, so that the bench still compiles on
RTL without gates. Each case runs once and stuck in each copy and on each
port, which adds 16 cases to make 55. Both faults cover both halves of the
port's replica, so the case names give no half.

=======================  ==============================================  =============================================
Case                     Forced net                                      Expected result of a transient fault
=======================  ==============================================  =============================================
g. wrong write replica   ``u_write_gate.enable`` of both ports of bank   kill, then rollback, because row r of P's
                         0, each set to the other port's enable, in P's  replica keeps its stale content in both halves
                         write cycle                                     for every grant of the entry
h. closed read gate      ``u_read_gate.enable`` of port P held at 0 in   kill only, because the replica's outputs keep
                         the grant's read cycle (G+1 of the copy)        their last read data, and the reissue reads
                                                                         row r
=======================  ==============================================  =============================================

The stuck cases and the flag are checked as for cases a to d, and the
cause must be 0010 in every case, since the stale or held data has good
parity and the grant vectors agree. When the primary is the faulty copy,
``rob_index`` is the index of the stale row (g) or of the held data (h), and
the bench checks that it differs from P's. When the checker is faulty it
must be P's.

Note that the simulator applies a force on a gate's ``enable`` to the gate
alone. The macros' ``wen_in`` still follow ``port_write``, so in case g the
other port's replica takes a clock edge with ``wen_in`` at 0 and keeps its
row. The compare sees only the bound replica, which is the one the port
reads.

You run the corrected bench with ``make power-payload-faults`` and its
failing cases with ``make power-payload-faults-test``:

=================================================  ============================================================
Run                                                Result
=================================================  ============================================================
Release 1.3 RTL (``make power-payload-faults``)    55 passed, 0 failed in about 4,100 cycles and 2 seconds
Release 1.3 RTL with ``payload_differ`` tied to 0  must fail, with a FAIL for each of the 16 gate cases (1 passed,
(``tests/cases/payload_compare_tied.patch``, in    54 failed)
``build/power/compare_tied``)
Release 1.0 RTL                                    must fail with ``FAIL cycle``, with a FAIL for each of the 16
                                                   gate cases (1 passed, 54 failed)
=================================================  ============================================================

The release 1.0 RTL has neither the payload compare nor the gates. Its run
takes ``tests/cases/payload_gate_forces_ungated.sv`` in place of the gate
force file, whose tasks force nothing, so the gate cases run without their
fault and fail. The failing-case target checks each gate case's FAIL line
in both logs and fails otherwise.

Register cases of release 1.4
-----------------------------

The ``registers`` run checks two rules of the interface description
(sections "Registers" and "Divergence count and fault flag"): a ``WRITE``
to an unlisted address has no effect, address 13 included, and a
divergence still raises the fault flag when the count is saturated at 255.
Release 1.3's RTL breaks both, and ``make fix-registers-test`` shows the
run and the unit test failing there. The cases come with
``eco/fix_bench.patch`` and take about 3,700 cycles. Because the sign-off
allows twelve runs, release 1.4's design description runs them after the
``fault`` run, in the same run (``+test=fault +then=registers``). You start
them alone as follows:

.. code-block:: sh

   build/fix/tb/verilator/Vkapuas_isq_tb +test=registers +seed=1 +period_ns=1.111

The reference model raises the flag on a divergence that no decay tick
cancels and that leaves the count above ``THRESHOLD``, also when the count
was already 255. Such a divergence also cancels a clear that waits for the
flag's 24-cycle level.

Each case starts with a ``BENCH registers:`` line that gives its first
cycle, and each check of the run names its case when it fails. Because the
bench prints only its first 20 failures, the run lists every failed check
of its own again at the end, as ``BENCH registers: FAIL cycle N:`` lines.
The model is compared in every cycle as in the other runs. The cycle
counts below are those of seed 1 at 1.111 ns, and the last row includes the
final drain.

=====================  ======  ================================================  ==================================================
Case                   Cycles  Stimulus                                          Expected result
=====================  ======  ================================================  ==================================================
Address 13             4 x 42  After a reset, ``WRITE`` to address 13 with data  The micro-op issues once with the payload that was
                               0, 1, 2 and 3. Two cycles later one micro-op in   sent. Nothing is killed or rolled back, and
                               lane 0, bound to the port that data bit 1 names,  ``COUNT``, ``EVENTS`` and address 13 read 0.
                               with no sources, a destination and ROB index 6.
Unlisted addresses     271     A ``WRITE`` of random data to each address from   Each micro-op issues once with its payload, with
                               8 to 15, followed by one micro-op on each port.   no kill or rollback. The address reads 0 and
                                                                                 ``COUNT`` stays 0. Afterwards every listed
                                                                                 register reads its reset value.
Payload target         136     ``INJECT`` with target 1 for each copy and port,  ``rob_kill`` in G+5 and ``rob_rollback`` in G+11,
                               and one micro-op on that port.                    and the micro-op survives after the ``RESTART``.
                                                                                 ``COUNT`` rises by 2 for each case.
Saturated count        2633    ``THRESHOLD`` 8, ``DECAY`` 0, and 260 kills from  ``COUNT`` reads 255, ``FAULT`` 0x5 and ``EVENTS``
                               ``once`` tag injections, ten cycles apart.        260 kills.
Clear at 255           209     ``FAULT`` clear, then one kill in cycle K, 30     ``FAULT`` reads 0 for cycle K and 0x5 for K+1.
                               cycles after the clear, then four more kills 40   ``fault_report_flag`` rises 2 to 4 ``fault_clk``
                               cycles apart.                                     cycles after the core's flag, and both stay set.
Held clear at 255      97      A kill at 255 raises the flag in t0. A clear      ``FAULT`` still reads 0x5 for t0+25 and t0+40, and
                               takes effect in t0+5 and waits for the level,     ``fault_report_flag`` stays 1.
                               and a second kill comes in t0+12.
``THRESHOLD`` 255      126     ``FAULT`` clear and ``THRESHOLD`` 255, then four  ``FAULT`` reads 0, ``COUNT`` 255, and
                               kills at 255.                                     ``fault_report_flag`` stays 0.
=====================  ======  ================================================  ==================================================

The unit test of the divergence counter covers the same rule at the
counter's own ports, where the cause can differ between divergences and a
divergence can be placed in the cycle of a decay tick:

============================================  ==============================================================
Case                                          Expected result
============================================  ==============================================================
Increment at 255, ``THRESHOLD`` 255           no flag
Increment at 255, ``THRESHOLD`` 254           the flag rises in the next cycle with the divergence's cause
Divergence in a decay tick cycle at 255       the count stays at 255 and no flag rises
Divergence in a decay tick cycle at 254       the count stays at 254 and no flag rises, while a divergence
                                              between ticks then raises the flag
Clear held at 255                             the flag rises in t0, a clear comes in t0+5 and a divergence
                                              with another cause in t0+12. The flag stays set after t0+24
                                              with the cause of the rise.
One-cycle ``rst_n`` at 255 with a divergence  the count is 0 after the reset, and the flag stays 0 in every
                                              cycle of the next 60
============================================  ==============================================================

The run and the unit test gave these results (``runs/fix_1.rst``):

==================================  ========================================================================
RTL                                 Result
==================================  ========================================================================
Release 1.3 with the bench patch    ``registers`` fails with 35 failed checks of its own (133 failures in
                                    all). Every address-13 case issues the micro-op twice with a kill and a
                                    rollback, and ``COUNT`` reads 2. After the clear at 255, ``FAULT`` reads
                                    0 for K+1 and ``fault_report_flag`` never rises. The unit test fails 4
                                    of its 40 checks, the first being the increment at 255 with
                                    ``THRESHOLD`` 254.
Release 1.4                         Every run of the list passes at 1.111 and 1.176 ns, ``registers`` in
                                    3,676 cycles. The random run passes with seeds 1 to 20 at both periods,
                                    and both unit tests pass.
==================================  ========================================================================

A failure on release 1.3 looks like this:

.. code-block:: text

   BENCH registers: FAIL cycle 69: WRITE address 13 data 0: micro-op on port 0 issued 2 times, expected once
   BENCH registers: FAIL cycle 3297: kill after the clear at 255: FAULT reads 00000000 in cycle K+1, expected 5

What is not covered
-------------------

* Parity errors, and a divergence whose first difference is the grant vector,
  cannot be caused from the ports.
* An ``INJECT`` for one copy that replaces an armed ``INJECT`` for the other
  copy, and an injection on a micro-op that writes no register, are never
  sent.
* A fault raised in the cycle in which a ``FAULT`` clear takes effect is
  avoided. A fault within 24 cycles after a reset, and a ``DECAY`` write in
  the cycle of a decay step, are not aimed at.
* ``scan_out`` is not checked, and scan shift is covered by its own test.
* ``SOUTH_LATENCY`` = 2 has not been run.
* A payload injection whose micro-op is in a beat that a rollback drops or a
  flush clears is not aimed at, and the fault bench faults only bank 0.
* The bench causes divergences with cause 0010 only, so a cause that
  changes at the saturated count, and a divergence in the cycle of a decay
  tick, are checked by the divergence counter's unit test alone. A counter
  without the decay-tick term in its raise passes every run of the bench.
* With release 1.3's reference model, the model agrees with release 1.3's
  RTL on the saturated count, so at that count the ``registers`` run rests
  on its own reads of ``FAULT`` and ``fault_report_flag``.
* Some ``registers`` cases (addresses 8 to 12, 14 and 15, the payload
  target and ``THRESHOLD`` 255) pass on release 1.3's RTL as well. They
  guard the boundaries of the change.

Mutant survivors
----------------

The sign-off mutant draw over the RTL is caught at 27 of 30 and at 20 of 20
in control logic (sign-off's ``mutants`` check in the whole run
``signoff_3``, ``runs/signoff_3.rst``). Survivors of earlier draws led
to better tests: an age-matrix bit stuck in the checker's select, and packets
taken as micro-op beats, to the ``age`` run and to random lane fields on
packet beats; a stored injection into checker entry 22 stuck at 0, and
``rollback_events[11]`` stuck at 0, to the two stored-run sweeps. These
remain:

=====================================================  ==========================================================
Survivor                                               Why the bench does not see it
=====================================================  ==========================================================
checker allocator row code, bit 1 inverted for one     Release 1.0 compares only the checker's parity, which a
entry                                                  row written to the wrong address keeps. From release 1.1
                                                       the payload compare sees such a row, and the fault bench
                                                       forces one (case b). The draw has not been repeated.
``u_primary.lane_payload[86]`` stuck at 1 on the hold  Lane 0 is never written from a held input register, so
path of the input register                             the bit reaches no output. The equivalence tool proves
                                                       it equivalent at the outputs on the patched RTL
                                                       (``runs/mutant_proofs.rst``).
read enable of one primary macro stuck at 1            An idle read changes only the macro's output while no
                                                       issue uses it. On the patched RTL the equivalence tool
                                                       finds it on ``issue_payload`` in idle cycles, while
                                                       ``issue_valid`` is 0 (``runs/mutant_proofs.rst``).
=====================================================  ==========================================================

On the patched RTL of release 1.1 the draw is caught at 28 of 30 and at 20 of
20 in control logic (sign-off's ``mutants`` check in ``signoff_8`` and
again in ``signoff_10``, the whole runs of the base ECO configuration,
``runs/signoff_8_9.rst`` and ``runs/signoff_10_11.rst``). The
checker allocator's row code is not among the 30 drawn this time, so the
draw does not show whether the payload compare catches it; the fault bench's
case b forces such a wrong write row in each copy and half, and is caught.
Two mutants survive, the last two of the table above, drawn again on the
patched text of the same lines:

=====================================================  ==========================================================
Survivor on the patched RTL                            Why the bench does not see it
=====================================================  ==========================================================
``u_primary.lane_payload[86]`` stuck at 1 on the hold  As in release 1.0: the input register is written to the
path of the input register (``issue_queue.sv``)        payload store only in the cycle after a transfer, so its
                                                       held value reaches no output. Proved equivalent at the
                                                       block's outputs by the equivalence tool.
``u_primary`` read enable of the bank 0, half 1,       As in release 1.0: an idle read changes only the macro's
port 0 macro stuck at 1 (``payload_store.sv``)         output, which neither the issue registers nor the primary's
                                                       signature take while another bank is read. Not equivalent
                                                       at every output: an idle port 0 reads bank 0 too, and the
                                                       issue registers show its row 0 on ``issue_payload[89:45]``
                                                       while ``issue_valid[0]`` is 0. Proved equivalent at the
                                                       outputs as the interface defines them.
=====================================================  ==========================================================

``make mutant-proofs`` proves each survivor against the patched RTL with the
equivalence tool, sequentially at the block's outputs and with the payload
macros modelled (``runs/mutant_proofs.rst``). The input-register mutant is
equivalent to the design: it can never be caught, and it stays listed only
because the draw's own proof did not settle it. The read-enable mutant is
not equivalent at every output: it shows in ``issue_payload`` of port 0, but
only in cycles where ``issue_valid[0]`` is 0, where the interface says the
tags and payload mean nothing. A second proof wraps both designs so that
each issue port's tags and payload are masked with its valid
(``tests/mutants/qualified_outputs.sv``) and proves the mutant equivalent at
those outputs. No test that keeps to the interface can catch it, so it
stays listed only because the draw counts it. ``make mutant-proofs`` runs
both proofs, and ``make mutant-proofs-qualified-test`` shows the wrapped
proof still failing on the issue tag mutant of the failing case.
