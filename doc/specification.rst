Kapuas-ISQ specification
========================

Kapuas-ISQ is the integer issue scheduler of an automotive safety core, built
in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C). Two copies of a
48-entry issue queue, the primary and the checker, run the same micro-op
stream. The checker runs exactly two cycles behind the primary, and the shared
logic between them compares both copies' grants every cycle. A mismatch kills
the unchecked issues and both copies reissue them. A second mismatch of the
same entry rolls the core back. The block is one flat level with about 50,000
cells and 16 payload SRAM macros. Release 1.2 adds a 900 MHz grade of the
same function, and release 1.3 gates the payload macros' clocks of that
grade to lower its power.

What you see at the ports is given in the interface description. This page
gives the structure behind it, the pipeline, the floorplan and clocking, and
the budgets that the implementation is held to.

Units
-----

==========================  =========  ===================================================
Module                      Where      Function
==========================  =========  ===================================================
``kapuas_isq``              top        ports, dispatch handshake, shared logic
``issue_queue``             each copy  one whole queue; ``LAG`` (0 or 2) sets the depth of
                                       its input delay line
``entry_array``             each copy  entry state, wakeup compare, dispatch window
``age_matrix``              each copy  older-than bits, written at dispatch
``select_port``             each copy  grants the oldest requesting entry of one port
``allocator``               each copy  picks free entries, counts free entries per bank
``payload_store``           each copy  eight ``payload_ram`` macros with their write and
                                       read ports
``issue_pipeline``          each copy  tag and payload read, parity check, issue registers
``payload_signature``       each copy  from release 1.1: folds the issued or read payload
                                       into four 8-bit signatures
``payload_inject``          each copy  from release 1.1: the payload injection
``lockstep_compare``        shared     compares grants, tags and parity of both copies
``payload_compare``         shared     from release 1.1: records the primary's signatures
                                       and compares them with the checker's
``rollback_control``        shared     kill and rollback decisions, ``rob_`` and
                                       ``broadcast_`` outputs
``divergence_counter``      shared     decayed divergence count, threshold, fault flag
``config_registers``        shared     packet decode, registers, status responses
``fault_report``            shared     ``fault_clk`` domain: synchronizer and outputs
``payload_ram``             wrapper    ``fakeregfile_32x46`` (1R1W, 32 x 46)
``clock_gate``              wrapper    ``ICGx1_ASAP7_75t_R``, test enable on ``scan_enable``
``macro_clock_gate``        wrapper    from release 1.3: ``ICGx8DC_ASAP7_75t_R`` for a payload
                                       macro clock, test enable on ``scan_enable``
``synchronizer``            wrapper    two-stage synchronizer
==========================  =========  ===================================================

Sizes
-----

