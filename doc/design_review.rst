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

Review of release 1.1
---------------------

The payload compare and the spare cells of release 1.1 were reviewed in the
same way before the change was made. The findings and the fixes that the ECO
carries are below. Where the ECO differs from the first plan of the change,
the fix column says so and why.

======  ========  ===========================================================  ===========================================================  ==========================================
No.     Severity  Failing case                                                 Fix                                                          Covered by
======  ========  ===========================================================  ===========================================================  ==========================================
DR-25   serious   The first plan folded the row address into each half's       Each copy folds both 45-bit halves of the payload that it    fault bench cases a to d, each copy, each
                  parity and compared only the ROB index, in half 0. A         reads into 8-bit signatures, every bit in, and the shared    half or port, once and stuck;
                  half-1 macro that reads row 6 for row 5 then passes parity,  logic compares them with the tags in G+4. The address fold   bench ``stored``
                  half 0 and the tags, and the wrong upper half issues.        is dropped. The primary signs its issue registers in G+3,
                                                                               so that its own bank select is covered too, and its
                                                                               signatures are held one cycle.
DR-26   serious   After a flush a correct-path micro-op takes the entry and    The signatures cover every bit of both halves, so the stale  fault bench case e, each copy, each half
                  ROB index of a wrong-path one. If one copy loses the new     row differs in its other fields. The interface states the
                  write, a ROB index compare misses the stale row.             aliasing chance: 2^-8 for a row that differs in one half.
DR-27   serious   No port can make the copies' payloads differ, so a compare   ``INJECT`` bit 3 selects a payload target: bit 44 of the     bench ``stored`` (each copy and port),
                  stuck at "equal" passes every run and every mutant in the    next stored row for the chosen port and its half's parity    ``random`` and ``resets``; mutant draw on
                  new logic survives.                                          are inverted in the chosen copy.                             the patched RTL
DR-28   serious   A spare flop with a tied scan input sits on no chain, a      Spares are clusters of inverter, NAND, NOR, AOI, XOR and     check-final on both ECO layouts, with a
                  spare buffer with no sink counts as a shared buffer in a     AOI22 cells with tied inputs, named by region, and counted   case that puts a primary spare in the
                  copy's region, and the record flops need a clock and a       per region by the floorplan check. The record flops and the  checker's region; scan shift through
                  chain.                                                       spare flops hang on shared clock nets and join the shared    every chain of both ECO netlists
                                                                               chain. One or two spare flops keep that chain's length
                                                                               even, so its output inverter stays right.
DR-29   minor     On a payload difference ``rob_index`` names the primary's    The interface says so. A rollback restarts from the ROB's    interface, "Kill"; fault bench case f
                  index, which is wrong when the primary's row is the faulty   oldest micro-op that has not retired, not from
                  one.                                                         ``rob_index``.
DR-30   minor     A fresh synthesis of the patched RTL restructures the        The equivalence reference takes the release-1.0 netlist of   sign-off ``equiv`` and ``rtl`` on both
                  unchanged allocator, whose free-entry count the prover left  every unchanged instance and the new synthesis of the        ECO configurations
                  undecided in release 1.0, and ``equiv`` fails on any         changed modules only.
                  undecided point.
======  ========  ===========================================================  ===========================================================  ==========================================

Review of release 1.2
---------------------

The plan's section for the 900 MHz grade was reviewed once, apart from its
writing, against the grade's limits and the sign-off figures of release
1.1. The findings and the fixes that the grade carries are below. Where the
grade differs from the plan, the fix column or the text below the table
says so and why.

======  ========  ===========================================================  ===========================================================  ==========================================
No.     Severity  Failing case                                                 Fix                                                          Covered by
======  ========  ===========================================================  ===========================================================  ==========================================
DR-31   serious   The list of paths that release 1.1's layouts would miss at   A budget row for the path from the checker's macros through  sign-off timing at SS of both grade
                  1111 ps left out the payload compare. From the checker's     signature and compare to the decision registers, with the    layouts; the grade's run record names the
                  macros, ``rob_index`` had +58.7 ps at 850 MHz (sign-off,     cross-branch charge. The compare is synthesized with the     worst path into ``rob_index`` and
                  SS), so about -6.3 ps at 900 MHz, and ``broadcast_tag``      rest of the design, and the checker's signature folds stand  ``broadcast_tag``
                  +64.4 ps, so about -0.6 ps. The path starts at a macro       beside its macros.
                  whose typical view is derated by 10%.
