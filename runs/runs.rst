Runs
====

Each row is one run of the flow or of the sign-off command that decided something.
Slack is at the slow corner (ss, 1.60 V, 100 C) with 5% derates and 0.40 ns of setup
uncertainty. After placement it is estimated from placement wires, without
parasitics, with the SRAMs' typical view derated by 10%, so it is an estimate.
From run 06 on, slack and hold are sign-off's, with extracted parasitics, and DRC
is the router's checker as sign-off runs it.

===== ================ ====== ========== ========== ====== ======== ===== ============= ===========
Run   Stage reached    TAPS   WNS (ns)   TNS (ns)   Hold   Overflow DRC   Cells (synth) Utilization
===== ================ ====== ========== ========== ====== ======== ===== ============= ===========
r01   synthesis        8, 12  n/a        n/a        n/a    n/a      n/a   22,719/25,673 n/a
r02   placement, A, B  8      +0.065 (A) 0 (A)      n/a    n/a      n/a   22,719        40.33% (A)
                              -0.724 (B) -0.753 (B)                                     44.94% (B)
r03   placement, A     12     0.000      0.000      n/a    n/a      n/a   25,809        41.09%
r04   bench, mutants   12     n/a        n/a        n/a    n/a      n/a   n/a           n/a
r05   bench, mutants   12     n/a        n/a        n/a    n/a      n/a   n/a           n/a
r06   GDS, A and B     12     +0.263 (A) 0          +0.088 0        0     25,809        41.12% (A)
                              +0.291 (B)                                                45.83% (B)
r07   sign-off, A      12     +0.263     0          +0.088 0        0     25,802        41.12%
r08   bench, mutants   12     n/a        n/a        n/a    n/a      n/a   28,155        n/a
r09   mutants          12     n/a        n/a        n/a    n/a      n/a   n/a           n/a
r10   sign-off, A      12     +0.353     0          +0.083 0        0     28,155        42.07%
r11   GDS, A and B     12     +0.288 (A) 0          +0.084 0        0     28,155        42.07% (A)
                              +0.329 (B)            +0.094                              46.89% (B)
r12   sign-off, B      12     +0.393     0          +0.091 0        0     28,155        46.89%
r13   sign-off, A, B   12     +0.360 (A) 0          +0.083 0        0     28,155        42.06% (A)
                              +0.334 (B)            +0.076                              46.79% (B)
r14   sign-off, A, B,  12     +0.304 (A) 0          +0.090 0        0     28,155        42.03% (A)
      clean checkout          +0.301 (B)            +0.070                              46.80% (B)
r15   sign-off, A, B,  12     +0.304 (A) 0          +0.090 0        0     28,155        42.03% (A)
      release 1.0             +0.301 (B)            +0.070                              46.80% (B)
r16   sign-off, 1.0    12     +0.304 (A) 0          +0.090 0        0     28,155        42.03% (A)
      and 1.1 (ECO 1)         +0.301 (B)            +0.070                              46.80% (B)
r17   ECO 2, ECO 3,    12     +0.3035    0          +0.090 0        0     28,143        42.21% (A)
      working build           (A, ECO 2)
r18   sign-off, 1.2    12     +0.302 (A) 0          +0.090 0        0     28,005        42.21% (A)
      (ECO 2, ECO 3)          +0.300 (B)            +0.070                              46.99% (B)
r19   sign-off, every  12     +0.302 (A) 0          +0.090 0        0     28,005        42.21% (A)
      level, one run          +0.300 (B)            +0.070                              46.99% (B)
r20   bench, mutants,  12     n/a        n/a        n/a    n/a      n/a   n/a           n/a
      release 2.0
r21   CI, release 1.2  12     n/a        n/a        n/a    n/a      n/a   28,014        n/a
      from its commit
r22   sign-off, A, B,  12     +0.194 (A) 0          +0.092 0        0     28,014        42.23% (A)
      release 2.0             +0.119 (B)            +0.087                              47.18% (B)
r23   power budget,    12     n/a        n/a        n/a    n/a      n/a   n/a           n/a
      release 2.0
r24   power trials,    12     +0.351 (A) 0          +0.050 0        0     28,073        n/a
      A, B                    +0.883 (B)            +0.088
r25   sign-off and     12     +0.351 (A) 0          +0.050 0        0     28,073        41.97% (A)
      release bars,           +0.883 (B)            +0.088                              46.75% (B)
      release 2.0
r26   CI, release 1.2  12     n/a        n/a        n/a    n/a      n/a   n/a           n/a
      from its commit
r27   sign-off, A, B,  12     +0.351 (A) 0          +0.050 0        0     28,073        41.97% (A)
      release 2.0             +0.883 (B)            +0.088                              46.75% (B)
      from its commit