======================  ==============  =============================================
Item                    Value           Derivation
======================  ==============  =============================================
Entries per copy        48              ``ENTRIES``, even, 40 to 56, set by synthesis
Banks per copy          2               one per dispatch lane
Rows per bank           24              ``ENTRIES/2``, at most 32 (the macro's depth)
Stored payload          92 bits         90 bits of payload and one parity bit per half
Macros per copy         8               2 banks x 2 halves x 2 port replicas
Own-grant history       8 cycles        longest catch-up window, below
South-bus history       3 cycles        longest catch-up window, below
======================  ==============  =============================================

Each half of a stored payload row is ``{parity, payload[45*h+44 : 45*h]}``
for half h, with even parity over the 46 bits.

Copy pipeline
-------------

All cycles below are those of the copy. The checker's inputs pass through two
register stages first, so each of its events happens exactly two cycles after
the primary's. Inputs of a copy are the dispatch pins and the transfer strobe,
the south buses, and the commands of the shared logic (flush, mask write,
injection, kill, rollback). All of them are delayed alike.

Dispatch
~~~~~~~~

A beat transferred in cycle c is registered at the end of c in the copy's
input register. In cycle w = c+1 the allocator picks the entries, the entry
array computes each source's ready state, and the entries, age bits and
payload rows are written at the end of w. A beat that splits (see the
interface description) keeps lane 1 in the input register and writes it at
the end of w+1, into the same bank.

The allocator keeps, per bank, the lowest-numbered entry that is free, and
a registered count of free entries. A free entry is one whose valid bit is 0
and whose mask bit is 0. The free count of the next cycle is formed from the
next-state valid bits and the next-state mask, and also feeds the ready
prediction described in the interface description. The primary's prediction
drives the ``dispatch_ready`` flip-flop. The checker computes the same and
leaves it unused.

Entry state
~~~~~~~~~~~

=======================  ====  ========================================================
Field                    Bits  Meaning
=======================  ====  ========================================================
valid                    1     entry holds a micro-op
issued                   1     granted and not yet freed or killed
age                      3     cycles left until the grant's check is final, 5 after
                               the grant, 0 when not issued
port                     1     issue port
failed_once              1     a check of this entry has failed before
dest tag, dest valid     9
per source: tag, valid   9     x2
per source: ready        1     x2, set by rename, the window or a wakeup
per source: pending      3     x2, cycles until the waking grant is final; 0 when the
                               ready bit is final
per source: south        1     x2, set by a south-bus match
=======================  ====  ========================================================

Tags, valid bits and port are written only at dispatch, so their flip-flops
sit behind one clock gate per entry. The age matrix row of an entry is
written at the same time, behind the same gate.

Wakeup and select
~~~~~~~~~~~~~~~~~

An entry requests port p when it is valid, not issued, bound to p, and each
used source has its ready bit or its south bit set. Select is blocked in a
cycle that carries a kill, a rollback or a flush clear. ``select_port`` grants
the requesting entry that no other requesting entry is older than. The grant
is registered, and in the same cycle the grant's destination tag is compared
with every source of every entry.

A match with the copy's own grant sets the source's ready bit and sets its
pending count to 5. Each pending count falls by one per cycle. A kill clears
the ready bit of every source whose pending count is not 0. So a kill undoes
exactly the wakeups of the grants that it cancels, which are those of the
last five cycles.

A south-bus tag is compared with every source in the cycle in which it
arrives, and a match sets the source's south bit at the end of that cycle.
Nothing else feeds that flip-flop, so the path from the pins is a compare
alone. The south bit is kept through kills.

Catch-up window
~~~~~~~~~~~~~~~

Rename's flag covers the buses up to cycle c-2 for a beat transferred in c.
The block catches the rest when it writes the entry in cycle w, which is
c+1, or c+2 for the second half of a split beat:

* south buses: the live buses in w and the three previous cycles, held in
  flip-flops. A match sets the south bit;
* own grants: the live grants in w and those of the eight previous cycles,
  held with their tags. A grant of cycle g is dropped from the history when a
  kill cancels it. A match with a grant of g in w-4 to w sets the ready bit
  with pending count g+5-w. A match with an older grant sets the ready bit as
  final.

In a cycle with a kill, matches with grants of w-5 to w-1 are ignored,
because the kill cancels those grants at the end of the cycle. Checked
broadcasts are the own grants delayed, so the history covers them.
Rename's flag sets the ready bit as final. The window reaches 16 cycles back
at most, which is why a tag must not be reused within 16 cycles of its last
wakeup (see the interface description).

Grant, kill and free
~~~~~~~~~~~~~~~~~~~~

At a grant the entry's issued bit is set and its age count is set to 5. The
age falls by one per cycle. An entry whose age is 1 in a cycle without a kill
is freed at the end of that cycle, which is G+5.

A kill in cycle K returns every entry whose age is not 0 to the waiting
state. Those with age 1 were granted in K-5, the failing grant, and get their
failed_once bit set. A rollback in cycle K clears every entry, the beat in the
input register and the own-grant history. A flush clears every entry and the beat in the input
register, but keeps the own-grant history, because checked grants from
before the flush still wake later micro-ops.

Fault injection
~~~~~~~~~~~~~~~

The shared logic passes an ``INJECT`` write to the chosen copy alone, which
arms it at the end of that cycle. At that copy's next grant on the chosen
port, in ``once`` mode, bit 0 of the destination tag is inverted as it is
registered in G+1. In ``stored`` mode bit 0 of the entry's own destination
tag is inverted at the end of G instead, and the tag register in G+1 takes it
unchanged, so the first issue and every reissue carry the wrong tag. The grant's own wakeup in G uses the tag as it was. The injection
then disarms. Only reset disarms a copy that has not fired.

Issue pipeline
~~~~~~~~~~~~~~

===========  ===============================================================
Cycle        Action
===========  ===============================================================
G            grant registered per port (one-hot vector)
G+1          tags selected from the entry and registered; payload read
             address applied to the port's macros in the granted entry's bank
G+2          payload read data, parity check, issue registers loaded
G+3          ``issue_`` outputs (primary only)
===========  ===============================================================

A kill or rollback in cycle K clears the pipeline's valid bits of grants K-1
and K-2, so ``issue_valid`` is 0 in K+1, K+2 and K+3.

A write and a read of one macro row never meet on one edge: a row is written
only while its entry is free, and an entry stays occupied until G+5, three
cycles after its last read. Select is blocked in the flush cycle for the same
reason.

Shared pipeline
---------------

========  =============================================  ==========================================
Cycle     Primary's grant G                              Checker's grant of the same micro-ops
========  =============================================  ==========================================
G+1       grant vector, failed_once copied to record 1
G+2       record 2; primary's parity registered           checker grants
G+3       grant vectors compared, result registered       tags registered
G+4       tags compared, checker parity, decision         payload read, parity checked
          registered
G+5       ``rob_kill`` or ``rob_rollback``, or
          ``broadcast_`` and free
========  =============================================  ==========================================

A check of grant G is skipped when a kill or rollback was decided for a grant
in G-4 to G-1, because that kill cancelled G. A skipped check neither fails
nor broadcasts. The decision for grant G is:

* fail: not skipped, and grant vectors, tags, from release 1.1 payload
  signatures, or either parity differ or fail;
* rollback: fail, and the failed_once bit of an entry granted in G is set in
  either copy;
* kill: fail and not rollback;
* broadcast per port: not skipped, not fail, the primary granted on the port
  and its micro-op writes a register.

The kill and rollback flip-flops drive ``rob_`` and both copies' command
inputs. Discard (after a rollback) is held in the shared logic and gates the
transfer strobe that the copies see. The divergence count takes one increment
per fail.

Copy ports
~~~~~~~~~~

``issue_queue`` is the boundary between a copy and the shared logic. Inputs
are given in the primary's cycles and delayed by ``LAG`` inside the copy.

==========================  ===  ==============================================================
Port                        Dir  Function
==========================  ===  ==============================================================
``clk``, ``rst_n``          in   clock and raw reset (registered once inside)
``scan_enable``             in   test enable of the clock gates
``beat_transfer``           in   a micro-op beat is transferred (cycle c), discard applied
``beat_*``                  in   the dispatch pins' lane fields (cycle c)
``wakeup_*``                in   the south buses (live)
``flush``                   in   clear every entry at the end of this cycle (c+1)
``mask_write_low``,         in   write one half of the copy's mask register (c+1)
``mask_write_high``,
``mask_data``
``inject_valid``,           in   arm the copy's injection
``inject_port``,
``inject_stored``
``kill``, ``rollback``      in   decisions of the shared logic, in the cycle they act (K)
``room_next``               out  the fits term of the ``dispatch_ready`` prediction
``grant_vector``            out  per port, one-hot, registered at the end of G
``grant_failed_once``       out  per port, failed_once of the granted entry, with the grant
``issued_tags``             out  per port: src1, src2 and dest tags with valids, end of G+1
``parity_error``            out  per port, combinational in G+2
``read_rob_index``          out  per port, ROB index from the read payload, G+2
``issue_*``                 out  the issue registers (used from the primary only)
``mask``                    out  the copy's mask register (read back from the primary)
==========================  ===  ==============================================================

Fault state
-----------

The core's fault flag, its cause and two 5-bit timers live in
``divergence_counter``. The level timer counts the cycles since the flag last
changed, saturating at 24. A request to raise or clear the flag is held until
the timer reaches 24, and a later request of the opposite kind cancels a held
one. The cause register has no reset, so a core reset can't change it while
``fault_clk`` samples it. It is loaded only when the flag rises. A
``READ`` of ``FAULT`` returns the cause only while the flag is set, and 0
otherwise. A fault is raised by a divergence that no decay tick of the same
cycle cancels and that leaves the count after the cycle's update above
``THRESHOLD``. It is raised at the saturated count of 255 too, and an
increment that a decrement cancels raises nothing.

``fault_report`` registers ``fault_rst_n`` once, passes the flag through a
two-stage ``synchronizer`` and one more register to ``fault_report_flag``,
and loads ``fault_report_cause`` from the core's cause in every ``fault_clk``
cycle in which the synchronized flag is 1.

Clocks, resets and scan
-----------------------

=============  ===========  ===================================================
Clock          Period       Domain
=============  ===========  ===================================================
``clk``        1176 ps      everything but ``fault_report``
``fault_clk``  5000 ps      ``fault_report`` only
scan shift     10,000 ps    both clock ports, mode ``shift``
=============  ===========  ===================================================

``clk`` has one tree, which splits into a branch for each copy and one for the
shared logic, so that no clock buffer serves both copies. The macros' clock
pins hang on the register tree of their copy. ``fault_clk`` clocks only
``fault_report``.

The tree's targets follow from the port budgets below. Every register on a
port path must clock within 30 ps of the mean arrival of ``clk``, so each
branch may spread over 60 ps around a common mean, and the branches' means
must lie within the same 60 ps. The branches share no buffer below the
port, so the 5% early and late derates cost 10% of the insertion delay on
every path between them. Insertion delay is therefore held to 300 ps at the
slow corner, where that cost is 30 ps. The project's own skew check
(``make clock-skew``) measures these figures on the routed layout with
extracted wires.

The tree is built and balanced on placement estimates, and routing moves
register groups against them by up to 25 ps. A clock balance stage after
detailed routing therefore times the routed tree on extracted wires and
changes only the threshold voltage of clock cells, whose footprint and
pins are alike in every flavor, so that no wire moves: the delay buffers
ahead of a late copy's branch head and the clock gates of late groups get
a faster flavor, and the leaf buffers of early groups a slower one. Each
set of swaps stays only if setup and hold keep their margins.

Every reset is synchronous, because ASAP7's scan flip-flops have no
asynchronous reset. ``rst_n`` is registered once in each copy and once in the
shared logic, and each part resets from its own register. The
``dispatch_ready`` flip-flop is cleared from ``rst_n`` itself, and the
transfer strobe is gated by ``rst_n``, so no beat enters while the logic
behind the port is in reset.

Scan is full. Every flip-flop becomes a scan flip-flop after the floorplan,
and chains are stitched by location after the first global placement. A
chain stays inside one copy, the shared logic or the ``fault_clk`` domain, is
about 600 flip-flops long, and never ends on a synchronizer's first stage.
Clock gates take ``scan_enable`` as their test enable, so every register
shifts in mode ``shift``.

Floorplan
---------

The outline is a rectangle of about 2:1 with the long side west to east,
sized for 44% starting utilization: synthesized cell area plus the macros at
their LEF outline (6.08 x 16.8 um, 102.1 um2), over the core area. The
figures below come from the synthesis of 48,630 cells and are fixed in the
floorplan settings.

The narrowed revision gives the vector unit to the north a full-width strip
along the north edge. The same netlist then starts at 48%. The core keeps
its width and south edge, and its height becomes 44/48 of the base's,
rounded to whole rows. Bands, gap, loop fences and macro columns are derived
again from the narrowed core by the same floorplan scripts.

================  =============================  =============================
Item              Base revision                  Narrowed revision
================  =============================  =============================
Cells and macros  6797.5 + 16 x 102.1 =          the same netlist
                  8431.8 um2
Core height       8431.8 / 0.44 = 19,163 um2,    97.740 x 44 / 48 = 89.595 um,
                  sqrt(19,163 / 2) = 97.88 um,   rounded to 332 rows
                  rounded to 362 rows            (89.640 um)
                  (97.740 um)
Core width        3631 sites (196.074 um)        the same
Core area         19,164 um2                     17,576 um2
Aspect            2.006                          2.187
Starting          44.00%                         47.97%
utilization
Die               198.234 x 99.900 um,           198.234 x 91.800 um,
                  19,804 um2                     18,198 um2
Strip given up    none                           8.1 um along the north edge
Copy bands        153 rows (41.3 um) each,       138 rows (37.3 um) each,
                  3 um inside the die edges,     the same margins and gap
                  10.8 um apart
Loop fences       x = 16.5 to 149.3 um, at a     the same span, at a density
                  density of 0.55                of 0.61
Macros            four columns of two at the     the same
                  east end of each band, 5.4 um
                  channels, R0 in the primary
                  and MX in the checker
Edge channel      no placed logic between the    the same
                  columns and the core edge
                  (soft blockage)
Pins              west on M4, east on M6, south  west, east and south pins at
                  and north on M5; west and      the base positions; north
                  east below the strip line at   pins in the same order on the
                  y = 90.675 um                  new edge
Power grid        M1 and M2 rails, M5, M6 and    the same, derived from the
                  M7 straps at 5.4 um, M8 and    narrowed core
                  M9 1.6 um wide at 5.4 um, M5
                  at 0.96 um over the macros;
                  supply pins on M9
================  =============================  =============================

The loop fence holds the entry array, age matrix, select, allocator and
issue pipeline of one copy. The issue pipeline's tag select reads the tags
of every entry, so it shares the fence. The fence is sized from the
synthesized area of these units at a density of 0.48, centred over the
``wakeup_`` pins and kept one channel west of the macros. A fence that would
then reach closer than 13.4 um to the west end of its band stops there, and
its density rises. This happens in both revisions. The west 13.4 um of each
band hold the copy's dispatch registers and, in the checker, its delay line.

The primary lies in the south band, next to the ``wakeup_`` and
``broadcast_`` pins, and the checker in the north band, mirrored about the
gap. Each band is an exclusive region that stops about 3 um short of the die
edges, so that the input buffers of shared ports can stand beside their pins.
The regions are at least 10 um apart, and the shared logic sits in the gap
between them. A buffer that repair or the tree inserts joins a copy's region
when all its sinks are in that copy.

In each band, dispatch enters at the west end, the entry array and select
logic sit in the middle, and the eight macros stand at the east end with their
pins, which are all on the left edge, facing the logic. In the primary the
entry array is centred over the ``wakeup_`` pins in the middle of the south
edge. The ``rob_`` and ``fault_report_`` pins lie in the middle of the north
edge. West and east pins lie south of the strip that the narrowed revision
gives up.

Signals route on M1 to M7. M8 and M9 carry only power, and the block's supply
pins are M9 straps.

Timing budgets
--------------

Each port budget is the period less the outside delay and the 30 ps setup
uncertainty. Sign-off lets a register on a port path clock up to 30 ps away
from the mean arrival that the port delay counts from, so 30 ps more is set
aside, and every delay inside is counted with the 5% late derate.

================================  ============================  ==================================
Path                              Period less outside           Left for cells and wires
                                  delay and uncertainty
================================  ============================  ==================================
Wakeup-select loop                1176 - 30 = 1146 ps           (1146 - clock-to-output - setup)
                                                                / 1.05, about 1000 ps
South pins to south bits          1176 - 765 - 30 = 381 ps      (381 - 30 - setup) / 1.05,
                                                                about 310 ps
Flip-flops to ``broadcast_``      381 ps                        (381 - 30) / 1.05, about 334 ps
West pins to input registers      1176 - 530 - 30 = 616 ps      about 530 ps
Flip-flops to ``issue_``          1176 - 590 - 30 = 556 ps      about 500 ps
Flip-flops to ``rob_``            1176 - 470 - 30 = 676 ps      about 615 ps
Flip-flops to ``fault_report_``   5000 - 2200 - 30 = 2770 ps    about 2600 ps
================================  ============================  ==================================

The south input path is the tightest. Each tag bit fans out to every source
of the primary's entry array, 96 comparators, through about three buffer
levels, then an XNOR, an 8-bit match and the south flip-flop. Placed timing
decides whether it fits. If it can't, the south tags are registered at the
pins and ``SOUTH_LATENCY`` becomes 2 in this specification, the reference
model and the testbench.

A divergence reaches ``rob_`` in G+5, which meets the bound of five cycles
after the primary's grant with no spare cycle.

Hold margin
~~~~~~~~~~~

Each revision keeps at least 10 ps of hold slack at sign-off, in both modes
at every corner, on top of the 8 ps hold uncertainty. The core times this
block from its Liberty views, and on this kit hold inside a block reads 4 to
6 ps worse in flat timing at the core than in the block alone. The views
themselves may differ from the block's own timing by a few ps (the model
check in the integration notes). Both sign-off configurations hold the worst
hold slack to this margin as a goal.

