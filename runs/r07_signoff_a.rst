Run 07: the first whole sign-off of outline A
=============================================

The whole ``signoff run`` judged the routed outline A of run 06 (the database of
01:59, with its GDS) on seven cores in 51 minutes, most of it the DRC deck. The run
used a copy of the layout under the variant name ``asnap``, because an earlier attempt
read a database and a GDS from two different flow runs and its LVS stopped inside the
command; that attempt was discarded.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  lvs          11 of 11 items passed
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8,
                 sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 84 pin shapes on met5
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rainfall_hdp-asnap
   SIGNOFF FAIL rainfall_hdp-asnap (not signed off): 29 passed; failed: record;
           not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed. ``record`` failed because no figures had been
recorded yet; ``runs/signoff.csv`` now holds them for ``rainfall_hdp-a``.

=========================== ================================ ==================
Figure                      Value                            Limit
=========================== ================================ ==================
Setup slack, ss, func       +0.263 ns                        0
Setup slack, ss, scan       +1.904 ns                        0
Hold slack, ff, func        +0.088 ns                        0
Clock latency / skew        3.87 / 0.23 ns
Clock slew, tt              121 ps                           150 ps
Port skew                   0.094 ns                         0.5 ns
Power, tt, workload         56.4 mW (31.2 mW of SRAMs)
Static IR drop              0.022%                           3%
Router and DRC violations   0 / 0
Synthesised cells           25,802                           111,000 (1.5 x 74,000)
Cell area                   0.423 mm2
Lines / branches covered    98.96% / 98.07%                  90% / 90%
Mutants caught              100% / 90% (control)             85% / 70%
=========================== ================================ ==================

The IR drop is fed at every met5 strap pin, so it shows the block's own grid only.
The chip's drop down to the straps adds to it (``doc/integration.rst``). Power and
drop count each SRAM at 4 mW over what its Liberty states, and every SRAM timing
figure rests on the typical-only view derated by 10%; both are estimates. The
command's utilization (36.8%) is over the bounding box of the core; on the L it is
41.12%.

Not run in this pass: the density rules (``[decks] density`` is off), the scan
shift simulation through the chains, and outline B's decks, power and drop.
