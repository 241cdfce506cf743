Run 16: release 1.0 and release 1.1 (ECO 1) from a fresh clone
===============================================================

Run 16 signed off both releases from one fresh clone of commit ``7b05d80``, with
``build/`` linked to an empty folder. This time the ``lock`` check found the locked
limits and compared them with ``signoff/rainfall_hdp.limits.toml`` (passed). Release 1.1 is release 1.0 with
ECO 1, which changes the reset values of ``CFAR_RANK``, ``CFAR_SCALE`` and
``MIN_LEVEL`` (``eco/README.rst``). The commands were::

    make signoff-both
    make eco-signoff-both SIGNOFF_ARGS=--record
    make handoff HANDOFF_RUN=r16
    signoff run signoff/rainfall_hdp_eco1.toml --release --out build/signoff/release_a_eco1
    signoff run signoff/rainfall_hdp_b_eco1.toml --release --out build/signoff/release_b_eco1

Sign-off
--------

Release 1.0 was built unchanged and judged against run 14's recorded figures; the ECO
then ran on its two routed databases, and ``--record`` wrote the figures of the two
new configurations into ``runs/signoff.csv``.

.. code-block:: text

   16:17:45 SIGNOFF PASS rainfall_hdp-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   16:45:48 SIGNOFF PASS rainfall_hdp-b: 31 passed; not applicable: rebuilt, levels, faults
   16:46:03 ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   16:55:06 PASS  frozen       4 of 4 items passed, 340 s
   17:17:56 PASS  goals        8 of 8 items passed, 0 s
   17:17:57 SIGNOFF PASS rainfall_hdp-a-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   17:25:39 PASS  frozen       4 of 4 items passed, 317 s
   17:45:53 PASS  goals        8 of 8 items passed, 0 s
   17:45:54 SIGNOFF PASS rainfall_hdp-b-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   17:46:13 ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band

``record`` is not applicable to the ECO configurations in this run because it wrote
their figures. Release 1.0's ``record`` passed 16 of 16 on each outline. The
project's own checks passed on all four layouts: the four-state check (on the
patched copy for release 1.1), the scan shift through all nine chains at both
corners, the floorplan and scan check on the routed design and the abstract check,
each with its bad case where it has one, and the pin comparison of each release.

ECO 1 on the routed databases
-----------------------------

The change list came from the two synthesized netlists. Synthesis of the patched
RTL gave 28,143 standard cells against 28,155, because it restructured the address
decode in front of the configuration registers' clock gates. Every register pairs by
name, and only five change their reset. Each of their inputs was evaluated over all
values of its cone's leaves (21 for the clock gate's enable) and found the same::

   changes: u_config.cfar_rank[3]/CLK over 21 leaves: same function
   changes: u_config.cfar_rank[3] reset -> set (sky130_fd_sc_hd__dfrtp_1 -> sky130_fd_sc_hd__dfstp_2)
   changes: 5 registers change their reset, with the same fan-in; written to build/eco1/changes.tsv.tmp

No fan-in was therefore copied. On each outline the ECO removed the metal fill
(1,128,331 shapes in A, 893,001 in B) and the filler cells beside the five registers
(21 in A, 18 in B), replaced each register by the scan flip-flop of the other reset
kind and the same drive, and legalized the new cells with every other cell locked.
Three of the five are two sites wider than the cells that they replace, and the
freed fillers made room. The 28 nets on their signal pins were routed again
incrementally with no violation, and the router added antenna jumpers on two nets in
A and one in B. Fillers, fill, the final database, GDS and views were then made again
by the flow's own steps.

========================== ================ ================
Frozen figure              Outline A        Outline B
========================== ================ ================
Cells added                5 (goal <= 5)    5 (goal <= 5)
Cells removed              5 (goal <= 5)    5 (goal <= 5)
Cells moved                0 (goal 0)       0 (goal 0)
Cells resized              0 (goal 0)       0 (goal 0)
Nets rerouted              30 (goal <= 40)  30 (goal <= 40)
Pins, outline, placement   0 changes        0 changes
========================== ================ ================

A comparison of the DEF wiring (``eco/compare_routes.py``) finds 29 signal nets that
differ in each outline: the 28 on the new registers' pins and one neighbour that the
router moved. The sign-off's frozen check counts 30; the extra net was not found.
The changed nets run on met1 to met4 (met4 in 4 of them in A and 6 in B) with
li1-to-met1 vias at the cell pins, and met5 carries none of them. The base layers
change under the five registers, where the set and reset flip-flops differ, and the
metal fill is drawn again over the whole block by the flow's fill step. The pin
shapes, the outline and the abstract are unchanged: each outline's LEF of release 1.1
equals its LEF of release 1.0. No metal-only ECO was possible, because the 1.0 layout holds no spare
cells and a set flip-flop can't be made from a reset one by wiring.

The picture ``routed_a_eco1.png`` shows outline A of release 1.1 with the five
registers ringed, among the configuration registers near the centre of the L.

Before and after
----------------

============================ =========== =========== =========== ===========
Figure                       A, 1.0      A, 1.1      B, 1.0      B, 1.1
============================ =========== =========== =========== ===========
Setup slack, func, ss (ns)   +0.304      +0.304      +0.301      +0.301
Hold slack, ff (ns)          +0.090      +0.090      +0.070      +0.070
Builder clock setup, ss (ns) +0.377      +0.377      +0.301      +0.301
Scan setup slack, ss (ns)    +1.466      +1.466      +1.905      +1.905
Port skew, ss (ns)           0.151       0.151       0.074       0.074
Power (mW)                   57.5        57.5        57.6        57.6
IR drop VDD / VSS            0.021% /    0.021% /    0.021% /    0.021% /
                             0.022%      0.022%      0.022%      0.022%