The flow repairs hold to 20 ps after the tree and again on global routes,
because detailed routing moves the clock arrivals against the estimates and
took about 8 ps from the worst hold slack of the first full pass. The clock
balance stage keeps 10 ps. A last stage on the routed database times the
extracted wires and, where hold is still under 13 ps, inserts delay buffers
with every other cell locked, and routes only their nets again.

Every input whose cells lie more than 20 um from its pin is driven from a
buffer beside the pin, inserted on global routes. The clocks and
``scan_enable``, which have trees of their own, are left out. Without these
buffers up to 90 um of wire hung on a dispatch pin, which the Liberty
views can give only as one pin capacitance.

Release 1.1: payload compare and spare cells
--------------------------------------------

Release 1.0 compares grant vectors, issued tags and each copy's payload
parity. A row read or written at the wrong address, by a fault in the
allocator's row code, the write address, the bank select, the read address
or a macro's decoder, returns a whole micro-op with good parity, so no check
sees it. The mutant draw of release 1.0 showed one such case (the checker
allocator's row code, in the testbench description's list of survivors).
Release 1.1 closes that gap and adds spare cells, as an ECO on each
revision's routed release-1.0 database. No port, macro or pipeline cycle is
added, and the kill bound and the two issues per cycle are unchanged.

Payload signatures
~~~~~~~~~~~~~~~~~~

Each copy folds each 45-bit half of a payload into 8 bits: bit ``i`` is the
exclusive OR of the half's bits ``j`` with ``j`` mod 8 = ``i``, so every bit
is in it. The checker folds both banks' read data in G+2 of its own
pipeline and selects the bank read. The primary folds its issue registers in
G+3, which covers its own bank select too, and ``payload_compare`` holds its
signatures for one cycle. In G+4 each port where both copies issued compares
the signatures beside the tags, and a difference joins the tag difference,
which keeps cause bit 1. When payloads differ and nothing else failed,
``rob_index`` names the primary's index on the lowest port whose payload
differs. Alongside any other failure the tag compare's choice stands.

A fold of a wrong row agrees with the right one only where their difference
folds to 0. A difference within eight adjacent bits of a half never does.
For unrelated rows the chance is 2^-8 per half, so 2^-8 at most for rows that
differ in one half and 2^-16 for rows that differ in both. Parity is kept as
it is, over each half's own bits.

