Run 20: the testbench on release 2.0's sources
==============================================

Run 20 judged the testbench on commit ``729d364``, where release 1.1's CFAR reset
values and the block revision, now 0x20 on eight tie cells, are part of ``rtl/``, the
reference model, the bench and the cases. The bench was run at 12 taps through the
sign-off command and at 6 and 8 taps with ``scripts/bench_taps.sh``, and coverage and
both mutant draws were run twice, each time with four threads::

    signoff run signoff/rainfall_hdp.toml -j 4 --only lock,design,bench --out build/signoff/m_bench
    bash scripts/bench_taps.sh 6 8
    signoff run signoff/rainfall_hdp.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/m_mutants
    signoff run signoff/rainfall_hdp.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/m_mutants_again

The four survivors are those of run 09. One of them is caught at 6 taps by the
``edges`` run and the other three change no port at any template length, so no run,
check or case was added, and the bench, the cases and the model are unchanged.

Bench
-----

=========== ============ ====================
Taps        Runs passed  Cycles per histogram
=========== ============ ====================
12          12 of 12     694
8           12 of 12     669
6           12 of 12     661
=========== ============ ====================

At 12 taps the sign-off command passed 16 of 16 items, with the RTL simulation of all
twelve runs taking 4.3 s. ``bench_taps.sh`` stopped at the build on this tree, because
``rtl/tie_cell.v`` instantiates ``sky130_fd_sc_hd__conb_1`` and ``tb/models`` holds no
model of it. The sign-off command models kit cells itself, so its bench is not
affected. The 6 and 8 tap results above came from a scratch folder that linked the
repository's files, added a two-line model of the cell (``HI`` at 1, ``LO`` at 0) beside
the models of ``tb/models`` and gave the script a build folder of its own. ``make
bench-taps`` needs that model in ``tb/models`` before it can build.

To see that the bench checks the revision and the reset values, five copies of the
RTL were edited by hand outside the repository and run at 12 taps. Each failed:

==================================== =========== ==============================================
Edit in ``config_regs.v``            Runs failed First failure
==================================== =========== ==============================================
``REVISION`` 0x21                    12 of 12    the echo of the INFO read shows INFO =
                                                 210c03, whose revision is not 20
``REVISION`` 0x12, release 1.2's     12 of 12    the same, with INFO = 120c03
``CFAR_RANK`` reset 0xD              reset_core  ``reset_core_c`` entry 3, the echo of
                                                 ``CFAR_RANK``
``CFAR_SCALE`` reset 0x22            reset_core  ``reset_core_c`` entry 4, ``CFAR_SCALE``
``MIN_LEVEL`` reset 1,536 T + 1      reset_core  ``reset_core_c`` entry 5, ``MIN_LEVEL``
==================================== =========== ==============================================

Coverage and mutants
--------------------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 44 s
     pass lines: 99.008 % (at least 90), 998 of 1008 covered
     pass branches: 98.138 % (at least 90), 527 of 537 covered
   PASS  mutants      2 of 2 items passed, 243 s
     pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
     pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
     note: survivor 17 (all): rtl/detect_pipe.v:74: 'twice_index <= highest' stuck at 1 ...
     note: survivor 31 (all): rtl/subtract_loop.v:494: u_subtract.state[1] stuck at 1 in
           'state == AMPLITUDE' ...
     note: survivor 101 (control): rtl/os_cfar.v:159: 'in_valid && in_ctx' stuck at 1 ...
     note: survivor 110 (control): rtl/bank_xbar.v:157: u_xbar.slot_valid_2 stuck at 1 ...

The survivors keep run 09's numbers, since the draw follows each expression's own text
and none of theirs changed. Each survivor
was applied by hand to a copy of the RTL, and the copy was run at 6, 8 and 12 taps.
Copies with displays added, but no mutant, showed when a survivor's change can reach
the logic behind it.

Mutant 17 drops the upper bound of ``lower_tested``. The last word of a window decides
cells ``2 floor(in_hi / 2) + 2K - OFFSET`` and the one above, with ``2K - OFFSET`` equal
to 1 when G + T - D + 8 is even and to 0 when it is odd. The mutant therefore marks the
cell above ``in_hi`` as tested whenever ``in_hi`` is even and T is 6, 9 or 10 (G = 3),
and never at 7, 8, 11 or 12 taps. The display saw such a word in every run at 6 taps
and in none at 8 or 12 taps. The mutant's copy fails the ``edges`` run at 6 taps, whose
channels 5 and 6 put a weaker return one cell above a window's tested range, and
passes every run at 8 and 12 taps:

