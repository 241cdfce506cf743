Runs 30 and 31: release 3.0 signed off, released and handed off
================================================================

Run 30 built release 3.0, the 10.20 ns grade, from a fresh clone of commit
``1e1163e``, with ``build/`` linked to an empty folder, and ran::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/rainfall_hdp.toml --release
    signoff run signoff/rainfall_hdp_b.toml --release
    make power-budget OUTLINE=a
    make power-budget OUTLINE=b
    make power-budget-bad
    make power-clock-paths OUTLINE=a
    make power-clock-paths OUTLINE=b
    make flow-families OUTLINE=a
    make flow-families OUTLINE=b
    make handoff HANDOFF_RUN=r30

Run 29 before it
----------------

Run 29, a fresh clone of ``908deda``, stopped at outline A's sign-off, whose
antenna check failed one net. The walk table's ``addr1[6]`` was reached by a long
met3 run with no diffusion of its own, at a ratio of 1146 against 400, which the
router's own antenna check had passed. Outline B's layout of the same netlist passed,
with its own such pin (``din0[4]``) already driven from a buffer beside it by the
routed database's ECO (``flow/eco.tcl``). The ECO now drives ``addr1[6]`` of outline A
the same way (commit ``8e631d7``), and run 30's antenna checks report 0 nets on both
outlines.

Sign-off
--------

``make signoff`` ran the locked bench at 6 and 8 taps (24 of 24 runs, 661 and 669
cycles a histogram), the locked bench on the CFAR's late read (7, 6 and 10 of 12 runs
failed at 6, 8 and 12 taps), the second bench at 6 and 8 taps and its four faults,
then synthesized the RTL, laid out each outline to GDS, ran the project's checks and
the sign-off, and compared the pins. It took 66 minutes:

.. code-block:: text

   figures: bench_cycles_per_histogram=694 synth_cells=32927 ... power_mw=56.554 period_ns=10.2 setup_slack_ns=0.18363 hold_slack_ns=0.062169 ...
   SIGNOFF PASS rainfall_hdp-a: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_histogram=694 synth_cells=32927 ... power_mw=57.357 period_ns=10.2 setup_slack_ns=0.094779 hold_slack_ns=0.09225 ...
   SIGNOFF PASS rainfall_hdp-b: 30 passed; not applicable: rebuilt, levels, faults, record
   ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   ok   supply straps: 152 shapes below the band kept of 168 in outline a

Outline A's ``lock`` check was N/A in this first run, because the clone had no locked
copy of the limits beside it, and its report says that nothing was compared. The copy
was put beside the clone before outline B's run, whose ``lock`` check passed (98 of 98
locked files equal), and the release runs of both outlines then passed it too. The goals held
on both outlines, and outline B's frozen table reported ``logic 0 changes`` and
``pin_order 0 changes``:

.. code-block:: text

   bench_cycles_per_histogram 694 (at most 700)
   die_area_um2 5.9666e+06 (at most 6.5832e+06)
   power_mw 57.357 (at most 60)

The release runs followed on the same layouts, each passing its ``record`` check
against the figures that the first runs had written (16 of 16 items):

.. code-block:: text

   SIGNOFF PASS rainfall_hdp-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rainfall_hdp-b: 31 passed; not applicable: rebuilt, levels, faults

At a release the mutant and coverage bars count the locked bench alone, which caught
27 of 30 and 17 of 20 mutants. The recording runs, which count both benches, caught
28 of 30, since the second bench's ``scan_walk_hold`` catches mutant 19. The survivors
are those of release 2.0: 15, 17, 98, 103 and 105, with 19 at a release.

Every project check passed, and each bad case failed as it must but one. The spare
check found 78 clusters on A and 73 on B, with the farthest logic cell 278.4 and
273.3 um from a cluster. The revision tie check read 0x20. The scan shift passed
through all nine chains at both corners, and the floorplan check of the routed layout
gave 42.63% on A and 47.53% on B. The abstract check and the pin comparison passed.
The four-state check passed, but its bad case stopped before the check:

.. code-block:: text

   1 out of 1 hunk FAILED -- saving rejects to file rtl/record_out.v.rej
   four-state: tests/cases/faults/record_valid_no_reset.patch does not apply
   four-state: the bad case failed as it must

Its fault removed the reset of ``rec_valid`` beside the record FIFO's binary count,
which release 3.0 replaced with a thermometer, and the target took any failure as the
expected one. The fault was carried over to the new FIFO (``f9c2ff9``), and the target
now fails when its fault does not apply (``6587942``), as the scan shift's bad case
does. On the carried-over fault both runs fail with ``rec_valid = x`` during the
power-up reset, and CI on the head runs that bad case.

Figures
-------

