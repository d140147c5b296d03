Kapuas-ISQ interface
====================

Kapuas-ISQ is the integer issue scheduler of one core. It takes up to two
micro-ops a cycle from rename, holds them until their source operands are
ready, and issues the oldest ready micro-op of each of its two issue ports to
register read. Two copies of the queue run the same micro-op stream, the
checker copy two cycles behind the primary, and the block compares what both
grant. Only the primary drives the issue outputs. The checker's only outputs
are its grants, issued tags and payload parity, which feed the compare.

This page gives what you see at the ports: every signal, the cycle in which a
result appears, and the outcome wherever two requests meet on one entry, bank
or command. The internal structure is in the specification.

Conventions
-----------

All signals of the core are sampled on the rising edge of ``clk``. A cycle is
named by the edge that ends it: an input "in cycle c" is sampled at the end of
cycle c, and a registered output "in cycle c" changes at the edge that starts
cycle c. Every output comes straight from a flip-flop.

Lane ``l`` (0 or 1) of a bus that carries one field per lane occupies bits
``[W*l+W-1 : W*l]``. Port ``p`` of a per-port bus works the same way. Lane 0
is older than lane 1 within a beat.

Sizes used on this page:

=================  =====  ==========================================
Name               Value  Meaning
=================  =====  ==========================================
``ENTRIES``        48     entries in each copy, even, 40 to 56
``TAG_BITS``       8      physical register tag
``PAYLOAD_BITS``   90     micro-op control, immediate and ROB index
``ROB_BITS``       7      ROB index, bits ``[6:0]`` of each payload
``SCAN_CHAINS``    16     scan chains
``SOUTH_LATENCY``  1      cycles from a ``wakeup_`` tag to the first
                          grant of a consumer that it wakes
=================  =====  ==========================================

Ports
-----

