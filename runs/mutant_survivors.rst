Mutant survivors
================

The sign-off command's mutants check was run on commit 74a1f7b (the gated RTL)
with ``signoff run signoff/erb.toml --only lock,design,bench,coverage,mutants``.
It passed its thresholds with 28 of 30 mutants killed in the set "all" and 17 of
20 in the set "control". The committed RTL before the gating change (run p1250,
commit a75a923) gave 29 of 30 and 17 of 20. Five mutants survive on the gated
RTL. Mutant 3 exists only there, since the line it changes came with the gating.
A run of the same command on commit 1364d23, whose RTL is that of 74a1f7b, drew
the same five survivors with the same descriptions.

``make mutant_module_proofs`` proves each survivor on the smallest module that
holds its change, as section Module proofs describes. Two of the five, 96 and
99, are settled by it. Mutants 3, 24 and 91 stay open.

.. list-table::
   :header-rows: 1
   :widths: 8 22 34 36

   * - Mutant
     - Where
     - What changes
     - Result
   * - 3 (all)
     - ``rtl/erb_ring.sv`` line 189
     - Bit 6 of ``read_available`` is stuck at 0 in the read-side gate enable of
       replay ring 1.
     - **Open**, no proof run. From reading the RTL, the mutant differs at the
       ring's ports: with 64 records unread and the read pointer at 0, a write
       pointer that jumps
       back to 0 under a running reader leaves ``read_available`` at 64 where
       the ring shows 0. A proof needs two guarantees from the parent: the
       reader is stopped from before the jump reaches it until it has passed,
       and the writer never holds more than 128 records. The specification
       gives the first by timing only (section Stream restart: both sides held
       together for at least 39.9 ns; section Reset lengths: the writer takes its
       reset one host edge after its synchronizer, the reader straight from
       its own), which a proof with free-running clocks cannot use.
   * - 24 (all)
     - ``rtl/erb_regs.sv`` line 519
     - The mutated netlist inverts the ``engine_state == ENGINE_IDLE`` match in
       the logic of ``defaults_pending``, so the bit clears outside
       ENGINE_IDLE, one pclk cycle later in ENGINE_SEND. The proof's copy
       builds that logic with two changes, at lines 522 and 595, since no
       single line holds it.
     - **Undecided** after 147 s: the induction did not close at length 4.
       A run of the induction step alone (``sat -tempinduct-inductonly`` on
       the same miter, with ``-show``) gave a counterexample with the engine
       in ENGINE_WAIT of the last copy with the synchronized ``host_snapshot_acknowledge`` different
       from ``snapshot_request``, so the handshakes are never idle outside
       ENGINE_IDLE and the mutant's bit is still high when the engine returns
       there. The module's snapshot acknowledge inputs can do this only after
       an APB reset that meets a snapshot acknowledge still on its way, and
       the parent does not rule that out, so no assumption was added.
   * - 91 (control)
     - ``rtl/erb_ring.sv`` line 223
     - Replay ring 1's ``read_pending`` is not cleared while the reader is
       stopped.
     - **Open.** Proved equal at the ring's ports in 1 s, but only under the
       assumption that a stop, once taken at a read clock edge, is still high
       at the next one. A reset gives that (section Reset lengths: four edges
       with every clock gate forced open). A hold need not: the core root gate
       can close one edge after a hold begins, since quiet does not look at
       holds, and the hold can end before the gate opens again. Without the
       assumption the proof finds the difference in 13 s.
   * - 96 (control)
     - ``rtl/erb_ring.sv`` line 110
     - Replay ring 3's write-side clock gate stays open, so the address and
       record registers load on every host edge.
     - **Proved equal** at the ring's ports in 1 s, with no assumption. The
       register file's address and data pins are compared only while
       ``write_enable`` is high, as the register file takes them only then.
   * - 99 (control)
     - ``rtl/erb_replay_slice.sv`` line 139
     - ``~reset`` is stuck at 1 in domain 2's ``ring_read``.
     - **Proved equal** in two parts. On the replay slice (248 s) every
       port is equal and ``ring_read`` equal while ``reset`` is low. On the
       ring (2 s) two copies whose ``read_enable`` inputs differ only while
       ``read_reset`` is high are equal at every port. The parent ties both
       resets to ``core_reset`` and ``ring_read`` to ``read_enable`` alone.

No test within the rules of the interface specification reaches 3, 24 or 91
at the chip's ports, so none was added to the sign-off list. Bench run overlap
reaches 3 and 91 by breaking one of those rules, and the unchanged RTL does
not pass it at every phase of pclk against clk_core. Section Bench runs aimed
at the open survivors gives the details.

