Release 1.1 ECO: how the stage was made to hold
===============================================

Release 1.1 adds the payload compare, the payload injection and spare cells
to both routed release-1.0 layouts (specification, section "Release 1.1").
The first versions of the ECO stage were judged on the release-1.0
databases of ``make signoff`` at ``22bbf15``, with ``signoff run --only``
and the own checks, before any whole run. Each finding below changed the
stage or the RTL patch. The figures of the final stage are in
``runs/signoff_10_11.rst``.

Taps on the synthesized nets
----------------------------

The first stage found each signal that it reads or rewires by its module
port in the synthesized netlist, and took the net of the port's driver in
the layout. ``equiv`` then found three checker registers different from the
reference (``u_checker.lane_payload[44]``, ``[134]`` and
``u_checker.u_payload_inject.armed``). The checker's beat transfer had been
tapped at the output of ``u_checker._6335_``, an inverter of the strobe
register. Layout repair had put a second inverter in front of it and hung
its old readers behind two more, so that net carried the inverted strobe::

  eco_checker_inject_flip_0/B: u_checker._2354_ <- u_checker._6335_ (INVx3)
      <- rebuffer4738 (INVx3) <- u_checker.g_lag.strobe_stage[17] (QN)

Reader pins were no better. In the narrowed layout the inverter
``u_checker.u_entry_array._13256_``, a reader of the tag injection strobe,
had lost the inverter in front of it, and the AO32 cells behind it had their
pins swapped to match. A cell of the synthesized netlist therefore need not
keep its function in the layout. Only flip-flop D and QN pins, macro pins
and the buffers behind the input pins are sure, and the stage now reads and
changes nothing else: every register whose next state changes gets a gate
in front of its D pin. The payload-target ``INJECT`` write was moved to an
address of its own inside the register block, so that the tag injection
needs no change, and the lookup of signals by module port was dropped.

Duplicate records and undecided points
--------------------------------------

With D-pin gates, ``rtl`` still found ``rob_index`` different from the RTL.
The payload compare kept its own copies of the tag compare's parity and
valid records, and in states where the copies disagree, which no run
reaches but a proof of next states counts, the two index rules gave
different results. The RTL patch now names the primary's index on a payload
difference only when nothing else failed, and otherwise keeps the tag
compare's index, which the stage builds from the mismatch bits at the cause
register's D pins and from records of its own. ``rtl`` then passed, with 19
of 29,771 points on random cycles (the allocators' free counts, as in
release 1.0).

``equiv`` then left 28 registers of the decision undecided, among them
cause bit 3, which the change does not touch. The signature sat in
``issue_pipeline``, so the reference took that module, with its parity trees,
from the patched synthesis. The signatures moved into ``payload_signature``,
a module of their own, the reference kept the release-1.0
``issue_pipeline``, and ``equiv`` passed at every point in 177 s.

Slew, hold and the clock nets
-----------------------------

``electrical`` found four pins over the slew limit (the checker's delayed
beat transfer, 475 ps at SS, and an issue-valid register's net, 324 ps). The
delayed-strobe inverters became INVx4, and the issue-valid taps go through
an inverter beside the register. A design repair over all nets fixed the
slews too, but it rebuffered scan-enable and reset nets, and the narrowed
revision then needed 213 hold buffers, so it was dropped. A buffer beside a
copy's register that feeds shared logic also counts as a misplaced shared
buffer, and stopped the hold stage.

The first hookup hung every flop of a copy on the clock net of the member
behind which it joins the chain: six checker flops on one leaf net raised
its load to 59.6 fF and held a scan hop to +3.7 ps. Clock and scan were then
chosen apart, the clock as the nearest clock net with fewer than two new
flops. The first ``make signoff`` of that version failed ``equiv``, ``rtl``
and ``gatesim``: the checker's new bank registers had landed on the gated
clock of an entry, so they loaded only when that entry's gate was open, and
the checker's signatures came from the wrong bank. A new flop now takes
only a clock net that reaches the clock pin through buffers and inverters
alone. The same run found 22 pins over the slew limit: the new bank
register drove 19 loads, and a copy's new flops, all spliced in behind one
member, made long scan hops. The bank register now drives two INVx4, and a
copy's flops go into the chains by pairs of neighbours, each pair behind its
nearest member, so that every chain still grows by an even count.

The next whole run of the base configuration passed every check but
``clocks``: six new record flops had a clock slew of 72.3 ps at TT against
the limit of 60 ps, on shared leaf nets whose wires to them were long. The
shared new flops now come in clusters of ten, each on a BUFx4 clock buffer
placed among them and fed from the nearest ungated shared leaf net. Their
worst clock slew at SS in the flow's timing is then 55.9 ps, against 71.2 ps
for the existing flops.

That run's own clock-skew check of the base layout missed its targets: the
largest shared insertion delay was 301.1 ps at SS (target 300) and the
spread across branches 65.1 ps (target 60). The record flops behind the
clock buffers came last, a whole buffer stage below the leaf nets. Each
clock buffer of the new flops now takes its input from the net that feeds
the leaf buffer it was hung below, so that it stands at the leaf level. On
both layouts rebuilt at ``999b663`` the check passes: base shared insertion
at most 279.6 ps and 43.6 ps across branches, narrowed 266.9 ps and 37.3 ps.
The hold stage then adds 29 delay buffers in the base revision and 207 in
the narrowed one.

Scan hops into the new records leave hold at -14.4 ps in the base revision
after the stage, and -13.4 ps in the narrowed one (``make signoff`` at
``2764fd8``). The routed flow's hold stage then repairs them with delay
buffers: 83 and 275 of them, ending at +13.4 and +17.1 ps in the flow's
timing.

In that run the narrowed configuration failed ``electrical``: the copy of
the primary's beat transfer, an AND2x2 beside the dispatch pins, drives the
injection gates at both lane registers, 140 um apart, with a slew of 350 ps
at SS against 320 ps. The injection's long-net drivers are AND2x6 and INVx8 since; on both
layouts rebuilt with them, ``signoff run --only electrical`` passed, with
the worst slew at SS 270.2 ps (base) and 268.1 ps (narrowed). No whole run
of that version has been made.

Not checked here
----------------

These runs used only the sign-off groups named above and the own checks;
the whole runs are in ``runs/signoff_8_9.rst`` and
``runs/signoff_10_11.rst``. The intermediate layouts
were not kept.
