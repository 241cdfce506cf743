Run 25: release 2.0 signed off, released and handed off
=======================================================

Run 25 built release 2.0 with the power recovery from a fresh clone of commit
``9571884``, with ``build/`` linked to an empty folder, and ran::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/rainfall_hdp.toml --release
    signoff run signoff/rainfall_hdp_b.toml --release
    make power-budget OUTLINE=a
    make power-budget OUTLINE=b
    make power-budget-bad
    make power-clock-paths OUTLINE=a
    make power-clock-paths OUTLINE=b
    make handoff HANDOFF_RUN=r25

``make signoff`` first ran the locked bench and the second bench at 6 and 8 taps and
the second bench's fault cases, then synthesized the RTL, laid out each outline to GDS
and ran its own checks and its whole sign-off, and compared the pins. It took 59
minutes and passed:

.. code-block:: text

   SIGNOFF PASS rainfall_hdp-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rainfall_hdp-b: 30 passed; not applicable: rebuilt, levels, faults, record
   ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   ok   supply straps: 152 shapes below the band kept of 168 in outline a

The goals held on both outlines, outline B's frozen table too (``logic 0 changes``,
``pin_order 0 changes``):

.. code-block:: text

   goals pass bench_cycles_per_histogram: 694 (at most 700)|die_area_um2: 6.5832e+06 (at most 6.5832e+06)|power_mw: 51.813 (at most 54)

.. code-block:: text

   SIGNOFF PASS rainfall_hdp-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rainfall_hdp-b: 31 passed; not applicable: rebuilt, levels, faults

The release runs, with ``--release``, followed on the same layouts. Each passed its
``record`` check against the figures that the first runs had just written, and took
about 25 minutes. At a release the mutant and coverage bars count the locked bench
alone, which caught the same 27 of 30 and 17 of 20 mutants.

Every project check passed and each bad case failed as it must: the spare check (77
clusters on A and 70 on B, farthest logic cell 262.2 and 263.3 um), the revision tie
check, the four-state reset check, the scan shift through all nine chains, the
floorplan check of the routed layout (41.97% on A, 46.75% on B), the abstract check,
the pin comparison, and both benches at 6 and 8 taps with the second bench's faults.
The locked bench passed 24 of 24 runs at 6 and 8 taps (661 and 669 cycles a
histogram), the second bench 6 of 6, and each of its three faults failed the runs it
must at 6, 8 and 12 taps.
The layouts equal those of run 24's third trial: the clock tree step built the same
1,248 buffers and inverters and 207.5 mm of wire on outline A, and the power agrees to
the microwatt.

========================== ============== ============== ============== ==============
Figure                     Run 22, A      Run 25, A      Run 22, B      Run 25, B
========================== ============== ============== ============== ==============
Power, workload at tt      57.815 mW      51.813 mW      58.568 mW      51.981 mW
Clock network              11.637 mW      8.495 mW       11.744 mW      8.367 mW
Sequential                 9.905 mW       7.265 mW       10.149 mW      7.337 mW
Combinational              5.067 mW       4.848 mW       5.470 mW       5.071 mW
Setup, ss, func            +0.194 ns      +0.351 ns      +0.119 ns      +0.883 ns
Hold, ff, func             +0.092 ns      +0.050 ns      +0.087 ns      +0.088 ns
Setup, ss, scan            +2.110 ns      +0.994 ns      +2.785 ns      +2.141 ns
Port skew                  0.098 ns       0.085 ns       0.121 ns       0.104 ns
Clock slew, typical        101.2 ps       140.6 ps                      135.7 ps
Utilization, L core        42.23%         41.97%         47.18%         46.75%
Placed cells               37,442         37,464         37,861         37,028
Synthesized cells          28,014         28,073         28,014         28,073
Registers                  8,105          7,527          8,105          7,527
Coverage, lines/branches   99.01/98.14%   99.03/98.16%
Mutants caught             28/30, 18/20   27/30, 17/20
IR drop, VDD/VSS           0.021/0.022%   0.021/0.022%   0.021/0.022%   0.021/0.022%
========================== ============== ============== ============== ==============

The hold slack of outline A is that of ``scan_in[1]`` into the first register of
chain 1 at the fast corner, whose input delay is 0 ns in ``func``. The scan setup of
outline A is the path from ``rst_core_n`` to the enable of ``u_subtract``'s unit gate.
The clock slew is the slowest register clock pin at the typical corner, under the
limit of 150 ps, with the 0.22 ns aim of the clock tree plan.

The mutant check's draw changed with the RTL. Both benches miss mutants 15, 17, 19, 98,
103 and 105 in this run. The second bench's ``scan_walk_hold`` run, added after the
run's commit, catches 19 (28 of 30 with it, by a mutant check on the working tree).
The other five are discussed in the README.

The power budget of each release run gives the tables of the specification's section
Power, equal to those of run 24's third trial, and its bad inputs all failed as they
must (five of five). ``make handoff HANDOFF_RUN=r25`` then tied both hand-offs to the
release runs:

.. code-block:: text

   6_final.def: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.def
   6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.gds
   sign-off verdict: SIGNOFF PASS
   views check: 9 passed, 0 failed (views_check.log)

Outline B gave the same lines, and its views check compared its pins with outline A's
again (3 of 3). The slow timing model of outline B differs from flat timing by up to
0.045 ns, inside the check's tolerance of 0.050 ns. The whole run took 2 hours 7
minutes.

What was not run
----------------

No chip-level timing, IR drop from real bumps, or silicon check. The SRAM figures rest
on their typical-only views and on the fixed 4 mW of each macro, so every power and IR
figure is an estimate, and the activity leaves glitch power out.
