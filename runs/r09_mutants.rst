Run 09: the four surviving mutants at 12 taps
=============================================

The mutant draw of ``signoff run signoff/rainfall_hdp.toml -D outline=a --only
lock,design,bench,coverage,mutants`` (output in ``build/signoff/cov5``) left four
survivors. Each was read against the RTL and the detection datapath contract of the
specification. None of them can change a record, an interrupt, ``hist_ready`` or the
timing of ``rec_valid`` at the default 12 taps, so no case and no bench check was
added. They are recorded as equivalent mutants, and the RTL, the bench and the cases
are unchanged.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 437 s
     note: survivor 17 (all): rtl/detect_pipe.v:74: 'twice_index <= highest' stuck at 1 ...
     note: survivor 31 (all): rtl/subtract_loop.v:494: u_subtract.state[1] stuck at 1 in
           'state == AMPLITUDE' ...
     note: survivor 101 (control): rtl/os_cfar.v:159: 'in_valid && in_ctx' stuck at 1 ...
     note: survivor 110 (control): rtl/bank_xbar.v:157: u_xbar.slot_valid_2 stuck at 1 ...

Why each one is equivalent
--------------------------

Mutant 17 drops the upper bound of ``lower_tested`` in ``detect_pipe``. Word n
decides cells 2n - OFFSET and 2n - OFFSET + 1, and a window ends at word
``clipped_high[9:1] + DECISION_LAG`` with ``in_hi`` equal to ``clipped_high``. At 12
taps OFFSET is 16 and DECISION_LAG is 8, so the lower cell of the last word is
2 floor(in_hi / 2) and never lies above ``in_hi``. Stream words have ``in_ctx`` = 0.
The same holds at 8 taps (14 and 7). At 6 taps OFFSET is 13 and DECISION_LAG is 7,
so the lower cell of the last word is ``in_hi`` + 1 whenever ``in_hi`` is even. The
mutation was applied by hand to a 6-tap copy of the RTL, and the edges run then fails
on channel 5. Its second return lies one cell above the first return's re-tested
range, and the window lists it again with ``refit`` set:

.. code-block:: text

   BENCH FAIL: record 56 (edges entry 56): expected 54ad47dec5086800, seen 54adc7dec5086800

The same copy at 8 and 12 taps passes all twelve runs. The sign-off draws its mutants
at 12 taps only.

Mutant 31 lets PREPARE (4'd1) pass the test ``state == AMPLITUDE``, so
``first_word``, ``last_word``, ``window_start``, ``window_end``, ``window_lo``,
``window_hi`` and ``tap_base`` are also loaded from ``base`` in PREPARE. ``base``
changes only when the divider finishes, about ten cycles into GAIN, so in PREPARE it
still holds the value of the last AMPLITUDE and the load writes the values that are
already there. Only the first entry after power-up, or after a core reset that falls
between the divide and AMPLITUDE, loads other values during GAIN. AMPLITUDE overwrites
them before SCALE, READ and WINDOW read them, and the write-back path that uses
``tap_base`` is empty during GAIN. A scratch copy of the RTL compared the loaded and
the held values in every PREPARE cycle of the twelve runs, and they differed only in
the first PREPARE after power-up.

Mutant 101 loads the CFAR's window value at position 5 on stream words too. Only a
window word that is not the first of its window reads it, because ``in_first`` zeroes
``base_value``. Such a word always arrives in the cycle after the previous word of
its window. The subtraction loop claims window words back to back, and
``window_hit`` can hold only the first word of a window clipped at word 0, while the
subtraction's reads of the lowest words are still in flight. A stream word can take
the freed slot, but the window word behind it has ``in_first`` set. A cycle model of the
reads, the scoreboard and the claims for every base cell found holds only before
word 0 (bases 0 and 1 at 12 taps, 0 to 3 at 8 taps, 0 to 4 at 6 taps) and none inside
a window. A display in ``os_cfar`` of the scratch copy never saw a later window word
follow a stream word at 6, 8 or 12 taps. Note that run 05 said a window never waits
at 12 taps. It does wait one cycle when its entry sits at cell 0 or 1, which the
edges run reaches, but still before its first word.

Mutant 110 loads ``det_last`` at every edge of the crossbar's clock instead of only
when ``slot_valid_2`` is set. ``det_valid`` is loaded from ``slot_valid_2`` at the
same edges, so ``det_last`` is unchanged whenever ``det_valid`` is 1. In
``detect_pipe`` the flag only travels in the tag lines beside the valid bits, and
``peak_select`` uses it only as ``stream_word && in_last`` and
``window_word && in_last``, which include the valid bit of the same word.

============ ===================================== ========== ===================== ===========
Mutant       Change                                Before     What was done         After
============ ===================================== ========== ===================== ===========
17           ``lower_tested`` without upper bound  survived   analysis, 6-tap copy  equivalent
                                                              fails ``edges``       at 12 taps
31           window registers also load in         survived   analysis, PREPARE     equivalent
             PREPARE                                          probe
101          CFAR window value at position 5       survived   analysis, cycle       equivalent
             loaded on stream words                           model of the holds
110          ``det_last`` loaded without a slot    survived   analysis              equivalent
============ ===================================== ========== ===================== ===========

Results
-------

``signoff run signoff/rainfall_hdp.toml -D outline=a -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/mut_final`` on the unchanged
tree gave the same four survivors:

=================== ============ ============
Item                cov5         mut_final
=================== ============ ============
Mutants, all        28 of 30     28 of 30
Mutants, control    18 of 20     18 of 20
Lines covered       99.007%      99.007%
Branches covered    98.131%      98.131%
RTL simulation      5.30 s       5.19 s
Bench check         28.3 s       77.9 s
=================== ============ ============

The time of the bench check includes building the bench, and this run used four
cores. The twelve runs themselves take about 5 s, and the workload still gives 694
core cycles per histogram. ``bash scripts/bench_taps.sh 6 8`` ended with 24 passed
and 0 failed, and ``python3 model/test_model.py`` with 35 passed, 0 failed and 1
known miss.
``make cases`` was not rerun, because no case maker changed.

You can repeat the last run of a survivor with
``build/signoff/mut_final/mutants/runs/NUMBER.log.cmd``.

What was not checked
--------------------

The four verdicts rest on reading the RTL, on displays in a scratch copy of the RTL
and on the cycle model. None of them is a formal proof, and the sign-off's own proof
left them undecided. Mutant 17 becomes reachable for any ``TAPS`` and ``GUARD`` where
G + T - D + 8 is even, as at 6 taps, and only ``bench_taps.sh`` runs that length.
