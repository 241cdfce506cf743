Run 19: every level in one make signoff
=======================================

Run 19 built every level from a fresh clone of commit ``2548c1e``, with ``build/``
linked to an empty folder and the locked limits beside the clone, and signed each one
off in a single command. The layout inputs of every release are those of the release
commits (1.0 ``764d3b5``, 1.1 ``26feabc``, 1.2 ``49efb01``); later commits changed
records and documents only. The commands were::

    make signoff SIGNOFF_RELEASE=eco3
    make handoff HANDOFF_RUN=r19

The first synthesized the RTL and both patched copies, laid out release 1.0 on
outline A and then outline B, applied ECO 1, ECO 2 and ECO 3 to each, and ran, level
by level, the project's own checks, the whole sign-off of each outline and the pin
comparison of the two. Release 1.2's two runs applied the release bars. The second
built the six hand-off folders of releases 1.0, 1.1 and 1.2. The whole run took
4 hours 19 minutes, of which the eight sign-off runs took about 3 hours 50 minutes
(DRC and LVS are most of each).

Sign-off
--------

.. code-block:: text

   01:16:51 SIGNOFF PASS rainfall_hdp-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   01:44:51 SIGNOFF PASS rainfall_hdp-b: 31 passed; not applicable: rebuilt, levels, faults
   01:45:04 ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   02:19:12 SIGNOFF PASS rainfall_hdp-a-eco1: 31 passed; not applicable: rebuilt, levels, faults
   02:47:17 SIGNOFF PASS rainfall_hdp-b-eco1: 31 passed; not applicable: rebuilt, levels, faults
   02:48:54 spares: reach 271.7 um over 36796 logic cells (at most 300), farthest max_cap7322 from cluster 09
   03:18:06 SIGNOFF PASS rainfall_hdp-a-eco2: 31 passed; not applicable: rebuilt, levels, faults
   03:19:58 spares: reach 278.6 um over 36086 logic cells (at most 300), farthest rebuffer6905 from cluster 23
   03:45:31 SIGNOFF PASS rainfall_hdp-b-eco2: 31 passed; not applicable: rebuilt, levels, faults
   03:48:00 spares: 14 in use
   04:18:19 SIGNOFF PASS rainfall_hdp-a-eco3: 31 passed; not applicable: rebuilt, levels, faults
   04:48:21 SIGNOFF PASS rainfall_hdp-b-eco3: 31 passed; not applicable: rebuilt, levels, faults
   04:48:30 signoff: releases 1.0, 1.1 and 1.2 and ECO 2 passed on both outlines

Every configuration gave SIGNOFF PASS, and each ``record`` check passed 16 of 16
against the figures recorded in runs 14, 16 and 18. Outline A of release 1.0 has no
frozen table, so it counts one check fewer. The project's own checks passed at every
level: the four-state reset check, the scan shift through all nine chains at both
corners, the floorplan and scan check, the abstract check, the spare check on ECO 2
and ECO 3, and the bad cases that each level's target runs with them: the scan shift's
on every layout, the four-state and abstract checks' on release 1.0, the spare
check's on ECO 2 and the pin comparison's after release 1.0. The pin comparison passed on each release. The ECO goals held again:

============================ ============== ============== ==============
Figure, A / B                ECO 1          ECO 2          ECO 3
============================ ============== ============== ==============
Cells added                  5 / 5          1,080 / 1,062  0 / 0
Cells removed                5 / 5          0 / 0          0 / 0
Cells moved or resized       0 / 0          0 / 0          0 / 0
Nets rerouted                30 / 30        278 / 279      33 / 34
============================ ============== ============== ==============

Figures
-------

