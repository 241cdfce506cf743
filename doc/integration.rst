Rainfall-HDP integration
========================

Rainfall-HDP is delivered as one flat hard block, ``rainfall_hdp``, in sky130hd. It
comes in two outlines with the same netlist. Outline A is the full L around the
laser-timing delay line, and outline B removes a band of 220.32 um off the north edge
for the builder's pile-up correction memory. This page gives what the chip around the
block must provide. Ports, packets, records and registers are in ``interface.rst``.

Outline
-------

The die runs (0, 0), (1,866, 0), (1,866, 784), (2,799, 784), (2,799, H), (0, H), with
H = 2,352 um in A and 2,131.68 um in B.

============= ====================================== ======================================
Item          Outline A                              Outline B
============= ====================================== ======================================
Die           L of 2,799 x 2,352 um                  L of 2,799 x 2,131.68 um
Bounding box  6,583,248 um2                          5,966,572.32 um2
Notch         933 x 784 um at the south-east         The same
              corner, inner corner at (1,866, 784)
Core          The die inset by 10 um, on the site    The same, with its top 220.32 um
              grid                                   lower
============= ====================================== ======================================

The notch belongs to the delay line. The block has no cell, wire, fill or supply in
it, and the abstract has no obstruction there. The block's metal fill stays inside the
L of its core, so the 10 um margin along every edge holds only the signal pins and
their wires.

Pins
----

Every signal pin sits on the die edge. The positions are pin centres along the edge,
x on the north and south edges and y on the west and east edges.

====== ================================================ ===== ====== ==========================
Edge   Pins                                             Count Layer  Position (um)
====== ================================================ ===== ====== ==========================
North  ``clk_hist``, ``rst_hist_n``, ``hist_valid``,    36    met2   x = 871.47 to 1,032.47,
       ``hist_ready``, ``hist_data[31:0]``                           4.6 pitch
East   ``rec_ready``, ``rec_valid``, ``rec_data[63:0]`` 66    met3   y = 1,318.18 to 1,627.58,
                                                                     4.76 pitch, above the
                                                                     notch
South  ``irq[3:0]``                                     4     met2   x = 1,797.91 to 1,811.71,
                                                                     4.6 pitch, west of the
                                                                     notch
West   ``scan_in[k]`` and ``scan_out[k]`` side by side, 18    met3   y = 676.94 to 757.86,
       k = 0 to 8                                                    4.76 pitch
West   ``scan_mode``, ``scan_en``, ``rst_core_n``,      4     met3   y = 1,414.06 to 1,428.34,
       ``clk_core``                                                  4.76 pitch
====== ================================================ ===== ====== ==========================

The west, south and east pins keep exactly the same coordinates in both outlines. The
north pins lie on the top edge, so in B they move down by the band, in the same order
and at the same x. The pin comparison of the two routed outlines found the 22 west, 4
south and 66 east pins unchanged and the 36 north pins moved down by exactly 220.32 um
(run 14). The hand-off table ``rainfall_hdp_pins.csv`` gives every pin's edge,
position and layer.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the met5
horizontal straps of its grid. They are 1.6 um wide at a pitch of 27.6 um for each
net, with VDD 13.8 um above VSS, and they are offset from the core's lower-left corner
(10.12, 10.88) by 13.8 um, so the first VSS strap is centred at y = 24.68 um and the
first VDD strap at y = 38.48 um. The straps end at the core boundary, about 10 um
inside the die edge, so no supply pin lies on a die edge. Outline A has 168 strap
pins, 84 of each net, and the abstract gives the exact extent of each.

met5 is also the chip's top layer, so the chip's grid can meet the block only on
met5. You connect the block by running chip met5 straps in line with the block's
straps, at the same y and width, across the margin from the die edge until they
overlap the pins:

============================ =================================== ==========================
Way in                       Straps                              Margin to cross
============================ =================================== ==========================
West edge                    Every strap                         10.12 um
East edge                    The straps above the notch          10.02 um
West edge of the notch       The straps below the notch          11.96 um
============================ =================================== ==========================

The block keeps met5 free of its own wires in these margins, and the abstract leaves
each strap pin and its way in free of obstructions on met5, with 1.6 um of spacing on
each side. ``make check-abstract`` checks every way in on the abstract of each
outline:

============================ ==================== ====================
Way in                       Outline A, VDD / VSS Outline B, VDD / VSS
============================ ==================== ====================
West edge                    84 / 84              76 / 76
East edge                    56 / 56              48 / 48
West edge of the notch       27 / 28              27 / 28
============================ ==================== ====================

