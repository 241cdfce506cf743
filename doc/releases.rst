Rainfall-HDP releases
=====================

Rainfall-HDP ships as the routed layouts of two outlines with one netlist. Outline A
is the full L of 2,799 by 2,352 um (bounding box 6,583,248 um2, the locked goal), and
outline B is 220.32 um lower (2,799 by 2,131.68 um, 5,966,572.32 um2) for the
builder's B stepping. Release 1.0 was built from the frozen RTL, and releases 1.1 and
1.2 by ECOs on the routed databases of the release before them. Release 2.0 is built
from the RTL again, with ECOs 1 and 3 folded into its sources and the spare cells
placed by the flow. Release 3.0 is the fast grade, 98 MHz in place of 84 MHz, built from
the RTL with the changes of the specification's section Fast grade. Each earlier
release is built from its own commit.

======= =========== =================================== ==========================================
Release Commit      Change                              Sign-off configurations
======= =========== =================================== ==========================================
1.0     ``764d3b5`` Frozen RTL                          ``signoff/rainfall_hdp.toml`` (A),
                                                        ``signoff/rainfall_hdp_b.toml`` (B)
1.1     ``26feabc`` ECO 1, the CFAR reset values        ``signoff/rainfall_hdp_eco1.toml`` (A),
                                                        ``signoff/rainfall_hdp_b_eco1.toml`` (B)
1.2     ``49efb01`` ECO 2, spare cells, and ECO 3, the  ``signoff/rainfall_hdp_eco3.toml`` (A),
                    block revision 0x12 in ``INFO``     ``signoff/rainfall_hdp_b_eco3.toml`` (B)
2.0     ``9571884`` A new netlist with the reset        ``signoff/rainfall_hdp.toml`` (A),
                    values, revision 0x20, spare cells  ``signoff/rainfall_hdp_b.toml`` (B)
                    placed by the flow and the power
                    recovery, at 84 MHz
3.0     ``6d0b3f7`` The fast grade, ``clk_core`` at     ``signoff/rainfall_hdp.toml`` (A),
                    10.20 ns, revision 0x30             ``signoff/rainfall_hdp_b.toml`` (B)
======= =========== =================================== ==========================================

The configurations of releases 1.0 to 2.0 are those of their own commits. All of them
share ``signoff/rainfall_hdp.common.toml`` and the specification's limits in
``signoff/rainfall_hdp.limits.toml``.

Building release 3.0
--------------------

Every landing runs the checks of::

    make ci

That runs the reference model's checks, the four-state reset check and its bad case,
the testbench with mutants and coverage through the sign-off command, the second
testbench's fault cases (``make extra-bench-bad``), the locked testbench's CFAR fault
(``make bench-bad``), synthesis and
the spare check's small case with its bad copy. Then, for outline A and then outline
B, it runs the layout flow through global placement and the floorplan and scan check
of that layout, followed by the revision tie check on outline A's placed netlist with
its bad case, and the bad cases of the pin comparison, the floorplan check and the
abstract check. It ends, again for each outline, with the equivalence check of
the globally placed netlist against the RTL and the early sign-off of that layout, and
prints a count of passed and failed steps (21 steps). Outline B is placed after
outline A because it stitches its scan chains by outline A's chain table. The model's
checks print ``test_model: FAIL, ..., 0 failed, 1 known miss``, because the test of
design-review finding 1 stays in as a known miss. CI passes that step when nothing
else fails and the miss is listed in ``signoff/pending``.

To sign off release 3.0 and hand it off, run from a fresh clone::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/rainfall_hdp.toml --release
    signoff run signoff/rainfall_hdp_b.toml --release
    make handoff HANDOFF_RUN=rNN

