Run 06: clock trees, routing and GDS of both outlines
=====================================================

Outline A and then outline B were taken from placement through the clock trees,
routing, fill and the GDS merge, with the hand-off views, from the same scripts. The
whole flow takes about 4.5 minutes an outline on eight threads.

Global routing first overflowed 34 gcell edges in the datapath at a placement density
of 0.50. With met5 closed to signals over the macros, which the antenna repair needed
(nets that crossed a macro ended at an SRAM pin with a long met5 run and no row for a
diode), 0.40 still overflowed, and 0.30 made the wires longer. The flow now places at
0.35, with global-route adjustments of 0.40 on met1, 0.20 on met2 and 0.10 above, set
in the global-route hook where the placer does not read them. Outline B still
overflowed one met2 edge at every met2 adjustment from 0.30 down to 0.20, at eleven
full adders in one gcell, so each full adder gets one site of padding.

========================= ================= =================
Figure                    Outline A         Outline B
========================= ================= =================
Global route overflow     0 (94% at worst)  0 (100% at worst)
Router violations         0                 0
Antenna violations        0                 0
Setup, ss, func           +0.263 ns         +0.291 ns
Setup, ss, scan           +1.904 ns         +1.593 ns
Hold, ff, func / scan     +0.088 / +0.102   +0.088 / +0.088
Clock latency / skew      3.87 / 0.23 ns    3.91 / 0.25 ns
Clock slew (tt)           121 ps            102 ps
Utilization on the L      41.12%            45.83%
========================= ================= =================

The setup and hold figures are sign-off's (``--only slack,electrical,clocks,routing,
antenna,placement,macros,grid``), with extracted parasitics. Every figure that touches
an SRAM rests on its typical-only view, derated by 10%, and is an estimate. All eight
groups passed on both outlines after these fixes:

* Sign-off's placement check found two cells outside a read-register region whose edge
  fell between sites; the regions are now cut to whole sites and rows.
* The scan mode's setup missed by 2.44 ns at 2,338 ``clk_hist`` registers, through the
  crossing bound on ``scan_en``; both the flow and the scan-mode constraints now bound
  ``scan_en`` to each domain on its own.
* In B a net into ``u_walk`` ``din0[4]`` had a met4 antenna ratio of 2,465 against
  400, which the router's own check passed because the SRAM's abstract carries no
  gate area there. A scripted ECO on the routed database drives the listed SRAM pins
  from a buffer just outside the halo and reroutes those nets.
* Two met1 spacing violations against the notch's routing block went away with a
  strip free of cells beside it.
* The fill went to wrong layers in the GDS because the platform's settings overrode the
  run-time KLayout technology; the override is now forced.

The 3.9 ns clock latency comes from the 589 clock gates: the tree builder pads the
ungated branches to match the gated ones. The hold margin of 0.1 ns in the flow leaves
+0.065 to +0.094 ns at the fast corner after extraction.

Open after this run: B's utilization is 45.83% against 47%, and A's sits at the low
edge of its band, because the macro keep-outs fix the core; the outline is to be
redrawn from the routed area at RTL freeze. The ECO's pin list is fixed per outline and
must follow the layout.