The VDD strap at y = 782.88 um crosses the level of the notch's top edge, so it is
reached from the west edge only.

The straps below the band keep their pitch and offset in B, so one chip grid serves
both outlines. B keeps the 152 strap pins of A that lie below the band, unchanged
(run 14).

IR drop
~~~~~~~

The static drop limit is 3% on each rail, with each SRAM counted at 4 mW. The block's
own drop, with its grid fed at every strap pin, is the same in both outlines
(run 25):

====== ============== ============== =============
Rail   Worst drop     Share of 1.8 V Left to chip
====== ============== ============== =============
VDD    0.38 mV        0.021%         2.979%
VSS    0.40 mV        0.022%         2.978%
====== ============== ============== =============

It rests on the activity of the testbench's ``workload`` run (four returns in every
histogram, the link saturated), with 4 mW added for each SRAM, for a block power of
51.8 mW in A and 52.0 mW in B, 31.2 mW of it in the SRAMs. It is an estimate, because
the SRAM power rests on typical-only views and the activity comes from a run without
cell delays. Your grid's drop down to the strap pins adds to the block's, so the chip
may spend the rest of the 3% on each rail.

Clocks and resets
-----------------

``clk_core`` runs at 98 MHz (10.2 ns) in release 3.0, the fast grade, and at 84 MHz
(11.9 ns) in release 2.0. ``clk_hist`` runs at 100 MHz (10.0 ns) in both. The two
clocks are asynchronous to each other, and the link FIFO passes data between them through
synchronizers. Either clock may run slower than its rated frequency, at any ratio to
the other, and may stop and resume at any time. The throughput then scales with
``clk_core``. In the scan mode both clock pins carry the same 25 MHz shift clock.

``rst_core_n`` and ``rst_hist_n`` are asynchronous and active low. Each is asserted
asynchronously and released through a two-stage synchronizer in each domain that it
clears, so you may assert and release either at any time, and the reset pins carry no
timing budget. A reset acts on a pulse of any width, so the reset pins must be free of
glitches. ``scan_mode`` and ``scan_en`` must be held at 0 in functional operation.

========================= ================================== ==================================
Reset asserted alone      Effect                             First access after the release
========================= ================================== ==================================
``rst_core_n``            The whole core is idle and every   You may offer beats once
                          register returns to its reset      ``hist_ready`` is 1. After the
                          value. ``rec_valid``, ``irq`` and  release the walk table is written
                          ``hist_ready`` are 0, the link     with zero in all 1,024 entries,
                          FIFO is emptied on both sides,     one a core cycle, and the parser
                          every bank is freed, and           takes its first beat only after
                          histograms in flight are lost      that. Earlier beats wait in the
                          without records.                   link FIFO, and no record comes
                                                             within 1,024 core cycles of the
                                                             release. The parser hunts for a
                                                             header, and the configuration
                                                             must be written again.
``rst_hist_n``            The link FIFO is emptied on both   You may offer beats once
                          sides and ``hist_ready`` is 0.     ``hist_ready`` is 1. The parser
                          The core discards a partly         hunts, so the next packet must
                          received packet without a record   start with its header, and a
                          or flag and frees its bank.        packet cut by the reset must be
                          Histograms already received        sent again whole. The
                          complete and are reported, and a   configuration stays in force.
                          configuration packet already
                          received is applied and echoed
                          once. A packet counts as
                          received once the core has taken
                          its last beat from the link FIFO,
                          at most 7 core cycles after the
                          link takes that beat at the rated
                          clocks when no packet waits ahead
                          of it.
========================= ================================== ==================================

``hist_ready`` stays 0 until both resets have been released and both sides of the
link FIFO have been emptied, and the first beat that you offer while it is 1 is
accepted.

Port budgets
------------

The SDC's input and output delays are the time taken outside the block, which the chip
may use. An input delay runs from the clock edge at the block's registers to valid data
at the input pin. An output delay runs from the output pin to the capturing clock edge,
setup included. The block keeps the rest of the period, less its own register setup
and the 0.40 ns setup uncertainty.

============================== ========= ================== ====================
Ports                          Clock     Outside the block  Kept by the block
============================== ========= ================== ====================
``hist_valid``, ``hist_data``  clk_hist  4.0 ns, input      6.0 of 10.0 ns
``hist_ready``                 clk_hist  4.0 ns, output     6.0 of 10.0 ns
``rec_ready``                  clk_core  5.0 ns, input      5.2 of 10.2 ns
``rec_valid``, ``rec_data``    clk_core  5.0 ns, output     5.2 of 10.2 ns
``irq``                        clk_core  6.5 ns, output     3.7 of 10.2 ns
``scan_in``, ``scan_en``       shift     6.0 ns, input      34.0 of 40.0 ns
``scan_out``                   shift     6.0 ns, output     34.0 of 40.0 ns
============================== ========= ================== ====================