``make signoff`` first runs both benches at 6 and 8 taps, the locked bench's CFAR fault
and the second bench's faults. It then synthesizes the RTL, lays out outline A and then outline B to GDS,
runs the spare check and its bad case, the project's own checks and the whole
sign-off of each outline, and compares the pins of the two. ``SIGNOFF_ARGS`` goes to
both sign-off runs. With ``--record`` a run writes its figures into
``runs/signoff.csv``, where the next run is held to them, and without it the run is
compared with them. The two release runs apply the release bars to the same layouts,
with nothing open, and their reports replace the first runs' in ``build/signoff/``.
``make handoff`` then builds the hand-off of both outlines in ``build/handoff/`` from
those layouts and the release runs' reports. The thread count of
every layout step is pinned, so the same commit gives the same layout.

The sign-off's ``lock`` check compares the project's copies of the specification's
limits with the locked copy beside the clone, and reports N/A where there is none, so
make the clone where that copy sits beside it. Run 32 signed off release 3.0 this way,
outline A from commit ``ea2e3a6`` and outline B from ``6d0b3f7``, whose one change adds
an antenna buffer to outline B's ECO and leaves outline A's layout the same. Later commits add records and documents, and leave the RTL,
constraints, flow and limits as they are.

``build/`` holds every result. It may be a link to a cache folder, and a clean
checkout starts without it. The flow's own timing reports
(``build/flow/reports/.../final_slow.rpt``) use the router's extraction and the
flow's constraints, so they differ from sign-off's. For outline A of release 1.0 they
gave +0.138 ns of setup slack where sign-off measured +0.304 ns.

Building an earlier release
---------------------------

Each earlier release is built by a target that exports its commit with
``git archive`` into ``build/release/VERSION/`` and runs that commit's own commands
there. You need a clone with the repository's history. In a shallow clone, or in a
tree without Git, the target stops and says so.

====================== =========== ======================================================
Target                 Commit      Commands run in the exported tree
====================== =========== ======================================================
``make release-1.0``   ``764d3b5`` ``make signoff-both``, then
                                   ``make handoff-a handoff-b``
``make release-1.1``   ``26feabc`` ``make eco-signoff-both``, then ``make eco-handoff``
``make release-1.2``   ``49efb01`` ``make eco3-signoff-both SIGNOFF_ARGS=--record``,
                                   the two release runs of
                                   ``signoff/rainfall_hdp_eco3.toml`` and
                                   ``signoff/rainfall_hdp_b_eco3.toml`` with
                                   ``--release``, then ``make eco3-handoff``
``make release-2.0``   ``9571884`` ``make bench-taps extra-bench-taps``, ``make
                                   signoff-outline SIGNOFF_ARGS=--record`` for outline
                                   A and then B, ``make compare-pins
                                   compare-pins-bad``, then ``make handoff``
====================== =========== ======================================================

``HANDOFF_RUN=rNN`` names the run in the hand-off manifests. ``RELEASE_COMMAND`` runs
another command in the tree instead of the sign-off and hand-off, for example its own
CI::

    make release-1.2 RELEASE_COMMAND=.ci/run

The exported tree is a complete checkout of its commit, with its own ``build/``
folder inside it (``build/release/1.2/build/``), and it builds without anything
outside it. Its results stay there between calls. The commit that a tree came from is
kept in ``build/release/VERSION.commit``, and when the target's commit differs, the
tree and all its results are deleted and the commit is exported again. The commands
run as from a shell, with ``TMPDIR``, ``PDK_ROOT``, ``PDK`` and ``FLOW_HOME`` set as
the tree's own ``.ci/run`` sets them. Variables that you give on the target's command
line do not reach the tree's make.

Two things differ from a run in a clone of the commit. The sign-off's ``lock`` check
reports N/A, because the exported tree has no locked copy beside it. This is expected,
since each release is judged by its own commit's limits: release 2.0's hold
``clk_core`` at 11.9 ns and its power at 54.0 mW. The hand-off
manifest reports its commit as unknown, because the tree is no Git work tree, so the
commit must be taken from ``build/release/VERSION.commit``.

Commit ``49efb01`` holds no recorded figures of release 1.2, which were written to
``runs/signoff.csv`` in a later commit. The target therefore records them in the tree
first and then applies the release bars, as run 18 did when it signed off release 1.2.
Commit ``9571884`` holds the figures of release 2.0's baseline (run 22), so
``make release-2.0`` records each outline, as run 25 did. Its ``make signoff`` would
start with ``make extra-bench-bad``, whose faults take their base RTL from the Git
history, which the exported tree lacks, so the target names the other steps itself.
The faults still run from the head's ``make signoff``.