``INJECT`` gains a payload target in bit 3. ``config_registers`` holds
such a write under address 13 instead of 5, so that the tag injection's
decode never sees it, and passes a payload strobe to the chosen copy in
cycle c+1. Every other packet is stored with address bit 1 set to pin bit 1
OR pin bit 3, so a packet naming 8 to 15 is held as 10, 11, 14 or 15, which
decode as unlisted registers, and no packet reaches address 13 by its own
address. ``payload_inject`` in each copy arms on that strobe, delayed by
two cycles in the checker like the copy's other inputs. The first lane of
the next beat bound to the armed port (lane 0 before lane 1) is registered
with payload bit 44 inverted. The payload store forms each half's parity
from the registered lane, so the parity of the changed half is inverted with
it and only the compare sees the change. Neither kind of injection disarms
the other.

Spare cells
~~~~~~~~~~~

The ECO adds clusters of spare cells, so that a later fix can be made in
metal alone. A cluster is a tie-low cell with one inverter, NAND2, NOR2,
AOI21, AOI22 and XOR2, all inputs on the tie, named
``spare_<region>_<n>_<cell>``. Each copy has a cluster at 20, 40, 60 and 80%
of the width of its loop region and one in each outer box. The gap has five,
spread along the core, and a sixth holds one or two spare scan flops with
their data tied low (``spare_shared_5_flop0`` and ``_flop1``). They sit on
shared clock nets in the shared chain, as many as make that chain gain an
even number of flops, so its output inverter stays right. The floorplan
check counts the spares of each region and fails on a spare outside its own.

The change as an ECO
~~~~~~~~~~~~~~~~~~~~

The RTL and test changes are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make`` applies to a copy in ``build/eco1``. The
release-1.0 sources, scripts and sign-off configurations are unchanged, so
``make`` still builds both release-1.0 databases. The ECO stage
(``flow/eco.tcl``, ``flow/eco_place.tcl``) starts from each revision's
routed database before filler cells and locks every start cell.

Layout repair restructured the logic between registers of release 1.0. It
renamed nets, removed inverters and hung cells on branches of the opposite
polarity, so a net or cell of the synthesized netlist need not carry its old
function in the layout. The ECO therefore reads only pins whose function the
layout keeps: flip-flop D and QN pins, macro outputs and the buffers behind
the input pins. Every register whose next state changes gets a gate in front
of its D pin, built from the RTL's next-state function:

=================================  =====================================================
Registers                          New next state
=================================  =====================================================
``rob_kill``, ``rob_rollback``     the old one, or a payload difference in a valid
                                   check, split by the failed-once bit
``broadcast_valid``,               the old one, and no payload difference
``broadcast_tag``
cause bit 1                        the old one, or a payload difference
``rob_index``                      the old one alongside another failure, else the
                                   primary's index on the lowest port whose payload
                                   differs
``address[3]`` of the registers    set for a ``WRITE`` to ``INJECT`` with bit 3 set
bit 44 of each lane register       inverted when the payload injection fires
=================================  =====================================================

The four mismatch bits of the tag compare are read at the D pins of the
cause register, and the check's validity from the kill, rollback and cancel
history registers. New cells are placed at the centre of the cells that
they connect to, in their copy's region or the gap. A gate in front of a D
pin is placed by its register, and the injection logic by the pins or delay
stage that feed it. New flops take the clock net of the nearest chain member
of their domain, at most two to a clock net, and join that member's chain
in front of the next member, after the hold buffers of that hop. Only the
new and changed nets are routed again, and the routed flow's hold stage then
runs on the result.

Each revision's ECO has its own sign-off configuration,
``signoff/kapuas_isq_eco1.toml`` and ``signoff/kapuas_isq_narrow_eco1.toml``,
which freezes placement, ports, pins, pin order and outline against that
revision's release-1.0 database before filler cells. Its ``equiv``
reference takes the release-1.0 synthesis of every unchanged instance and
the synthesis of the patched RTL for the changed and new modules only,
because a fresh synthesis restructures the allocator, whose free-entry count
the prover left undecided in release 1.0 (``flow/eco_reference.py``).

Release 1.2: the 900 MHz grade
------------------------------

Release 1.2 is a 900 MHz grade of the block for the core's faster speed
bin, at 1111 ps under the same slow-corner conditions. It carries the
function of release 1.1, the sources with the patches in ``eco/`` applied,
synthesized again at the grade's clock and laid out again in both outlines.
Release 1.1's layouts can't be reused, because at 1111 ps they would miss
on the payload compare and the kill fan-out (DR-31 and DR-32 of the design
review). The dies are release 1.0's, and every pin stays where release 1.0
put it. Ports, pipeline cycles, the kill bound of five cycles after the
primary's grant and the two issues per cycle are unchanged.

Targets
~~~~~~~

============================  ========================  ========================
Item                          850 MHz                   900 MHz
============================  ========================  ========================
``clk`` period at SS          1176 ps                   1111 ps
Uncertainty, setup and hold   30 ps and 8 ps            the same
``fault_clk``, scan shift     200 MHz and 100 MHz       the same
``dispatch_`` in and out      530 ps                    501 ps
``issue_`` out                590 ps                    558 ps
``wakeup_`` in,               765 ps                    723 ps
``broadcast_`` out
``rob_`` out                  470 ps                    444 ps
``fault_report_`` out         2.2 ns on ``fault_clk``   the same
Macro power in the drop       2 mW per macro            2.12 mW per macro
analysis
============================  ========================  ========================

The neighbours close at the same grade, so each outside delay is the
850 MHz one times 850/900, rounded up to the next ps. The macros' power is
scaled with the clock. Everything else holds as in release 1.0: 5% OCV at
SS, SLVT on at most 35% of cells, signals on M1 to M7, IR drop under 2% per
rail, copy regions at least 10 um apart, 10 ps of hold margin at FF in both
modes, and the clock tree's targets of 300 ps insertion at SS and 60 ps of
skew within each branch and across branches.

Timing budgets at 1111 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are formed as in "Timing budgets" above. A path between two
branches of the clock tree pays 30 ps more, the 5% early and late derates
on 300 ps of insertion delay. Two such paths are long: the kill fan-out
runs from the shared branch into the primary's, and the payload compare
from the checker's macros into the shared logic.

==================================  ==============================  ====================================
Path                                Period less outside delay       Left for cells and wires
                                    and uncertainty
==================================  ==============================  ====================================
Wakeup-select loop, inside one      1111 - 30 = 1081 ps             (1081 - clock-to-output - setup)
copy                                                                / 1.05, about 940 ps
``kill`` and ``rollback`` into      1081 ps                         (1081 - 30 - clock-to-output -
every entry, shared to copy                                         setup) / 1.05, about 910 ps
Checker macro through signature     1081 ps                         (1081 - 30 - 1.10 x 218 - setup)
and compare to ``rob_index`` and                                    / 1.05, about 750 ps
``broadcast_tag``, copy to shared
Checker macro through compare       1081 ps                         the same
into ``kill`` and ``rollback``
South pins to south flops           1111 - 723 - 30 = 358 ps        (358 - 30 - setup) / 1.05,
                                                                    about 293 ps
Flip-flops to ``broadcast_``        358 ps                          (358 - 30) / 1.05, about 312 ps
West pins to input registers        1111 - 501 - 30 = 580 ps        about 496 ps
Flip-flops to ``issue_``            1111 - 558 - 30 = 523 ps        about 469 ps
Flip-flops to ``rob_``              1111 - 444 - 30 = 637 ps        about 578 ps
Flip-flops to ``fault_report_``     5000 - 2200 - 30 = 2770 ps      about 2600 ps, unchanged
==================================  ==============================  ====================================

