Release 1.4 register cases on release 1.3's RTL
===============================================

Two faults in release 1.3's shared register logic were shown by
simulations driven only at the ports.

* A ``WRITE`` to the unlisted address 13 armed a payload injection.
  ``config_registers`` stored an ``INJECT`` write with target bit 3 under
  the internal address 13, but stored every other packet's address as it
  arrived, so a packet naming 13 decoded as the injection. The micro-op
  that followed issued with payload bit 44 inverted, was killed, failed
  again on its reissue and was rolled back, and ``COUNT`` rose by 2.
* With the count saturated at 255 no divergence raised the fault flag.
  ``raise_request`` needed the count after the update to exceed the count
  before it, which an increment at 255 never gives. Once the flag was
  cleared, a permanent fault that kept diverging was not reported again
  while ``DECAY`` was 0.

The fix (``eco/fix.patch``) stores address bit 1 as pin bit 1 OR pin bit 3
and raises on a divergence that no decay tick cancels and that leaves the
count above ``THRESHOLD``. ``eco/fix_bench.patch`` brings the model's raise
rule, the unit test's saturated cases and the testbench's ``registers``
cases. ``make fix-registers-test`` applies the bench patch alone to release
1.3's sources and requires both to fail there.

Run
---

``make fix-registers-test`` at ``388d15e`` in the working build, seed 1 at
1111 ps:

.. code-block:: text

   BENCH registers: FAIL cycle 69: WRITE address 13 data 0: micro-op on port 0 issued 2 times, expected once
   BENCH registers: FAIL cycle 69: WRITE address 13 data 0: 1 kills and 1 rollbacks, expected none
   BENCH registers: FAIL cycle 76: WRITE address 13 data 0: address 6 reads 00000002, expected 00000000
   BENCH registers: FAIL cycle 146: WRITE address 13 data 2: port 1 issued bit 44 = 0, rename sent 1
   BENCH registers: FAIL cycle 3297: kill after the clear at 255: FAULT reads 00000000 in cycle K+1, expected 5
   BENCH registers: FAIL cycle 3322: kill after the clear at 255: fault_report_flag did not rise 2 to 4 fault_clk cycles after cycle K+1
   BENCH registers: FAIL cycle 3554: held clear at 255: FAULT reads 00000000 in cycle t0+25, expected 5
   PASS fix-registers-test: both fault cases fail on release 1.3's RTL
   unit: divergence_counter_tb: FAIL cycle 304: saturated increment above threshold 254 raises the flag (count 255, flag 0, cause 0001)
   unit: divergence_counter_tb: 36 passed, 4 failed
   PASS fix-registers-test: the saturated case of the unit test fails on release 1.3's RTL

====================================  ==================================  ==================================
Item                                  Release 1.3's RTL                   Release 1.4's RTL
====================================  ==================================  ==================================
``registers``, own checks             35 failed, in the address-13 and    pass, 3,676 cycles
                                      saturated-count cases
``registers``, model compare          fails from cycle 54 (payload bit    pass
                                      44, then ``rob_kill``)
Divergence counter unit test          36 passed, 4 failed                 40 passed, 0 failed
Every other run of the list           not run                             pass at 1111 and 1176 ps
Random run, seeds 1 to 200            not run                             200 passed (``make fix-random-seeds``)
====================================  ==================================  ==================================

Every address-13 case failed with data 0, 1, 2 and 3 and with the random
data of the unlisted-address case. Addresses 8 to 12, 14 and 15, the
payload target of ``INJECT`` and ``THRESHOLD`` 255 at the saturated count
pass on both RTLs. They guard the boundaries of the change.

The check itself was seen to fail: with release 1.4's RTL in place of
release 1.3's, ``make fix-registers-test`` ends with ``FAIL
fix-registers-test: the register cases passed on release 1.3's RTL``.

The sign-off allows twelve bench runs, and the first configuration with
``+test=registers`` as a thirteenth failed its design check (``bench/runs:
13 runs (at most 12)``). The cases now run after the ``fault`` run in the
same run (``+test=fault +then=registers``, 7,855 cycles).

Not run: the cases in the four-state simulator.