DR-32   serious   The kill row was budgeted at about 940 ps, like a path       The row is corrected to about 910 ps. Placing the registers  sign-off timing at SS of both grade
                  inside one copy. ``kill`` is on the shared branch and its    elsewhere in the 10.8 um gap gains only a few ps, so it is   layouts; the run record gives the kill
                  loads on the primary's, so the path also pays 30 ps of       not counted as margin. The registers' inputs had +177 ps,    endpoints' worst slack and the kill
                  derate on 300 ps of insertion, which leaves about 910 ps.    so their clock could be taken earlier. If the layout can't   registers' clock arrival
                  Its worst endpoint trailed the loop's by 28.3 ps at 850 MHz  close the fan-out, the RTL change is a copy of ``kill`` and
                  (+44.4 against +72.7 ps).                                    ``rollback`` in each copy's region on that copy's branch.
                                                                               The grade needed neither (see below).
DR-33   minor     Release 1.0's narrowed utilization goal computes ``100 *     Each grade configuration computes the starting utilization   the grade's synthesis record
                  8431.8 / core_area_um2`` from release 1.0's synthesized      from the grade's own synthesized area. The dies stay         (``synth_g900``); goals of both grade
                  area. Copied into the grade, it reads 47.97% whatever the    release 1.0's, and the grade's synthesized area may exceed   configurations
                  grade's netlist is.                                          release 1.0's by at most 5%, so the starting utilization is
                                                                               at most 46.2% on the base die and 50.4% on the narrowed
                                                                               die.
======  ========  ===========================================================  ===========================================================  ==========================================

The grade differs from the plan on DR-32. The kill and rollback registers
keep the shared branch's mean arrival and the RTL is unchanged, because the
grade's layouts give the kill fan-out +82.5 ps (base) and +71.5 ps
(narrowed) at SS, with the kill registers clocked within 8.2 ps of the
primary's entries (``runs/signoff_15_16.rst``). A copy of the registers in each copy's region stays an
option for a layout that can't close the fan-out.

Review of release 1.3
---------------------

The plan's section for release 1.3 was reviewed once, apart from its
writing, against the grade's limits with the power goal, the released
design and the macro's Liberty view. Ordinary operation held. Flushes,
kills and reissues, entry reuse, parity, the payload signatures, the
``INJECT`` payload target and the checker's lag act only on the bound
replica and on the bank that is read, and a row's write and its first read
are at least one edge apart. The power estimate was recomputed and holds
(99.3 mW with both changes, 118.6 mW with the read gates alone). The
findings and the fixes that release 1.3 carries are below. Where release
1.3 differs from the plan, the text below the table says so and why.

======  ========  ===========================================================  ===========================================================  ==========================================
No.     Severity  Failing case                                                 Fix                                                          Covered by
======  ========  ===========================================================  ===========================================================  ==========================================
DR-34   serious   The flow took the macro clock pins off ``clk`` and hung      Each pair of macro clock pins is driven by one               own clock-skew check with its macro rule
                  each macro on a ``BUFx12f`` of its own beside an ungated     ``ICGx8DC_ASAP7_75t_SL``, the library's strongest gate in    and the case
                  leaf, and ``ICG*`` is on the layout's do-not-use list.       the tree's SLVT flavor, 16 gates for 32 pins. The flow       ``tests/cases/clock_skew_weak_macro_gate.tcl``
                  Behind a gate the flow's macro step finds no pins on         takes the gates off ``clk``, places each west of its macros  (``make clock-skew-macro-test``); sign-off
                  ``clk``, and the wrapper's ``ICGx1`` drives a 25 fF pin      and taps it up to three levels above the nearest ungated     timing at SS and FF of both outlines; the
                  alone: about 190 ps of delay and 370 ps of slew at SS, over  leaf, where its macros clock closest to the copy's mean      run record's worst compare path and macro
                  the 320 ps limit. The macros launch about 150 ps late, so    register latency. The clock-skew check's macro rule walks    clock arrivals
                  the compare into ``rob_index`` falls from +115.4 and +132.1  up to the copy's branch head, and the check gains the macro
                  ps to about -40 and -25 ps, and hold at the macro inputs     insertion target. The budget's compare row takes the gate's
                  moves by about 60 ps at FF. The clock-skew check fails on a  delay in the launch.
                  driver without pin A.