In the macro rows the macro's clock-to-output takes the place of a
flip-flop's. The macro has a typical timing view only, so its 218 ps are
derated by 10% instead of 5%. The paths from the checker's macros through
the compare therefore leave the least for cells and wires of the paths
between registers.

Outline
~~~~~~~

The grade's synthesis (run ``synth_g900``) gives 49,319 cells, 9,257 of
them registers, with SLVT on 14.13% of the cells:

================================  ==========  ======================  ======  ==================
Unit                              Cells       Standard cells (um2)    Macros  Macro area (um2)
================================  ==========  ======================  ======  ==================
``u_primary``                     23,261      3,221.0                 8       817.2
``u_checker``                     23,989      3,349.5                 8       817.2
Shared logic                      2,069       316.2                   0       0
Shared, ``u_lockstep_compare``    949         162.2
Shared, ``u_rollback_control``    285         36.1
Shared, ``u_payload_compare``     123         23.9
Total                             49,319      6,886.7                 16      1,634.3
================================  ==========  ======================  ======  ==================

Cells and macros come to 8,521.0 um2, 1.1% more than release 1.0's
8,431.8 um2. The grade may exceed release 1.0's synthesized area by at most
5% (8,853 um2), which bounds its starting utilization on each die.

====================  ===============================  ===============================
Item                  Base outline                     Narrowed outline
====================  ===============================  ===============================
Die                   198.234 x 99.900 um,             198.234 x 91.800 um,
                      19,804 um2                       18,198 um2
Core                  196.074 x 97.740 um,             196.074 x 89.640 um,
                      19,163.7 um2                     17,576.1 um2
Cells and macros      6886.7 + 1634.3 = 8521.0 um2     the same netlist
Starting              8521.0 / 19,163.7 = 44.46%       8521.0 / 17,576.1 = 48.48%
utilization
Bound                 8853 / 19,163.7 = 46.2%          8853 / 17,576.1 = 50.4%
Release 1.0           44.00%                           47.97%
====================  ===============================  ===============================

Floorplan and flow
~~~~~~~~~~~~~~~~~~

The floorplan scripts of release 1.0 build both outlines of the grade: the
copy bands with their 10.8 um gap, regions 3 um short of the die edges,
loop fences sized at a density of 0.48 from the grade's own area of the loop
units, four macro columns per copy at the east end with the edge channel,
the pins at release 1.0's positions and layers, and the power grid. The
flow variants are ``base_900`` and ``narrow_900`` (``flow/config.mk``,
section "900 MHz grade").

Setup is repaired to a margin of 30 ps (``SETUP_SLACK_MARGIN``) after the
clock tree and on global routes, where releases 1.0 and 1.1 used 0 ps. At
0 ps the repair on global routes stops as soon as the block is met, and in
release 1.0 it left the south tag trees weak (``runs/setup_loss.rst``).
A margin of 30 ps keeps it working on paths that are only just met. Fence
density (0.48), tree strength and the cells that repair may use are those of
release 1.0. With the larger margin, repair uses more SLVT: 20.1% of the
placed cells in the base outline and 19.3% in the narrowed one, against
11.4% and 10.3% in release 1.0, within the 35% limit
(``runs/signoff_15_16.rst``).

The payload compare is synthesized with the rest of the design, where
release 1.1 built it gate by gate in the ECO. The kill and rollback
registers stay on the shared branch at its mean arrival. Their clock is not
taken earlier and they are not duplicated into the copies, because the
grade's layouts close the kill fan-out with margin (DR-32 of the design
review).

The functional mode is constrained by ``constraints/func_900.sdc``. Scan
shift keeps ``constraints/shift.sdc`` unchanged, since its clock is
unchanged.

Spare cells
~~~~~~~~~~~

Every region of the grade carries spare cells, so that a later fix can be
made in metal alone. The flow places them (``flow/spares.tcl``) in
clusters, each one row of a tie-low cell, INVx2, NAND2x1, NOR2x1, AOI21x1,
AOI22x1, XOR2x1 and one spare scan flip-flop. The gates' inputs and the
flop's data input are tied low. A cluster is named
``spare_<region>_<n>_<cell>``. The clusters stand on a grid:

============================  ===================================================
Region                        Clusters
============================  ===================================================
Each copy's band, inside and  one every 20 um from west to east and every 40 rows
outside its loop fence, west  (10.8 um) from south to north
of the macro columns
Gap                           one every 20 um along its centre line
============================  ===================================================

No cluster stands in the macro columns or the channels between them,
because the macros' pin wires and their buffers need those rows. In a trial
with clusters there, placed timing lost 66 ps in the base outline and
137 ps in the narrowed one, on the macros' write data and the dispatch
fan-out. A cluster that would cover a blockage or a tap cell moves to the
nearest free sites of its own region within its grid tile, and is left out
when the tile has none. A copy's cluster joins that copy's
region, so its flop hangs on that copy's clock branch and sits in that
copy's scan chains. The gap's clusters are shared, on the shared branch
and in the shared chains. A metal fix inside a copy therefore never needs a register of the other copy or of the gap. The
floorplan check (``check-final``) counts spare cells and spare flops per
region and fails on one in the wrong region. The rule gives the base outline
74 clusters (32 in each copy and 10 in the gap), 592 cells with 74 spare
flops, 1.0% of its placed cells, and the narrowed outline 58 clusters (24,
24 and 10), 464 cells with 58 flops.

Sign-off
~~~~~~~~

The base outline is signed off by ``signoff/kapuas_isq_900.toml`` and the
narrowed one by ``signoff/kapuas_isq_narrow_900.toml``, which freezes the
ports and pin order against the base grade's layout. Both include the
grade's limits, ``signoff/kapuas_isq_900.limits.toml``. The ``equiv`` check
holds each routed netlist to the grade's own synthesized netlist, and the
``rtl`` check to the patched RTL.

=================================  ====================  ====================
Goal                               Base                  Narrowed
=================================  ====================  ====================
Die area                           at most 19,804 um2    at most 18,198 um2
Starting utilization,              43.5 to 46.2%         47.5 to 50.4%
100 x 8521.0 / core area
Worst hold slack                   at least 10 ps        at least 10 ps
=================================  ====================  ====================

The configurations set the budgets of the ports that the limits leave to
the block. The shift clock is unchanged, so shift mode keeps the budgets of
release 1.0.

============================  =====  ================================
Ports                         Mode   Budget
============================  =====  ================================
``rst_n``, scan ports on      func   501 ps, the dispatch link's
``clk``
``fault_rst_n``               func   2.2 ns on ``fault_clk``
Scan ports                    shift  530 ps
Every other port              shift  470 ps
============================  =====  ================================

``make signoff-1.2`` builds and signs off the grade in both outlines with
every own check. ``make signoff-1.1`` and ``make signoff-1.0`` rebuild and
sign off the 850 MHz releases.

Release 1.3: power recovery of the 900 MHz grade
------------------------------------------------

Release 1.3 lowers the power of the 900 MHz grade. Each payload macro's
write and read clocks pass through clock gates that the macro's own enables
open, and a dispatch writes its payload only into the replica of the port
to which the micro-op is bound. Function, ports, pipeline cycles, the kill
bound and the two issues per cycle are those of release 1.2, and no cycle
is added on any path. The changed RTL is synthesized again at 1111 ps, and
both outlines are laid out again on the dies and with the pins of release
1.2.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 draws 138.0 mW at TT on the sustained workload at 1111 ps in
the base outline (run ``signoff_15``), and 113.7 mW of it is in the 16
payload macros. The macro's Liberty view charges 1.345 pJ on every rising
and every falling edge of each of its two clock pins, whatever its enables.
The sign-off's instance table of that layout splits the macros' power as
follows:

