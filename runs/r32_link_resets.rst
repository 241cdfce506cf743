Run 32: release 3.0 with the revision, the link resets and the scan mode's hold repaired
========================================================================================

Run 32 laid out and signed off release 3.0 again after five repairs: the block
revision 0x30, the parser's hunt after a configuration packet held through a builder
reset, the builder reset's way into the core side of the link FIFO, hold between the
two clocks in the scan mode, and the reason given for the FIFO words' crossing. A
review of the new flush handshake then found a sixth fault, which was repaired before
the layout that was signed off. The run ended with a fresh clone of commit
``ea2e3a6``, with ``build/`` empty and the locked limits beside the clone, and, after
outline B's antenna check failed there, the same clone moved to ``6d0b3f7``::

    make signoff SIGNOFF_ARGS=--record                    # at ea2e3a6
    make signoff-outline OUTLINE=b SIGNOFF_ARGS=--record  # at 6d0b3f7
    make compare-pins compare-pins-bad
    signoff run signoff/rainfall_hdp.toml --release
    signoff run signoff/rainfall_hdp_b.toml --release

Each fault and its test
-----------------------

Every new test was first run on the RTL or layout before its repair, and failed
there:

================================ ============================== ============================ ===========================
Fault                            Test                           Before the repair            Run 32
================================ ============================== ============================ ===========================
``INFO`` reads revision 0x20     locked bench, 12 taps          ``workload``, ``barrier``,   36 of 36 runs pass at 6, 8
                                                                ``reset_core`` fail at the   and 12 taps
                                                                first ``INFO`` echo
                                                                (RTL of ``dbe50dc``)
Held packet loses the hunt, or   second bench ``hunt_write``,   fail at 6, 8 and 12 taps     pass
its echo is repeated             ``hunt_read``, ``hunt_full``,  (RTL of ``2dd107e``)
                                 ``hunt_late``, ``echo_once``
Builder reset reaches the parser second bench ``reset_edges``   fail at 6, 8 and 12 taps     pass
as an asynchronous edge          (with its probes)              (RTL of ``2dd107e``)
\                                sign-off crossing check with   FAIL, 4 crossings unlisted   PASS, 9 of 9 on both
                                 the reset entries narrowed     (placed netlist of
                                                                ``dbe50dc``)
Scan mode leaves hold between    sign-off slack in ``scan``     -2.388 ns at ss, 36          PASS on both outlines
the clocks unchecked             with the clocks timed together endpoints (layout of
                                                                ``dbe50dc``, outline A)
Second builder reset during the  second bench ``reset_twice``   fail at 6, 8 and 12 taps     pass
handshake                                                       (RTL of ``303fbfa``)
================================ ============================== ============================ ===========================

The narrowed reset entries fail on the old netlist as follows:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 23 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_link.u_read_reset_sync.second_stage (clk_core), rst_hist_n (asynchronous) to u_link.u_read_reset_sync.second_stage (clk_core).

and the scan mode's hold on the old layout:

.. code-block:: text

   fail hold/scan/ss_100C_1v60: -2.3875 ns (at least 0), u_link.write_gray[0]$_DFF_PP0_/Q to u_link.g_write_sync[0].u_sync.first_stage$_DFF_PP0_/D; 36 of 24443 endpoints miss, by 58.82 ns in all

The fifth repair changes the crossing entry's reason only. Each repair of the RTL is
also kept as a fault of the RTL under ``tests/cases/faults/``, and ``make
extra-bench-bad`` sees every run that it must fail do so at 6, 8 and 12 taps.

The repairs
-----------

The parser now honours ``config_done`` while the link is reset, and a flag sends it
to HUNT once a packet held through a link reset has been applied. Only the core reset
clears the core side of the link FIFO. A builder reset reaches it as ``hist_fresh``
through a synchronizer, and a four-phase flush handshake (``flush_request`` and its
echo ``flush_done``) empties both sides. Both reset pins still clear the builder side
at once, because ``hist_ready`` must be 0 while either reset is asserted, which the
locked bench checks at every falling ``clk_hist`` edge. The scan mode defines
``clk_hist`` as a copy of ``clk_core``, and the flow's constraints keep hold between
the clocks timed, so the repair meets it.

The first version of the handshake answered a request again after a second builder
reset, and with ``clk_core`` three times slower than ``clk_hist`` the two sides fell
one round apart. The review's benches showed a lost echo and stale FIFO words replayed
to the parser, and a sweep of the second pulse failed every case at 30.6 ns and none
at 10.2 to 14 ns. ``flush_done`` now echoes the request and is cleared only by the core
reset (commit ``1ece161``), and ``reset_twice`` covers it.

On the new netlist outline B's first layout ended -0.002 ns short of setup at ss, in
the filter. The routed-database ECO now times the functional mode with the kit's
maximum RC and sizes up cells on paths within 0.05 ns of failing (commit ``d083d28``).

The first fresh clone of run 32 (``139fbab``) stopped at the mutant check of outline
A, which flattens the design and could not build the second bench's references into
``dut.u_link``. These probes now stand behind the define ``LINK_PROBES``, which only
``scripts/extra_bench.sh`` gives (commit ``303fbfa``).

