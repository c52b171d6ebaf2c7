Run 10: partition sign-off at the release bars
===============================================

Until run 09 the partition's benches caught 25 of the 30 drawn mutants, one short
of the 26 needed. Of the five survivors, mutant 12 (bit 16 of the syndrome unit's
column term stuck at 1) had been put down to an even number of columns cancelling
the flipped bit. A closer look showed the opposite: the stuck bit enters once for
each of the layer's 36 columns, so check 16 of that layer always reads satisfied,
and a word that fails only that check would be taken as a codeword. No vector set
had a word failing exactly one check.

The new bench run ``+test=onecheck`` sends, for each of the 128 parity checks, a
strong read whose parity bits are flipped so that the word fails exactly that
check after the first iteration. Each must end uncorrectable after two iterations
at ITER_LIMIT 2. The vectors come from the model's generator (``tests/cases/onecheck``).
The run passes on the RTL in 0.34 s of simulation, and a copy of the RTL with the
mutant in each of the four layers fails it ("status 0, expected 1").

With it the mutants check passes (``--only bench,mutants --out
build/signoff/ch_mut_onecheck``, commit a4d24c5):

.. code-block:: text

   PASS  bench        12 of 12 items passed, 53 s
   FAIL  mutants      2 of 3 items passed, 340 s
           fail pending/*: nothing fails under the pending row ldpc_channel:mutants: remove the row

so the pending row was removed (commit 4264499), which left the pending list empty.

Release run, ``signoff run signoff/ldpc_channel.toml --release -j 6`` on commit
5db200d (25 minutes):

.. code-block:: text

   PASS  bench        12 of 12 items passed, 690 s
   PASS  coverage     3 of 3 items passed, 853 s
   PASS  power        3 of 3 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  gatesim      18 of 18 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1483 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ldpc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================  ============  ============
figure                    run 09        run 10
========================  ============  ============
verdict                   OPEN          PASS (release bars)
mutants caught            25 of 30      26 of 30
control mutants caught    16 of 20      16 of 20
setup slack (ps)          +31.1         +31.1
hold slack (ps)           +8.0          +8.0
power, full load (mW)     26.95         26.95
IR drop                   0.29%         0.29%
coverage, lines/branches  100 / 99.5%   100 / 99.5%
========================  ============  ============

The layout is that of run 06, unchanged.

Survivors that stand
--------------------

Four mutants of the draw still survive. Three were proved to change no output,
by ``make check-mutant-proofs`` (1.5 minutes), which ``make signoff`` runs with
``make check-mutant-proofs-bad``, where neighbouring mutants that do change an
output are seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - result
   * - 0
     - ``!cancel`` stuck at 1 in stage G of the layer decoder
     - Proved with SymbiYosys in two parts (``formal/mutant_0.sby``): on the
       partition with the scheduler's and decoder's inputs free, stage F never
       holds a column while cancel is 1 (k-induction, depth 4); under that
       property the mutated decoder has the original's next state and outputs.
   * - 25
     - bit 4 stuck at 0 in ``absolute > 63``
     - The equivalence checker gives EQUIVALENT for ``min_finder`` against the
       mutated copy: the comparison depends on bits 7 and 6 alone.
   * - 28
     - ``issuing`` stuck at 0 in the read-out unit's busy term
     - EQUIVALENT for ``decision_output`` from reset with all inputs free: a
       word is outstanding whenever ``issuing`` is 1.
   * - 15
     - read enable of check-store macro 0 stuck at 1
     - Not proved. Extra reads change nothing while the decoder alone drives the
       macro. Only an MBIST access during decoding could show it, which the top
       refuses and the interface leaves undefined, so no test from the
       specification separates the two.

Before the proofs, a scratch copy of the RTL that reports each time one of the
mutants 0, 15, 25 and 28 would take effect was run through the eight earlier
bench runs and 1,302 further codewords for each of four disturbances (core reset,
a 3-cycle disable, and a 700-cycle ``dec_ready`` stall ended by a reset or a
disable). Nothing was reported after the first reset. That copy is not committed.