============================================  ==========  ==========
Part                                          Per macro   16 macros
============================================  ==========  ==========
Internal power, all of it on the clock pins   4.84 mW     77.5 mW
Leakage                                       0.13 mW     2.1 mW
Added by this specification                   2.12 mW     33.9 mW
Total, with the switching power at the pins               113.7 mW
============================================  ==========  ==========

Half of the clock pin power, 38.7 mW, is on the read clocks and half on the
write clocks. Each port reads one of its two banks per issue, so each
macro's read clock runs idle in about half the cycles, about 19.4 mW
together. In release 1.2 each dispatch writes both port replicas of its
bank, although only the replica of the micro-op's bound port is ever read.
Half of the write clock power, another 19.4 mW, thus goes into rows that are
never read. The write clocks run in almost every cycle. Only about 19.4 mW
of the 77.5 mW is therefore spent in cycles with no access at all, on the
idle read edges (DR-38 of the design review).

Targets
~~~~~~~

The grade's limits hold unchanged, with one goal added, in
``signoff/kapuas_isq_900_power.limits.toml``:

==================================  ==========================  ==========================
Item                                Release 1.2                 Release 1.3
==================================  ==========================  ==========================
``power_mw`` at TT, workload at     138.0 mW base,              at most 110 mW in both
1111 ps, with 2.12 mW per macro     137.6 mW narrowed           outlines
Every other limit of the grade      as locked for the grade     the same
Ports, pipeline cycles, kill        two issues per cycle,       the same, with no cycle
bound                               ``rob_`` in G+5             added on any path
==================================  ==========================  ==========================

Gating each macro's read clock with its read enable saves about half of the
38.7 mW of read clock power. Writing only the bound port's replica, through
a gated write clock, saves about half of the other 38.7 mW. Before the
gates' own power the estimate is:

=============================================  ==============
Change                                         Power at TT
=============================================  ==============
None (release 1.2, base outline)               138.0 mW
Read clocks gated                              about 119 mW
Read clocks gated and bound-port writes        about 99 mW
=============================================  ==============

The read gates alone miss the goal, so release 1.3 makes both changes. The
signed-off power of both outlines is given in the integration notes,
section "Release 1.3: power recovery of the 900 MHz grade".

Gated macro clocks
~~~~~~~~~~~~~~~~~~

``payload_ram`` takes a write clock and a read clock of its own
(``write_clk`` and ``read_clk``). The new wrapper ``macro_clock_gate``
holds one ``ICGx8DC_ASAP7_75t_R``, the strongest clock gate of the library,
and the layout gives it the clock tree's SLVT flavor,
``ICGx8DC_ASAP7_75t_SL``. In ``payload_store`` each bank b and port p of a
copy has a write gate and a read gate (``g_bank[b].g_clock[p]``):

=====  ======================================================  ===============================
Gate   Enable                                                  Clocks
=====  ======================================================  ===============================
Write  ``port_write = bank_write[b] &``                        ``wclk`` of both halves of
       ``(lane_port[bank_lane[b]] == p)``                      port p's replica of bank b
Read   ``port_read = read_enable[p] & (read_bank[p] == b)``    ``rclk`` of the same two macros
=====  ======================================================  ===============================

The macros' ``wen_in`` and ``ren_in`` take the same enables. Each gate
drives one clock pin on each of two macros, so 16 gates, 8 in each copy,
serve the 32 macro clock pins. ``issue_queue`` passes ``lane_port`` and
``scan_enable`` to ``payload_store``.

The write enables come from registers only: ``lane_valid``, the split
state, the free counts, the reset register, and the shared flush and
rollback registers through ``allow_write``. The bound port comes from the
beat's input register ``lane_port``, and the read enables from the
``grant_vector`` registers in G+1. The enables from the shared flush and
rollback registers cross from the shared branch of the clock tree into a
copy's, which the budget below counts.

The test input of each macro gate is ``scan_enable``, as for the 96 entry
clock gates, so that scan shift works as in release 1.2. In shift the
macros clock on every edge, and the shift mode times them as before.

The change is ``eco/power.patch``, which ``make`` applies after
``eco/rtl.patch`` to a copy of the sources (``make power-sources``). The
sources of releases 1.0 to 1.2 are left as they are, so all three still
build from the same checkout.

Replicas that are not written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port's replica of a bank now holds only the rows of micro-ops bound to
that port. Its other rows keep the payload of an earlier micro-op, or
whatever the SRAM powered up with. In fault-free operation such a row is
never read. A port grants only entries whose port bit names it, the port bit
is written at dispatch from the same ``lane_port`` that selects the written
replica, and the port reads its own replica at that entry's row. A row's
write and its first read are still at least one edge apart (see "Issue
pipeline").

An upset of one copy's port bit breaks this rule. That copy grants the
entry on the other port and reads a stale row with good parity. The grant
vectors differ, so the check still kills and then rolls back on time, but
``rob_index`` can name the stale row's ROB index (DR-35). The interface
description states the case under "Kill". The bench
``tests/power/port_upset_tb.sv`` (``make power-port-upset``) forces it in
the primary. Entry 5 of the primary's bank 0 holds micro-op A (ROB 40,
port 1), written after B (ROB 12, port 0), and the port bit of entry 5 is
forced to 0:

=======  ===========================================================
Cycle    Event
=======  ===========================================================
48 (G)   the primary grants entry 5 on port 0
50       the checker grants entry 5 on port 1
51       B's stale row on ``issue_payload`` of port 0 (G+3)
53       ``rob_kill`` with ``rob_index`` 12 (G+5)
54       the primary grants entry 5 again on port 0
59       ``rob_rollback`` with ``rob_index`` 12
=======  ===========================================================

The same bench fails on the release 1.2 RTL, whose primary reads A's own
row on port 0 and names ROB 40 (``make power-port-upset-test``).

Checks of the RTL
~~~~~~~~~~~~~~~~~

==================================================  ===========================================
Check on the release 1.3 RTL                        Result
==================================================  ===========================================
Locked testbench (``make power-bench``)             12 runs pass, ``issues_per_kcycle`` 2000
Random run over seeds 1 to 200                      200 pass
(``make power-random-seeds``)
Known outputs after reset                           pass
(``make power-reset-known``)
Upset of a free entry (``make power-upset``)        pass
Port bit upset (``make power-port-upset``)          pass, and fails on the release 1.2 RTL
Payload fault bench, four-state, unknown start      55 passed, 0 failed; the 16 gate cases fail
(``make power-payload-faults``, failing cases       on a tied payload compare and on the
``make power-payload-faults-test``)                 release 1.0 RTL
==================================================  ===========================================

The payload fault bench and the testbench of release 1.3 are corrected by
``eco/power_bench.patch``, which ``make power-sources`` applies after
``eco/power.patch``. The payload fault bench as first released warmed up
the macros with one fill whose beats bind their two micro-ops to opposite
ports. Release 1.3 writes only the bound port's replica, so half of each
replica's rows stayed unwritten, and 13 of its 39 cases failed on unknowns
in the compare. Its warm-up now fills the queue a second time with the
ports of each beat swapped, and it gains cases for a write gate with its
port select inverted and a read gate that does not open (the testbench
description, "Release 1.3's bench"). The testbench's random run failed on
seed 14 because its own bookkeeping freed a tag while an echo of it still
waited on ``wakeup_remote``. The tag is now kept until the echo has gone
out. Releases 1.1 and 1.2 keep their benches as released.

Macro clock structure
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 took the macro clock pins off ``clk`` before the tree was
built, and hung each macro on a ``BUFx12f`` of its own, fed from the net
above the nearest ungated leaf buffer of its copy. Release 1.3 takes the 16
gates' clock pins off ``clk`` instead and builds the trees. Each gate is
then placed west of its two macros, midway between their clock pins, in its
copy's region. The write and the read gate of a pair of halves share a
``BUFx12f`` of their own, placed west of them, which takes its clock from
the net above the nearest ungated leaf buffer of the copy. The leaf nearest
the macros can be among the copy's latest, and the buffer, the gate and the
two pins take longer than a leaf buffer, so the flow then moves the
buffer's tap up that leaf's tree, one buffer at a time up to three levels
(``CTS_MACRO_GATE_LEVELS``). It keeps the tap at which the macro pins clock
closest to the copy's mean register latency at the slow corner, on
estimated wires.