Bench runs aimed at the open survivors
--------------------------------------

Each run below was made on commit 78b1998 with the run ``overlap`` added, from
the testbench built as the sign-off command builds it. The mutants are copies
of the RTL outside the repository, each with the change of its row in the
table above and no other. Mutant 91 changes only the clear of
``read_pending``, and mutants 3 and 91 act on replay ring 1 alone.

Run ``overlap`` (``+test=overlap``) holds ring 1 full of records below START,
which slice 1 drops as late at one per core cycle. It then resets the registers
with rst_apb_n and clears core_clock_on with the first access after the
release. That write completes as the automatic restart starts, so the core root
gate closes right after the restart has held the core side, and the restart
releases every domain while the gate is closed. The run then sets the bit
again, checks the registers, counters and counts of a restart, and replays a
new stream on domain 1. It has three passes, with 120 records, with 120 records
and one more configuration copy, and with 64 records.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - RTL
     - Run overlap
     - Where and why it fails
   * - Unchanged
     - pass
     -
   * - Mutant 91
     - fail
     - Second pass, 19 mismatches. The hold reaches ring 1 on the last core edge
       before the gate closes, which leaves the mutant's ``read_pending`` high,
       so a stale record enters slice 1 when the gate opens.
   * - Mutant 3
     - fail
     - Third pass, 2 mismatches. Ring 1 still shows 64 records after the gate
       opens, slice 1 reads the empty ring, and ``host_in_free[15:8]`` stays 0.
   * - Mutant 24
     - pass
     -

.. code-block:: text

   mutant 91: MISMATCH model: record d1 stamp 4 payload b579000000000004     was dropped as late or never driven (count 7)
   mutant 91: BENCH FAIL: 19 mismatches in run overlap
   mutant 3:  MISMATCH 21936000: host could not hand over its records in 2000 cycles (waiting 0 24 0 0, free 80800080)
   mutant 3:  BENCH FAIL: 2 mismatches in run overlap

The other eleven runs pass on all three mutants. Run overlap is left out of the
sign-off list for two reasons. It breaks the rule of the interface
specification, section Clock off and on: keep both clock-on bits at 1 across
any reset, because the automatic restart that follows it needs both clocks. And
the unchanged RTL passes it only where pclk is exactly eight clk_core periods,
as in the testbench, with no core edge to spare. With
``+passes=26 +pclk_ns=10.02`` the core gate closes before the hold reaches the
core side in pass 19, and the restart is lost there.

.. code-block:: text

   MISMATCH 147361000: counter 0b4 is 117, expected 0 (after rst_apb_n with the core clock stopped in its restart)
   MISMATCH 148132000: counter 0e0 is 1000, expected 0 (after rst_apb_n with the core clock stopped in its restart)
   MISMATCH 150733000: host could not hand over its records in 2000 cycles (waiting 0 24 0 0, free 80800080)
   BENCH FAIL: 12 mismatches in run overlap

So the rule is what keeps 3 and 91 out of reach, and the interface
specification should say that it holds until the automatic restart has ended,
as STATUS bits 14:11 show. A module proof of either would need that rule as an
assumption on the core root gate, and none has been run.

Mutant 24 needs a snapshot acknowledge that reaches pclk after the defaults
copy has started. An APB reset of the minimum length ends at least four pclk
edges after ``snapshot_request`` returns to 0, and each acknowledge follows it
within three fast edges and two pclk edges, so the handshakes are idle before
the copy starts. A sweep of a SNAPSHOT cut by rst_apb_n at 72 offsets of
1.25 ns and of 0.77 ns with clk_core at 1.25 ns, and of 1.1 ns with clk_core at
1.238 and 1.262 ns, never started the defaults copy with a handshake busy, as a
probe of the unchanged RTL showed, and mutant 24 passed the first two. The sweep
reused the step of run sweep with more offsets and was not kept.

Module proofs
-------------

``make mutant_module_proofs`` runs ``scripts/mutant_module_proofs.sh``, which
runs ``scripts/mutant_module_proof.py`` on every entry in
``tests/cases/mutant_proofs/module/``. An entry names the module and its files,
the line, the text that the mutant changes and its replacement, and what the
miter compares. For each entry the script

1. copies the RTL file and changes the named text on the named line, and stops
   if the text is not there exactly once,
2. reads the module and the copy into Yosys with ``read_slang``, flattens each,
   cuts the register file contents out and makes its pins ports, and makes
   every register and latch output a port as well,
3. writes a miter that feeds both copies the same inputs, the same register
   file read data included, and asserts that every port agrees, under the
   entry's conditions, invariants and assumptions,
