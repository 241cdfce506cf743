Run 24: trial layouts of the power recovery
===========================================

Release 2.0's baseline (run 22, commit ``024a648``) drew 57.815 mW on outline A and
58.568 mW on outline B on the workload. The goal is at most 54.0 mW on both. Run 24
laid out three trials in the working build, each judged by the sign-off's power check
(``--only power``) and, from the second on, by its slack, clock and electrical checks.
Each trial used the flow's own make targets with ``FLOW_WORK`` pointed at a folder of
its own, and a sign-off configuration that named that folder's DEF and GDS.

Before the first trial the corrected estimate of measures 1 to 4 was 1.950 mW on
outline A and 2.168 mW on outline B (rows 30 and 31 of the design review), well short
of the 3.8 and 4.6 mW needed, so the clock trees and the CFAR's redundant loads had to
give the rest.

Clock tree experiments at placement
-----------------------------------

The tree step alone was run on run 22's placed database of outline A (``3_place.odb``),
reproducing run 22's tree exactly with its settings, and then with one change at a
time. The figures are the tree builder's own, before routing.

=============================================== ======= ========= ========== ======== ========
Tree settings (outline A, run 22's placement)   Buffers Wire (mm) Latency    Skew     Slew at
                                                                  (ns)       (ps)     a register
                                                                                      (ps)
=============================================== ======= ========= ========== ======== ========
Run 22: skew limit 0.2 ns, libraries' slew aim  1,984   252.9     3.81-3.97  159      175
Gates grouped with their registers              1,414   226.4     3.93-4.09  166      199
Clock buffers only, no inverters                1,409   237.2     4.57-4.82  257      175
Grouped, clock buffers only                     1,306   226.6     4.38-4.87  497      170
Grouped, clusters of 30 within 100 um           2,296   252.3     5.16-5.57  417      202
Grouped, skew limit 0.3 ns                      1,498   223.1     3.47-3.69  220      170
Grouped, slew aim 0.22 ns                       1,240   219.3     3.99-4.19  194      219
Grouped, slew aim 0.22 ns, diameter 150 um      1,949   235.7     3.08-3.33  244      216
=============================================== ======= ========= ========== ======== ========

Grouping the gates' registers by place took 570 cells and 26 mm of wire out of the
tree, because a gate then drives one compact group. The slew aim took another 174
cells. A buffer list without inverters made the tree later and its skew worse, and
fixed cluster sizes split the gates' groups, so the builder keeps filling its leaves
up to the slew aim. With the flow's placement repair in front of it, the tree of the
first trial came out at 1,011 buffers and 218.8 mm.

Trial 1: the clock tree plan on release 2.0's netlist
-----------------------------------------------------

Run 22's synthesized netlist, laid out with the gate groups and the 0.22 ns slew aim:

===================== ========== ========== ========== ==========
Figure (mW)           Run 22, A  Trial 1, A Run 22, B  Trial 1, B
===================== ========== ========== ========== ==========
Total                 57.815     56.293     58.568     55.439
Clock network         11.637     9.976
Sequential            9.905      9.924
Combinational         5.067      5.188
===================== ========== ========== ========== ==========

The tree alone saved 1.52 mW on outline A and 3.13 mW on outline B. Outline B's clock
check failed at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 168 s
         fail slew/func/tt_025C_1v80: 151.62 ps (at most 150), u_xbar.capture[5][9]$_DFFE_PP_/CLK; 8 of 8105 pins over

The 24 slow pins were bank 5's capture registers, driven straight from two inferred
gates (``sdlclkp_2``) that the tree builder had left 15% over its aim, where the rows
beside the bank lack room. The post-tree hook now gives every leaf driver over the aim
the next size of its own cell. On the same database that took 14 drivers and left no
pin over 0.22 ns. Setup (+0.177 ns) and hold (+0.092 ns) passed on outline B.

Trial 2: the RTL measures
-------------------------

The RTL with the four cuts of register clock edges (commit ``bf805f0``): a gate for each
link FIFO word, a gate of their own for the configuration unit's 29 ungated registers,
the coefficient stage loaded only on a new template or a template write, and no CFAR
snapshot where a context register holds the same value. Synthesis kept 7,527 registers
(578 fewer) behind 626 gates. Outline A gave 51.588 mW, setup +0.887 ns and hold
+0.114 ns, with the clock and electrical checks passed. Outline B stopped in global
route:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1849.2, 510.6) (1876.8, 538.2) um: 118% of what detailed routing can fill

The edge lay on met2 at (1842, 559) um, at the north mouth of the channel between bank4
and the notch, among the CFAR's order registers. The channel mouths had soft blockages
only between two macros, so the notch now counts as a block for them, which adds the
mouths of the channels beside bank4 and below the walk table.

