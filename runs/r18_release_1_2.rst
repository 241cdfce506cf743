Run 18: release 1.2 from a fresh clone
======================================

Run 18 built release 1.2 from a fresh clone of commit ``49efb01``, with ``build/``
linked to an empty folder and the locked limits beside the clone, and signed it off.
Release 1.2 is release 1.1 with ECO 2, the spare cells, and ECO 3, the block revision
in ``INFO[23:16]`` mapped onto spare multiplexers (``eco/README.rst``). The commands
were::

    make eco3-signoff-both SIGNOFF_ARGS=--record
    signoff run signoff/rainfall_hdp_eco3.toml --release
    signoff run signoff/rainfall_hdp_b_eco3.toml --release
    make eco3-handoff HANDOFF_RUN=r18
    make eco2-signoff-both SIGNOFF_ARGS=--record

The first command synthesized the RTL and the two patched copies, laid out releases
1.0 and 1.1, ECO 2 and ECO 3 on each outline, ran the project's own checks and the
whole sign-off of release 1.2 on each outline with ``--record``, and compared the
pins of the two outlines. The first start of the run, three minutes earlier, stopped
when the machine's disk filled. It was started again from a new clone after old run
folders were removed.

Sign-off
--------

.. code-block:: text

   21:43:13 spares: 60 clusters, 1080 cells, 3.84% of 28143 standard cells
   21:43:13 spares: reach 271.7 um over 36796 logic cells (at most 300), farthest max_cap7322 from cluster 09
   21:43:13 spares: 14 in use
   21:44:23      120 spare flip-flops on no chain, clock and scan enable tied low (spare_01_sdfrtp_1 ... spare_60_sdfstp_1)
   21:50:13 PASS  frozen       4 of 4 items passed, 348 s
   22:11:04 PASS  goals        8 of 8 items passed, 0 s
   22:11:06 SIGNOFF PASS rainfall_hdp-a-eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   22:17:25 spares: 59 clusters, 1062 cells, 3.77% of 28143 standard cells
   22:23:54 PASS  frozen       4 of 4 items passed, 314 s
   22:41:01 SIGNOFF PASS rainfall_hdp-b-eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   22:41:19 ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   23:06:45 PASS  record       16 of 16 items passed, 0 s
   23:06:46 SIGNOFF PASS rainfall_hdp-a-eco3: 31 passed; not applicable: rebuilt, levels, faults
   23:31:33 SIGNOFF PASS rainfall_hdp-b-eco3: 31 passed; not applicable: rebuilt, levels, faults
   23:33:50 release bars: applied, a run with --release
   23:33:50 6_final.def: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a_eco3/6_final.def (sha256 5776e1c5...)
   23:33:50 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_a_eco3/6_final.gds (sha256 3a7ef34d...)
   23:33:50 views check: 9 passed, 0 failed (views_check.log)
   23:35:54 6_final.gds: equal to the sign-off input build/flow/results/sky130hd/rainfall_hdp/outline_b_eco3/6_final.gds (sha256 51db36af...)
   23:35:54 manifest: 17 files in .../build/handoff/outline_b_eco3/MANIFEST.txt

The release runs wrote their reports where the recorded runs had, so each hand-off
manifest names its release run's report. Each hand-off folder of release 1.2 holds 17
files, with ``rainfall_hdp_spares.tsv``, in which 14 spares of outline A and 15 of
outline B are in use. Each manifest gives the commit as ``49efb01`` with one untracked
path, the ``build`` link of the clone. The GDS of each outline equals the one that its
release run judged, after both outlines and all their ECO variants had been merged in
the same build.

``record`` is not applicable in the first two runs because they wrote the figures of
the new configurations into ``runs/signoff.csv``. The release runs compared them.
The frozen tables of release 1.2 keep pins, outline, placement and base layers
against each outline's ECO 2 layout, and the goals held: no cell added, removed, moved
or resized, and 33 nets rerouted on A and 34 on B, against at most 40. The project's
own checks passed on both layouts of release 1.2: the spare check, the four-state
reset check on the patched copy, the scan shift through all nine chains at both
corners, the floorplan and scan check and the abstract check, with the bad case of
the scan shift. The scan check lists the 120 and 118 spare flip-flops as on no chain.

Release 1.2 against release 1.1
-------------------------------

Sign-off figures of release 1.1 (run 16) against release 1.2 (run 18):

============================== ================= =================
Figure                         Release 1.1       Release 1.2
============================== ================= =================
Setup slack, ss, A / B         +0.304 / +0.301   +0.302 / +0.300
Hold slack, ff, A / B          +0.090 / +0.070   +0.090 / +0.070
Scan setup, ss, A / B          +1.466 / +1.905   +1.462 / +2.386
Power, tt, A / B (mW)          57.5 / 57.6       57.5 / 57.7
IR drop VDD / VSS              0.021 / 0.022%    0.021 / 0.022%
Cells placed, A / B            36,879 / 36,169   37,959 / 37,231
Utilization, A / B             42.03 / 46.80%    42.21 / 46.99%
Synthesized standard cells     28,143            28,005
============================== ================= =================

The placed cells grow by the spares (1,080 and 1,062) and nothing else. Power and
IR drop are estimates, since the SRAMs have typical views only. Outline B's worst scan
setup path gained 0.48 ns, and its cause was not traced. In release 1.2 it runs from
``rst_core_n`` to the enable of a clock gate of the bank crossbar. Run 19 found the
cause: the two figures are different items. +1.905 ns is the scan mode's reset
recovery and +2.386 ns its setup, which are +1.902 and +2.386 ns in this run
(``r19_make_signoff.rst``).

What was not run
----------------

* ``make signoff``, which runs every level in one go, was not run: a whole run of
  eight configurations takes about four hours here. Releases 1.0 and 1.1 were last
  signed off in run 16, and their layout inputs have not changed since.
* The hand-offs of releases 1.0 and 1.1 were not built again, so their manifests were
  not shown with the content-following GDS merge.
* The ``rtl`` check rests 407 of 24,787 compare points (the CFAR's rank statistics)
  on 20,000 random cycles, as in release 1.1. The map's own comparison of the
  multiplexed bits is a sample of 65,536 patterns, and ``equiv`` is the proof.

ECO 2 on its own, last, with ``--record``:

.. code-block:: text

   00:05:36 PASS  goals        8 of 8 items passed, 0 s
   00:05:37 SIGNOFF PASS rainfall_hdp-a-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   00:34:00 SIGNOFF PASS rainfall_hdp-b-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   00:34:09 ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band

Its goals held: 1,080 (A) and 1,062 (B) cells added against as many planned, none
removed, moved or resized, and 278 (A) and 279 (B) nets rerouted against the 360 and
354 of the second plan (run 17). Setup slack +0.3035 (A) and +0.3004 ns (B), hold
+0.0897 and +0.0703 ns. The whole run took 2 hours 59 minutes.
