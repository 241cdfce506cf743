Run 10: whole sign-off of outline A with the frozen RTL
========================================================

``make signoff OUTLINE=a SIGNOFF_ARGS=--record`` rebuilt outline A from the frozen
RTL (commit ``518246a``) with the flow of commit ``9986dbe``, ran the project's own
scripts and then the whole ``signoff run``, in 52 minutes, most of it the DRC deck.
The layout is the one routed after the global router's met1 reserve was cut from
40% to 35% (run 11).

.. code-block:: text

   four-state: 2 passed, 0 failed        (bad case: 0 passed, 2 failed, as it must)
   scan-shift: 2 passed, 0 failed        (bad case: chain 3 shifts as 974 registers)
   ok   utilization: 42.07% (cells and taps 0.507 mm2, macros 1.911 mm2, L core 5.746 mm2)
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed, 1866 s
   PASS  drc          3 of 3 items passed, 3089 s
           note: density was not checked
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rainfall_hdp:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rainfall_hdp-a (not signed off): 29 passed; failed: record

Every check passed. The verdict is FAIL only because ``signoff/pending`` still listed
``record``, which this run wrote and therefore passed. The row is removed, and the
next whole run of outline A judges the recorded figures.

Worst slack by mode and corner, as the ``slack`` check reports it:

========= ============= ========= ==========================================================
Mode      Corner        Slack     Path
========= ============= ========= ==========================================================
func      ss, setup     +0.353 ns ``hist_valid`` to the link's write clock gate
func      tt, setup     +2.617 ns ``scan_in[8]`` to the builder reset synchronizer's scan input
func      ff, setup     +2.973 ns the same
func      ss, hold      +0.341 ns ``scan_in[1]`` to a filter history register's scan input
func      tt, hold      +0.161 ns the same
func      ff, hold      +0.083 ns the same
scan      ss, setup     +1.671 ns ``rst_core_n`` to the record unit's clock gate
scan      ff, setup     +7.160 ns the same
scan      ff, hold      +0.083 ns ``scan_in[1]`` to a filter history register's scan input
func      ss, recovery  +3.998 ns core reset synchronizer to a peak-list register
func      ff, removal   +0.127 ns link read reset synchronizer to a read pointer register
========= ============= ========= ==========================================================

=========================== ================================ ==================
Figure                      Value                            Limit
=========================== ================================ ==================
Cycles per histogram        694                              700
Synthesised cells           28,144 (buffers and ties aside)  111,000
Cell area                   0.454 mm2
Utilization on the L core   42.07% (routed, before fill)     42%
Clock slew, tt              101 ps                           150 ps
Port skew, ss               0.092 ns (clk_core)              0.5 ns
Largest SRAM output load    25.0 fF (bank3 dout1[3])         27.56 fF
Power, tt, workload         56.6 mW
Static IR drop              0.021% (VDD), 0.022% (VSS)       3%
Lines / branches covered    99.01% / 98.13%                  90% / 90%
Mutants caught              28 of 30, 18 of 20 (control)     85% / 70%
DRC, LVS, antennas          0 / clean / 0
=========================== ================================ ==================

The IR drop is fed at every met5 strap pin, so it shows the block's own grid only.
Power and drop count each SRAM at 4 mW over what its Liberty states, and every SRAM
timing figure rests on the typical-only view derated by 10%; both are estimates. The
activity for power comes from a run without cell delays, so glitch power is left out.

Not checked in this run: the density rules (``[decks] density`` is off) and, by
``equiv``, the scan outputs, which it compares only with ``scan_en`` = 0; the scan
shift simulation covers the chains.