Release 1.2's bench on release 2.0
----------------------------------

Release 2.0 reads revision 0x20 in ``INFO[23:16]``. To show that release 1.2's
testbench sees the change, run::

    make release-bench-1.2

It exports release 1.2 where needed, builds that tree's patched copy of the bench and
cases with its own ``make eco3-source`` (in ``build/release/1.2/build/eco3/src``), and
runs that bench with those cases on the RTL that ``design.json`` lists, through the
sign-off command's bench check (``signoff/rainfall_hdp_bench_1_2.toml`` with
``design_bench_1_2.json``). It passes only when each of the 12 runs fails exactly
once, at the ``INFO`` read that opens it::

    BENCH FAIL: the echo of the INFO read shows INFO = 200c03, whose revision is not 12

The design description must list the same RTL files as ``design.json``, and the
target stops if it does not. The check is not part of CI, because it needs the
repository's history.

Other targets
-------------

========================== ==========================================================
Target                     What it does
========================== ==========================================================
``make bench``             The testbench on the RTL, as sign-off runs it
``make bench-taps``        The testbench at 6 and 8 taps, on a copy of the top
``make extra-bench``       The second testbench (``tb_extra``) at 12 taps, and
                           ``extra-bench-taps`` at 6 and 8
``make extra-bench-bad``   The second testbench on copies of the RTL with each fault
                           of ``tests/cases/faults`` that it must catch
``make model``             The two Murphi models and their seeded faults (outside CI,
                           needs the Debian package ``rumur``, ``make setup``)
``make syn``               Synthesis into ``build/syn``
``make flow-gpl``          Outline A (or ``OUTLINE=b``) through global placement
``make flow-place``        Outline A (or ``OUTLINE=b``) through detailed placement
``make flow-route``        Clock trees, routing, fill and the GDS
``make flow-views``        LEF, Liberty by corner, netlist, SPEF and SDC
``make flow-picture``      The picture of the placed layout
``make spares-check``      The spare cells of one routed outline
                           (``spares-check-bad`` breaks a copy)
``make spares-case``       The spare check on a small case, good and broken (in CI)
``make check-floorplan``   The floorplan and scan check on the placed layout
                           (``FLOORPLAN_STAGE=routed`` for the routed design)
``make eq-place``          Equivalence of the placed netlist with the RTL
``make four-state``        The bench's reset runs from unknown register values
``make scan-shift``        Shift through every scan chain of the final netlist
``make check-revision``    The eight revision tie cells of the final netlist
                           (``check-revision-bad`` moves a bit)
``make power-budget``      The workload's power of one signed-off outline, broken down,
                           with the measures' estimated savings
                           (``power-budget-bad`` breaks copies of its inputs)
``make power-clock-paths`` The cells in which register clock paths differ
``make compare-pins``      Compare the pins of the routed outlines A and B
``make signoff``           Release 2.0 on both outlines from a clean checkout, each
                           with the project's own checks and its whole sign-off, and
                           the pin comparison (outside CI)
``make signoff-outline``   One outline with its own checks and whole sign-off
                           (``SIGNOFF_ARGS=--record`` renews the figures)
``make handoff``           The checked hand-off of both outlines in ``build/handoff/``
                           (``HANDOFF_RUN=rNN`` names the run)
``make check-views``       The hand-off views of one outline against each other, the
                           routed DEF and flat timing (``check-views-bad`` breaks a copy)
``make release-1.0``       Release 1.0, 1.1 or 1.2 from its own commit in
                           ``build/release/`` (outside CI)
``make release-bench-1.2`` Release 1.2's bench on release 2.0's RTL, which must fail
                           at the ``INFO`` read (outside CI)
========================== ==========================================================

The repository holds:

=================== ===============================================================
Folder              Contents
=================== ===============================================================
``doc/``            Specification, interface, integration, design review, releases
``rtl/``            The RTL, one module per file
``tb/``             Testbench and the simulation models of the kit cells
``tb_extra/``       Second testbench, for the hazards of the power measures
``model/``          Reference model, case generator, protocol models
``tests/cases/``    Cases written by the reference model, and bad inputs of checks
``constraints/``    SDC by mode: ``func``, ``scan`` and the flow's
``flow/``           Floorplan, pins, power grid, placement, spare cell and scan scripts
``tools/``          Tool-specific make includes, synthesis script, tool notes
``signoff/``        Sign-off configuration, limits and open items
``eco/``            Notes on the ECOs of releases 1.1 and 1.2, and the place of later ECOs
``scripts/``        CI steps, own checks and the power budget
``runs/``           Table of runs and the records of the runs that decided something
=================== ===============================================================

Release 1.0
-----------

Release 1.0 holds the RTL frozen at ``518246a`` and the constraints and flow of run 14
(commit ``7eb9dbb``). The block finds up to four returns in each 1,024-bin histogram
within 700 core cycles, at 120,000 histograms a second. ``make release-1.0`` builds
and signs it off.

Run 14 signed it off first. Its release runs, ``signoff run --release`` on both
configurations at commit ``38ecb9b``, gave SIGNOFF PASS. Run 15 rebuilt commit
``764d3b5`` and run 16 commit ``7b05d80``, both with SIGNOFF PASS and every figure
within 2% of run 14's. Outline B holds outline A's netlist under its frozen table,
because the repairs keep the synthesized logic.

Release 1.1
-----------

ECO 1 changes three reset values, 0x4 to 0xC for ``CFAR_RANK``, 0x30 to 0x20 for
``CFAR_SCALE`` and 0x000200 to 1,536 T (0x004800) for ``MIN_LEVEL``. With release
1.0's values the block finds no return at 12 taps until its firmware programs the
registers, so a chip whose firmware starts the block first, or resets the core in
the field, gets no records (design-review finding 18). The specification derives the
new values from the flat reset template's outputs over the reference cells (section
CFAR reset values) and states what they cost. The register map is otherwise
unchanged, and a block whose registers are programmed gives the same records in both
releases.

On each outline's routed database of release 1.0 the ECO replaces the five registers
whose reset changes, routes the 28 nets on their pins again, and redoes fill, GDS and
views. No other cell moves. The sign-off counts 30 nets rerouted on each outline,
because the router also moved a neighbour or two. The 1.0 layout holds no spare
cells, and a set flip-flop cannot be made from a reset one by wiring, so the base
layers change at the five registers. ``make release-1.1`` builds release 1.0's
layouts in its tree, applies the ECO to both, runs the project's own checks and the
sign-off on each and compares their pins (60 minutes in run 16), then hands off both
outlines.

Run 16 built releases 1.0 and 1.1 from a fresh clone of commit ``7b05d80``. Both gave
SIGNOFF PASS on both outlines, and the release runs of release 1.1 passed with 31
checks each, ``record`` and ``frozen`` among them. Between run 16's commit and
``26feabc`` only the hand-off's make rules, CI, two make targets of the ECO, the
documents and the run records changed, none of which is an input of a layout stage.

Release 1.2
-----------

Release 1.2 is release 1.1 with two more ECOs on its routed databases, on both
outlines. ECO 2 places clusters of spare cells into filler sites, without moving or
resizing any existing cell, so that later changes can be made on metal alone. ECO 3
is the first of those. It maps the block revision in ``INFO[23:16]`` onto spare
multiplexers and tie cells, so that the block reads 0x12, and it adds, removes,
moves and resizes no cell. Release 1.2's base layers therefore differ from release
1.1's by the spare cells of ECO 2, and ECO 3 alone is metal-only. Release 1.2 also
fixes design-review finding 27. ``make release-1.2`` builds the layouts of releases
1.0 and 1.1 and of ECO 2 in its tree, applies ECO 3 to both outlines, signs off each
with the release bars, compares their pins and hands off both outlines with the spare
cell table. Runs 18 and 19 signed it off (``runs/r18_release_1_2.rst``,
``runs/r19_make_signoff.rst``).

