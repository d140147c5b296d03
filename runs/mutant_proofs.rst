Proofs of the two mutant survivors on the patched RTL
=====================================================

The sign-off draw on the patched RTL of release 1.1 leaves two survivors
(``doc/testbench.rst``, "Mutant survivors"). ``make mutant-proofs`` proves
each mutant against the patched RTL with the equivalence tool, at the
block's outputs. Run on commit ``5544c70`` (plus the files of this change),
four threads, each proof alone.

The two mutants
---------------

``signoff run signoff/kapuas_isq_eco1.toml --only mutants --out
build/mutant_proofs/draw -j 4`` (119 s) repeats the draw: 28 of 30 and 20 of
20 caught, as in ``signoff_8`` and ``signoff_10``. Its report notes and
``mutants/mutants.csv`` give place and change of the survivors (numbers 8
and 14 of the draw):

- ``issue_queue.sv:186``: ``u_primary.lane_payload[86] stuck at 1 in 'if
  (delayed_beat_transfer) begin'`` (Yosys's ``$mux``, pin A, bit 86): the
  hold arm of the input register's bit 86, in the primary only.
- ``payload_store.sv:41``: ``u_primary.u_issue_pipeline.read_enable[0]
  stuck at 1 in 'read_enable[port] & (read_bank[port] == 1'(bank))'``, in the
  read enable of ``u_primary.u_payload_store.g_bank[0].g_half[1].g_port[0]``:
  that macro's enable becomes ``read_bank[0] == 0``, in the primary only.

``tests/mutants/lane_payload_86_hold_stuck_1.patch`` and
``tests/mutants/primary_read_enable_b0h1p0_stuck_1.patch`` write them
against the patched sources; ``LAG == 0`` keeps each to the primary copy.

How
---

- Golden: the patched RTL (``build/eco1/src``) written by the synthesis
  tool's reference writer (``REFERENCE`` in ``tools/tools.mk``) with the payload macro's model ``sim/fakeregfile_32x46.sv`` and without its
  Liberty, so that the 16 macros are logic (32 x 46 bits each) and not boxes.
  The draw cuts instances out, so its proof sees the macros' pins; here only
  the block's outputs count.
- Candidate: the mutated copy under ``build/mutant_proofs/NAME/src``,
  synthesized by ``tools/synth.tcl`` (``MACRO_LIB_FILES`` empty, otherwise
  as ``make synth``): 33,545 flip-flops, 23,552 of them the macros' rows.
- The equivalence tool with the job ``tools/mutant_equiv.yaml``, which
  holds its settings: registers free, no reset assumed, both clocks, the
  synthesis stages as hints. The claim: every power-up
  of the mutant acts as some power-up of the patched design at all 318 top
  outputs, for every input sequence. No box pin is compared (0); 33,641
  storage elements on each side (the flip-flops and 96 clock-gate latches).
- Registers inside may be unmatched or differ; only the outputs are judged.
  The first mutant needs its relation as hints
  (``tools/mutant_hints/lane_payload_86_hold_stuck_1.lec``, expanded by
  ``tools/mutant_hints.py``): 33,544 register bits paired by name, and
  ``u_primary.lane_payload[86]`` left free, starting equal and allowed to
  differ only while ``u_primary.u_allocator.lane_valid[0]`` is 0. The tool
  checks the relation and believes nothing in it.

Verdicts
--------

==========================================  =================  =======  ==========
Mutant                                      Verdict            Proof    With synth
==========================================  =================  =======  ==========
``lane_payload_86_hold_stuck_1``            PROVED EQUIVALENT  67 s     85 s
``primary_read_enable_b0h1p0_stuck_1``      NOT EQUIVALENT     103 s    114 s
``issue_dest_tag_3_stuck_1`` (case)         NOT EQUIVALENT     78 s     90 s
==========================================  =================  =======  ==========

``make mutant-proofs`` took 3 min 16 s, ``make mutant-proofs-test`` 1 min 32
s. The tool's verdict lines are kept in ``tools/mutant_proofs_verdicts.txt``.
The second mutant's first difference is at ``issue_payload[47]``, after a
trace of 22 cycles, and the case's at ``issue_dest_tag[3]``, after 8.

The first mutant is equivalent: with ``lane_valid[0]`` at 0 every write of
the payload store takes lane 1, and a cycle without a transfer clears
``lane_valid[0]``, so the held bit never reaches a macro.

Counterexample of the second mutant
-----------------------------------

