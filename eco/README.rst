ECO 1: CFAR reset values
========================

ECO 1 changes the reset values of ``CFAR_RANK``, ``CFAR_SCALE`` and ``MIN_LEVEL``
from 0x4, 0x30 and 0x000200 to 0xC, 0x20 and 1,536 T (0x004800 at 12 taps), so that
the block finds returns with its flat reset template before the registers are
programmed. With release 1.0's values a block at 12 taps finds nothing until its
firmware programs them, which fails a chip whose firmware starts the block first or
resets the core in the field. The specification derives the new values and states
what they cost (section CFAR reset values). Release 1.1 is release 1.0 with this ECO.

The frozen design stays as it is: ``make signoff-both`` still builds release 1.0 from
``rtl/`` and the flow. The ECO is applied to copies and to release 1.0's routed
databases.

Files
-----

====================== ==============================================================
File                   Content
====================== ==============================================================
``reset_values.patch`` The change to the RTL (``rtl/config_regs.v``), the reference
                       model's reset values and checks, the case generator's
                       target histograms after a core reset, and the testbench's
                       reset expectations
``design.json``        The patched copy's design description, with its bench runs
``eco.mk``             Make targets of the ECO
``changes.py``         Finds the registers whose reset changes, from the two
                       synthesized netlists, and proves their fan-in unchanged
``eco1.tcl``           The ECO on a routed database
``rename_chains.py``   The scan chain table with the replaced registers' names
``compare_routes.py``  The routed nets and layers that differ between two DEF files
``picture.tcl``,       The routed picture with the replaced registers ringed
``mark_picture.py``
====================== ==============================================================

Building it
-----------

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
``design.json`` to ``build/eco1/src``, applies the patch, writes the cases again from
the patched model and runs the model's checks there. The cases of release 1.1 are
therefore built, not committed. Every case that programs the registers comes out the
same as in release 1.0. Only ``reset_core_c``, whose histograms follow a core reset,
changes: its records follow the new reset values, and it gains nine histograms that
hold them to their targets.

``make eco-syn`` synthesizes the copy into ``build/eco1/syn/rainfall_hdp.v``, and
``make eco-bench`` runs the sign-off bench on it. ``make eco-changes`` compares that
netlist with release 1.0's and writes ``build/eco1/changes.tsv``. Synthesis of the
copy restructures some logic (28,150 cells against 28,162), so the comparison pairs
registers by name and evaluates each changed register's input cones over all values
of their leaves. It stops if any cone differs, and ``make eco-changes-bad`` shows it
doing so on a copy whose ``cfar_rank[3]`` takes the wrong bit. CI runs the bench, the
comparison and its bad case.

The values are derived for 12 taps, the length that ships. The patched generator
writes the cases at 6 and 8 taps with them too, but holds only the 12-tap cases to
the targets. ``make eco-bench-taps`` runs the testbench at 6 and 8 taps on the
patched copy, outside CI (24 of 24 runs passed, run 16).

``make eco-layout OUTLINE=a`` (or ``b``) builds release 1.0's layout of the outline if
it is not current and then runs the ECO on its ``6_final.odb``:

1. The metal fill is removed, and so are the filler cells in the row of each changed
   register, within ten sites of it.
2. Each register is replaced by the scan flip-flop of the other reset kind and the
   same drive (``sdfrtp`` and ``sdfstp``), under its name in the new netlist, with the
   same nets and its reset pin moved between ``RESET_B`` and ``SET_B``.
3. Every other cell is locked while the new registers are legalized, so that only
   they move.
4. The wires of the nets on the new registers' pins are removed and those nets are
   routed again, incrementally, then checked for antennas.
5. Filler cells, metal fill, the final database, GDS, views and picture are made
   again by the flow's own steps, under the flow variant ``outline_a_eco1``.

``make eco-signoff OUTLINE=a`` does all of this from a clean build and then runs the
project's own checks and the sign-off command with ``signoff/rainfall_hdp_eco1.toml``
(``signoff/rainfall_hdp_b_eco1.toml`` for outline B). ``make eco-signoff-both`` runs
both outlines and the pin comparison between them.

Planned change
--------------

Five registers change their reset: ``cfar_rank[3]`` (reset to set),
``cfar_scale[4]`` (set to reset), and ``min_level[9]`` (set to reset),
``min_level[11]`` and ``min_level[14]`` (reset to set). Each outline therefore loses
five cells and gains five, moves no other cell, and routes again the 28 nets on the
new registers' signal pins (data, scan data, scan enable, clock, reset and output),
plus any neighbours that the router moves out of their way. The goals of each
sign-off configuration hold the frozen figures to this plan.

The 1.0 layout holds no spare cells, so a metal-only ECO was not possible: a set
flip-flop cannot be made from a reset one by wiring. The change therefore touches the
base layers at the five registers and the routing layers of the rerouted nets.

ECO 2: spare cells
==================