Utilization, routed          42.03%      42.03%      46.80%      46.80%
Synthesized cells            28,155      28,143      28,155      28,143
Placed cells                 36,879      36,879      36,169      36,169
DRC violations               0           0           0           0
Lines / branches covered     99.01% /    99.01% /    99.01% /    99.01% /
                             98.13%      98.13%      98.13%      98.13%
Mutants caught, all /        28 of 30 /  28 of 30 /  28 of 30 /  28 of 30 /
control                      18 of 20    18 of 20    18 of 20    18 of 20
============================ =========== =========== =========== ===========

The five registers are configuration registers, loaded only by a write, and none
lies on a path near the worst, so every slack moved by less than a picosecond. The four surviving
mutants are the ones that run 09 found equivalent. The ``rtl`` check of release 1.1
rests 399 of 24,787 compare points on random simulation, against 400 in release 1.0.

The reset values' targets
-------------------------

The patched model's checks passed (43 passed and the known miss of finding 1),
among them the three targets, each over 40 noisy draws at every background of the
cases, and the cost figures that the specification quotes. The patched testbench's
``reset_core`` run holds the nine target histograms after the core reset and
passed on the patched RTL in the sign-off bench and in the gate simulations. The same
bench fails on release 1.0's RTL, as it must, at the first register read-back after
the reset::

   BENCH FAIL: record 330 (reset_core_c entry 3): expected fd1004000000c000, seen fd10040000004000

``make eco-bench-taps`` ran the patched copy's bench at 6 and 8 taps outside the run,
in the development build: 24 of 24 runs passed. Of the case files, only
``reset_core_c`` of each template length differs from release 1.0's.

What failed on the way
----------------------

* The first patch added a thirteenth bench run, ``reset_values``, and the
  sign-off's design check allows twelve (``bench/runs: 13 runs (at most 12)``). The
  target histograms now follow the core reset in ``reset_core_c``, which is where a
  chip meets the reset values in the field.
* The first change list compared the registers' cones by structure and failed on all
  five clock inputs, because synthesis had restructured the address decode. It now
  evaluates the cones over all values of their leaves, and ``make eco-changes-bad``
  shows it failing on a copy whose ``cfar_rank[3]`` takes the wrong bit.
* The first ECO script counted the supply nets among the nets to route again, and
  wrote the new registers' names without the escaped brackets of the database, so
  that they stood apart in the DEF. Both were fixed before this run.
* The router's ruler and highlight commands work only with a display, so the rings
  of the picture are drawn over it by ``eco/mark_picture.py``.
* ``make handoff`` stopped in this run on outline A: ``No rule to make target
  .../build/handoff/outline_a/rainfall_hdp_pg.v``. The hand-off folder is now named
  by its layout variant, and the rules in ``tools/handoff.mk`` named it before the
  variant was set, unless the command line set it. Commit ``57979d8`` sets it first,
  and the hand-off was run again in the same clone at that commit.

Hand-off
--------

``make handoff HANDOFF_RUN=r16``, run again at commit ``57979d8``, built all four
folders and checked each, and ``make check-views-bad`` failed on its broken copy as it
must.

.. code-block:: text

   17:50:55 9 passed, 0 failed      (outline_a)
   17:53:49 9 passed, 0 failed      (outline_b)
   17:53:58   3 passed, 0 failed    (outline_b's pin comparison with outline_a)
   17:57:16 9 passed, 0 failed      (outline_a_eco1)
   17:59:31 9 passed, 0 failed      (outline_b_eco1)
   17:59:36   3 passed, 0 failed    (outline_b_eco1's pin comparison with outline_a_eco1)
   17:59:40 views: the broken copy failed as it must

The timing models' port slacks lie within 44 ps (A) and 47 ps (B) of flat timing in
both releases, against the view check's 50 ps, as in run 14. Each manifest names its
layout and ECO, and each handed-off DEF equals the one that its sign-off judged. So
does each GDS but release 1.0's outline A, whose GDS make merged again by date after
its sign-off, once outline B's flow had written the shared KLayout technology file
(an open item since run 14, where two merges of outline A differed only in their time
stamps; this run did not compare the two GDS files).

Release runs
------------

The release bars, on the same layouts and with ``runs/signoff.csv`` holding the
figures that the run had just recorded, passed on both configurations of release
1.1, ``record`` and ``frozen`` among them:

.. code-block:: text

   18:18:56 PASS  record       16 of 16 items passed, 0 s
   18:18:58 SIGNOFF PASS rainfall_hdp-a-eco1: 31 passed; not applicable: rebuilt, levels, faults
   18:44:26 SIGNOFF PASS rainfall_hdp-b-eco1: 31 passed; not applicable: rebuilt, levels, faults

``make eco-handoff ECO_RELEASE=1 HANDOFF_RUN=r16``, at commit ``41bc78c``, then
checked both hand-off folders of release 1.1 again (9 of 9 each) and tied their
manifests to these release reports. Each handed-off DEF and GDS of release 1.1 equals
the one that its release run judged. The whole run took 2 h 54 min of wall time,
most of it in the six sign-off runs.