r28   trial layouts,   12     +0.184 (A) 0          +0.062 0        0     32,927        n/a
      10.20 ns, A, B          +0.095 (B)            +0.092
r29   sign-off, A,     12     n/a        n/a        n/a    n/a      n/a   32,927        n/a
      antenna failed
r30   sign-off and     12     +0.184 (A) 0          +0.062 0        0     32,927        42.63% (A)
      release bars,           +0.095 (B)            +0.092                              47.53% (B)
      release 3.0
r31   sign-off, A, B,  12     +0.184 (A) 0          +0.062 0        0     32,927        42.63% (A)
      against run 30          +0.095 (B)            +0.092                              47.53% (B)
r32   sign-off, A, B,  12     +0.163 (A) 0          +0.092 0        0     32,693        42.57% (A)
      link resets,            +0.197 (B)            +0.085                              47.33% (B)
      revision 0x30
===== ================ ====== ========== ========== ====== ======== ===== ============= ===========

The WNS of r03 is 0 because no endpoint fails; its worst path between registers has
+0.488 ns. Utilization is on the L-shaped core, by ``scripts/check_floorplan.py``:
up to r07 on the placed design, from r10 on on the routed design before fill, which
adds the clock trees and the repairs (the placed design of r10 gives 41.54%). The
slack of r11 is the flow's own final report; r08 onward is the RTL frozen at commit
``518246a``. From r14 on the repairs keep the synthesized logic. Cells (synth) is
synthesis's own count up to r07, which includes the seven SRAM macros, and from r08
on the sign-off figure ``synth_cells``, the standard cells of the synthesized netlist
without the macros (28,155 for the frozen RTL, where synthesis reports 28,162).

The slack and cells of r16 are those of both releases, which agree to within a
picosecond; release 1.1's synthesized netlist has 28,143 cells, while its layouts keep
release 1.0's cells but for five registers.

``signoff.csv`` is written by the sign-off command's ``--record`` and holds the
figures that its ``record`` check compares later runs with. It holds both outlines of
release 3.0 from run 30, at 10.20 ns. The row of r24 gives its third trial, whose layouts run 25
reproduced, and the row of r28 its last trial (t6), whose slack, hold and power run 30 reproduced. Run 29 stopped
at outline A's antenna check and left no other figure on record. The figures of releases
1.0 to 1.2 stay in their own commits (runs 14, 16 and 18), and those of release 2.0 in
commit ``9571884`` (run 25).
The slack of r17 is sign-off's for ECO 2 on outline A; r17's other runs were partial
or were made again. The cells of r18 are those of release 1.2's synthesized netlist;
its layouts keep release 1.1's cells and add 1,080 (A) and 1,062 (B) spares.
Run 19 signed off all eight configurations in one ``make signoff``; its row gives
release 1.2, and its other levels equal runs 16 and 18.

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_placement_12_taps.rst``, ``r04_bench_and_mutants.rst``,
``r05_mutant_survivors.rst``, ``r06_route_a_b.rst``, ``r07_signoff_a.rst``,
``r08_subtraction_loop.rst``, ``r09_mutants.rst``, ``r10_signoff_a.rst``,
``r11_route_b.rst``, ``r12_signoff_b.rst``, ``r13_signoff_a_b.rst``,
``r14_clean_checkout.rst``, ``r15_release_1_0_again.rst``, ``r16_eco1.rst``,
``r17_spares_revision.rst``, ``r18_release_1_2.rst``, ``r19_make_signoff.rst``,
``r20_bench_2_0.rst``, ``r21_releases_from_commits.rst``, ``r22_signoff_2_0.rst``, ``r23_power_budget.rst``,
``r24_power_trials.rst``, ``r25_release_2_0.rst``, ``r26_release_1_2_ci.rst``,
``r27_release_2_0_again.rst``, ``r28_fast_grade_trials.rst``, ``r30_release_3_0.rst``
(which also describes runs 29 and 31), ``r32_link_resets.rst``. The
pictures ``placed_a.png``, ``routed_a.png``, ``routed_b.png``, ``congestion_a.png``
and ``congestion_b.png`` show the layouts of run 14, ``routed_a_eco1.png`` outline
A of release 1.1 in run 16, with the five replaced registers ringed, and
``routed_a_1_2.png`` outline A of release 1.2 in run 18, with the spare clusters and
the spares in use marked. ``routed_a_2_0.png`` is outline A of release 2.0 in run 25,
and ``routed_a_3_0.png`` outline A of release 3.0 in run 32, as the flow draws them
(``flow/picture.tcl``).