ECO 2 gives both outlines of release 1.1 clusters of spare cells, so that later
changes can be made on metal alone. The specification gives the rule (section Spare
cells): 18 cells a cluster, every input tied to the cluster's ``conb_1``, outputs
open, clusters placed by query from the routed logic so that every logic cell lies
within 300 um of one. The netlist of synthesis does not change, so the sign-off
configurations ``signoff/rainfall_hdp_eco2.toml`` and
``signoff/rainfall_hdp_b_eco2.toml`` compare the layout with release 1.1's synthesized
netlist. ECO 2 is no release of its own: release 1.2 is ECO 3 on its databases.

====================== ==============================================================
File                   Content
====================== ==============================================================
``spares.tcl``         The ECO on a routed database: plan, place, tie and route
``spare_report.py``    Count, mix, ties and reach of the spares, with their table
``eco2.mk``            Make targets of the ECO
====================== ==============================================================

``make eco2-layout OUTLINE=a`` builds release 1.1's layout of the outline if it is not
current and runs ``spares.tcl`` on its ``6_final.odb``:

1. The logic cells are collected, the core is cut into 300 um tiles, and each tile with
   20 logic cells or more gets a cluster at their centroid. One more goes to the
   centroid of the configuration registers, and clusters are added until every logic
   cell lies within 280 um of a cluster's point. Each point moves to the nearest
   logic cell.
2. The metal fill is removed, and so are the filler cells within 100 um across and
   40 um up and down of each point.
3. The cells of each cluster are created at its point with their tie nets
   (``spare_NN_hi``, ``spare_NN_lo``), marked ``dont_touch``, and legalized with every
   other cell locked. The script stops if a spare lands more than 60 um from its
   point.
4. The tie nets are routed incrementally and checked for antennas, the filler cells
   are put back, and metal fill, the final database, GDS, views and picture are made
   by the flow's own steps under the flow variant ``outline_a_eco2``.

``make eco2-spares`` runs ``spare_report.py`` on the result against the plan that
the script wrote. It fails on a missing or extra spare, a cluster of the wrong mix, a
spare input off its tie net, a spare flip-flop or clock gate in use, or a logic cell
beyond 300 um. ``make eco2-spares-bad`` shows it failing on a copy without cluster 01,
and ``make spares-case``, which CI runs, does the same on a small layout of two
clusters in ``tests/cases/spares``. ``make eco2-signoff OUTLINE=a`` does all of this
from a clean build and then runs the project's own checks and the sign-off command.

Run 17 placed 60 clusters (1,080 cells) on outline A and 59 (1,062) on outline B,
3.8% of release 1.1's 28,143 standard cells. The farthest logic cell lies 271.7 um
from a cluster on outline A and 278.6 um on B. No cell moved or changed size, and the
sign-off's placement check found no moved cell. The tie nets took 120 and 118 new
nets, and the router moved 157 and 160 existing nets aside, so 277 and 278 nets were
routed again. The base layers change where the spares sit, so ECO 2 is no metal-only
change.

ECO 3: block revision
=====================

Release 1.2 defines bits 23:16 of ``INFO`` (0x052) as the block revision, with the
major release in the high nibble and the minor release in the low one, and gives
them 0x12. Releases 1.0 and 1.1 read 0x01 there, a value that predates the scheme
and stands for both. ``T`` and ``G`` in bits 15:0 and the rest of the register map
are unchanged, so firmware can tell release 1.2 from the earlier ones by its first
``INFO`` read. Release 1.2 is release 1.1 with ECO 2, the spare cells, and this ECO.
Releases 1.0 and 1.1 are built as before.

Patch and scripts
-----------------

================================ ==========================================================
File                             Content
================================ ==========================================================
``revision.patch``               The change to the RTL (``rtl/config_regs.v``), the
                                 reference model, the model's checks and the testbench,
                                 applied after ``reset_values.patch``
``design_eco3.json``             The description of release 1.2's copy, with its bench runs
``design_eco3_bench_old.json``   Release 1.2's RTL with release 1.1's testbench and cases
``eco3.mk``                      Make targets of ECO 3
``revision_map.py``              The map of the revision bits onto spare multiplexers
``revision.tcl``                 The metal-only ECO on ECO 2's routed database
================================ ==========================================================

The sign-off configurations of release 1.2 are ``signoff/rainfall_hdp_eco3.toml`` and
``signoff/rainfall_hdp_b_eco3.toml``. ``signoff/rainfall_hdp_eco3_bench_old.toml``
serves only the old bench's check below.

The patch is written by ``diff -u`` from an edited copy of the trees after
``reset_values.patch``, one file at a time with ``--label a/FILE --label b/FILE``, so
that it holds no dates. To change it, you edit such a copy and write the patch again in
the same way.

Building the copy
-----------------

``make eco3-source`` copies the trees as ``make eco-source`` does to
``build/eco3/src``, applies ``reset_values.patch`` and then ``revision.patch`` without
fuzz, writes the cases again and runs the model's checks. These must end with
``0 failed, 1 known miss``, as release 1.1's do. Every echo of an ``INFO`` access in
the new cases must then carry revision 0x12, and the case files that differ from
release 1.1's copy are listed. Only those echoes change, 12 records in the record files
of ``barrier``, ``reset_core_c`` and ``reset_hist_c`` at each template length. No beat
file changes. The case generator needs no edit, because it takes ``INFO`` from the
model.