=============================== ================= ================= =================
Figure, A / B                   Release 1.0       Release 1.1       Release 1.2
=============================== ================= ================= =================
Setup slack, ss, func (ns)      +0.304 / +0.301   +0.304 / +0.301   +0.302 / +0.300
Hold slack, ff (ns)             +0.090 / +0.070   +0.090 / +0.070   +0.090 / +0.070
Scan setup, ss (ns)             +1.466 / +2.387   +1.466 / +2.387   +1.462 / +2.386
Scan reset recovery, ss (ns)    +3.053 / +1.905   +3.053 / +1.905   +3.050 / +1.902
Port skew, ss (ns)              0.151 / 0.074     0.151 / 0.074     0.154 / 0.074
Power, tt (mW)                  57.5 / 57.6       57.5 / 57.6       57.5 / 57.7
IR drop, worst rail             0.022%            0.022%            0.022%
Cells placed                    36,879 / 36,169   36,879 / 36,169   37,959 / 37,231
Synthesized standard cells      28,155            28,143            28,005
=============================== ================= ================= =================

The figures of releases 1.0 and 1.1 equal those of run 16, and those of release 1.2
those of run 18, to the last digit that the reports print. Power and IR drop are
estimates, since the SRAMs have typical views only.

Two figures quoted from other items
-----------------------------------

Runs 14 to 18 gave outline B's scan setup slack as +1.905 ns for releases 1.0 and
1.1 and +2.386 ns for release 1.2, and the cause of the change was listed as not
traced. There was no change. The sign-off command reports the scan mode's setup and
its reset recovery as two items. On outline B the recovery of ``rst_core_n`` at
``u_config.in_flight[1]`` is the smaller, +1.905 ns, and that is also the figure
``setup_slack_scan_ss_100C_1v60_ns``. The setup item, ``rst_core_n`` to the enable of
the crossbar's clock gate, is +2.387 ns. Runs 14 to 16 quoted the figure, and run 18
quoted the setup item. Partial runs of ``slack`` on the working build's layouts gave
the recovery as +1.905, +1.901 and +1.902 ns for ECO 1, ECO 2 and ECO 3 on outline
B, and run 19 gives the same on every level. The figures now quote both items.

Likewise, the README gave release 1.2's port skew on outline B as 0.055 ns, which is
the item of ``clk_core`` at the slow corner. The figure ``port_skew_ns``, the largest
over all corners as quoted for the other releases, is 0.074 ns (fast corner) in runs
18 and 19, as it was for releases 1.0 and 1.1.

Hand-off
--------

``make handoff HANDOFF_RUN=r19`` built all six folders in 15 minutes, after all
eight layouts and their GDS merges had been built in the same folder. Each manifest
reports both the DEF and the GDS equal to the ones that its sign-off run judged:

.. code-block:: text

   04:51:15 sign-off report: build/signoff/rainfall_hdp-a/report.json (rainfall_hdp-a)
   04:51:15 release bars: not applied
   04:51:15 6_final.def: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.def (sha256 12d8446e...)
   04:51:15 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.gds (sha256 a4ddc565...)
   04:53:38 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_b/6_final.gds (sha256 8e65bd90...)
   04:56:14 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a_eco1/6_final.gds (sha256 50365089...)
   04:58:50 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_b_eco1/6_final.gds (sha256 a35e30c8...)
   05:01:08 release bars: applied, a run with --release
   05:01:08 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a_eco3/6_final.gds (sha256 620d1e74...)
   05:03:05 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_b_eco3/6_final.gds (sha256 2613b265...)

Release 1.0 outline A, whose hand-off in run 16 held a GDS merged again after its
sign-off, now reports an equal GDS, as do the other five. The view check passed 9 of
9 on each folder. Its largest model differences were 44 ps (A, slow) and 47 ps (B,
slow, 46.6 ps for releases 1.0 and 1.1), within the 50 ps tolerance.

The GDS of each outline differs from run 18's by its checksum while its DEF is equal,
because the merge writes the time of the merge into the file. A hand-off is therefore
tied to the sign-off run of the same build, as the manifest requires.

What was not run
----------------

* Releases 1.0 and 1.1 were not run with the release bars in run 19. Their release
  runs are those of runs 15 and 16.
* The bench of release 1.1 on release 1.2's RTL (``make eco3-bench-old``), which must
  fail, is a CI step and not part of ``make signoff``. The last CI run passed it.
* The ``rtl`` check rests 399 to 407 of 24,787 compare points, the CFAR's rank
  statistics, on 20,000 random cycles in each run (400 for release 1.0, 399 for
  release 1.1 and ECO 2, 407 and 400 for release 1.2 on A and B).