The buffer is there for the tree's sake. The gate's clock pin loads its
net with 5.9 fF. With the gates tapped directly, all eight of the
primary's went to one net of its tree, and after routing the registers
under that net clocked up to 326 ps, over the 300 ps target, with no cell
left for the routed balance to swap (``runs/power_1.rst``, layout 2).

The gate cell is chosen for its drive. One gate carries two macro clock
pins, about 55 fF with their wire:

==========================  ======  =============  =============  =============
Cell                        Load    Delay at SS    Slew at SS     Slew at TT
==========================  ======  =============  =============  =============
``ICGx1_ASAP7_75t_R``       25 fF   about 190 ps   about 370 ps   about 220 ps
``ICGx8DC_ASAP7_75t_R``     55 fF   64.4 ps        72.2 ps
``ICGx8DC_ASAP7_75t_SL``    55 fF   40.7 ps        52.7 ps        39.0 ps
``BUFx12f_ASAP7_75t_SL``    55 fF   37.3 ps
(release 1.2)
==========================  ======  =============  =============  =============

The wrapper's own ``ICGx1`` would launch the macros about 150 ps late, with
a clock slew over the 320 ps limit at SS (DR-34). The SLVT ``ICGx8DC`` is
one cell where the ``BUFx12f`` stood, at nearly its delay. In the layouts
of ``runs/power_1.rst`` the moved taps brought the macro pins to the copy's
register latency:

=========  ==========================  ==========================  ===============
Copy       Macro pins, tap at the      Macro pins, tap moved up    Mean register
           leaf's input                the tree                    latency
=========  ==========================  ==========================  ===============
Primary    338 to 350 ps               255 to 300 ps               263 ps
Checker    289 to 317 ps               251 to 277 ps               260 ps
=========  ==========================  ==========================  ===============

These are the tree stage's estimates in the base outline, with each gate
tapped directly (layout 2).

The project's clock-skew check (``make clock-skew``) changes with the
structure. Its macro rule walks up from each macro clock pin's driver,
through buffers and clock gates, to a branch head, which must be the head
of the macro's own copy. It used to look only at the driver's neighbours.
The check gains a target: at the slow corner, each copy's macro clock pins
and registers together may spread over at most the 60 ps skew target. It
also names the sinks with the earliest and the latest arrival in each
branch. It fails on ``tests/cases/clock_skew_weak_macro_gate.tcl``, which
gives one primary gate the cell ``ICGx1_ASAP7_75t_R``
(``make clock-skew-macro-test``). On the routed layouts at SS, the macro
pins and registers of a copy spread over at most 40.2 ps in
the base outline and 43.5 ps in the narrowed one.

Timing budgets of the gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rows change or join the grade's budgets. They are formed as in "Timing
budgets at 1111 ps" of release 1.2, at SS with 5% OCV and 30 ps of
uncertainty, and each crosses between branches of the tree.

==================================  ==============================  ====================================
Path                                Period less outside delay       Left for cells and wires
                                    and uncertainty
==================================  ==============================  ====================================
Checker macro through signature     1081 ps                         (1081 - 30 - 1.10 x 218 - setup)
and compare to ``rob_index`` and                                    / 1.05, about 750 ps, with the
``broadcast_tag``, the launch                                       gate's delay in the launch
clock through a macro gate
Shared flush and rollback           1081 ps, captured at the        (1081 - 40 - 30 - clock-to-output - 66)
registers through                   gate's clock pin about 40 ps    / 1.05, about 840 ps
``allow_write``, ``bank_write``     before the macro pins
and the bound-port select to a
write gate's enable
==================================  ==============================  ====================================

In the compare row the launch clock now passes the gate, about 41 ps,
where it passed a ``BUFx12f``, about 37 ps. The tap puts the macro pins at
the copy's leaf latency, so the row is release 1.2's compare row with the
gate's delay in the launch.

The enable row is timed at the gate's own clock pin, which the clock
reaches one gate delay, about 40 ps, before the macro pins. The
``ICGx8DC`` needs about 66 ps of enable setup at SS, against 50 ps for the
macro's ``wen_in``. The shared registers sit on the shared branch and the
gate on its copy's, so the path also pays the 30 ps between branches. The
enables come from registers only, so the write needs no extra cycle to meet
this setup, and none is added (DR-36).

At sign-off the worst compare path has +145.9 ps at SS in
the base outline and +124.5 ps in the narrowed one. The
worst path into a macro gate's enable has +192.8 ps and
+150.9 ps.

The worst write gate enable paths do not start at the budgeted flush and
rollback registers. They start at these registers, each into the write
gate of bank 1, port 1 of the primary:

=========  ==========================================  ==================
Outline    Start of the worst write gate enable path   Slack at SS
=========  ==========================================  ==================
Base       ``u_config_registers.opcode[1]``, the       +192.8 ps
           shared packet register's opcode
Narrowed   ``u_primary.u_allocator.free_count[1]``,    +197.6 ps
           the primary's free count
=========  ==========================================  ==================

Both come from the group report of ``signoff_25`` and ``signoff_26``, the
same as that of ``signoff_17`` and ``signoff_18``. The flush and rollback
registers' paths into the same enables have more slack than these.

Outline and synthesis
~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized at 1111 ps (``make power-synth``) into
49,780 cells, 9,257 of them registers, with SLVT on 13.48% of the cells:

================================  ==========  ======================  ======  ==================
Unit                              Cells       Standard cells (um2)    Macros  Macro area (um2)
================================  ==========  ======================  ======  ==================
``u_primary``                     23,475      3,269.8                 8       817.2
``u_checker``                     24,246      3,378.4                 8       817.2
Shared logic                      2,059       315.8                   0       0
Primary, ``u_payload_store``      334         50.0                    8       817.2
Checker, ``u_payload_store``      334         50.0                    8       817.2
Shared, ``u_lockstep_compare``    946         162.0
Shared, ``u_rollback_control``    277         36.0
Shared, ``u_payload_compare``     120         23.7
Total                             49,780      6,964.0                 16      1,634.3
================================  ==========  ======================  ======  ==================

Each ``u_payload_store`` grows from 318 or 319 cells and 43.8 um2 in
release 1.2 by the 8 gates and their enables. Cells and macros come to
8,598.3 um2, 0.9% more than release 1.2's 8,521.0 um2 and within the
grade's bound of 8,853 um2.

====================  ===============================  ===============================
Item                  Base outline                     Narrowed outline
====================  ===============================  ===============================
Die and core          those of release 1.2             those of release 1.2
Cells and macros      6964.0 + 1634.3 = 8598.3 um2     the same netlist
Starting              8598.3 / 19,163.7 = 44.87%       8598.3 / 17,576.1 = 48.92%
utilization
Bound                 46.2%                            50.4%
Release 1.2           44.46%                           48.48%
====================  ===============================  ===============================

Flow
~~~~

The flow variants are ``base_900_power`` and ``narrow_900_power``
(``flow/config.mk``, section "Release 1.3"). They use the floorplan
scripts, dies, pins, spare rule and repair margins of the grade, from the
release 1.3 netlist.