4. models every clock, gate and latch as logic on one global step
   (``clk2fflogic``) and runs ``sat -tempinduct -prove-asserts -set-assumes
   -set-init-zero``, at most 4 to 6 steps and 900 s for each solver call.

Each proof runs alone under an 8 GB memory limit and a time limit of 960 s.
Only a proven base case and induction step count as proved. A time-out or an
induction that does not close is undecided, and the target fails while any
survivor is open.

The register file (``model/fakeregfile_128x64.sv``) writes on a rising
``wclk`` with ``wen_in`` high and loads its read register on a rising ``rclk``
with ``ren_in`` high. So the proofs compare the write address and data only
while the write enable is high, and for mutant 91 the read clock only while
the read enable is high or was high one step before. Any other pin is compared
on every step.

.. list-table:: Conditions and assumptions, and where the parent gives them
   :header-rows: 1
   :widths: 12 44 44

   * - Entry
     - Condition or assumption
     - Where it comes from
   * - 96
     - Write address and data compared only while the write enable is high
     - The register file model above
   * - 99_slice
     - ``ring_read`` compared only while ``reset`` is low
     - ``ring_read`` goes only to replay ring 2's ``read_enable``, and the
       parent connects the slice's ``reset`` and the ring's ``read_reset`` to
       the same ``core_reset`` (``rtl/erb.sv``, replay ring loop;
       ``rtl/erb_replay.sv``, domain slices)
   * - 99_ring
     - The two ``read_enable`` inputs agree while ``read_reset`` is low
     - What part 1 proves of the slice's ``ring_read``
   * - 91
     - ``read_data`` compared only while ``read_valid`` is high
     - The slice loads ``ring_data`` only with ``ring_valid`` high
       (``arrive`` in ``rtl/erb_replay_slice.sv``)
   * - 91
     - Assumed: ``read_reset | read_clear``, once taken high at a read clock
       edge, is still high at the next one
     - Given for a reset, not for a hold (see mutant 91 above), so 91 is not
       settled
   * - 24
     - None
     - The snapshot acknowledges stay free inputs (see mutant 24 above)

The invariants are asserted, not assumed, so the induction proves them too.
Entry 96 asserts every register equal but the address and record pair. Entry
91 lets ``read_pending`` and the read state gate's latch differ only from the
first edge of a stop to the next, with the unchanged ``read_pending`` low
there, and leaves out the read data gate's latch, which clocks only
``read_data``. Entry 24 asserts that the engine state and the restart step hold
named values, that the unchanged ``defaults_pending`` is high only in
ENGINE_IDLE, and that the two bits differ only in ENGINE_SEND or ENGINE_WAIT,
with the mutant's high.

A proof from an all-zero state covers only start states in which both copies
are equal. That is the case for a mutant, whose copies are one chip.

Checks on bad inputs
--------------------

Seven entries must not prove their input equal, and the target fails if one
gives another verdict than its entry expects. Six must find the difference.
Entry killed_98 is expected undecided: its difference needs a restart step
deeper than the four steps of the base case, so it shows only that a killed
mutant is not proved equal.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Entry
     - Bad input
     - Result
   * - killed_95
     - Mutant 95 of the same run, which the bench kills (test workload):
       ``read_request`` of a ring never rises
     - differs, 1 s
   * - killed_31
     - Mutant 31, which the bench kills (test resets): bit 9 of
       ``irq_enable`` inverted on a write to IRQ_EN
     - differs, 102 s
   * - killed_98
     - Mutant 98, which the bench kills (test registers):
       ``~restart_confirmed`` stuck at 1 in ``engine_finish``
     - undecided, 189 s
   * - 96_unconditional
     - Mutant 96 with the write pins compared on every step
     - differs, 1 s
   * - 99_slice_unguarded
     - Mutant 99 with ``ring_read`` compared in reset too
     - differs, 1 s
   * - 99_ring_unassumed
     - The ring's two ``read_enable`` inputs free in reset and out of it
     - differs, 1 s
   * - 91_unassumed
     - Mutant 91 without the stop-length assumption
     - differs, 13 s

Proof run
---------

The excerpt below is from the run of the whole target on commit 63afc94. Every
entry met its expectation but 24, and the target failed, as it must while
three survivors are open. The entries' logs are in
``build/verification/mutant_module_proofs/``.

