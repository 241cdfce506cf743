Run 04: testbench and mutants through the sign-off command
==========================================================

``signoff run --only lock,design,bench`` passed all 15 items, with the workload at
657 core cycles per histogram at 12 taps (633 at 8 taps).

The first ``--only mutants`` run stopped before drawing a mutant: the bench failed on
the RTL as the mutant flow's front end reads it.

.. code-block:: text

   error run: with no mutant on, run test=workload of rainfall_hdp_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL: record 1 (workload entry 1): expected
   fc0a001000003000, seen fc0a001000000000

The echo of a template write read back 0. A small bench of ``config_regs`` alone
showed the same: that front end wrote zero through the variable part-select on the
left of the template write. The table writes now go through constant selects in a
loop, and both readings agree.

The second run passed the bars, with 19 mutants set aside by rule and these
survivors, each of which needs a better test:

========= ===================================================================
Mutant    Change that no run caught
========= ===================================================================
7         ``bank_manager``: a constant bit in the queue position compare
12        ``sync_cell``: a first stage of the FIFO write pointer never reset
13        ``matched_filter``: bit 19 of a product sum stuck at 0
16        ``detect_pipe``: the upper bound of the tested window stuck true
90        ``subtract_loop``: ``candidate_valid`` never reset
101       ``bank_manager``: the free-bank test inverted
102       ``os_cfar``: a window value loaded on stream words too
104       ``config_regs``: the echo value's load condition inverted
========= ===================================================================
