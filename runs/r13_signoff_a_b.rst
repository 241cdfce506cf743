Run 13: whole sign-off of both outlines after the read-region split
====================================================================

Both outlines were laid out again from the floorplan with the split read regions of
run 12 (flow of commit ``1fb21d2``, RTL of commit ``518246a``) and judged by
``make signoff OUTLINE=b SIGNOFF_ARGS=--record`` and then ``make signoff OUTLINE=a
SIGNOFF_ARGS=--record``, one after the other. ``--record`` renewed the figures in
``runs/signoff.csv``, because the new placement moves them. Both runs used the
machine's build folder, in which make redid only the stages whose inputs had changed
since the layouts were made; neither started from an empty build folder.

.. code-block:: text

   outline b
   four-state: 2 passed, 0 failed        (bad case fails, as it must)
   scan-shift: 2 passed, 0 failed        (bad case fails, as it must)
   ok   utilization: 46.79% (cells and taps 0.492 mm2, macros 1.911 mm2, L core 5.134 mm2)
   PASS  placement    4 of 4 items passed, 290 s
   PASS  lvs          11 of 11 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 2533 s
   SIGNOFF PASS rainfall_hdp-b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   outline a
   four-state: 2 passed, 0 failed        (bad case fails, as it must)
   scan-shift: 2 passed, 0 failed        (bad case fails, as it must)
   ok   utilization: 42.06% (cells and taps 0.507 mm2, macros 1.911 mm2, L core 5.746 mm2)
   PASS  placement    4 of 4 items passed
   PASS  lvs          11 of 11 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 3076 s
   SIGNOFF PASS rainfall_hdp-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both outlines are signed off. ``record`` had nothing to compare, because both runs
wrote new figures; the next run of either outline is held to them.

Worst slack by mode and corner, as the ``slack`` check reports it:

========= ============= =========== =========== ===============================================
Mode      Corner        A           B           Path (B)
========= ============= =========== =========== ===============================================
func      ss, setup     +0.360 ns   +0.334 ns   ``hist_valid`` to the link's write clock gate
func      tt, setup     +2.528 ns   +2.509 ns   ``scan_in[8]`` to a builder reset synchronizer
func      ff, setup     +2.910 ns   +2.890 ns   the same
func      ss, hold      +0.426 ns   +0.353 ns   ``scan_in[2]`` to a filter history register
func      tt, hold      +0.198 ns   +0.151 ns   the same
func      ff, hold      +0.083 ns   +0.076 ns   crossbar data register to the filter's stream
                                                history
scan      ss, setup     +1.770 ns   +2.215 ns   ``rst_core_n`` to the crossbar's clock gate
scan      ff, hold      +0.083 ns   +0.076 ns   as in func
========= ============= =========== =========== ===============================================

=========================== ====================== ====================== ==============
Figure                      A                      B                      Limit
=========================== ====================== ====================== ==============
Cycles per histogram        694                    694                    700
Synthesised cells           28,155                 28,155
Cell area                   0.453 mm2              0.448 mm2
Utilization on the L core   42.06%                 46.79%                 42% / 47%
Wire length                 2.70 m                 2.85 m
Port skew, ss, clk_core     0.153 ns               0.062 ns               0.5 ns
Power, tt, workload         57.6 mW                57.7 mW
Static IR drop              0.022%                 0.022%                 3%
Line / branch coverage      99.01% / 98.13%        99.01% / 98.13%        90% / 90%
Mutants caught              28 of 30, 18 of 20     28 of 30, 18 of 20     85% / 70%
DRC, LVS, antennas          0 / clean / 0          0 / clean / 0
=========================== ====================== ====================== ==============

The IR drop is fed at every met5 strap pin, so it shows the block's own grid only.
Power and drop count each SRAM at 4 mW over what its Liberty states, and every SRAM
timing figure rests on the typical-only view derated by 10%; both are estimates.

Not checked: the density rules (``[decks] density`` is off), and the scan outputs
in ``equiv``, which compares with ``scan_en`` = 0; the scan shift simulation covers
the chains. ``make compare-pins`` on the two layouts passed: 22 west, 4 south and 66
east pins and 152 supply strap shapes unchanged, 36 north pins moved down by the
band of 220.32 um.