========================== ============== ============== ============== ==============
Figure                     Run 25, A      Run 30, A      Run 25, B      Run 30, B
========================== ============== ============== ============== ==============
Core clock                 11.90 ns       10.20 ns       11.90 ns       10.20 ns
Setup, ss, func            +0.351 ns      +0.184 ns      +0.883 ns      +0.095 ns
Hold, ff, func             +0.050 ns      +0.062 ns      +0.088 ns      +0.092 ns
Setup, ss, scan            +0.994 ns      +3.286 ns      +2.141 ns      +1.740 ns
Reset recovery, ss, scan   +2.302 ns      +2.641 ns      +3.417 ns      +3.316 ns
Port skew                  0.085 ns       0.185 ns       0.104 ns       0.231 ns
Clock slew, typical        140.6 ps       131.0 ps       135.7 ps       135.8 ps
Power, workload at tt      51.813 mW      56.554 mW      51.981 mW      57.357 mW
Clock network              8.495 mW       10.365 mW      8.367 mW       10.693 mW
Sequential                 7.265 mW       8.383 mW       7.337 mW       8.542 mW
Combinational              4.848 mW       6.086 mW       5.071 mW       6.402 mW
Utilization, L core        41.97%         42.63%         46.75%         47.53%
Placed cells               37,464         45,217         37,028         45,114
Synthesized cells          28,073         32,927         28,073         32,927
Registers                  7,527          7,646          7,527          7,646
Spare clusters, reach      77, 262.2 um   78, 278.4 um   70, 263.3 um   73, 273.3 um
Coverage, lines/branches   99.03/98.16%   99.05/98.53%
IR drop, VDD/VSS           0.021/0.022%   0.021/0.023%   0.021/0.022%   0.021/0.023%
========================== ============== ============== ============== ==============

The power breakdown (``make power-budget``) gives the registers by unit against run
25. Outline A has 121 more, of which 31 are in the subtraction loop, 84 in the filter,
4 in the record FIFO and 2 in the one more spare cluster, and the specification's
section Power compares both outlines with release 2.0 at the same energy a histogram.
The clock tree figures and the depth readings of ``make power-clock-paths`` are in the
section Clock trees.

Outline A's worst path runs from the parser's ``value`` to the fill unit's
``pair_sum``, and outline B's from a CFAR snapshot to the rank statistic, the
families that trial t6 of run 28 left nearest to failing. The routed families from
``make flow-families``, on the sign-off's slow extraction:

=================================================== =========== ===========
Family (start -> end register), run 30              Outline A   Outline B
=================================================== =========== ===========
``u_parser.value -> u_fill.pair_sum``                +0.183      over +0.25
``u_detect.u_filter.digit_stage -> pair.upper_sum``  +0.241      +0.232
``u_detect.u_filter.digit_stage -> pair.lower_sum``  over +0.25  +0.186
``u_cfar.held.snapshot -> u_cfar.rank_statistic``    over +0.25  +0.095
``u_subtract.weight -> part_high_high``              over +0.25  +0.176
``u_cfar.held_order_ctx -> rank_statistic``          over +0.25  +0.178
=================================================== =========== ===========

Outline A has 306 endpoints within 1.0 ns of failing and outline B 395, none failing,
with 2 and 23 of them under +0.25 ns.

The layout flow's own final report gave -0.316 ns of setup on outline A (TNS
-1.590 ns) and -0.096 ns on outline B. Its worst endpoints are the ``SCE`` pins of
large clock gates behind ``scan_en``, which the flow's constraints time against the
functional clocks with the 6.0 ns test-pin delay, so that the enable tree is repaired
with the functional paths. No sign-off mode times ``scan_en`` at 10.20 ns. ``func``
holds it at 0, and ``scan`` times it against the 40 ns shift clock, where the worst
setup item is +3.286 ns on A and +1.740 ns on B. At 11.90 ns the same budget left
1.7 ns more.

.. code-block:: text

   u_subtract.u_gate.u_cell/SCE (sky130_fd_sc_hd__sdlclkp_4)   11.084   11.400   -0.316 (VIOLATED)

CI, ``.ci/run`` in a fresh clone of ``9e4aa18`` with an empty ``HOME``, passed 21 of
21 steps in 12 minutes, the four-state bad case among them:

.. code-block:: text

   four-state: reset_core FAILED: BENCH FAIL: rec_valid = x, irq = 0000 during the power-up reset (core cycle 0, 1.000 ns)
   four-state: the bad case failed as it must

What was not run: the ``lock`` check on outline A's recording run (the release run
checked it), and the second bench's passing runs at 12 taps (``make extra-bench``),
whose faults ran at 12 taps.

Run 31
------

Run 31 ran ``make signoff`` without ``--record`` in a fresh clone of ``dbb8dfa``, the
head after the four-state fix and these records, with the locked copy beside the
clone. Each outline was therefore held to run 30's recorded figures. It took 64
minutes and passed on both, with the same figures and every bad case failing in its
check, the four-state one included:

.. code-block:: text

   four-state: reset_core FAILED: BENCH FAIL: rec_valid = x, irq = 0000 during the power-up reset (core cycle 0, 1.000 ns)
   four-state: the bad case failed as it must
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rainfall_hdp-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rainfall_hdp-b: 31 passed; not applicable: rebuilt, levels, faults
   ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