DR-35   minor     The primary's entry 5 of bank 0 holds micro-op A (ROB 40),   The interface states the case under "Kill". With one copy's  ``tests/power/port_upset_tb.sv`` (``make
                  bound to port 1, so only the port 1 replica's row 5 holds    port bit upset, the kill and the rollback still come on      power-port-upset``): kill in G+5, rollback
                  A. The port 0 replica's row 5 holds an earlier occupant      time, but ``rob_index`` can be that of the stale row, and    on the reissue, ``rob_index`` 12; the same
                  (ROB 12) with good parity. An upset sets the primary's port  the stale payload reaches ``issue_`` before the kill.        bench fails on the release 1.2 RTL (``make
                  bit of entry 5 to 0. The primary grants it on port 0 and                                                                  power-port-upset-test``)
                  reads ROB 12, the grant vectors differ, and ``rob_kill``
                  and the later rollback name 12. Release 1.2 names 40.
DR-36   minor     The first plan allowed registering the write a cycle later   The fallback is dropped and no cycle is added. The budget    sign-off timing at SS of both outlines;
                  if the gate enable could not meet setup from the west pins.  table gets the row from the shared flush and rollback        the run record's worst path into a macro
                  ``bank_write`` comes only from registers, so that case       registers through ``allow_write``, ``bank_write`` and the    gate's enable
                  never arises. The real enable path, from the shared flush    bound-port select to a write gate's enable, timed at the
                  and rollback registers with the 30 ps charge between         gate's clock pin with 66 ps of setup.
                  branches and about 57 to 70 ps of gate setup at an edge
                  about 40 ps earlier, was not budgeted.
DR-37   minor     A mutant that sticks the port match of a write enable at 1   If the sign-off draws it, the project proves it equivalent   the mutant proofs, if the sign-off draws
                  writes both replicas, as release 1.2 does, and changes no    at the block's outputs with its own proof, as for the        that mutant. The draws of ``signoff_17`` and
                  output. The sign-off's analysis sets aside only idle-pin     ``lane_payload[86]`` mutant.                                 ``signoff_18`` did not include it.
                  changes, and the draw's proof cuts the macros out, so the
                  extra write survives the locked bench.
DR-38   minor     The first plan said that the whole 77.5 mW of macro clock    The specification gives the split of the clock power         the power figures of both sign-off runs
                  power is spent in cycles without an access. Only about 19.4  ("Power of release 1.2"), and the estimate stands.
                  mW is, on idle read edges. The write clocks run in almost
                  every cycle, and half of those writes go to a replica that
                  is never read.
======  ========  ===========================================================  ===========================================================  ==========================================