``make eco3-syn`` synthesizes the copy into ``build/eco3/syn/rainfall_hdp.v``, and
``make eco3-bench`` runs the sign-off bench on it. The patched testbench reports a
wrong revision on a line of its own. In the logic, the ECO changes three constant bits
of the ``INFO`` read value: bit 16 from 1 to 0, and bits 17 and 20 from 0 to 1.
Synthesis restructures some other logic, as it does for release 1.1, and gave 28,005
standard cells against release 1.1's 28,143, with the same 8,105 registers.

``make eco3-bench-old`` shows that release 1.1's bench sees the change. It runs that
bench with release 1.1's cases (``build/eco1/src``) on release 1.2's RTL, and passes
only when each of the 12 runs fails once, at the ``INFO`` read that opens it::

    BENCH FAIL: the echo of the INFO read shows INFO = 120c03, outside the allowed sizes

CI runs ``make eco3-bench`` and ``make eco3-bench-old``. Outside CI,
``make eco3-bench-taps`` runs the bench at 6 and 8 taps on the copy (24 of 24 runs
passed), and ``make eco3-four-state`` runs the four-state reset check (both reset runs
passed).

Layout
------

``make eco3-layout OUTLINE=a`` builds ECO 2's layout of the outline if it is not
current, synthesizes the copy, and maps the change onto spare cells of ECO 2's
database. ``revision_map.py`` reads release 1.1's and release 1.2's synthesized
netlists and ECO 2's routed netlist:

1. It reads the revision byte from each netlist, by evaluating the FIFO's record bits
   28 to 35 while an ``INFO`` echo is pushed (0x01 in release 1.1 and in the layout,
   0x12 in release 1.2).
2. It finds the net of the layout that is asserted, or its complement, exactly while
   an echo of ``INFO`` enters the record FIFO (the config address, the state, the FIFO
   count and ``echo_error`` as leaves, every combination evaluated).
3. For each of the eight bits it takes the net that feeds that bit of all eight FIFO
   entries, and checks on random patterns that a multiplexer there gives release 1.2's
   function. This is a sample, and the sign-off's ``equiv`` check is the proof. Where
   that net's driver and the cell before it are both buffers or inverters, the
   multiplexer goes ahead of the driver, with the tie value inverted behind an
   inverter, so that the column keeps its driver and a repeater drives the wire to the
   multiplexer. Otherwise the multiplexer drives the column, and a multiplexer more
   than 250 um from its column drives it through its cluster's buffer.
4. It matches the bits to free spare ``mux2_1`` cells so that the farthest is as close
   as it can be, with a multiplexer at a column counting its distance half again. It
   then builds a tree of free spare ``buf_2`` cells from the buffer nearest the select
   net's driver to the multiplexers' clusters, in which each cluster's own buffer
   drives its multiplexers and at most two more buffers.

``revision.tcl`` then makes the change on the routed database, by connections alone.
Each buffer of the tree takes its parent's net and drives ``revision_select_NN``
(NN its cluster). Each multiplexer takes the old net on ``A1``, its cluster's select
net on ``S`` and the high or low output of its cluster's tie cell on ``A0``, and drives
``revision_NN`` (NN the ``INFO`` bit), which takes over the column driver's input or
the column. The touched nets are routed again incrementally. Antennas may be
repaired only with metal jumpers, and the script stops if a diode would be needed,
because that would change the base layers. No cell is added, removed, moved or
resized, and the filler cells stay.

A later revision changes only the ``A0`` connections of the bits that change, from one
tie output of the same cell to the other, and ``rainfall_hdp_spares.tsv`` in the
hand-off shows which spares are in use.

Without buffers, the select net's driver took the eight multiplexers' wire as well
(0.274 pF), and the flow's slack on outline A fell from 0.137 ns to 0.000 ns on the
path through it into the FIFO. One buffer near the driver restored the slack but drove
280 fF, over its 198.7 fF limit, and left 45 pins over the slew limit. A chain of
buffers through the clusters kept each net short, but multiplexers that drove their
FIFO column from up to 346 um away left 29 ``D`` pins at 1.105 ns of slew, over the
1 ns limit. Multiplexers ahead of every column driver then put a weak gate
(``o2111ai_1``) on a 268 um wire, and setup failed by 1.05 ns. The tree, the insertion
rule and the column buffer above answer all three (run 17).

``make eco3-spares`` runs the spare check on the result, which lists the spares in
use. ``make eco3-signoff OUTLINE=a`` does all of this from a clean build and then
runs the project's own checks and the sign-off command with
``signoff/rainfall_hdp_eco3.toml``, whose frozen table also keeps the base layers.
``make eco3-handoff`` hands off both outlines of release 1.2.
