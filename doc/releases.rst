Rainfall-HDP releases
=====================

Rainfall-HDP ships as the routed layouts of two outlines with one netlist. Outline A
is the full L of 2,799 by 2,352 um (bounding box 6,583,248 um2, the locked goal), and
outline B is 220.32 um lower (2,799 by 2,131.68 um, 5,966,572.32 um2) for the
builder's B stepping. Release 1.0 is built from the frozen RTL. Each later release is
made by ECOs on the routed databases of the release before it, while the RTL and
scripts of release 1.0 stay as they are, so one checkout builds every release.

======= ====================== ================================= ==========================================
Release Commit                 Change                            Sign-off configurations
======= ====================== ================================= ==========================================
1.0     ``764d3b5``            Frozen RTL                        ``signoff/rainfall_hdp.toml`` (A),
                                                                 ``signoff/rainfall_hdp_b.toml`` (B)
1.1     ``26feabc``            ECO 1, the CFAR reset values      ``signoff/rainfall_hdp_eco1.toml`` (A),
                                                                 ``signoff/rainfall_hdp_b_eco1.toml`` (B)
1.2     The commit that        ECO 2, spare cells, and ECO 3,    ``signoff/rainfall_hdp_eco3.toml`` (A),
        run 18 cloned          the block revision in ``INFO``    ``signoff/rainfall_hdp_b_eco3.toml`` (B)
======= ====================== ================================= ==========================================

Outline B's configuration of release 1.0 carries its own frozen table and die area
goal. Each configuration of release 1.1 has a frozen table that starts from its
outline's layout of release 1.0, and goals on the ECO's figures. All of them share
``signoff/rainfall_hdp.common.toml`` and the specification's limits in
``signoff/rainfall_hdp.limits.toml``.

Building a release
------------------

Every landing runs the checks of::

    make ci

That runs the reference model's checks, the four-state reset check and its bad case,
the testbench with mutants and coverage through the sign-off command, synthesis,
ECO 1's bench on the patched copy and its change list with that list's bad case,
ECO 3's bench on its patched copy and release 1.1's bench on ECO 3's RTL, which must
fail, the layout flow through global placement of outline A with its floorplan and
scan checks and their bad cases, the pin comparison's bad case, the equivalence check
of the globally placed netlist against the RTL, the early sign-off of that layout and
the abstract check's bad case, and the spare check's small case with its bad copy. It
ends with a count of passed and failed steps (18 of 18 from a fresh clone with an
empty ``HOME`` in 7 min 55 s in run 17). The model's checks print
``test_model: FAIL, ..., 0 failed, 1 known miss``, because the test of design-review
finding 1 stays in as a known miss. CI passes that step when nothing else fails and
the miss is listed in ``signoff/pending``.

To rebuild releases 1.0 and 1.1 and sign them off, run from a fresh clone::

    make signoff-both
    make eco-signoff-both
    make handoff HANDOFF_RUN=r16

``make signoff-both`` synthesizes the RTL, lays out outline A and then outline B to
GDS, runs the project's own checks and the whole sign-off of each outline, and
compares the pins of the two (56 minutes in run 16, most of it in LVS and DRC).
``make eco-signoff-both`` does the same for release 1.1 on those layouts (60
minutes). With ``SIGNOFF_ARGS=--record`` a run writes its figures into
``runs/signoff.csv``, where the next run is held to them. Without it the run is
compared with them. The third command builds the hand-off of both releases in
``build/handoff/`` from those layouts and their sign-off reports. The thread count of
every layout step is pinned, so the same commit gives the same layout.

``build/`` holds every result. It may be a link to a cache folder, and a clean
checkout starts without it. The flow's own timing reports
(``build/flow/reports/.../final_slow.rpt``) use the router's extraction and the
flow's constraints, so they differ from sign-off's. For outline A they give +0.138 ns
of setup slack where sign-off measures +0.304 ns. The README's targets table gives
sign-off's figures.

Other targets:

========================= ==========================================================
Target                    What it does
========================= ==========================================================
``make bench``            The testbench on the RTL, as sign-off runs it
``make bench-taps``       The testbench at 6 and 8 taps, on a copy of the top
``make model``            The two Murphi models and their seeded faults (outside CI,
                          needs the Debian package ``rumur``, ``make setup``)
``make syn``              Synthesis into ``build/syn``
``make flow-place``       Outline A (or ``OUTLINE=b``) through detailed placement
``make flow-route``       Clock trees, routing, fill and the GDS
``make flow-views``       LEF, Liberty by corner, netlist, SPEF and SDC
``make flow-picture``     The picture of the placed layout
``make check-floorplan``  The floorplan and scan check on the placed layout
                          (``FLOORPLAN_STAGE=routed`` for the routed design)
``make eq-place``         Equivalence of the placed netlist with the RTL
``make four-state``       The bench's reset runs from unknown register values
``make scan-shift``       Shift through every scan chain of the final netlist
``make compare-pins``     Compare the pins of the routed outlines A and B
``make signoff``          Every release and ECO 2 on both outlines from a clean
                          checkout, each with the project's own checks, its whole
                          sign-off and its pin comparison (outside CI;
                          ``SIGNOFF_RECORD`` and ``SIGNOFF_RELEASE`` name the ECOs
                          that record their figures or apply the release bars)
``make signoff-outline``  Release 1.0 of one outline, with its own checks and whole
                          sign-off (``SIGNOFF_ARGS=--record`` renews the figures)
``make signoff-both``     Release 1.0 on both outlines and the pin comparison
``make handoff``          The checked hand-off of both outlines of every release in
                          ``build/handoff/`` (``HANDOFF_RUN=r18`` names the run)
``make check-views``      The hand-off views of one outline against each other, the
                          routed DEF and flat timing (``check-views-bad`` breaks a copy)
``make eco-bench``        ECO 1: patch a copy, synthesize it and run the sign-off bench
``make eco-layout``       ECO 1 on one outline's routed database, to GDS and views
``make eco-signoff``      ECO 1 on one outline with its own checks and sign-off
``make eco-signoff-both`` Both outlines with ECO 1 and the pin comparison
``make eco-check-views``  The hand-off views of one outline with ECO 1
``make eco-bench-taps``   ECO 1's bench at 6 and 8 taps
``make eco-changes``      ECO 1's change list (``eco-changes-bad`` breaks a copy)
``make eco3-bench``       ECO 3: patch a copy with ECO 1 and the ``INFO`` revision,
                          synthesize it and run the sign-off bench
``make eco3-bench-old``   Release 1.1's bench on ECO 3's RTL, which must fail at the
                          ``INFO`` read-back
``make eco3-bench-taps``  ECO 3's bench at 6 and 8 taps (``eco3-four-state`` the
                          four-state check on its copy)
``make eco2-layout``      ECO 2: spare cells on one outline's release 1.1 database
``make eco2-spares``      Count, mix, ties and reach of the spares
                          (``eco2-spares-bad`` drops cluster 01)
``make spares-case``      The spare check on a small case, good and broken (in CI)
``make eco2-signoff``     ECO 2 on one outline with its own checks and sign-off
                          (``eco2-signoff-both`` both outlines and their pins)
``make eco3-layout``      ECO 3: the revision byte on one outline's ECO 2 database
``make eco3-spares``      The spares of release 1.2 and the table of those in use
``make eco3-signoff``     Release 1.2 of one outline with its own checks and sign-off
                          (``eco3-signoff-both`` both outlines and their pins)
``make eco3-handoff``     The checked hand-off of release 1.2 on both outlines
========================= ==========================================================

The repository holds:

=================== ===============================================================
Folder              Contents
=================== ===============================================================
``doc/``            Specification, interface, integration, design review, releases
``rtl/``            The RTL, one module per file
``tb/``             Testbench and the simulation models of the kit cells
``model/``          Reference model, case generator, protocol models
``tests/cases/``    Cases written by the reference model, and bad inputs of checks
``constraints/``    SDC by mode: ``func``, ``scan`` and the flow's
``flow/``           Floorplan, pins, power grid, placement and scan scripts
``tools/``          Tool-specific make includes, synthesis script, tool notes
``signoff/``        Sign-off configuration, limits and open items
``eco/``            The ECOs: patches, design description and layout scripts
``scripts/``        CI steps and own checks
``runs/``           Table of runs and the records of the runs that decided something
=================== ===============================================================