Release 1.3 differs from the plan on DR-34 in two points. The plan offered
a gate followed by a strong buffer, or a gate strong enough for the pins.
Release 1.3 uses the library's strongest gate in SLVT, because it is one
cell where the ``BUFx12f`` stood, at nearly its delay (40.7 ps against
37.3 ps into 55 fF at SS). The plan also fed each gate from a fixed point
of the tree. Release 1.3 chooses the tap by measured latency, up to three
levels above the leaf, because the leaf nearest the macros can be among
the copy's latest. The specification gives the first layout's figures
(section "Release 1.3: power recovery of the 900 MHz grade", "Macro clock
structure").

Review of release 1.4
---------------------

The three faults that release 1.4 fixes or documents were found by reading
release 1.3's RTL against the interface description, and each was shown by
a simulation driven only at the ports. The plan for release 1.4, a
metal-only change on release 1.3's layouts, was reviewed once against the
requirements and the plan. The packet decode with every opcode and address,
the count at 254 and 255 with and without a decay tick, ``THRESHOLD`` at 0,
254 and 255, ``fault_rst_n`` alone, scan shift, the separation rule, the
clock tree and the pin comparison held. The findings and what release 1.4
does about them are below.

======  ========  ===========================================================  ===========================================================  ==========================================
No.     Severity  Failing case                                                 Fix                                                          Covered by
======  ========  ===========================================================  ===========================================================  ==========================================
DR-39   serious   The resets are synchronous from the registered ``rst_n``,    Release 1.4 changes the RTL and is synthesized and laid out  unit case: a one-cycle reset at count 255
                  so they sit inside each register's D logic. A term ORed in   again, so no term is added at a D pin. ``raise_request``     with a divergence in the same cycle leaves
                  at a D pin bypasses them: with the count at 255,             itself changes, and every register that reads it keeps its   no flag (``make fix-unit-tests``);
                  ``THRESHOLD`` 100 and ``DECAY`` 0, a one-cycle reset at the  reset branch. The address term is part of the packet         ``equiv`` of both layouts
                  edge that registers a kill sets the flag while the count is  register's load.
                  0, and a longer reset pulses it for one cycle.
DR-40   serious   The saturated raise was planned only into the raise and the  The change is made in ``raise_request``, which the flag,     unit and ``registers`` cases t0, t0+12,
                  cause. With the count at 255 the flag rises at t0, a clear   the held raise, the waiting clear, the held and reported     t0+24 at count 255; ``equiv`` of both
                  at t0+5 waits, and a divergence comes at t0+12: a netlist    causes and the level timer all read, so each follows it.     layouts
                  without the term in the waiting clear's logic clears the
                  flag at t0+24, and the divergence is never reported.
DR-41   serious   The unit test's case "saturated increment raises nothing"    ``eco/fix_bench.patch`` carries the case's new form, a       ``make fix-unit-tests``; the unit test
                  fails on the fixed RTL and model unless its ``THRESHOLD``    raise at ``THRESHOLD`` 254 and nothing at 255. No erratum    fails on release 1.3's RTL (``make fix-
                  is 255.                                                      was needed, since both faults are fixed.                     registers-test``)
DR-42   minor     At 255 a divergence in the cycle of a decay tick would       The RTL raises on a divergence that no tick cancels, at      unit cases at 254 and 255 with a tick;
                  raise under the plan's term, while at 254 the two cancel     every count. The interface states both outcomes under        unit case of a clear and a fault in one
                  and raise nothing. The outcome of a clear decoded in the     "Divergence count and fault flag".                           cycle
                  cycle of a raising divergence was not stated.
DR-43   minor     "ORing bits 3, 2 and 0 into bit 1" maps 1 to 3, 4 to 6 and   Stored bit 1 is pin bit 1 OR pin bit 3, so 8 to 15 are       ``registers`` case over every address 8 to
                  5 to 7.                                                      stored as 10, 11, 14 and 15.                                 15
DR-44   minor     Requiring every new case to fail on release 1.3 drops        Only the two fault cases must fail on release 1.3, and the   ``make fix-registers-test``; the sign-
                  needed boundary cases, and a three-input address term has    boundary cases stay. The two-input term leaves no such       off's mutant draw
                  mutants that only move one unlisted address to another.      mutant.
DR-45   minor     In a metal-only change a touched net that already uses M6    Release 1.4 is not a metal-only change, so the upper layers  the ``frozen`` check of both
                  or above is rerouted whole, and the frozen comparison of     are not frozen. Its configurations keep release 1.3's        configurations
                  the upper layers fails.                                      ports, pins, pin order and outline.
DR-46   minor     A cut-and-OR on the existing path into stored address bit 1  Synthesis builds the term into the packet register's input   sign-off timing at SS of both layouts
                  adds about 80 to 100 ps against the west group's +103.3 and  logic, and the layout repairs the path as any other.
                  +102.4 ps.
======  ========  ===========================================================  ===========================================================  ==========================================

Release 1.4 is not the metal-only change that the plan described. The
second fault needs 35 to 45 gates over seven to nine clusters, against 60
shared spare gates, and every touched net that reaches M6 would have broken
the frozen upper layers. The fixed RTL is therefore synthesized and laid
out again on release 1.3's dies, pins and flow settings, which takes a few
minutes per outline, and both layouts are signed off whole.