.. code-block:: text

   scripts/mutant_module_proofs.sh   (make mutant_module_proofs, commit 63afc94)
   mutant module proofs: 96
   module proof: 31 outputs compared, 4 of them under a condition, 0 ignored, 0 invariants, 0 assumptions
     [base case 1] Solving problem with 14321 variables and 37872 clauses..
     Base case for induction length 1 proven.
     [induction step 1] Solving problem with 27400 variables and 69785 clauses..
     Induction step proven: SUCCESS!
   module proof: 96.txt proved after 1 s (expected proved)
   mutant module proofs: 99_slice
   module proof: 55 outputs compared, 1 of them under a condition, 0 ignored, 0 invariants, 0 assumptions
     [base case 1] Solving problem with 61906 variables and 165234 clauses..
     Base case for induction length 1 proven.
     [induction step 1] Solving problem with 119580 variables and 313140 clauses..
     Induction step proven: SUCCESS!
   module proof: 99_slice.txt proved after 248 s (expected proved)
   mutant module proofs: 99_ring
   module proof: no change, the two copies differ only in their split inputs
   module proof: 34 outputs compared, 0 of them under a condition, 0 ignored, 0 invariants, 1 assumptions
     [base case 1] Solving problem with 14343 variables and 38055 clauses..
     Base case for induction length 1 proven.
     [induction step 1] Solving problem with 27440 variables and 70142 clauses..
     Induction step proven: SUCCESS!
   module proof: 99_ring.txt proved after 1 s (expected proved)
   mutant module proofs: 91
   module proof: 33 outputs compared, 5 of them under a condition, 1 ignored, 2 invariants, 1 assumptions
     [base case 1] Solving problem with 14490 variables and 38431 clauses..
     Base case for induction length 1 proven.
     [induction step 1] Solving problem with 27733 variables and 70886 clauses..
     Induction step proven: SUCCESS!
   module proof: 91.txt proved after 1 s (expected proved)
   mutant module proofs: 24
   module proof: 71 outputs compared, 1 of them under a condition, 0 ignored, 5 invariants, 0 assumptions
     [base case 1] Solving problem with 162285 variables and 427855 clauses..
     Reached maximum number of time steps -> proof failed.
   module proof: 24.txt undecided (induction did not close) after 146 s (expected proved)
   ...
   24                     mutant 24   settles yes    expect proved   got undecided      147 s  MISS
   91                     mutant 91   settles no     expect proved   got proved           1 s  as-expected
   91_unassumed           mutant 91   settles check  expect differs  got differs         13 s  as-expected
   96                     mutant 96   settles yes    expect proved   got proved           1 s  as-expected
   96_unconditional       mutant 96   settles check  expect differs  got differs          1 s  as-expected
   99_ring                mutant 99   settles yes    expect proved   got proved           2 s  as-expected
   99_ring_unassumed      mutant 99   settles check  expect differs  got differs          1 s  as-expected
   99_slice               mutant 99   settles yes    expect proved   got proved         248 s  as-expected
   99_slice_unguarded     mutant 99   settles check  expect differs  got differs          1 s  as-expected
   killed_31              mutant 31   settles check  expect differs  got differs        102 s  as-expected
   killed_95              mutant 95   settles check  expect differs  got differs          1 s  as-expected
   killed_98              mutant 98   settles check  expect undecided got undecided      189 s  as-expected
   mutant module proofs: survivor 3 open
   mutant module proofs: survivor 24 open
   mutant module proofs: survivor 91 open
   mutant module proofs: survivor 96 settled by proof
   mutant module proofs: survivor 99 settled by proof
   MUTANT MODULE PROOFS FAIL

Whole-design proof run
----------------------

``make mutant_proofs`` (``scripts/mutant_proofs.sh`` and
``scripts/mutant_proof.tcl``) reads the flattened design into Yosys with the
register file contents cut out and every register file pin compared, applies
each listed mutant to a copy with ``mutate``, and runs ``sat -tempinduct`` from
an all-zero state on the miter of every named net. Only a proven base case and
induction step count as a pass. A time-out, an induction that does not close or a
failed run is a miss.

.. code-block:: text

   PROOF_TIMEOUT=900 make mutant_proofs
     [base case 1] Solving problem with 1083681 variables and 2889632 clauses..
     Base case for induction length 1 proven.
     [induction step 1] Solving problem with 2099220 variables and 5510503 clauses..
     Interrupted SAT solver: TIMEOUT!
   mutant proofs: mutant 99 undecided (solver time-out) after 930 s
   MUTANT PROOFS FAIL

A run on a mutant that the bench kills (an inverted reset synchronizer input,
``tests/cases/mutant_proofs/bad_mutant.txt``) also failed, after 731 s, but by
a time-out rather than by finding the difference. An earlier attempt with the
register file contents modelled used 27 GB and also timed out, at 47 million
clauses.

The whole-design proof settles none of the five. It is kept for the record, and
the module proofs above replace it. Both stay outside CI and ``make signoff``.