Release 1.0
-----------

Release 1.0 holds the RTL frozen at ``518246a`` and the constraints and flow of run 14
(commit ``7eb9dbb``). The block finds up to four returns in each 1,024-bin histogram
within 700 core cycles, at 120,000 histograms a second. To build and sign it off from
a fresh clone::

    make signoff-both
    make handoff-a handoff-b HANDOFF_RUN=r16

Run 14 signed it off first. Its release runs, ``signoff run --release`` on both
configurations at commit ``38ecb9b``, gave SIGNOFF PASS and were made with::

    signoff run signoff/rainfall_hdp.toml --release --out build/signoff/release_a
    signoff run signoff/rainfall_hdp_b.toml --release --out build/signoff/release_b
    make handoff-a HANDOFF_RUN=r14 HANDOFF_REPORT=$PWD/build/signoff/release_a/report.json
    make handoff-b HANDOFF_RUN=r14 HANDOFF_REPORT=$PWD/build/signoff/release_b/report.json

The last two tie each manifest to its release report. Run 15 rebuilt commit
``764d3b5`` and run 16 commit ``7b05d80``, both with SIGNOFF PASS and every figure
within 2% of run 14's. The two configurations now name ``design.json`` themselves
instead of through the shared settings, which is their only change since run 14.
Outline B holds outline A's netlist under its frozen table, because the repairs keep
the synthesized logic.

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

The ECO was made as a late change to a routed block. ``eco/`` holds the patch to the
RTL, the reference model, the case generator and the testbench, which make applies to
a copy under ``build/eco1``, and the ECO script. On each outline's routed database of
release 1.0 the script replaces the five registers whose reset changes, routes the 28
nets on their pins again, and redoes fill, GDS and views. No other cell moves. The
sign-off counts 30 nets rerouted on each outline, because the router also moved a
neighbour or two. The 1.0 layout holds no spare cells, and a set flip-flop cannot be
made from a reset one by wiring, so the base layers change at the five registers.
``eco/README.rst`` gives the steps.

To build and sign off release 1.1 from a fresh clone::

    make eco-signoff-both SIGNOFF_ARGS=--record
    make handoff HANDOFF_RUN=r16

The first command builds release 1.0's layouts where they are not current, applies
the ECO to both, runs the project's own checks and the sign-off command on each and
compares their pins (60 minutes in run 16). The second builds the hand-off of both
releases.

Run 16 built both releases from a fresh clone of commit ``7b05d80`` with an empty
build folder, and the sign-off's ``lock`` check compared the limits file with the
locked one. ``make signoff-both`` rebuilt release 1.0 unchanged and gave SIGNOFF PASS
on both outlines, with every figure within 2% of the ones that run 14 recorded.
``make eco-signoff-both SIGNOFF_ARGS=--record`` applied ECO 1 to both routed
databases and gave SIGNOFF PASS on both configurations of release 1.1, whose frozen
tables hold each outline to its release 1.0 layout. The pin comparison passed on both
releases, and the project's own checks passed on all four layouts. These are the scan
shift through all nine chains, the four-state reset check, the floorplan and scan
check and the abstract check. The release runs of run 16 were::

    signoff run signoff/rainfall_hdp_eco1.toml --release --out build/signoff/release_a_eco1
    signoff run signoff/rainfall_hdp_b_eco1.toml --release --out build/signoff/release_b_eco1

Both passed with 31 checks each, ``record`` and ``frozen`` among them.
``make eco-handoff ECO_RELEASE=1 HANDOFF_RUN=r16`` then ties the manifests of release
1.1 to those reports.

