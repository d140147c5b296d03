Kapuas-ISQ protocol model
=========================

The replay rules of Kapuas-ISQ (check, kill, rollback, reissue, flush and the
discard state until ``RESTART``) are model-checked with Murphi before and
while the RTL is written. The model is a cycle-by-cycle description of both
copies of the queue, the shared compare pipeline and a nondeterministic
rename and ROB. The verifier explores every reachable state of a small
configuration and stops at the first property that fails.

The model follows the Kapuas-ISQ interface description and the Kapuas-ISQ
specification, section "Copy pipeline" and section "Shared pipeline". Where
those pages leave a choice open, the model takes the rule proposed below in
"Decisions where the specification is silent".

Running the models
------------------

The checker is the Debian package ``rumur``. Install it once as root with
``make model-install``. Then run:

``make model``
  checks the block with the rules that the model led to, which the
  interface description and the specification now state. Every run must
  pass.

``make model-literal``
  checks the rules as they were first written. Every run must find its
  counterexample, which shows that each property can fail.

Each run generates a verifier in ``build/murphi/``, compiles it, runs it on
two threads for at most 300 s and prints one verdict line. The full output,
with the trace of any counterexample, is in ``build/murphi/NAME.log``. A
missing ``rumur``, a crash or a time-out is reported as a failure.

======================  =======================================  ============================  ========  =======
Run                     Settings                                 Expected                      States    Time
======================  =======================================  ============================  ========  =======
``safety``              2 entries, one fault, flushes            pass                          1217729   91 s
``safety-3``            as ``safety`` with 3 entries             pass                          2430846   209 s
``progress-faults``     one fault, no flush, progress            pass                          196072    35 s
``progress-flush``      flushes, no fault, progress              pass                          402346    86 s
``flush-tag-reuse``     no hold on flushed tags, no fault        consumer before its producer  404358    19 s
``flush-tag-hold-4``    tags held for 4 cycles, no fault         consumer before its producer  253806    13 s
``rollback-input``      rollback keeps the input register        rolled-back micro-op left     523256    26 s
``stored-double-flip``  stored tag flipped again in G+1          rollback never reached        77017     4 s
======================  =======================================  ============================  ========  =======

Runs that end on a counterexample stop early, so their state counts change
from run to run with the order in which the two threads search. The times
are those of the verifier alone. Generating and compiling each
verifier takes another 20 to 30 s, and ``make model model-literal`` takes
about 12 minutes.

Pipeline model
--------------

What is modelled
~~~~~~~~~~~~~~~~

Each clock cycle is one transition. In it the environment picks what rename
presents on the dispatch link, whether the load result arrives on
``wakeup_load``, and whether a fault hits a grant. The block then advances
both copies and the shared logic exactly as the specification states.

=====================================  ================================================================
Part                                   Behaviour in the model
=====================================  ================================================================
Checker lag                            all copy inputs (transfer strobe and beat, south bus, flush,
                                       kill, rollback) pass through two register stages
Entry state                            valid, age, failed_once, age order, destination tag, one source
                                       with tag, ready bit, pending count and south bit
Select                                 oldest requesting entry of the one port, blocked in a cycle
                                       with a kill, a rollback or a flush clear
Own-grant wakeup                       ready bit and pending count 5 in the grant cycle, pending count
                                       falls by one per cycle, a kill clears every ready bit whose
                                       pending count is not 0
South bus                              the load tag sets the south bit, which a kill keeps
Catch-up window                        live and eight previous own grants, with pending count
                                       ``g+5-w`` or final, kill-cycle matches ignored, cancelled grants
                                       dropped; live and three previous south cycles
Grant, kill, free                      age 5 at the grant, free at age 1 without a kill, kill returns
                                       every issued entry and marks age 1 as failed once
Issue pipeline                         grant register, tag register in G+1, issue register in G+2,
                                       ``issue_`` in G+3, a kill clears grants K-1 and K-2
Shared pipeline                        record 1 in G+1, record 2 in G+2, grant compare in G+3, tag
                                       compare and decision in G+4, ``rob_`` and ``broadcast_`` in G+5,
                                       skip when a kill or rollback acted in G+1 to G+4
