Host register accesses while the host gate is closing
======================================================

Bench run ``gates`` (``+test=gates``) fails on the RTL of commit 78b1998, the
RTL of release 1.0, and passes on the fixed RTL that follows it.

The run delivers ten records on domain 1, leaves a host output beat offered
and not taken, and clears host_clock_on. The host root gate then stays open
until the host takes the beat, as the interface specification, section Clock
off and on, states. While it waits, the run reads and writes REPLAY_LIMIT[0]
and writes RESTART for domain 1, and lets the host take the beat during the
RESTART.

The interface specification fixes the outcome of all three accesses in
section Access and in section Where requests meet: an access to a core, host
or both register while that domain's clock-on bit is 0 or its gate is not yet
open completes with ``apb_pslverr`` and has no effect. The register unit checks
only the synchronized gate state (``available`` in ``rtl/erb_regs.sv``), so all
three complete without error. The RESTART then runs while the host gate
closes, the host side of ring 1 never takes its hold, and once the clock-on bit
is set again slice 1 reads the old stream from ring 1 a second time.

.. code-block:: text

   MISMATCH 1376000:  read of 040 completed without pslverr (host_clock_on is 0)
   MISMATCH 1486000: write of 040 completed without pslverr (host_clock_on is 0)
   MISMATCH 1676000: RESTART of d1 completed without pslverr while host_clock_on is 0
   MISMATCH 1926000: REPLAY_LIMIT[0] reads 50 after a write that should have failed
   MISMATCH model: d1 drove b5a2000000000001 at count 1 with no record due
   ...
   MISMATCH model: d1 drove b5a200000000000a at count 10 with no record due
   MISMATCH 2726000: counter 084 is 10, expected 0 (host registers while host_clock_on is 0)
   MISMATCH 3286000: counter 0a4 is 10, expected 0 (host registers while host_clock_on is 0)
   BENCH FAIL: 16 mismatches in run gates

ACCEPTED[1] still reads 10 after the restart, which shows that the host side
missed it. The core side cannot be caught the same way, because the core gate
closes about 16 ns after the CLOCK write, before the next access is decided.

Release 1.0 (commit 78b1998) has this fault. The fix after it makes
``available`` also require the clock-on bit of each domain, as section Access
states, and adds run gates to the sign-off list as its twelfth run. On the fixed
RTL, ``signoff run signoff/erb.toml --only lock,design,bench,mutants`` passed:
bench 18 of 18 items with run gates among them, and the mutants check with the
same five survivors as before (3, 24, 91, 96 and 99).
