Run 23: power budget of release 2.0
===================================

Release 2.0 was laid out and signed off on both outlines in run 22, from a fresh clone
of commit ``024a648``. Both outlines gave SIGNOFF PASS. Run 23 broke the power of
those two sign-off runs down by group, unit, clock gate, SRAM access and clock tree,
traced the clock tree step's depth warning, and estimated the savings of the power
measures. The figures replace those of release 1.2 (run 19) in the section "Power" of
``doc/specification.rst``.

What was run
------------

Every command ran in the working tree on run 22's folders, read only, with the output
in ``build/power_p2/``. For each outline (``b`` in place of ``a``)::

    make power-budget OUTLINE=a POWER_RUN=<run 22>/build/signoff/rainfall_hdp-a \
      POWER_DEF=<run 22>/build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.def \
      POWER_OUT=build/power_p2/outline_a
    make power-clock-paths OUTLINE=a POWER_RUN=... POWER_DEF=... POWER_OUT=build/power_p2/outline_a

and once ``make power-budget-bad`` with the same folders of outline A and
``POWER_BAD=build/power_p2/bad``. The budget took 52 s on outline A and 39 s on
outline B, and the clock path count 11 s each, on one thread.

Before the run, ``scripts/power_budget.py`` gained the part of each register group's
clock tree share that is drawn behind the gates, the tree power ahead of the first
gate of each clock path, and the count of link beats in ``figures.json``.
``scripts/power_measures.py`` turns these into the estimated savings
(``measures.txt``), and ``scripts/power_clock_paths.py`` counts the cells in which the
clock paths of register pairs differ, in the clock tree step's DEF and in the final
DEF. Every table that run 22's own budget wrote into its ``build/power/`` is equal to
this run's, except ``clock_gating.rst``, which gains the column.

``make power-budget-bad`` passed, with all four bad inputs failing on their fault:

.. code-block:: text

   power budget: FAIL: cannot read line 1000 of build/power_p2/bad/run/power/instances.tsv: ...
   power budget: FAIL: build/power_p2/bad/run/report.json lacks the power figures clock_power_mw
   clock paths: FAIL: build/power_p2/bad/cut.def has no complete COMPONENTS section
   power measures: FAIL: figures.json lacks beats
   power budget: all four bad inputs failed as they must

A missing DEF and a missing budget folder also failed, by hand.

Report lines used
-----------------

From ``build/signoff/rainfall_hdp-a/report.json`` and ``-b/report.json`` of run 22,
check ``power`` (status pass on both):

.. code-block:: text

   a  annotated   100 % (at least 95), of 144979 pins
   a  total       57.81 mW on the run test=workload, mode func, corner tt_025C_1v80
   b  annotated   100 % (at least 95), of 145740 pins
   b  total       58.57 mW on the run test=workload, mode func, corner tt_025C_1v80
      note        activity comes from a run without cell delays, so glitch power is left out

and the figures ``power_mw``, ``internal_power_mw``, ``switching_power_mw``,
``leakage_power_mw``, ``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw``, ``macro_power_mw``, ``workload_ns`` and
``workload_energy_nj``. The workload log reports 694 core cycles per histogram and 36
histograms sent and reported, and the bench passed.

Results
-------

====================================== ============== ==============
Figure, run 22                         Outline A      Outline B
====================================== ============== ==============
Total power                            57.815 mW      58.568 mW
Fixed SRAM power (7 x 4 mW)            28.000 mW      28.000 mW
SRAM power from Liberty                3.205 mW       3.206 mW
Clock network                          11.637 mW      11.744 mW
Sequential                             9.905 mW       10.149 mW
Combinational                          5.067 mW       5.470 mW
Groups summed from the instance table  equal          equal
Spare clusters, cells, leakage         76, 1,368,     69, 1,242,
                                       6.4 nW         5.8 nW
``clk_core`` levels                    15-19          14-19
``clk_core`` buffers and inverters     1,985          1,957
``clk_core`` tree wire                 257.3 mm       249.2 mm
Cells owned by name, clock path,       9,576, 2,619,  9,450, 2,599,
fan-out, fan-in, none                  25,134, 34, 0  25,677, 36, 0
Bank writes and reads a histogram      540.0, 699.9   540.0, 699.9
Idle datapath cycles, whole window     29.6%          29.6%
Measures 1 to 4, estimated saving      2.779 mW       2.928 mW
====================================== ============== ==============

Every group agreed with the report to the microwatt. Nearly half of the total is the
fixed SRAM power, and the detection datapath (``u_detect.u_cfar`` and
``u_detect.u_filter``) with its clock tree share is 56% of the rest on both outlines.
Release 2.0 draws 0.276 mW more than release 1.2 did in run 19 on outline A
(57.539 mW) and 0.913 mW more on outline B (57.655 mW). Its spares draw only leakage.

The estimated savings, in mW:

================================================================ ========= =========
Measure                                                          Outline A Outline B
================================================================ ========= =========
Per-word clock gates of the link FIFO storage (measure 1)        1.133     1.253
First gate of each clock path at its subtree's root (measure 2)  0.924     0.921
Ungated ``u_config`` registers behind its gate (measure 3)       0.282     0.320
Coefficient stage loaded on a template change (measure 4)        0.440     0.435
Measures 1 to 4                                                  2.779     2.928
================================================================ ========= =========

Clock path depth
----------------

The clock tree step warned that two registers' clock paths differ in 24 cells on
outline A and 22 on outline B. Both DEFs of each outline give the same readings. On
outline A the count matches a shallowest (15 cells) and a deepest (19 cells)
``clk_core`` register that share 5 cells, for example ``u_config.echo_value[0]`` and
``u_detect.u_cfar.position[0].kept.stream_value[22]``, in 7,904 of 56,316 such pairs.
It also matches the sum of a FIFO word's 7 cells on ``clk_hist`` and
``u_link.beat_data``'s 17 on ``clk_core``. On outline B the same readings give 23 and
21, any two ``clk_core`` registers differ in at most 29 and two joined by a data path
in at most 27, so no reading gives 22 and the pair is not identified there. The
shallowest registers are gated on both outlines. The spread comes from the tree's
cells, since the tree builder balances latency rather than depth and a path of small
inverters takes more cells than a path of buffers.

What rests on estimates and what was not checked
------------------------------------------------

* The SRAM figures rest on the fixed 4 mW and on a Liberty that gives one energy for a
  read, a write and an idle cycle.
* Glitch power is left out, because the activity comes from a simulation without cell
  delays.
* The savings are estimates from run 22's activity. None was tried on a layout, and
  the clock tree settings (measure 8) are not estimated at all.
* The register pairs behind the tree builder's depth count are not named in its log,
  and outline B's 22 cells were not reproduced.
* The difference from release 1.2's power was not broken down by cause.