The mutated macro reads whenever ``read_bank[0]`` is 0, which an idle port
0 also gives (no grant: bank 0, row 0). The issue registers load the read
payload every cycle, so in idle cycles ``issue_payload[89:45]`` shows row 0
of bank 0 where the design keeps the last payload read. ``make
mutant-replay-primary_read_enable_b0h1p0_stuck_1`` runs the patched and the
mutated RTL from registers at 0 on the same 400 cycles of random beats
(``tests/mutants/replay_tb.sv``)::

  replay: 260 of 400 cycles differ
  replay: outputs that differ: p; issue_payload bits 45 to 89 (45 bits)
  replay: issue_valid of the patched run in these cycles: 00 in 242, 10 in 18
  replay: first at cycle 5
    patched: ready=1 iv=00 p=000000000000000000000000000000000000000000000 ...
    mutant:  ready=1 iv=00 p=000000000000000000000027b7c1d31d2c00000000000 ...

No other output differs, and port 0's ``issue_valid`` is 0 in every such
cycle: the mutant shows only where ``doc/interface.rst`` says the payload
means nothing, which is why neither the bench nor the payload compare sees
it. The bench case that would kill it checks ``issue_payload`` of an idle
port: issue a micro-op from bank 0 on port 0, keep port 0 idle, dispatch a
micro-op into bank 0 row 0, and expect port 0's upper payload half to keep
the last payload issued. The bench is locked, so no test is added and the
mutant stays listed as a survivor. The same replay of the first mutant
differs in 0 of 400 cycles.

The read-enable mutant at the outputs as the interface defines them
--------------------------------------------------------------------

The interface gives an issue port's tags and payload no meaning while its
``issue_valid`` is 0, and the counterexample above differs only there. So
the mutant was proved a second time, with both designs inside the wrapper
``tests/mutants/qualified_outputs.sv``, which masks each port's payload,
tags and tag valids with its ``issue_valid`` and passes every other output
through. The reference of the patched RTL and the synthesis of the mutated
RTL both take the wrapper as their top (``kapuas_isq_qualified``). Run on
``89ed196`` plus the files of this change, four threads, each proof alone.

The hints (``tools/mutant_hints/primary_read_enable_b0h1p0_stuck_1.qualified.lec``)
leave 99 register bits out of the map of names, each starting equal:

- the mutated macro's 46 read-data bits, which may differ unless port 0 has
  a grant in flight that reads bank 0 (``issued_valid[0]`` set and
  ``read_bank_q[0]`` at 0), because such a grant reads with the enable at 1
  in both designs;
- port 0's upper payload half in the issue registers (bits 45 to 89), which
  may differ while both ``issue_valid[0]`` and the payload compare's first
  record of the grant are 0;
- the recorded signature of that half (``signature_record[15:8]``), which
  may differ while the grant's second record is 0, since the compare then
  ignores it.

==================================================  =================  =======  ==========
Proof under the wrapper                             Verdict            Proof    With synth
==================================================  =================  =======  ==========
``primary_read_enable_b0h1p0_stuck_1``              PROVED EQUIVALENT  136 s    158 s
``issue_dest_tag_3_stuck_1`` (case)                 NOT EQUIVALENT     121 s    139 s
==================================================  =================  =======  ==========

The tool proved all 134,690 goals of the relation and compared 606 points
(318 outputs of the wrapper). The failing case still differs at
``issue_dest_tag[3]``, after 16 frames, because a stuck tag bit shows in
cycles where the port is valid. ``make mutant-proofs`` now runs the plain
proofs and then this one (7 min 24 s in all), and ``make
mutant-proofs-qualified-test`` runs the case under the wrapper (2 min 21
s). The mutant cannot be caught by any test that keeps to the interface.
It stays in the draw's count of survivors, which no proof changes.

On a clean clone of ``48b5e43``, ``make mutant-proofs
mutant-proofs-qualified-test`` gave the same four verdicts in 10 min 54 s
(the wrapped proof 147 s, its case 143 s) and exit status 0.

What did not work
-----------------

Without the relation as hints, the first mutant's proof ended INCONCLUSIVE
(exit 2) after 13 min with no reset and after 17 min with the reset named:
no relation between the registers was found, as one register differs. The
hint language is undocumented here; its lines were learnt from the hints
that the synthesis tool writes and from the equivalence tool's own viewer. A time-out (``MUTANT_TIMEOUT_S=20``) and an undecided
proof (the first mutant without its hints, 120 s budget) both fail
``make mutant-proof-NAME``, as they must.

Under the wrapper without its hints (the synthesis stages alone, 900 s
budget), the read-enable mutant's proof ended INCONCLUSIVE (exit 2) after
12 min 43 s: no relation between the registers was found, for the same
reason.