Sign-off
--------

``make signoff`` at ``ea2e3a6`` ran both benches at 6 and 8 taps, every fault of the
RTL, synthesis, both layouts, the project's checks and the sign-off of each outline.
Outline A passed. Outline B failed one check:

.. code-block:: text

   SIGNOFF PASS rainfall_hdp-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fail nets: 1 nets break an antenna rule: net10055 on met4 at u_walk.u_walk/din0[3] (ratio 5069.73, at most 400.00)
   SIGNOFF FAIL rainfall_hdp-b (not signed off): 29 passed; failed: antenna

The routed-database ECO now drives that pin from a buffer beside it, as it already
did two other walk-table pins (``6d0b3f7``). ``make signoff-outline OUTLINE=b`` in the
same clone then redid outline A's route stage, whose inputs had changed, and outline
A's final DEF and netlist came out byte for byte the same as the ones that passed, so
outline A's result holds for ``6d0b3f7``. Outline B passed, and the pins compare:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 106 s
   SIGNOFF PASS rainfall_hdp-b: 30 passed; not applicable: rebuilt, levels, faults, record
   ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   ok   supply straps: 152 shapes below the band kept of 168 in outline a

The ECO sized 54 cells on A and 33 on B, timed with the kit's maximum RC, and the
router reported no violation after it. The goals held on both outlines (694 cycles a
histogram, 56.711 and 56.764 mW). Every project check passed, and every bad case
failed in its check: the revision tie check read 0x30, the four-state runs passed,
all nine chains shifted at both corners, and the spare check found 78 clusters on A
and 70 on B, with the farthest logic cell 273.1 and 267.9 um from one.

========================== ============== ============== ============== ==============
Figure                     Run 30, A      Run 32, A      Run 30, B      Run 32, B
========================== ============== ============== ============== ==============
Setup, ss, func            +0.184 ns      +0.163 ns      +0.095 ns      +0.197 ns
Hold, ff, func             +0.062 ns      +0.092 ns      +0.092 ns      +0.085 ns
Setup, ss, scan            +3.286 ns      +2.739 ns      +1.740 ns      +3.256 ns
Reset recovery, ss, scan   +2.641 ns      +2.785 ns      +3.316 ns      +3.260 ns
Hold between the domains,  not timed      +0.427 ns      not timed      +0.432 ns
scan, ff
Port skew                  0.185 ns       0.188 ns       0.231 ns       0.203 ns
Clock slew, typical        131.0 ps       134.4 ps       135.8 ps       135.5 ps
Power, workload at tt      56.554 mW      56.711 mW      57.357 mW      56.764 mW
Utilization, L core        42.63%         42.57%         47.53%         47.33%
Placed cells               45,217         44,914         45,114         43,734
Synthesized cells          32,927         32,693         32,927         32,693
Registers                  7,646          7,652          7,646          7,652
Coverage, lines/branches   99.05/98.53%   99.08/98.75%
Mutants, all/control       28/30, 17/20   27/30, 17/20   28/30, 17/20   27/30, 17/20
IR drop, VDD/VSS           0.021/0.023%   0.021/0.023%   0.021/0.023%   0.021/0.023%
========================== ============== ============== ============== ==============

Six mutants survive. Five are release 2.0's under new numbers (15, 17, 97, 104 and
106). Mutant 13 takes the reset from the first stage of one write-pointer
synchronizer bit, which is loaded at every ``clk_core`` edge while the core side stays
empty through the flush handshake, so it changes no output. This rests on reasoning,
since the sign-off's prover could not model the design. Mutant 19 (the walk table's
chip select) is caught by the second bench's ``scan_walk_hold`` alone, as in run 30.

The hold between the domains in ``scan`` was read from the sign-off's own timing
sessions with ``report_checks -from clk_hist -to clk_core -path_delay min``: on A a FIFO
word into ``u_link.beat_data``, and on B ``u_link.flush_done`` into its synchronizer.
The flow's hold repair put delay cells on these paths. The release runs then passed on the same layouts, with the locked bench alone in the
mutant and coverage bars:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rainfall_hdp-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rainfall_hdp-b: 31 passed; not applicable: rebuilt, levels, faults

Each caught 26 of 30 and 16 of 20 mutants. Mutants 19 and 98 (the parser's
``config_done`` as the condition of ``hunt_after_hold``) are caught only by the second
bench, whose ``hunt_full`` holds a packet through a builder reset, which the locked
bench never does. Coverage by the locked bench alone is 98.71% of lines and 97.86% of
branches.

CI, ``.ci/run`` in a fresh clone
of ``ea2e3a6`` with an empty ``HOME``, passed 21 of 21 steps in 24 minutes, beside the
sign-off.

Not run
-------

``make handoff`` was not run on these layouts. ``make latency`` ran on the RTL of ``ea2e3a6`` and gave the figures of the
specification's section Cycle budget. The review's randomized benches of the
handshake, with clocks stopped and at many ratios, ran on a copy of the repaired link
receiver and not in the project. The second bench's ``echo_once`` checks its echoes
only at the rated clocks, and at a slow ``clk_core`` its own reset timing leaves it
nothing to test.
