Run 22: release 2.0 signed off on both outlines from a fresh clone
===================================================================

Run 22 laid out release 2.0 on both outlines and signed it off from a fresh clone of
commit ``024a648``, with ``build/`` linked to an empty folder. Release 2.0 is the
netlist of the sources with the CFAR reset values and the revision tie cells, and the
flow places its spare cells. The script ran::

    make signoff SIGNOFF_ARGS=--record
    make power-budget OUTLINE=a
    make power-budget OUTLINE=b
    make power-budget-bad
    make handoff HANDOFF_RUN=r22

It took 58 minutes: synthesis and outline A's layout to GDS 2.5 minutes, its
sign-off about 25 minutes, outline B's layout 2 minutes and its sign-off about 22,
and the power budget and hand-off 6 minutes together. Both outlines passed, and their figures are now those of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rainfall_hdp-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rainfall_hdp-b: 30 passed; not applicable: rebuilt, levels, faults, record
   ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   ok   supply straps: 152 shapes below the band kept of 168 in outline a

Every project check passed, and each bad case failed as it must: the spare check, the
revision tie check, the four-state reset check, the scan shift through all nine
chains at both corners, the floorplan check of the routed layout, the abstract check,
the pin comparison and the power budget. Outline B's frozen table held its logic and
pin order to outline A's final DEF (2 of 2 items). Both hand-offs report their DEF and
GDS equal to the ones that the sign-off judged, and the view check passed 9 of 9 on
each.

Layout changes that led to this run
-----------------------------------

The first layouts of the new netlist, in the working build, showed two faults that
release 1.2's layouts did not have.

Outline B's global route stopped with two to three vertical gcell edges one track over
the reserve, at (842 to 870, 856 to 862) um, just above the east mouth of the channel
under bank 5, where the banks' buses leave the channel past the via stacks of the met4
straps. Without spares it overflowed too, on 9 edges, so the spares were not the
cause. A placement density of 0.33 moved the single-track edges elsewhere, and a
region without reserve over the mouth drew the wires to its edge, where 9 edges
overflowed by 37 tracks. met2 and met4 were 22% and 12% used, so their reserve went
from 0.20 and 0.10 to 0.10 and none, and both outlines then routed globally with no
overflow and in detail with no violation.

The spare plan covered only the placed logic, and the clock tree and repair buffers
placed after it in the channels beside the macros lay up to 341.5 um from a cluster.
The plan now also covers samples of every eighth row, and the cluster points stay 40
um inside the core, because a cluster at the core's edge spread 67 um along it. A
cluster in a channel of few rows beside the macros also spread 67 um, so the flow's
bound on the spread is 80 um.

Figures
-------

Release 1.2's figures are those of run 19 for comparison.

===================================== ================== ==================
Figure                                Release 1.2 (r19)  Release 2.0 (r22)
===================================== ================== ==================
Setup slack, ss, ``func`` (A / B)     +0.302 / +0.300 ns +0.194 / +0.119 ns
Hold slack, ff (A / B)                +0.090 / +0.070 ns +0.092 / +0.087 ns
Scan setup, ss (A / B)                +1.462 / +2.386 ns +2.110 / +2.785 ns
Scan reset recovery, ss (A / B)       +3.050 / +1.902 ns +1.973 / +2.931 ns
Port skew, clk_core (A / B)           0.154 / 0.074 ns   0.098 / 0.121 ns
Synthesized standard cells            28,005             28,014
Placed cells (A / B)                  n/a                37,442 / 37,861
Spare clusters (A / B)                60 / 59            76 / 69
Farthest logic cell (A / B)           271.7 / 278.6 um   272.4 / 266.9 um
Utilization on the L core (A / B)     42.21 / 46.99%     42.23 / 47.18%
Power of the workload, tt (A / B)     57.539 / 57.655 mW 57.815 / 58.568 mW
Static drop VDD / VSS                 0.021 / 0.022%     0.021 / 0.022%
Cycles per histogram                  694                694
===================================== ================== ==================

The worst setup path of outline A runs inside the matched filter, from
``u_detect.u_filter.operand_stage[49]`` to ``pair[2].both.lower_sum[19]``, and that of
outline B from ``hist_valid`` to the link's write clock gate. The spares lie on
neither. The slack is about 0.1 ns below release 1.2's. In the working build the same
netlist on outline A reached +0.296 ns with the old reserves and +0.194 ns with the
new ones, so the smaller reserve on met2 and met4 accounts for the loss there. How it
changed the routes of the filter's path was not traced. The placed cells
include the spares, 1,368 on A and 1,242 on B, 4.9% and 4.4% of the synthesized
cells. The power is about 0.3 mW (A) and 0.9 mW (B) above release 1.2's.

The ``rtl`` check leaves 399 of 24,787 compare points, the CFAR's rank statistics, to
20,000 random cycles on each outline, as in the earlier releases. The mutant draws
caught 28 of 30 and 18 of 20, with the sign-off proving some of the others equivalent
itself. The clock tree step warned on outline A that two registers' clock paths differ
in 24 cells, and on outline B in 22. Run 23 traces them.

Not run: the release bars (release 2.0 is a baseline, not a release), and the full
sign-off of releases 1.0, 1.1 and 1.2 from their exported trees.
