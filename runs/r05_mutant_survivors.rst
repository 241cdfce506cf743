Run 05: better tests for the surviving mutants
==============================================

Run 04 left eight mutants alive. Each got a test that aims at it, with the expected
records from the reference model, and the RTL was not changed.

``signoff run --only design,bench,coverage,mutants`` afterwards:

=================== ============ ============
Item                Before       After
=================== ============ ============
Bench runs          11 of 11     12 of 12
Mutants, all        26 of 30     30 of 30
Mutants, control    16 of 20     18 of 20
Lines covered       98.7%        98.96%
Branches covered    97.7%        98.07%
=================== ============ ============

The bench's simulation takes 4.85 s for all twelve runs.

========= ========================================== =================================
Mutant    Now caught by                              How
========= ========================================== =================================
7         ``queue`` (new run)                        the last beat of a fill offered
                                                     in each of 25 cycles around the
                                                     start of the next first pass
101       ``backpressure``                           the record port held until the
                                                     link stalls; every bank must fill
104       ``backpressure``                           a walk read whose echo waits
                                                     through a long stall
13        ``edges``                                  coefficients up to 255 with bins
                                                     near 3,700
16        ``edges``                                  a weaker return one template
                                                     length past a window's last cell
12        ``reset_hist``                             a 3.6 ns builder reset in scan
                                                     mode, between core edges
========= ========================================== =================================

Two mutants survive, and no input at 12 taps changes an output with them:

* 90, ``candidate_valid`` of the subtraction loop never reset. Every reset lasts at
  least two core edges with the unit clock running, and the pulse that feeds the flag
  is reset, so the flag clears. A shorter pulse in scan mode changes only list fields
  that the fit ignores while the loop is idle.
* 102, a window-context CFAR value loaded on stream words too. At 12 taps a window's
  words always arrive in consecutive cycles, because the scoreboard never holds a read,
  and the first word of each window ignores the held values. At 6 and 8 taps a window
  clipped at word 0 does wait, but the mutants run at the default 12 taps only.

The ``queue`` run is aimed at the RTL's present latencies. If they move by more than
about seven cycles, it still passes but may stop catching mutant 7.