In every layout of the grade, placed timing read before detailed routing
was negative (-165.8 ps and -105.8 ps in the base outline, -25.3 ps in the
narrowed one), and in the base layouts more than 5% of the period short.
The placement stage buffers nets over 90 um after its last setup repair, so
that repair had judged nets that then changed. Release 1.3's variants
repair setup again after that buffering, to 30 ps
(``flow/place_repair.tcl``). At the tree stage the same buffering now runs
ahead of the repair (``CTS_BUFFER_FIRST``). Behind the repair it had left
the tree stage of the first base layout at -31.6 ps. The layouts that
went to sign-off gave, at SS unless noted, in the flow's timer
(``runs/power_1.rst``, layout 3):

=================================  ============  ============
Stage                              Base          Narrowed
=================================  ============  ============
Placed, register paths             +58.2 ps      +74.1 ps
Placed, every path                 +58.2 ps      +54.1 ps
                                                 (``wakeup_``)
Tree stage, setup                  +19.5 ps      +18.4 ps
Global route, setup                +36.2 ps      +19.9 ps
Global route, hold at FF           +17.8 ps      +19.7 ps
Global route overflow              none          none
Routed, setup                      +45.2 ps      +34.2 ps
=================================  ============  ============

Placed timing now stays within about 15 ps of the routed result, and the
layouts are judged at placement as planned.

Sign-off
~~~~~~~~

The base outline is signed off by ``signoff/kapuas_isq_900_power.toml``
and the narrowed one by ``signoff/kapuas_isq_narrow_900_power.toml``, which
freezes the ports and pin order against release 1.3's base layout. Both
include ``signoff/kapuas_isq_900_power.limits.toml``. The ``equiv`` check
holds each routed netlist to release 1.3's own synthesized netlist, and the
``rtl`` check to the RTL with both patches. The power workload runs at
1111 ps.

=================================  ====================  ====================
Goal                               Base                  Narrowed
=================================  ====================  ====================
Die area                           at most 19,804 um2    at most 18,198 um2
Starting utilization,              43.5 to 46.2%         47.5 to 50.4%
100 x 8598.3 / core area
Worst hold slack                   at least 10 ps        at least 10 ps
=================================  ====================  ====================

The port budgets that the configurations set are those of release 1.2.

``make signoff-1.3`` builds and signs off release 1.3 in both outlines,
with every own check: those of each layout as for the grade, the payload
fault, reset, upset and port upset checks above, and the pin comparison of
the two layouts with each other and of each with release 1.2's layout of
its outline. You rebuild and sign off the earlier releases with ``make
signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0``. A dry run of
any of these targets (``make -n``) only prints the commands.

``make signoff`` from a clean checkout of ``5880bab`` gave ``SIGNOFF PASS``
on both configurations (``signoff_17``, 28 checks passed, and
``signoff_18``, 29 passed), with 95.0 mW and 94.3 mW on the workload
(``runs/signoff_17_18.rst``). Every own check passed but the four-state
payload fault run of the bench as first released. With the corrected
benches, ``make signoff`` from a clean checkout of ``8362820`` built the
same layouts byte for byte and gave ``SIGNOFF PASS`` on both
configurations (``signoff_25``, ``signoff_26``) with every own check
passing, which makes release 1.3.1 (``runs/signoff_25_26.rst``).

Release 1.4: register-interface fixes
-------------------------------------

Release 1.4 is release 1.3 with two changes in the shared register logic,
synthesized and laid out again in both outlines. No port, register,
pipeline cycle or other behaviour changes.

* ``config_registers`` stores every packet but an ``INJECT`` write with the
  payload target with address bit 1 set to pin bit 1 OR pin bit 3 (see
  "Payload signatures"). Only that write reaches the internal address 13.
* ``divergence_counter`` raises the fault on a divergence that no decay
  tick of the same cycle cancels and that leaves the count above
  ``THRESHOLD`` (see "Fault state"), so a divergence at the saturated count
  raises it too. The flag, the held raise, the waiting clear, the held and
  reported causes and the level timer all read ``raise_request``, so each
  follows the change, and each keeps its reset.

``eco/fix.patch`` holds the RTL change, and ``eco/fix_bench.patch`` the
reference model's raise rule, the divergence counter's unit test and the
testbench's register cases. ``make fix-sources`` applies both, after
release 1.3's patches, to a copy of the sources in ``build/fix/src``, so
that the earlier releases still build from the same checkout.

Outline and synthesis
~~~~~~~~~~~~~~~~~~~~~

The fixed RTL is synthesized at 1111 ps (``make fix-synth``) into 49,542
cells, 9,257 of them registers, with SLVT on 13.26% of the cells. Cells and
macros come to 6901.2 + 1634.3 = 8535.5 um2, which starts the base core at
44.54% and the narrowed one at 48.56%, within the grade's bounds of 46.2%
and 50.4%. Synthesis restructures the whole netlist, so release 1.4 has
about 240 cells fewer than release 1.3, although its RTL adds a few gates.

Flow and sign-off
~~~~~~~~~~~~~~~~~

The flow variants are ``base_900_fix`` and ``narrow_900_fix``
(``flow/config.mk``, section "Release 1.4"), with release 1.3's floorplan
scripts, dies, pins, spare rule, macro clock gates and repair margins. The
base outline is signed off by ``signoff/kapuas_isq_900_fix.toml`` and the
narrowed one by ``signoff/kapuas_isq_narrow_900_fix.toml``. Both include
``signoff/kapuas_isq_900_power.limits.toml`` and keep release 1.3's goals,
with starting utilization computed from 8535.5 um2. Each freezes the
ports, pins, pin order and outline against release 1.3's layout of its
outline. The ``equiv`` check holds each routed netlist to release 1.4's
synthesized netlist, and the ``rtl`` check to the RTL with all three
patches.

``make signoff`` builds and signs off release 1.4 in both outlines, with
release 1.3's own checks on the fixed RTL and on both layouts, the register
cases' failing run on release 1.3's RTL (``make fix-registers-test``), the
unit tests and the random run over 200 seeds, and the pin comparison of
the two layouts with each other and of each with release 1.3's layout of
its outline. ``make signoff-1.3`` builds and signs off release 1.3.

Change history
--------------

=======  ===================================================================
Release  Change
=======  ===================================================================
1.0      first release, base and narrowed revisions
1.1      payload signatures and their compare, the ``INJECT`` payload
         target, spare cells; made as an ECO on both release-1.0 layouts
         because of the mutant survivor above and findings DR-25 to DR-30
         of the design review
1.2      900 MHz grade of the release 1.1 function, synthesized and laid
         out again in both outlines on release 1.0's dies, with setup
         repaired to a 30 ps margin and spare cells on a grid in every
         region; findings DR-31 to DR-33 of the design review
1.3      gated payload macro clocks and writes into the bound port's
         replica only, which lower the 900 MHz grade's power, synthesized
         and laid out again in both outlines on the same dies; findings
         DR-34 to DR-38 of the design review
1.4      the packet address stored so that no packet reaches the payload
         injection's internal address, and the fault raised at the
         saturated count; synthesized and laid out again in both outlines
         on the same dies and pins; findings DR-39 to DR-46 of the design
         review
=======  ===================================================================

Verification
------------

The reference model (``model/``) is a cycle-level model of the ports, written
from this page and the interface description. The testbench drives only the
ports, compares every output with the model in every cycle, and uses the
``INJECT`` register to create divergences. Its runs are listed in the
testbench's own description. One run is a sustained workload without
divergence that prints ``FIGURE issues_per_kcycle N``, which must reach 2000.

References
----------

* "Handling of transient and permanent faults in dynamically scheduled
  superscalar processors", section 2: roll-back after a detected error as
  after a mispredicted branch, and the retirement of defective table entries
  by marking them occupied, which the entry mask does here. Section 3: the
  reorder buffer and the clearing of the scheduling tables.
* "Fault Tolerance in Super-Scalar and VLIW Processors", section 3.2:
  mismatch counters that are reset periodically so that transient faults do
  not build up. This design decays its count by one instead.