Rollback                               clears every entry and the own-grant history, starts discard
                                       from K until a ``RESTART`` transferred after K
Flush                                  select blocked and every entry cleared in c+1, history kept,
                                       open checks run on
``dispatch_ready``                     registered prediction for one-lane beats, and 1 after a
                                       refused packet, which rename then holds
=====================================  ================================================================

The environment stands for rename and the ROB. It sends a program of three
micro-ops, one per beat. The first reads the result of a load from another
unit, whose tag arrives once on ``wakeup_load`` in any cycle. Each later
micro-op reads its predecessor's destination or nothing, chosen again at every
send. Rename gives each micro-op a destination tag from a pool of three.
Within the interface's rules it may:

* set the ready flag for a tag that appeared on a bus in the current or the
  previous cycle, and must set it for one that appeared earlier, counted from
  the moment the tag was given to its producer;
* reuse a tag that no current micro-op holds, two cycles after it last
  appeared on a bus (the interface asks for 16, so the model allows more);
* send a ``FLUSH`` at any time, or present it while ``dispatch_ready`` is 0;
* after ``rob_rollback`` in cycle K, keep sending beats of the old stream,
  send a ``RESTART`` in K (which is dropped) or later, and then resend;
* after a ``FLUSH`` or a rollback, send again every micro-op from the oldest
  one that had not passed its check by that cycle. A resent micro-op counts
  as a new one.

One fault per run may hit any grant of either copy: the issued tag is flipped
once, the stored tag is flipped so that every reissue repeats it, or the
grant register loses the grant.

Size
~~~~

==========================  ======================  ==============================
Item                        Model                   Block
==========================  ======================  ==============================
Entries per copy            2 (3 in ``safety-3``)   48
Issue ports                 1                       2
Lanes per beat              1                       2
Micro-ops in the program    3                       unbounded
Tags                        3 for rename, 1 load    256
Own-grant history           8 cycles                8 cycles
South-bus history           3 cycles                3 cycles
Faults per run              1                       unbounded
==========================  ======================  ==============================

Two entries and three micro-ops are enough for every collision the
specification describes: a flush or rollback meets an open check, a kill
meets a free and a dispatch write, and a dispatch write meets a grant of its
producer.

Properties
~~~~~~~~~~

The checks follow the ROB. An issue shown on ``issue_`` in cycle X survives
when no ``rob_kill`` or ``rob_rollback`` comes in X, X+1 or X+2.

==================================================  ================================================
Property                                            Fails when
==================================================  ================================================
micro-op issued twice unkilled                      a micro-op has a second surviving issue
consumer issued before its producer                 a surviving issue comes before the producer's
                                                    surviving issue (back to back is allowed)
consumer issued before its load result              the load micro-op's consumer is granted before
                                                    the load tag arrived
grant not oldest first                              an older entry of the port also requested
surviving issue not broadcast                       a surviving issue has no ``broadcast_`` with its
                                                    tag in G+5
broadcast without a surviving issue                 ``broadcast_`` shows a cancelled issue
divergent issue reached the ROB unkilled            the primary issued a wrong tag and no kill or
                                                    rollback came by G+5
check failed without a fault                        the copies disagree although no fault was made
entry freed without a surviving issue               an entry is freed but the ROB saw no issue
live micro-op cleared from the queue                a flush or rollback clears a micro-op that the
                                                    ROB will not send again
flushed or rolled-back micro-op left in the queue   a micro-op that rename will resend is still in
                                                    the queue after the clear
micro-op lost                                       a micro-op that rename sent is neither in the
                                                    input register nor in an entry
wakeup lost                                         a waiting source's producer has passed its check,
                                                    or its load has arrived, and the source is not
                                                    ready
accepted micro-op finds no free entry               a beat was accepted without room, in either copy
every micro-op completes once faults and flushes    from some state with no further fault or flush,
stop                                                and rename sending as soon as it can, a micro-op
                                                    never completes (progress runs only)
==================================================  ================================================

Cover points show that kills, rollbacks, a flush with a check open, a failing
check with no primary grant, and completion after a rollback are reached.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The second issue port, the second lane, the two banks and split beats. The
  ready prediction is the one-lane form of the rule: a beat is taken when one
  free entry remains after the write.