Release 1.1 is commit ``26feabc``. Between run 16's commit and that one, the changes
are the hand-off's make rules, CI, two make targets of the ECO (the change list's bad
case and the bench at 6 and 8 taps), the documents and the run records, none of which
is an input of a layout stage. The commits after it, up to ``7a446f3``, change only
the hand-off's rules, ``make help``, the documents and the run records.

Release 1.2
-----------

Release 1.2 is release 1.1 with two more ECOs on its routed databases, on both
outlines. ECO 2 places clusters of spare cells into filler sites, without moving or
resizing any existing cell, so that later changes can be made on metal alone. ECO 3
is the first of those. It maps the block revision in ``INFO[23:16]`` onto spare
multiplexers and tie cells, so that the block reads 0x12, and it adds, removes,
moves and resizes no cell. Release 1.2's base layers therefore differ from release
1.1's by the spare cells of ECO 2, and ECO 3 alone is metal-only. The specification
gives the revision's numbering and the spare cells' mix, ties and placement (sections
Block revision and Spare cells). Release 1.2 also fixes design-review finding 27.

To build and sign off release 1.2 from a fresh clone, as run 18 did::

    make eco3-signoff-both SIGNOFF_ARGS=--record
    signoff run signoff/rainfall_hdp_eco3.toml --release
    signoff run signoff/rainfall_hdp_b_eco3.toml --release
    make eco3-handoff HANDOFF_RUN=r18
    make eco2-signoff-both SIGNOFF_ARGS=--record

The first command builds the layouts of releases 1.0 and 1.1 and of ECO 2 where they
are not current, applies ECO 3 to both outlines, runs the project's own checks and the
sign-off on each and compares their pins. The release runs compare the figures that
it recorded, and the hand-off ties each manifest to its release run's report. The
last command signs off ECO 2 on its own. ``runs/r18_release_1_2.rst`` gives the
results.

Every release at once
---------------------

Once the figures of every configuration are recorded, as they are in
``runs/signoff.csv``, one command signs off every level from a fresh clone::

    make signoff SIGNOFF_RELEASE=eco3
    make handoff HANDOFF_RUN=r19

``make signoff`` runs ``signoff-both``, ``eco-signoff-both``, ``eco2-signoff-both``
and ``eco3-signoff-both`` in that order, each with its layouts, the project's own
checks, the whole sign-off of both outlines and the pin comparison. A level that
fails does not stop the later ones, and the command ends with the list of failed
levels. ``SIGNOFF_RELEASE=eco3`` applies the release bars to release 1.2's runs, and
``SIGNOFF_RECORD`` names the ECOs whose runs record their figures. In run 19 all
eight configurations gave SIGNOFF PASS in 4 hours 4 minutes, and the hand-off of all
six folders took 15 minutes more (``runs/r19_make_signoff.rst``).

Hand-off
--------

``make handoff`` copies the routed database, DEF and GDS of each outline and the views
that ``make flow-views`` wrote, and adds a netlist with supply pins, the standalone SDC
of each mode at each corner and a pin table. It does the same for release 1.1 from the
ECO's layouts, in ``outline_a_eco1`` and ``outline_b_eco1``, and for release 1.2 in
``outline_a_eco3`` and ``outline_b_eco3``. It never rebuilds the
layout. A missing view, or one older than the routed database, stops it. The
hand-off of release 1.2 also holds a table of the spare cells, with each one's name,
cell, location, cluster and whether it is used or free. Each folder holds:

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
release bars. Up to run 16 the KLayout technology file of the GDS merge, which all
outlines share, was rewritten by each outline's build, so make merged the other
outline's GDS again by date, with new time stamps. In run 16 this left release 1.0
outline A's hand-off with a GDS that differed from the judged one. The file is now
replaced only when its content changes (``tools/README.rst``), so a merge follows
content. In run 19, after every level had been built and merged in one folder, all
six hand-offs of releases 1.0, 1.1 and 1.2 reported their DEF and GDS equal to the
judged ones. The merge writes its time into the GDS, so a GDS built again differs
from an earlier build's by its checksum, and a hand-off is tied to the sign-off run of
its own build.