The shift clock is the 40 ns clock of the scan mode on both pins. Chains 0 to 7 take
it on ``clk_core`` and chain 8 on ``clk_hist``. Its edge reaches the clk_hist registers
first, so the budget of ``scan_en`` counts from the mean clk_core arrival, the later
one, and the block times capture between the two domains as one clock. For hold, every external delay is 0 ns. An input must not change
before the clock edge has reached the block's registers, and an output can change as
soon as that edge has passed.

Every budget counts from the mean clock arrival at the block's registers, not from the
clock pin. For the chip, that moment is the arrival of its clock at the block's clock
pin plus the block's insertion delay, which the timing models carry in their arcs
(mean arrival at the registers, run 14):

============ ================ ================ ================ ================
Clock        A, ss            A, ff            B, ss            B, ff
============ ================ ================ ================ ================
clk_core     3.53 ns          1.31 ns          3.95 ns          1.49 ns
clk_hist     1.22 ns          0.46 ns          1.24 ns          0.46 ns
============ ================ ================ ================ ================

At the slow corner the registers on the ``clk_core`` port paths lie within 0.151 ns
(A) and 0.074 ns (B) of that mean (run 14).

The budgets assume a ``sky130_fd_sc_hd__buf_4`` driving every input, clocks and
resets included, and a load of 20 fF on every output. A weaker driver or a larger load
comes out of the chip's share. The link has little margin to spare, because in B the
worst setup slack of the functional mode, +0.301 ns at the slow corner (run 14), starts
at ``hist_valid`` and ends at the link's write clock gate.

Test
----

The block has full scan in nine chains, each from ``scan_in[k]`` to ``scan_out[k]``:

====== ========== ===============================
Chain  Clock      Registers (run 14)
====== ========== ===============================
0 to 7 clk_core   974 or 975 each
8      clk_hist   309
====== ========== ===============================

The chains hold 8,105 registers in all (run 14), the same in both outlines.
``scan_mode`` is static and held at 1 for the whole test. It bypasses the reset
synchronizers, so the tester drives the resets straight from the pins. ``scan_en`` is
the shift enable. While it is 1 every clock gate is open and every SRAM is deselected.
The tester drives the same 25 MHz shift clock into ``clk_core`` and ``clk_hist``. The
scan shift simulation of run 14 sent each bit on the falling edge and strobed
``scan_out`` 2 ns before the next rising edge, with routed delays at the fast and slow
corners, and every chain shifted. The SRAMs are not on a chain and have no built-in
test.

From release 1.2 on, the layout also holds spare flip-flops. They are on no chain, and
their clock input is tied low. From release 2.0 on the flow places them, with the
other spare cells, after the chains are stitched and before the clock trees are
built, so they never join a chain or a tree.

Block revision
--------------

Your firmware can tell the releases apart by ``INFO[23:16]`` (address 0x052). It reads
0x30 in release 3.0, 0x20 in release 2.0 and 0x12 in release 1.2, with the major release in the high nibble
and the minor release in the low one, and 0x01 in releases 1.0 and 1.1. Both outlines
of a release read the same value. To tell release 1.0 from 1.1, read ``CFAR_RANK``
before you program it, which resets to 0x4 in release 1.0 and to 0xC from release 1.1
on. The specification gives the numbering (section Block revision).

Releases 2.0 and 3.0 are each a new netlist on all masks, 2.0 with the function of
release 1.2 and 3.0 with that of 2.0 at the faster core clock. The revision comes
from eight tie cells, one a bit, so a minor release changes only the wires at the
tie cells of the bits that change. Its spare cells, placed by
the flow, serve other metal-only changes. Release 1.2 was release 1.1 with two ECOs on
its routed databases: ECO 2 placed the spare cells into filler sites, and ECO 3 mapped
the revision onto spare gates and tie cells. The layout flow writes each outline's
spare plan (``spare_plan.tsv``) and the spare check writes a table of every spare
cell (``spares.tsv``) with its name, cell, location, cluster and whether it is used or
free. Use it to plan the chip's later metal-only changes of the block.

Hand-off views
--------------