Release 2.0
-----------

Release 2.0 is a new netlist on all masks with release 1.2's function. Its RTL holds
ECO 1's reset values and the block revision, which reads 0x20 and comes from eight tie
cells, one a bit, so that a minor release moves one connection a changed bit. The flow
places the spare cells after detailed placement and before the clock trees, by the
rule of ECO 2, on both outlines. Run 22 signed it off on both outlines from a fresh
clone of commit ``024a648`` with ``--record`` (``runs/r22_signoff_2_0.rst``), and its
figures are the baseline of the power recovery that the specification's section Power
plans (run 23).

The release adds the power recovery to that baseline: gates for the link FIFO words,
for the configuration unit's event registers, for the filter's coefficient stage and
for the CFAR's remaining snapshots, no CFAR snapshot where a context register holds
the same value, and clock trees designed for power (the specification's section on
clock trees). It draws 51.813 mW on outline A and 51.981 mW on outline B on the
workload, against 57.815 and 58.568 mW, within the goal of 54.0 mW. Run 25 signed it
off on both outlines from a fresh clone with ``--record`` and then with the release
bars, and handed it off (``runs/r25_release_2_0.rst``).

Hand-off
--------

``make handoff`` copies the routed database, DEF and GDS of each outline and the views
that ``make flow-views`` wrote, and adds a netlist with supply pins, the standalone SDC
of each mode at each corner and a pin table. It never rebuilds the layout. A missing
view, or one older than the routed database, stops it. The hand-offs of releases 1.1
and 1.2 are made in their own trees, in ``build/release/VERSION/build/handoff/``, and
that of release 1.2 also holds a table of the spare cells, with each one's name, cell,
location, cluster and whether it is used or free. Each folder holds:

================================== =====================================================
File                               Content
================================== =====================================================
``6_final.odb``, ``.def``,         Routed database, its DEF and the GDS
``.gds``
``rainfall_hdp.lef``               Abstract
``rainfall_hdp_slow.lib``,         Timing models at ss 1.60 V 100 C and ff 1.95 V -40 C
``rainfall_hdp_fast.lib``
``rainfall_hdp.v``                 Netlist for simulation
``rainfall_hdp_pg.v``              Netlist with ``VDD`` and ``VSS``, for LVS
``rainfall_hdp_slow.spef``,        Parasitics of each corner
``rainfall_hdp_fast.spef``
``rainfall_hdp_MODE_CORNER.sdc``   Constraints of ``func`` and ``scan`` at each corner
``rainfall_hdp_pins.csv``          Every pin shape with direction, use, edge and layer
``views_check.log``                The result of ``make check-views``
``rainfall_hdp_spares.tsv``        Release 1.2 only: every spare cell, its location,
                                   cluster and whether it is used
``MANIFEST.txt``                   Checksums and sizes, commit, layout and ECO, sign-off
                                   run and verdict, and for outline B the band and the
                                   pin comparison
================================== =====================================================

The port budgets count from the mean clock arrival at the block's registers. Each SDC
gives them against the register nearest that mean at its corner (``-reference_pin``),
so it needs nothing of the sign-off command. ``make check-views`` compares the ports
of the LEF, both Liberty models and both netlists, the LEF's pin shapes with the DEF's,
and each model's port slacks with a flat analysis of the routed netlist. Its log
states the tolerance and its reasons. In runs 16, 18 and 19 it passed 9 of 9 on each
folder.

The manifest stops, and writes nothing, when the handed-off DEF or GDS differs from
the one that the named sign-off run judged, or when that run did not judge them
(``make handoff-manifest-bad`` shows both). It also says whether the run applied the
release bars. The KLayout technology file of the GDS merge, which all outlines share,
is replaced only when its content changes (``tools/README.rst``), so a merge follows
content. The merge writes its time into the GDS, so a GDS built again differs from an
earlier build's by its checksum, and a hand-off is tied to the sign-off run of its own
build.