West: dispatch link (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===  =====  ========================================================
Port                           Dir  Width  Function
=============================  ===  =====  ========================================================
``dispatch_valid``             in   1      a beat is presented
``dispatch_ready``             out  1      the block accepts a beat in this cycle
``dispatch_packet``            in   1      the beat is a packet, not micro-ops
``dispatch_lane_valid``        in   2      lane holds a micro-op (micro-op beats only)
``dispatch_port``              in   2      issue port of the lane's micro-op
``dispatch_src1_tag``          in   16     first source tag, per lane
``dispatch_src1_valid``        in   2      first source is used
``dispatch_src1_ready``        in   2      rename's ready flag for the first source
``dispatch_src2_tag``          in   16     second source tag, per lane
``dispatch_src2_valid``        in   2      second source is used
``dispatch_src2_ready``        in   2      rename's ready flag for the second source
``dispatch_dest_tag``          in   16     destination tag, per lane
``dispatch_dest_valid``        in   2      the micro-op writes a register
``dispatch_payload``           in   180    control, immediate and ROB index, per lane
``dispatch_status_valid``      out  1      a status response is valid
``dispatch_status_data``       out  32     status response data
=============================  ===  =====  ========================================================

East: issue (``clk``)
~~~~~~~~~~~~~~~~~~~~~

=============================  ===  =====  ========================================================
Port                           Dir  Width  Function
=============================  ===  =====  ========================================================
``issue_valid``                out  2      a micro-op is issued on the port
``issue_payload``              out  180    its payload, per port
``issue_src1_tag``             out  16     first source tag, per port
``issue_src1_valid``           out  2      first source is used
``issue_src2_tag``             out  16     second source tag, per port
``issue_src2_valid``           out  2      second source is used
``issue_dest_tag``             out  16     destination tag, per port
``issue_dest_valid``           out  2      the micro-op writes a register
=============================  ===  =====  ========================================================

The tag and payload outputs are only meaningful while ``issue_valid`` of
their port is 1.

South: wakeup and broadcast (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===  =====  ========================================================
Port                           Dir  Width  Function
=============================  ===  =====  ========================================================
``wakeup_load_valid``          in   1      the load unit returns a result
``wakeup_load_tag``            in   8      its destination tag
``wakeup_remote_valid``        in   1      the other cluster returns a result
``wakeup_remote_tag``          in   8      its destination tag
``broadcast_valid``            out  2      a checked issue of the port writes a register
``broadcast_tag``              out  16     its destination tag, per port
=============================  ===  =====  ========================================================

North: ROB and fault report
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===  =====  =============  =============================================
Port                           Dir  Width  Clock          Function
=============================  ===  =====  =============  =============================================
``rob_kill``                   out  1      ``clk``        cancel the issues of the last three cycles
``rob_rollback``               out  1      ``clk``        cancel as a kill, then restart dispatch
``rob_index``                  out  7      ``clk``        ROB index of the micro-op whose check failed
``fault_report_flag``          out  1      ``fault_clk``  the divergence count crossed its threshold
``fault_report_cause``         out  4      ``fault_clk``  what the divergence that raised it was
=============================  ===  =====  =============  =============================================

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===  =====  ========================================================
Port                           Dir  Width  Function
=============================  ===  =====  ========================================================
``clk``                        in   1      core clock, 850 MHz (1176 ps)
``rst_n``                      in   1      core reset, active low, synchronous to ``clk``
``fault_clk``                  in   1      fault-report clock, 200 MHz, asynchronous to ``clk``
``fault_rst_n``                in   1      fault-report reset, active low, synchronous to ``fault_clk``
``scan_enable``                in   1      scan shift; 0 in functional mode
``scan_in``                    in   16     scan chain inputs
``scan_out``                   out  16     scan chain outputs
=============================  ===  =====  ========================================================

The scan ports stand in the RTL with ``scan_out`` tied low. The chains are
stitched after placement (see the specification, section on scan).

Dispatch link
-------------

A beat is transferred in cycle c when ``dispatch_valid``, ``dispatch_ready``
and ``rst_n`` are all 1 in cycle c. ``dispatch_ready`` is a registered
output, so the block decides one cycle ahead whether it can take a beat.

While a beat is refused, rename keeps it as follows:

* A packet is held unchanged until it is transferred.
* A micro-op beat may be replaced by a packet (for example a flush behind a
  full queue). Otherwise it is held unchanged, except that a source ready
  flag may rise while it waits.

A micro-op beat carries one or two micro-ops in ``dispatch_lane_valid``. A
beat with ``dispatch_lane_valid`` of 0 is transferred and ignored. Lane 0 is
older than lane 1.

Rename's ready flags
~~~~~~~~~~~~~~~~~~~~

A source ready flag of a beat transferred in cycle c must include every tag
that appeared on ``broadcast_``, ``wakeup_load`` or ``wakeup_remote`` in
cycle c-2 or earlier. It may include tags from c-1 and c, and it must never
claim a tag that has not appeared on one of these three buses. The block
itself catches every tag of these buses from cycle c-1 on, and every grant of
its own, so a micro-op in flight between rename and its entry misses no
wakeup.

Because ``broadcast_`` shows only issues whose check has passed, rename's flag
never rests on an issue that a kill can still cancel.

A physical tag that appeared on any of the three buses must not be given to a
new producer in that cycle or the next 16. The block's own catch-up window
reaches that far back. A tag whose producer a ``FLUSH`` transferred in cycle
c cancelled must not be given to a new producer before cycle c+6: a grant of
the old producer that was open at the flush can still wake consumers until
its check ends, five cycles after the flush takes effect. Rename's ready
flag counts only appearances since the tag was last given to a producer.
A tag must not be given to a new producer while a micro-op that names it as
a source is still in the queue.

When the block takes a beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each copy has two banks of ``ENTRIES/2`` entries. A micro-op beat transferred
in cycle c is written in cycle c+1. Its two micro-ops go to different banks:
lane 0 to bank 0 and lane 1 to bank 1. A beat with one micro-op puts it in
the bank with more free entries (bank 0 on a tie). When only one bank has a
free entry, lane 0 goes into it in cycle c+1 and lane 1 in cycle c+2, and
``dispatch_ready`` is 0 in cycle c+1. A free entry is one that is neither
occupied nor masked.

``dispatch_ready`` in cycle c+1 is computed in cycle c. Let A0 and A1 be the
free entries of each bank at the start of cycle c+1: those free now, less the
writes of cycle c, plus the entries freed or cleared at the end of cycle c,
under the mask that holds in cycle c+1. Take from them the micro-ops that
will be written in cycle c+1, placed by the rule above: those of the beat
transferred in cycle c, or the second half of a beat that is being split.
``dispatch_ready`` is 1 in cycle c+1 when ``rst_n`` is 1 in cycles c-1 and c,
and one of these holds:

* a packet is presented and refused in cycle c;
* no ``WRITE`` to ``MASK_LOW`` or ``MASK_HIGH`` is transferred in cycle c,
  the beat of cycle c will not be split, and what remains is at least one free
  entry in each bank or at least two in one bank.

So the block never refuses a beat while both banks keep at least two free
entries, and a refused packet is always taken in the next cycle. Entries that
free up later only add room, so a beat that was accepted always fits.

Micro-op beats transferred while the block discards (after a rollback, see
below) are accepted and dropped.

Packets
~~~~~~~

A beat with ``dispatch_packet`` = 1 carries a packet in lane 0's payload
field. Packets need no entry and are taken by the block even while the queue
is full. The fields are:

=================================  ==========================================
Bits of ``dispatch_payload``       Field
=================================  ==========================================
``[2:0]``                          opcode
``[7:4]``                          register address
``[63:32]``                        write data
=================================  ==========================================

========  ===========  =============================================================
Opcode    Name         Effect
========  ===========  =============================================================
0         ``FLUSH``    clears every entry of both copies, and the beat being written
1         ``RESTART``  ends the discard state after a rollback; otherwise no effect
2         ``WRITE``    writes the register at the address
3         ``READ``     reads the register at the address
4 to 7    (reserved)   no effect
========  ===========  =============================================================

A packet transferred in cycle c takes effect in cycle c+1, the cycle in which
a micro-op beat of cycle c would be written. A ``READ`` of cycle c gives
``dispatch_status_valid`` = 1 with the data in cycle c+2, for one cycle. Any
other cycle has ``dispatch_status_valid`` = 0 and ``dispatch_status_data`` =
0.

Flush
~~~~~

A ``FLUSH`` transferred in cycle c blocks select in cycle c+1 in the primary
and clears every entry at the end of cycle c+1, together with the second half
of a split beat. The checker does the same two cycles later. Micro-ops of
beats transferred from cycle c+1 on are kept.

Checks that are still open when the flush clears the queue run to the end. A
failing one still gives ``rob_kill`` or ``rob_rollback`` in its cycle, and is
counted. Issues that passed their check still appear on ``broadcast_``.

Issue
-----

Each entry is bound at dispatch to issue port 0 or 1. In each cycle each
copy grants, for each port, the oldest entry bound to that port whose used
sources are all ready and that has not issued. Age is the order in which the
block accepted the micro-ops, lane 0 before lane 1 within a beat.

A micro-op granted in cycle G appears on ``issue_`` in cycle G+3. The grant
wakes this copy's own consumers at once, so a consumer can be granted in
G+1, and issue back to back with its producer. A micro-op with
``dispatch_dest_valid`` 0 wakes nothing. A tag on ``wakeup_load`` or
``wakeup_remote`` in cycle t wakes consumers that can be granted in cycle
t + ``SOUTH_LATENCY``.

Timing of one micro-op, counted from its transfer in cycle c:

============  =========================================================
Cycle         Event
============  =========================================================
c             beat transferred at the west pins
c+1           entry written; sources compared with every live bus
c+2           earliest grant G, if every used source is ready
G+3           ``issue_`` outputs
G+5           ``rob_kill`` or ``rob_rollback`` if the check failed;
              otherwise ``broadcast_`` (when the micro-op writes a
              register) and the entry is freed
============  =========================================================

A micro-op whose sources are ready at dispatch is granted in c+2 at the
earliest, so an empty queue issues in c+5.

Checks, kills and rollbacks
---------------------------

Each grant cycle of the primary is checked against the checker's grant of
the same micro-ops, two cycles later. A check fails when the grant vectors of
the two copies differ, when the issued tags or payloads differ, or when
either copy reads a payload with bad parity. The result is known at the end
of G+4.

From release 1.1 each copy folds each 45-bit half of the payload that it
reads for a grant into an 8-bit signature. Bit ``i`` of a half's signature is
the exclusive OR of the half's bits ``j`` with ``j`` mod 8 = ``i``. The
primary's signatures are held until G+4 and compared there with the
checker's, on each port where both copies issued, together with the issued
tags. A row read or written at the wrong address, in either copy and either
half, or a row left stale by a lost write, then differs from the other
copy's row in its signature unless the two rows alias. Any difference within
eight adjacent bits of a half is always seen. For two unrelated rows the
signatures of one half agree with a chance of 2^-8, so a wrong row is missed
with a chance of at most 2^-8 when it differs in one half only, and 2^-16
when it differs in both. Parity is still formed over each half's own bits,
without the address. Release 1.0 compares tags and parity only.

Kill
~~~~

When the check of grant cycle G fails and none of the entries granted in G
has failed before, ``rob_kill`` is 1 in cycle K = G+5, for one cycle.

* It cancels every micro-op shown on ``issue_`` in cycles K-2, K-1 and K,
  which are the grants of cycles G, G+1 and G+2. The block itself drops the
  grants of G+3 and G+4, so ``issue_valid`` is 0 in K+1 and K+2, and no
  grant is made in K, so ``issue_valid`` is 0 in K+3 as well.
* Both copies return the cancelled entries to the waiting state and clear
  every ready bit that a cancelled grant had set in the queue. Ready bits set
  by ``wakeup_load``, ``wakeup_remote`` or rename are kept.
* Entries granted in G are marked as failed once.
* None of the cancelled micro-ops appear on ``broadcast_``, and the checks
  of grants G+1 to G+4 are not made. They are checked again when reissued.
* ``rob_index`` gives the ROB index of the micro-op granted in G on the
  lowest-numbered port whose compare failed, as read by a copy whose parity
  passed (the primary when both passed). When the primary granted nothing
  on that port, the checker's index is given.
* From release 1.1, when payloads differ and no other compare failed,
  ``rob_index`` is the index that the primary issued on the lowest port
  whose payload differs. Alongside any other failure the rule above stands.
  When the primary's row is the faulty one, the index can be wrong, since
  it comes from the same row. The ROB does not restart from ``rob_index``
  after a rollback, so this affects only what is reported.
* Each copy stores an entry's payload in one row for each issue port. From
  release 1.3 a micro-op's payload is written only into the row for the port
  to which it is bound, and the row for the other port keeps the payload of
  an earlier micro-op, with good parity. When an upset changes one copy's
  port bit of an entry, that copy grants the entry on the other port and
  reads that stale row. The grant vectors differ, so ``rob_kill`` still
  comes in G+5, and ``rob_rollback`` five cycles after the reissue's grant.
  ``rob_index``, chosen by the rule above, can then be the stale row's ROB
  index instead of the granted micro-op's. When the upset copy is the
  primary, the stale payload is shown on ``issue_payload`` in G+3, before
  the kill cancels it. A row that was never written since reset holds
  whatever the SRAM powered up with.

Rollback
~~~~~~~~

When the check of grant cycle G fails and an entry granted in G, in either
copy, was already marked as failed once, the block rolls back instead:
``rob_rollback`` is 1 in cycle K = G+5 with ``rob_index`` as for a kill.

* Issues are cancelled as for a kill.
* Both copies clear every entry, and the beat transferred in K-1, so
  nothing of the old stream stays in the queue. The ROB restarts dispatch from its oldest micro-op that has not
  retired.
* From cycle K on, micro-op beats are accepted and dropped until rename
  sends a ``RESTART`` packet. Beats after the ``RESTART`` are kept. A
  ``RESTART`` transferred in cycle K itself is dropped as well, because it
  was sent before rename saw the rollback.
* Packets are never dropped: a packet transferred in K-1, in K or while the
  block discards takes effect, but a ``RESTART`` transferred in K does not
  end the discard state.

A rollback also counts as a divergence.

Free
~~~~

An entry granted in G whose check passed is freed at the end of G+5 and can
take a new micro-op written in G+6. A masked entry that is occupied when the
mask is written issues and frees normally, and is then never allocated.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

============================================  ====================================================
Requests in one cycle                          Outcome
============================================  ====================================================
dispatch write and grant of the same entry     cannot happen: an entry is written while free
wakeup and grant of a consumer                 the consumer is granted in the next cycle at the
                                               earliest
kill and a free due in the same cycle          the kill wins: an entry granted in K-5 returns
                                               to waiting instead of being freed
kill and the dispatch write of a micro-op      the new micro-op does not take ready bits from
whose producer was granted in K-5 to K-1       the cancelled grants
flush and open checks                          checks run to the end, and may kill
flush and a kill in one cycle                  the kill applies, then the clear
flush and a rollback                           both clear the queue; the discard state stays
mask write and an occupied entry               the micro-op stays until it is freed
two packets in successive cycles               each takes effect in its own cycle
``READ`` and ``WRITE`` of one register in      the ``READ`` returns the old value when it was
successive cycles                              transferred first
``FAULT`` clear and a new fault                see the fault flag rules below
============================================  ====================================================

Registers
---------

The registers are written and read by ``WRITE`` and ``READ`` packets. A
register not listed reads 0 and ignores writes. Bits outside a register's
fields read 0, and writes to them are ignored.

=======  ==============  ====  ===========================================================
Address  Name            R/W   Bits
=======  ==============  ====  ===========================================================
0        ``THRESHOLD``   RW    ``[7:0]`` divergence threshold, reset 8
1        ``DECAY``       RW    ``[15:0]`` cycles between decrements, reset 1024; 0 stops decay
2        ``MASK_LOW``    RW    ``[31:0]`` mask of entries 0 to 31, reset 0
3        ``MASK_HIGH``   RW    ``[ENTRIES-33:0]`` mask of entries 32 and up, reset 0
4        ``FAULT``       RW    read: ``[0]`` flag, ``[4:1]`` cause while the flag is set; write ``[0]`` = 1 clears
5        ``INJECT``      W     ``[0]`` copy (0 primary, 1 checker), ``[1]`` port,
                               ``[2]`` mode (0 once, 1 stored), ``[3]`` target
                               (0 destination tag, 1 payload, from release 1.1);
                               reads 0
6        ``COUNT``       R     ``[7:0]`` divergence count
7        ``EVENTS``      R     ``[15:0]`` kills, ``[31:16]`` rollbacks, both saturating
=======  ==============  ====  ===========================================================

Entry e of the mask is bit e of the 64-bit value ``{MASK_HIGH, MASK_LOW}``.
Entries 0 to ``ENTRIES/2``-1 form bank 0, the rest bank 1. A write to a mask
register reaches the primary's allocator in cycle c+1 for a packet of cycle
c, and the checker's two cycles later. At least two entries must stay
unmasked, one in each bank or two in one bank. With fewer, no micro-op beat
is taken, and packets still are.

Fault injection
~~~~~~~~~~~~~~~

A write to ``INJECT`` arms the chosen copy. At that copy's next grant on the
chosen port, the destination tag that the grant issues has bit 0 inverted.
In ``once`` mode only that grant is affected, so the check fails, the grant
is killed, and the reissue passes. In ``stored`` mode the tag stored in the
entry is inverted instead, and the grant issues it as stored, so every
reissue fails: the first failure kills, the second rolls back. In both modes
the issued tag differs from the written one in bit 0 alone. A second write before the first fires replaces it.

From release 1.1 a write with target 1 (payload) arms a payload injection in
the chosen copy instead, and leaves an armed tag injection as it was. For a
``WRITE`` transferred in cycle c, the first micro-op bound to the chosen port
in a beat transferred from cycle c+2 on (lane 0 before lane 1) is stored
with payload bit 44 inverted, together with the
parity of that half, so its parity passes. Bit 44 is the top bit of the
lower half. Every grant of that entry then issues the changed row, so the
payload compare fails on each of them: the first failure kills, the second
rolls back, with cause bit 1. When the primary is the chosen copy, the
killed issue shows bit 44 inverted on ``issue_payload``. The mode bit is
ignored for this target. A micro-op that a rollback or flush then clears
still uses the injection up. A second payload write before the first fires
replaces it, and a reset clears it. The checker's injection applies to the
same micro-op as the primary's would, because the copy sees the register
write two cycles later, as it sees the beats.

Divergence count and fault flag
-------------------------------

Every failed check, kill or rollback, adds one to the divergence count at the
end of the cycle in which ``rob_`` shows it. The count saturates at 255. It falls by one every ``DECAY`` cycles and stops at
0. An increment and a decrement in the same cycle cancel. The decay timer
restarts when ``DECAY`` is written.

The fault is raised by a divergence that leaves the count above
``THRESHOLD``, also when the count stays at 255. With ``THRESHOLD`` = 255 it
is never raised. A divergence in the cycle of a decrement cancels with it
and raises nothing, at any count. The cause records which
compares failed in that divergence:

====  ==========================================================
Bit   Cause
====  ==========================================================
0     grant vectors differ
1     issued tags differ on a port where both copies issued; from
      release 1.1 also the payload signatures
2     primary payload parity
3     checker payload parity
====  ==========================================================

While the fault flag is set its cause stays fixed. Every level of the flag
lasts at least 24 ``clk`` cycles, so that the 200 MHz side sees each change:

* A clear (``FAULT`` write with bit 0 set) that comes less than 24 cycles
  after the flag rose waits until 24 cycles after the rise. A divergence
  that would raise the flag cancels a waiting clear, so the flag stays set
  with its cause. Read ``FAULT`` after the 24 cycles and clear again.
* A fault that comes less than 24 cycles after the flag fell, or after
  ``rst_n``, is held, and raises the flag 24 cycles after the fall. When
  several come, the latest one's cause is shown. A clear cancels a held
  fault.
* A fault that comes while the flag is set, or in the cycle in which a
  clear takes effect, is counted but raises nothing. The next divergence
  that leaves the count above the threshold raises the flag again.
* Clearing the flag does not change the count.
* A ``DECAY`` write in the cycle of a decrement keeps that decrement, then
  restarts the timer.

``fault_report_flag`` follows the core's flag through a two-stage
synchronizer and one output register, 2 to 4 ``fault_clk`` cycles later.
``fault_report_cause`` is loaded from the core's cause in each ``fault_clk``
cycle in which the synchronized flag is 1, and holds otherwise. The core
never changes its cause within 24 cycles of the flag falling, so the cause
is stable whenever it is sampled.

Resets
------

Each reset resets only its own domain.

``rst_n``
  is synchronous to ``clk``. A beat is never transferred in a cycle in which
  ``rst_n`` is 0, and ``dispatch_ready`` is 0 in the cycle after. Each copy
  and the shared logic register ``rst_n`` once and reset their logic from
  that register. With ``rst_n`` 1 again in cycle s, the logic leaves reset
  at the end of s, and ``dispatch_ready`` can be 1 from cycle s+2. A beat
  transferred then is kept. Ready stays 0 in s+1 because a tag shown on the
  buses in cycle s finds the block still in reset, and rename's flags of a
  beat transferred in s+1 need not cover it. Reset clears the
  queue, the checks in flight, the discard state after a rollback, the
  count, the fault flag and the registers
  to their reset values. It does not touch the fault cause, which keeps its
  value, or ``fault_report_``. The flag falls at once, whatever its age,
  so a fault raised less than about 15 cycles before ``rst_n`` may never
  reach ``fault_report_flag``. With ``rst_n`` 1 again in cycle s, a new
  fault can set the flag from cycle s+26 on. While ``rst_n`` is 0, ``issue_valid``,
  ``broadcast_valid``, ``rob_kill``, ``rob_rollback`` and
  ``dispatch_status_valid`` are 0 from the cycle after the registered reset
  acts.

``rst_n`` must be held at 0 for at least two ``clk`` cycles, because the
logic resets from a registered copy. After power-up both resets must be
applied, ``rst_n`` first or together, because the synchronizer that carries
the fault flag has no reset and takes its value from the core.

``fault_rst_n``
  is synchronous to ``fault_clk``. It clears ``fault_report_flag`` and
  ``fault_report_cause``. The core runs on. Once ``fault_rst_n`` is 1 again,
  the report follows the core's flag after the synchronizer.

Assumptions about the neighbours
--------------------------------

* The load unit and the other cluster never return the tag of a micro-op
  that ``rob_kill`` or ``rob_rollback`` cancelled, and return no tag for a
  micro-op of this queue before its issue plus three cycles.
* A tag on ``wakeup_load`` and ``wakeup_remote`` in one cycle may be equal;
  the block treats them as one wakeup.
* After ``rob_rollback`` rename sends a ``RESTART`` packet before the first
  micro-op that it sends again.
