Hand mutants of the age logic and the W2 state: mutants-eco1-1
==============================================================

Of seven hand mutations of release 1.1's age logic, the bench caught four. This run settles the
other three on the patched write buffer by model checking, and records a search for the state of
design review row W2 (an aged write head that a read of its row still holds), through which the
third could show at the ports.

The three mutants, each a one-line change of ``rf_wb_buffer.v`` in the patched copy:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - ``reset_count``
     - ``age_q`` left out of the core reset
   * - ``reset_flag``
     - ``aged_q`` left out of the core reset
   * - ``flag_pulse``
     - the aged flag set only in the cycle the count reaches ``WRITE_AGE_LIMIT - 1``, so it lasts one
       cycle
   * - ``limit`` (bad input)
     - the flag set one count early, which the bench sees

Setup
-----

``make eco1-mutant-proof`` copies the patched ``rf_wb_buffer.v`` from ``make eco1-src``, makes each
mutant from it with a sed script that must change exactly its line, and runs SymbiYosys (smtbmc with
Yices, four processes) on a miter of the buffer and the mutant (``eco/formal/``). Both copies power
up in the same arbitrary state with the core reset high in the first cycle, and every input is free
after that, further core resets, ``commit`` and ``scan_en`` included. The clock advances one phase
a solver step, so the clock gates run as the project's latch model. ``scan_en`` only opens the
staging and slot clock gates in the RTL, the same in both copies. A state after scan shift is
arbitrary, which the arbitrary power-up state covers.

Outputs alone do not close by induction (a 4-step run failed on ``slot_clear`` from a pair of states
that no reset reaches), so each proof is 1-induction with invariants that are themselves asserted
and proved: every register outside the age logic equal in both copies, clock-gate latches
included; for the reset mutants, count and flag equal whenever the bank shows a head; for
``flag_pulse``, the counts equal. Every output is compared at every phase, the 2,048-bit head data
and the masks included. The traces and covers, which unroll 35 to 44 steps, compare only the urgent
flags, since the full data path did not finish in 30 minutes. ``eco/formal/eco1_mutant_cone.ys``
checks on the full miter before every task that the age state reaches no output but
``head_urgent`` and that ``head_urgent`` reads no slot data. It failed, as it should, on a copy
whose ``empty`` output was ORed with the aged flags.

Results
-------

``make eco1-mutant-proof`` in the working checkout, on the patched copy that run eco1-2 made at
commit ab0d41c, took 17 min 32 s at four processes beside a ``signoff run`` (121 MB):

.. code-block:: text

   mutant none: 0 lines changed
   mutant reset_count: 1 lines changed
   mutant reset_flag: 1 lines changed
   mutant flag_pulse: 2 lines changed
   mutant limit: 2 lines changed
   sby exit 0, 1052 s
   control: PASS (expected PASS)
   reset_count: PASS (expected PASS)
   reset_flag: PASS (expected PASS)
   pulse_assume: PASS (expected PASS)
   pulse_exact: PASS (expected PASS)
   limit_equal: UNKNOWN (expected UNKNOWN)
   limit_assume: UNKNOWN (expected UNKNOWN)
   limit_exact: UNKNOWN (expected UNKNOWN)
   limit_equal_trace: FAIL (expected FAIL)
   limit_assume_trace: FAIL (expected FAIL)
   limit_exact_trace: FAIL (expected FAIL)
   pulse_cover: PASS (expected PASS)
   reset_count_cover: PASS (expected PASS)
   reset_flag_cover: PASS (expected PASS)
   MUTANT PROOF PASS

.. list-table::
   :header-rows: 1

   * - Task
     - Mutant
     - Result
   * - ``control``
     - none
     - proved equal (checks the harness and its invariants)
   * - ``reset_count``, ``reset_flag``
     - reset mutants
     - proved equal at every output
   * - ``reset_count_cover``, ``reset_flag_cover``
     - reset mutants
     - covers reached: the age state of the two copies differs one step after the reset, so the
       proofs are not vacuous
   * - ``pulse_exact``
     - ``flag_pulse``
     - proved: ``head_urgent`` of a bank differs exactly when, in the cycle before, the core reset
       was low, a head was shown with its aged flag set, it did not commit, its count was not at
       ``WRITE_AGE_LIMIT - 1`` and the queue did not stay full. Every other output is equal.
   * - ``pulse_assume``
     - ``flag_pulse``
     - proved equal at every output when an aged head commits at the next edge
   * - ``pulse_cover``
     - ``flag_pulse``
     - both covers reached (the urgent flags apart)
   * - ``limit_*``
     - ``limit``
     - the three proofs end undecided, as they must, and the three traces fail with a counterexample
       17 cycles after the reset

The two reset mutants are equivalent: a core reset clears every head, and the age state matters only
while a head is shown. In the block, where the BIST waits for every queue to drain before it takes
the banks, an aged head that does not commit while its queue is not full is either held by a read of
its row (the W2 state) or a partial write in its read cycle; the arbiter ignores the urgent flag in
the merge cycle that follows, so there the mutant changes nothing. ``flag_pulse`` can therefore show
at the ports only through the W2 state.

Search for the W2 state
-----------------------

These searches ran outside the repository and are not committed. They were bounded, and none
decided the question. Each held the APB side, the BIST start, ``test_mode`` and ``scan_en`` at 0,
the swizzle, tags, lane mask and write data constant, and left the SRAM read data free.

.. list-table::
   :header-rows: 1

   * - Search
     - Result
   * - Cover on the block (smtbmc, 56 steps, stopped at 30 minutes)
     - a held head with its count at 10 reached at step 43; 12, 14 and aged-and-held not reached
   * - Assertion "no head aged and held" (``abc bmc3``, ``abc pdr``, 30 minutes each)
     - no counterexample through frame 54; ``pdr`` undecided at frame 38
   * - Random stimulus in Verilator, 8 seeds, 74 million cycles
     - a held head's count reached 11 at most; no head was aged and held
   * - Directed stimulus: two requests keep bank 0 busy, a write to bank 0 waits behind them and
       holds a read of its row, a younger request adds three bank-0 reads, then a request reading
       bank 2 rows 1, 4 and 9 and a write to bank 2 row 9 are accepted at one edge
     - the bank 2 write stays held until its count reaches 11; the read of row 9 issues 13 cycles
       after acceptance

Ageing needs a count of 16, so the margin found is 5 edges. Only two requests issue at a time and
sets drain in order, and we saw no way past about 11, but that is not proved. The README's earlier
statement that the read issues within ten cycles was wrong and has been corrected, with design
review row W2.

Not done
--------

- No proof on the netlist, and no proof on the whole block. The W2 state stays open as a weakness.
- The directed and random searches are not part of the bench.