Trial 3: the release candidate
------------------------------

Commits ``bf805f0`` (RTL) and ``dcf4135`` (flow), both outlines:

============================ ========== ========== ========== ==========
Figure                       Run 22, A  Trial 3, A Run 22, B  Trial 3, B
============================ ========== ========== ========== ==========
Total power (mW)             57.815     51.813     58.568     51.981
Clock network (mW)           11.637     8.495      11.744     8.367
Sequential (mW)              9.905      7.265      10.149     7.337
Combinational (mW)           5.067      4.848      5.470      5.071
SRAMs (mW)                   31.205     31.206     31.205     31.206
clk_core buffers, inverters  1,240, 745 776, 472   1,271, 686 738, 515
clk_core levels              15-19      11-16      14-19      12-16
clk_core tree wire (mm)      257.3      209.1      249.2      206.3
Setup, ss (ns)               +0.194     +0.351     +0.119     +0.883
Hold, ff (ns)                +0.092     +0.050     +0.087     +0.088
Clocks, electrical           pass       pass       pass       pass
============================ ========== ========== ========== ==========

The measures' estimates (run 23, corrected) against the power that their registers and
their clock tree share drew on trial 3, on outline A:

=========================================== ========= ============= ========
Measure                                     Estimated Run 22 to     Saved
                                            (mW)      trial 3 (mW)  (mW)
=========================================== ========= ============= ========
1. Link FIFO words, own gates               1.133     1.271 to 0.316 0.955
3. Configuration unit's registers           0.199     0.602 to 0.355 0.247
4. Coefficient stage                        0.440     0.444 to 0.027 0.417
CFAR value snapshots (528 to 48 bits)       n/a       2.558 to 0.231 2.327
CFAR order snapshots (152 to 47 bits)       n/a       0.790 to 0.258 0.532
=========================================== ========= ============= ========

The share of the clock tree in the middle column comes from each trial's own tree, so
part of each saving is the tree plan's. Measure 3's row is the configuration unit's
registers and tree share. The CFAR's logic drew 1.662 mW against 1.702 mW, so the
multiplexers that read the context registers cost nothing visible.

The worst setup path of outline A is a filter sum (``pair[1].both.upper_sum[20]`` from
``operand_stage[39]``) at +0.351 ns. The link's write gate keeps its place at the
leaves, and its enable path, now a few gates with no adder behind ``hist_valid``, is
not among the worst. The worst hold end is ``scan_in[1]`` into the first register of
chain 1 at +0.050 ns at the fast corner. The clock tree step warned that two
registers' clock paths differ in 18 cells on outline A and 20 on outline B, against 24
and 22 in run 22.

On outline A the sign-off's function and logic checks also ran on trial 3: bench 16
of 16, coverage (99.0% of lines and 98.2% of branches by the locked bench alone),
mutants 27 of 30 and 17 of 20, gate simulation 24 of 24, equivalence, structure and
crossings all passed.

Outline A's setup after the change of routing reserve
-----------------------------------------------------

Outline A's setup slack fell from +0.302 ns (release 1.2, run 18) to +0.194 ns (release
2.0, run 22), and run 22 changed three things at once: the netlist, the spare clusters
and the routing reserve of met2 and met4. The layout that the working build made just
before the reserve change, with release 2.0's netlist and spares, was timed by the
sign-off's slack check (``--only slack``) in this run:

================================== ============= ================================================
Layout of outline A                Setup (ns)    Worst end
================================== ============= ================================================
Release 2.0, reserve 0.20 and 0.10 +0.228        ``u_detect.u_filter.pair[5].both.lower_sum[20]``
Release 2.0, reserve 0.10 and none +0.194        ``u_detect.u_filter.pair[2].both.lower_sum[19]``
================================== ============= ================================================

So the reserve change cost 0.034 ns, and the other 0.07 ns came with the netlist and the
spares. Both worst ends are sums of the filter's multiply-add tree, and the same ends
swing by 0.3 to 0.4 ns between the two layouts (``pair[2].both.lower_sum[19]``
+0.613 and +0.194 ns, ``pair[5].both.lower_sum[20]`` +0.228 and +0.535 ns), because
global routing and the repair behind it then take other ways through the datapath.
The loss is that spread, not a path that the smaller reserve made longer. Hold was
+0.072 ns against +0.092 ns.

What was not checked
--------------------

The trials ran no DRC, LVS, antenna, IR-drop, routing or placement check, and trial 1
ran no timing on outline A. Utilization was not measured. The trials' folders are not
kept, so their figures rest on this record.