``make handoff`` builds the views of each outline in ``build/handoff/outline_a/`` and
``build/handoff/outline_b/`` from the signed-off layout, and checks them against each
other and against the layout (``make check-views``). It never rebuilds the layout.
Releases 1.0, 1.1 and 1.2 are handed off from their own commits by
``make release-1.0``, ``release-1.1`` and ``release-1.2``, which build each in its own
tree under ``build/release/`` (``doc/releases.rst``). The pins and the outline of
every release are the same, because they come from one pin table and one outline
script.

=================================== ==============================================
File                                Content
=================================== ==============================================
``6_final.odb``, ``.def``, ``.gds`` The routed database, its DEF and the GDS
``rainfall_hdp.lef``                Abstract with the pins, the supply straps and
                                    the obstructions over the L
``rainfall_hdp_slow.lib``           Timing model at ss, 1.60 V, 100 C, max RC
``rainfall_hdp_fast.lib``           Timing model at ff, 1.95 V, -40 C, min RC
``rainfall_hdp.v``                  Netlist without supply pins, for simulation
``rainfall_hdp_pg.v``               Netlist with supply pins, for LVS
``rainfall_hdp_slow.spef``,         Parasitics at each corner
``rainfall_hdp_fast.spef``
``rainfall_hdp_MODE_CORNER.sdc``    Constraints of ``func`` and ``scan`` at the slow
                                    and fast corners, which source nothing
``rainfall_hdp_pins.csv``           Every pin shape, with direction, use, edge and
                                    layer
``views_check.log``                 The result of ``make check-views``
``MANIFEST.txt``                    Checksums and sizes, commit, sign-off run and
                                    verdict. For B also the band height, the moved
                                    north pins and the result of the pin comparison
=================================== ==============================================

The port budgets count from the mean clock arrival at the block's registers, which
differs between the corners, so each SDC gives them against the register nearest
that mean at its corner (``-reference_pin``). The check holds each timing model's
port-to-register and register-to-port slacks within 50 ps of a flat analysis of the
routed netlist at the same corner. Most of that difference comes from the driving
cell, which sees the model's pin as one lumped load where the flat analysis sees the
routed wire. The largest difference in run 14 is on the hold slack of ``rec_ready`` in
outline B at the slow corner, where the model gives 0.877 ns and the flat analysis
0.830 ns.

To place the block and time it by its model in OpenROAD, you read the abstract and the
Liberty model beside the kit's views::

    read_lef $TECH_LEF
    read_lef $CELL_LEF
    read_lef outline_a/rainfall_hdp.lef
    read_liberty $CELL_LIB_SS
    read_liberty outline_a/rainfall_hdp_slow.lib
    read_verilog chip.v
    link_design chip
    read_spef chip_slow.spef
    read_sdc chip.sdc

To time through the block's own netlist in OpenROAD or OpenSTA, you read its
parasitics onto the block's instance (``u_hdp`` here) instead, with the kit's SRAM
Liberty::

    read_liberty $CELL_LIB_SS
    read_liberty sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_liberty sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
    read_verilog outline_a/rainfall_hdp.v
    read_verilog chip.v
    link_design chip
    read_spef chip_slow.spef
    read_spef -path u_hdp outline_a/rainfall_hdp_slow.spef
    read_sdc chip.sdc

In that case your SDC must carry the SRAM derates of ``constraints/common.sdc``. The
kit's SRAM Liberty also sets a 0.04 ns transition limit on the address and mask pins,
which no cell of the kit can drive. The block holds those pins to 1.0 ns instead, so
expect them to be reported against the kit's own limit.

SRAM views
----------

The block holds seven SRAM macros from the kit: six ``sky130_sram_2kbyte_1rw1r_32x512_8``
(the histogram banks) and one ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (the walk table).
The kit gives them a typical Liberty view only (1.8 V, 25 C). Their delays take a 10%
derate, early and late, at every corner in place of the 5% of the cells
(``constraints/common.sdc``). Every timing, power and IR figure that involves an SRAM,
the block's timing models included, is therefore an estimate.

Open items
----------

* Program the CFAR registers for the template in use. In release 1.0 the reset
  values detect no return at 12 taps (design-review finding 18). From release 1.1 on
  the reset values detect returns with the flat reset template, within the limits
  that the specification lists for them (section CFAR reset values).
* A return within D cells of a stronger one is not resolved, so the hidden return of
  design-review finding 1 is not recovered.
* At 6 taps an 8-bin pulse leaves lumps 4 cells from the subtracted return, and these
  are listed as returns.