* The mask, every register, ``WRITE`` and ``READ``, the divergence count and
  the fault flag, reset and scan.
* ``wakeup_remote`` and payload parity. A fault is applied to a grant
  directly rather than armed through ``INJECT``.
* Micro-ops without a destination.
* ``rob_index``, which the ROB does not need to restart in this model.
* Progress is checked with faults and with flushes, but not with both in one
  run, because the check then takes more than 300 s.

Decisions where the specification is silent
-------------------------------------------

* A rollback clears the beat in the input register, as a flush does. The
  micro-ops of a beat transferred in K-1 are dropped with the rest.
* In ``stored`` mode the entry's tag is flipped at the end of G, and the tag
  register takes it unchanged in G+1. Flipping it once more would restore the
  right tag.
* When a source matches more than one grant in the catch-up window, it keeps
  the larger pending count, so a kill of either grant clears it. A source
  with rename's ready flag is final whatever the window finds.
* A grant that matches a source which is already final sets its pending
  count to 5, as written. No failure came from this.
* Beats dropped in the discard state do not count against the room of the
  ready prediction.
* Rename never gives out a tag in the cycle in which it appears on
  ``broadcast_``.
* Rename does not give a tag that a ``FLUSH`` transferred in cycle c freed to
  a new producer before cycle c+6 (see below).

Counterexamples
---------------

Each trace below is given in the block's cycles. Cycle 0 is the first
transfer. Each one is also a directed testbench case.

Flushed tag reused while its grant is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``flush-tag-reuse``, no fault. The interface lets rename give a tag to a
new producer as soon as the micro-op holding it is flushed, provided the tag
has not yet appeared on a bus. A grant made before the flush is still open,
and the own-grant history lets it wake the consumer of the new producer.

=====  ==================================================================
Cycle  Event
=====  ==================================================================
0      P transferred: source is the load tag (not ready), destination T0
1      Q transferred: no source, destination T1
3      ``FLUSH`` transferred. Q is granted in this cycle
4      select blocked, both entries cleared. Rename takes T1 back
5      P' transferred: source the load tag, destination T1
6      Q' transferred: source T1 with the ready flag clear, destination T0.
       Q's old grant shows on ``issue_``
7      Q' written. The window finds Q's grant of cycle 3 with T1 and sets
       the ready bit with pending count 1
8      Q' granted. Q's old check passes and ``broadcast_`` shows T1
11     Q' on ``issue_`` reading T1
13     ``broadcast_`` shows T0 for Q'. P' still waits for its load
=====  ==================================================================

Q' reads T1 before P' has written it. Run ``flush-tag-hold-4`` shows that a
hold of four cycles is not enough. With a hold of five cycles or more no
counterexample exists, because every check that was open at the flush has then
either killed its grant, which drops it from the history, or broadcast its
tag, after which the existing 16-cycle rule forbids the reuse. The proposed
rule holds the tag until c+6, which leaves one cycle of margin for a tag
that appears on ``broadcast_`` in the cycle it would be given out.

Beat written in the rollback cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``rollback-input``. The interface drops beats from cycle K on, but a beat
transferred in K-1 is written at the end of K, on the same edge as the
rollback's clear. If the write wins, an old micro-op stays in the queue and
rename sends it again after ``RESTART``.

=====  ==================================================================
Cycle  Event
=====  ==================================================================
0      P transferred: source the load tag, destination T0
1      load tag on ``wakeup_load``. P written with its south bit set
2      P granted
4      the checker's grant of P stores a flipped tag
5      P on ``issue_``
7      ``rob_kill``. P returns to waiting and is marked failed once
8      P granted again
11     P on ``issue_``
12     Q transferred: no source, destination T1
13     ``rob_rollback``. Q is written while every entry is cleared
=====  ==================================================================

After cycle 13 Q is in the queue although the ROB restarts from P.

Stored injection flipped twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``stored-double-flip``. If the tag register in G+1 applies the injection's
flip to a tag that the entry already holds flipped, the first grant issues the
right tag. Its check passes, the entry is freed, and the stored fault never
causes a kill or a rollback. The cover point for a rollback is not reached.