.. code-block:: text

   bench-taps: 6 taps, test=edges FAILED
   BENCH FAIL: record 56 (edges entry 56): expected 54ad47dec5086800, seen 54adc7dec5086800

Mutant 31 also loads the window registers (``first_word`` to ``tap_base``) from
``base`` in PREPARE. ``base`` changes only when the divider finishes in GAIN, so the
load repeats the values of the last AMPLITUDE, except in the first PREPARE after
power-up or after a core reset that falls between the divide and AMPLITUDE. None of these registers is read in PREPARE or GAIN. ``window_lo`` and
``window_hi`` feed the stale test, which acts in SCALE, and the crossbar, which takes
them only with window words, and the last of those has passed before WAIT_WINDOW ends.
``tap_base`` serves the write-back, which is empty by then. AMPLITUDE loads every one
of them again. The display found one differing PREPARE in each of the 36 runs, the
first after power-up, and the mutant's copy passed all 36. None of this depends on T.

Mutant 101 loads the window value of CFAR position 5 at every edge of the CFAR's clock.
Only a window word that is not the first of its window reads it, so the mutant differs
only if such a word does not follow another word of its window in the cycle before.
Window words are claimed one a cycle, and the one hold, the scoreboard, delays a word
only while its subtraction write is in flight. The subtraction's writes and the
window's reads both advance a word a cycle, so a hold can fall only on the first
window word that lies among the subtracted words. A hold needs an entry within a few
cells of bin 0 (bases 0 to 4 at 6 taps and 0 and 1 at 12 taps, as run 09 found), and
the window then starts at word 0, which is also the first subtracted word. The display,
which reported any window word after a cycle without one, never fired at 6, 8 or 12
taps, and the mutant's copy passed all 36 runs. The argument holds for every T from 6
to 12.

Mutant 110 loads ``det_last`` at every crossbar edge instead of only with
``slot_valid_2``. ``det_valid`` is loaded from ``slot_valid_2`` at the same edges, and
from there to ``peak_select`` the flag travels in tag lines beside the valid bits and is
used only together with the valid bit of its own word. The mutant's copy passed all 36
runs. It is equivalent at every length.

================= ============================================= =================================
Mutant            Change                                        Verdict
================= ============================================= =================================
17                ``lower_tested`` without upper bound          caught by ``edges`` at 6 taps,
                                                                equivalent at 7, 8, 11 and 12 taps
31                window registers also load in PREPARE         equivalent
101               CFAR window value at position 5 loaded at     equivalent
                  every edge
110               ``det_last`` loaded without a slot            equivalent
================= ============================================= =================================

Before and after
----------------

=================== ======================= ===================== =====================
Item                Run 09, ``mut_final``   Run 20, ``m_mutants`` ``m_mutants_again``
=================== ======================= ===================== =====================
Bench runs          12 of 12                12 of 12              12 of 12
Mutants, all        28 of 30                28 of 30              28 of 30
Mutants, control    18 of 20                18 of 20              18 of 20
Survivors           17, 31, 101, 110        17, 31, 101, 110      17, 31, 101, 110
Lines covered       99.007%                 99.008%               99.008%
Branches covered    98.131%                 98.138%               98.138%
RTL simulation      5.19 s                  3.73 s                3.34 s
=================== ======================= ===================== =====================

Run 09's figures are those of release 1.2's RTL and bench. ``bash
scripts/bench_taps.sh 6 8`` from the scratch folder passed 24 of 24 runs again after
the second mutant run, and ``python3 model/test_model.py`` ended with 43 passed,
0 failed and 1 known miss. ``make cases`` was not run, because no case maker changed,
and the model's check that the committed case files are the generator's passed.

What was not checked
--------------------

No case exists at 7, 9, 10 or 11 taps, so those lengths were not simulated. At 9 and
10 taps mutant 17 is reachable by the rule above, and no run there shows that a bench
would catch it. The verdicts on mutants 31, 101 and 110 rest on reading the RTL, the
displays and the mutants' copies at 6, 8 and 12 taps, not on a proof, and the sign-off's
own proof left them undecided. ``bench_taps.sh`` always works in
``build/bench_taps`` and empties each length's folder first, so two runs of it at once
in one tree overwrite each other. The netlists were not simulated.
