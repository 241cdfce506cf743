Run 02: first placement of both outlines at 8 taps
==================================================

The first netlist (8 taps, 22,719 cells, 7,295 scan flip-flops, 547 clock gates)
was placed in outline A and, as a trial, in outline B, from the same scripts with
``OUTLINE`` changed.

======================== ================= =================
Figure                   Outline A         Outline B
======================== ================= =================
Utilization on the L     40.33%            44.94%
WNS / TNS, slow corner   +0.065 / 0 ns     -0.724 / -0.753 ns
Worst path between regs  +0.185 ns         -0.021 ns
Floorplan check          7 of 8            7 of 8
======================== ================= =================

The placer put the bank capture registers 300 to 1,300 um from the read pins,
where a read pin, which drives at most 27.6 fF after the falling edge, cannot reach
them. A region along each bank's read face now holds every register that takes read
data, within 100 um of the pins, and the floorplan check measures it.

A's worst path ran from ``scan_mode`` (a static pin, timed in the flow SDC with a
6 ns input delay) to a parser register. B's ran from ``scan_mode`` through the reset
bypass and a deep reset buffer tree to a recovery check. Sign-off holds
``scan_mode`` by case analysis in both modes, so these paths exist only in the flow.
Run 03 changes that constraint.

Utilization failed in both outlines: the keep-outs of the macros fix the smallest
outline at 5.746 mm2 of L-shaped core, and the netlist had 0.41 mm2 of cells and
taps. The outline is drawn again from the routed area at RTL freeze.

In the pin comparison of A and B, every west, south and east pin is identical, the
north pins moved down by exactly 220.32 um, and the 151 supply-strap pin shapes below
the band are identical. Not run: clock tree, routing, hold.
