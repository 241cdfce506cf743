Run 14: sign-off of both outlines from a clean checkout
=======================================================

Run 14 rebuilt both outlines from an empty build folder and judged each with its
own sign-off configuration: outline A with ``signoff/rainfall_hdp.toml`` and
outline B with ``signoff/rainfall_hdp_b.toml``, which holds B to A's routed design
through a ``[frozen]`` table (``logic`` and ``pin_order``) and to its own die area
goal of 5,966,572 um2. The RTL is the one frozen at ``518246a``. Four changes to the
flow came first, each found by a check that failed.

Outline B did not hold A's netlist
----------------------------------

The frozen table was first tried on both outlines built with the flow of run 13
(``signoff run signoff/rainfall_hdp_b.toml --only frozen``):

.. code-block:: text

   FAIL  frozen       1 of 2 items passed, 143 s
         fail logic: 1098 changes: u_detect.u_cfar.position[0].order[19].held.snapshot
         (its logic differs from _35964_.Y on), ...
         pass pin_order: 0 changes

Gate ``_35964_`` (an ``a2bb2oi_1`` of the synthesized netlist) was still in B but
gone from A. The router's timing repair after the clock tree had rebuilt the cone in
A as ``remap8597`` and ``remap8598`` (a ``nor2_1`` and an ``a21oi_1``): 369 cells of
rebuilt logic in A and 434 in B, each outline in its own way. The frozen table allows
only sizes, buffers, inverter pairs, clones and pin swaps, so every register behind a
rebuilt cone failed. The repairs now keep the synthesized logic in both outlines (the
router's keep-logic setting, sourced from ``tools/repair.tcl`` by the repair steps),
and B then held A's netlist:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 113 s

Without the rebuilt cones, outline A's global route overflowed the met1 reserve by
one track at one gcell edge, after the hold repair had added 802 buffers:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   flow: global route overflows

As in run 11, the track was short only against the reserve for the detailed router.
The met1 reserve went from 35% to 30% for both outlines, and both then routed with
no overflow.

The abstract, the fill and the margins
--------------------------------------

The new abstract check (``make check-abstract``) found that the abstract blocked
every layer over the whole L, so that no chip strap could reach the block's met5
strap pins, 10 um inside the die edge, without a spacing fault: all 296 pin shapes
of outline A lay under obstructions. With the abstract cut back around each pin and
its way in, the check still failed on the notch edge, because the density fill
covered the die's bounding box:

.. code-block:: text

   notch edge x=1866 facing east          0/28      0/28

It had put about 136,000 fill shapes a layer on met1 to met4 and 33,854 on met5 into
the notch, which belongs to the delay line, and fill squares into every strap's way
in from the notch edge. DRC had not flagged it, because the notch lies inside the
bounding box that the decks read. A step after the fill (``flow/fill_trim.tcl``) now
removes every fill shape outside the L of the core: 589,438 shapes in A and 589,150
in B.

Outline B then failed once more: ``scan_in[7]`` ran on met5 through the west margin
at y = 1,238.6 um, across the way in of a VSS strap. A met5 obstruction over the
margins between the die edge and the core now keeps signal wires out of them. Made
in the floorplan, it pulled every strap end 1.6 um back from the core edge, because
the grid generator keeps its spacing from obstructions. It is therefore made after
the grid (``flow/margins.tcl``), and the straps end at 10.12 um and 2,788.98 um as
before.

The flow's own final report of outline A gives +0.138 ns of setup slack at the slow
corner and +0.096 ns of hold slack at the fast corner after these changes, with no
rebuilt-logic cell and 1,128,350 fill shapes kept inside the core.

The run
-------

Commit ``7eb9dbb`` was cloned into an empty folder, ``build`` was linked to a new
empty folder under ``/var/cache``, and ``make signoff-both SIGNOFF_ARGS=--record`` ran
from 09:59 to 11:02 (3,764 s), with every layout step at 8 threads and synthesis at 4:

=========================================== ============ ===========
Stage                                       Outline A    Outline B
=========================================== ============ ===========
Synthesis (28,162 cells)                    12 s         current
Layout to GDS and views                     2 min 12 s   2 min 14 s
Four-state check and its bad case           2 s          3 s
Scan shift, fast and slow, and bad case     56 s         62 s
Floorplan, scan and abstract checks         13 s         14 s
Sign-off command                            27 min 9 s   28 min 9 s
=========================================== ============ ===========

Outline A ended in SIGNOFF PASS. Outline B failed on its die area goal alone:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 5.9666e+06 (at most 5.9666e+06)
   SIGNOFF FAIL rainfall_hdp-b (not signed off): 28 passed; failed: goals

The die of outline B, 2,799 by 2,131.68 um, is 5,966,572.32 um2, and the goal had
been typed as the rounded 5,966,572. Commit ``38ecb9b`` sets the goal to the exact
area. It is an input of no layout stage, so ``make signoff OUTLINE=b
SIGNOFF_ARGS=--record`` in the same clone redid only the own checks and the sign-off
(11:02 to 11:29, the sign-off command 24 min 55 s), and then ``make compare-pins
compare-pins-bad`` ran. Because outline
B's flow had rewritten the shared KLayout technology file, make also redid outline
A's GDS merge by date. That GDS differs from an independent build of the same commit
only in the time stamps of its structures (3,150 bytes of 186,105,396), so the
geometry that sign-off judged is unchanged.

.. code-block:: text

   outline a
   ok   utilization: 42.03% (cells and taps 0.505 mm2, macros 1.911 mm2, L core 5.746 mm2)
   3 passed, 0 failed                   (abstract: 168 strap pins from the west, 112 from the east)
   PASS  lvs          11 of 11 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1628 s
   SIGNOFF PASS rainfall_hdp-a: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   outline b
   ok   utilization: 46.80% (cells and taps 0.492 mm2, macros 1.911 mm2, L core 5.134 mm2)
   PASS  frozen       2 of 2 items passed, 346 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rainfall_hdp-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   ok   outline: band of 220.320 um
   ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   ok   supply straps: 152 shapes below the band kept of 168 in outline a
   3 passed, 0 failed

``lock`` was not applicable because the clone has no locked limits beside it; the
same configurations pass ``lock`` in the working copy. ``record`` had nothing to
compare, because both runs wrote their figures into ``runs/signoff.csv``. Outline B's
frozen check against outline A's final DEF counts 2,426 cells added, 3,136 removed,
7,935 resized and 33,617 moved, all buffers, sizes and clock-tree cells.

Worst slack by mode and corner, from the ``slack`` check:

========= ============= =========== =========== ===============================================
Mode      Corner        A           B           Path, where it binds
========= ============= =========== =========== ===============================================
func      ss, setup     +0.304 ns   +0.301 ns   A: the subtraction loop's pending-write
                                                register to ``remove_low``; B: ``hist_valid``
                                                to the link's write clock gate
func      tt, setup     +2.542 ns   +2.491 ns
func      ff, setup     +2.920 ns   +2.878 ns
func      ss, hold      +0.313 ns   +0.308 ns
func      ff, hold      +0.090 ns   +0.070 ns   crossbar data register to the filter's
                                                history (A)
scan      ss, setup     +1.466 ns   +1.905 ns   ``rst_core_n`` through the bypass: to the
                                                crossbar's clock gate (A), and the recovery
                                                of a configuration register (B)
scan      ff, hold      +0.090 ns   +0.070 ns   as in func
========= ============= =========== =========== ===============================================

=========================== ====================== ====================== ==============
Figure                      A, run 13 / run 14     B, run 13 / run 14     Limit
=========================== ====================== ====================== ==============
Setup slack, ss             +0.360 / +0.304 ns     +0.334 / +0.301 ns     0
Hold slack, ff              +0.083 / +0.090 ns     +0.076 / +0.070 ns     0
Cells after layout          28,155 / 28,144        28,155 / 28,144
Cell area                   0.453 / 0.451 mm2      0.448 / 0.449 mm2
Utilization on the L core   42.06% / 42.03%        46.79% / 46.80%        42% / 47%
Wire length                 2.70 / 2.70 m          2.85 / 2.85 m
Port skew, ss, clk_core     0.153 / 0.151 ns       0.062 / 0.074 ns       0.5 ns
Power, tt, workload         57.6 / 57.5 mW         57.7 / 57.6 mW
Static IR drop, VDD / VSS   0.022% / 0.021, 0.022% 0.022% / 0.021, 0.022% 3%
Excepted of timed endpoints 28,871 of 45,544       28,871 of 45,544
Cycles per histogram        694 / 694              694 / 694              700
=========================== ====================== ====================== ==============

Setup slack fell by 33 to 56 ps against run 13, because the repairs no longer rebuild
logic. Coverage (99.01% of lines, 98.13% of branches) and the mutants (28 of 30 and
18 of 20) are those of run 13, since the RTL and the bench did not change.

Hand-off
--------

``make handoff HANDOFF_RUN=r14`` then built both hand-off folders from these layouts
in 5 min 47 s, and ``make check-views-bad OUTLINE=a`` failed on its broken copy as it
must:

.. code-block:: text

   outline a
   ok   shapes: 296 pin shapes of the routed DEF, 168 of them supply straps, compared with the LEF's
   ok   model slow: largest difference -0.0442 ns, tolerance 0.050 ns
   ok   model fast: largest difference -0.0171 ns, tolerance 0.050 ns
   9 passed, 0 failed
   outline b
   ok   shapes: 280 pin shapes of the routed DEF, 152 of them supply straps, compared with the LEF's
   ok   model slow: largest difference +0.0466 ns, tolerance 0.050 ns
   ok   model fast: largest difference -0.0197 ns, tolerance 0.050 ns
   9 passed, 0 failed

Outline B's slow model comes within 3.4 ps of the tolerance on the hold slack of
``rec_ready``, which it gives as 0.877 ns against 0.830 ns flat. The input buffer of
``rec_ready`` stands far from its pin in B, so the driving cell sees the routed wire in
the flat analysis and a lumped pin in the model. The model is the optimistic one
there, so a chip that times B by its model should keep that 47 ps in mind.

Release runs
------------

``signoff run --release`` then ran on each configuration in the same clone, one
after the other, at commit ``38ecb9b`` (11:35 to 12:22):

.. code-block:: text

   SIGNOFF PASS rainfall_hdp-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rainfall_hdp-b: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` passed in both, so every main figure stayed within 2% of the figures that
the first runs wrote. ``make handoff-a`` and ``make handoff-b`` were run again with
the release reports (``HANDOFF_REPORT``), and both manifests state that the handed-off
DEF and GDS equal the ones that the release runs judged. The project's own row in
``signoff/pending`` (the model's known miss of design-review finding 1) is not a check
of the command, and the release bars did not read it.

Not checked: the density rules (``[decks] density`` is off); the scan outputs in
``equiv`` and ``rtl``, which compare with ``scan_en`` = 0 (the scan shift simulation
covers the chains); 400 of 24,787 compare points of ``rtl`` (the CFAR's rank
statistics), which rest on 20,000 random cycles; and the inside of the SRAM macros in
DRC and LVS. ``make check-views``, run by ``make handoff`` on the layouts of this run,
is reported in the README.
