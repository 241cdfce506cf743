Integration notes
=================

Rainfall-HDP is delivered as one hard block, ``rainfall_hdp``, in two outlines with
the same netlist. Outline A is the full L around the laser-timing delay line, and
outline B removes a band of 220.32 um off the north edge for the builder's pile-up
correction memory. This page tells you what the block expects from the chip around
it. Ports, registers and packet formats are in ``interface.rst``.

Outline and pins
----------------

========= ================================ ======================================
Item      Outline A                        Outline B
========= ================================ ======================================
Die       L of 2,799 x 2,352 um, notch     L of 2,799 x 2,131.68 um, same notch
          933 x 784 um at the south-east
Core      the die inset by 10 um           the same
========= ================================ ======================================

The notch holds no cell, wire or supply of the block; a routing obstruction covers it
on every layer, with the 10 um margin beside it. The west, south and east pins keep
their exact coordinates in both outlines, and the north pins move down with the edge
in the same order and at the same x. ``flow/pins.csv`` gives every pin's edge,
coordinate and layer. No west or east pin lies within 0.15 of the die height of the
top edge, or within the band.

=============== ============================================ ===============================
Edge            Pins                                         Faces
=============== ============================================ ===============================
North           ``clk_hist``, ``rst_hist_n``, ``hist_*``     the histogram builder
East            ``rec_*``, above the notch                   the record consumer
South           ``irq[3:0]``, west of the notch              the interrupt controller
West            ``clk_core``, ``rst_core_n``, ``scan_*``     clock, reset and test
=============== ============================================ ===============================

Supplies
--------

The block has one supply pair. Its pins are the met5 horizontal straps, 1.6 um wide at a 27.6 um pitch per net, which end at the
core boundary, so no supply pin lies on a die edge. The straps below the band have the
same pitch and offset in both outlines, so a chip grid drawn for B also meets A. The
static drop limit of 3% on each rail, with each SRAM counted at 4 mW, is measured from
these strap pins. Your grid's drop down to the straps adds to it, so the chip must
budget its own share on top.

Clocks, resets and timing budgets
---------------------------------

``clk_core`` (84 MHz) and ``clk_hist`` (100 MHz) are asynchronous to each other. Both
carry the 25 MHz shift clock in the scan mode. Port budgets count from the mean clock
arrival at the block's registers:

=============== ========== ========================= ==================================
Ports           Clock      Budget inside the block   Left to the chip
=============== ========== ========================= ==================================
``hist_*``      clk_hist   4.0 ns in and out          6.0 ns of the 10.0 ns period
``rec_*``       clk_core   5.0 ns in and out          6.9 ns of the 11.9 ns period
``irq[3:0]``    clk_core   6.5 ns out                 5.4 ns
``scan_*``      shift      6.0 ns in and out          34.0 ns of the 40.0 ns period
=============== ========== ========================= ==================================

The resets are asynchronous and active low, and each is released inside the block
through its own synchronizers, so you may release them at any time. ``scan_mode`` is
static: 0 in functional operation and 1 for the whole of a test.

Test
----

The block has nine scan chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 7 are
clocked by ``clk_core`` and chain 8 by ``clk_hist``. With ``scan_mode`` at 1 the reset
synchronizers are bypassed, so the tester drives the resets from the pins, and with
``scan_en`` at 1 every clock gate is open and every SRAM is deselected. The SRAMs
themselves are not on a chain and have no built-in test.

Views
-----

The hand-off views are built by ``make`` from the routed database of each outline:
GDS, LEF abstract, Liberty timing models for the slow, typical and fast corners,
netlist, SPEF and SDC. Until the block is signed off, the README says which of them
exist and from which run. The SRAMs have only a typical timing view, derated by 10% at
every corner, so every figure that involves an SRAM is an estimate.
