Run 17: spare cells (ECO 2) and the block revision (ECO 3) on both outlines
===========================================================================

Run 17 built ECO 2 and ECO 3 on the working build of both outlines, on top of the
layouts of releases 1.0 and 1.1 that run 16 had signed off, and judged them with the
sign-off command while the scripts took shape. It found three faults in the scripts
and one plan figure that was too small. Run 18 then built ECO 2 and ECO 3 from a fresh
clone and signed them off (``runs/r18_release_1_2.rst``).

ECO 2: spare cells
------------------

``eco/spares.tcl`` planned the clusters by the rule of the specification (section
Spare cells) on each outline's release 1.1 database:

.. code-block:: text

   ECO: 36796 logic cells, 629 configuration registers        (outline A)
   ECO: 47 clusters from 57 tiles of logic
   ECO: 60 clusters of 18 cells
   ECO: removing 1128459 metal fill shapes
   ECO: freed 69829 filler cells around the clusters
   ECO: 1080 spare cells placed, each within 38.95 um of its cluster's point
   ECO: 120 tie nets to route

Outline B got 59 clusters (45 from tiles, the configuration registers' one and 13
added for reach), 1,062 cells within 39.49 um of their points, and 118 tie nets. The
detailed route began with 340 violations on A and 360 on B where the spares met the
existing wiring, and ended with none. The spare check then gave:

.. code-block:: text

   spares: 60 clusters, 1080 cells, 3.84% of 28143 standard cells
   spares: reach 271.7 um over 36796 logic cells (at most 300), farthest max_cap7322 from cluster 09
   spares: 59 clusters, 1062 cells, 3.77% of 28143 standard cells
   spares: reach 278.6 um over 36086 logic cells (at most 300), farthest rebuffer6905 from cluster 23

and the floorplan check on each routed design listed the 120 and 118 spare
flip-flops as on no chain (``120 spare flip-flops on no chain, clock and scan enable
tied low``) beside the nine chains of 8,105 registers, which are unchanged.

Failed on the way, and fixed:

* The first plan freed fillers 30 um across and 12 um up and down of each point. The
  legalizer, which keeps cells off sites under the existing wiring on a routed
  database, then put one flip-flop 274 um away (``DPL-9537``). A window of 60 by
  27 um still left one at 207 um. With 100 by 40 um every spare lay within 40 um,
  and the script now stops above 60 um.
* ``check_placement`` failed on 55 antenna diodes that release 1.0's antenna repair
  had placed against the SRAM mask ties, once the tie cells' padding was set for the
  spares' legalization. The padding is cleared before the check. The diodes are
  unchanged, and DRC passed on them in every run.
* The spare check found the spare flip-flops' and clock gates' ``CLK`` pins open: the
  script tied only pins of signal type, and ``CLK`` is of clock type. The first
  layouts were made again.

A whole sign-off of outline A (``build/signoff/eco2a_whole``) then passed 29 checks,
with LVS and DRC, and failed two:

.. code-block:: text

   goals fail nets_rerouted 278 (at most 240)
   record error run runs/signoff.csv has no row for rainfall_hdp-a-eco2: run once with --record, and commit it
   SIGNOFF FAIL rainfall_hdp-a-eco2 (not signed off): 29 passed; failed: goals, record

``record`` fails on any configuration that has no recorded figures yet. The goal had
allowed 240 rerouted nets on A (236 on B): two tie nets a cluster and one neighbour
for each. ``eco/compare_routes.py`` counted 277 changed nets on A, 120 of them the new
tie nets, and 278 on B, 118 new: the router moved 157 and 160 existing nets aside, 1.3
for each tie net, because the spares sit in sites under existing wiring. Every other
goal held (1,080 cells added, none removed, moved or resized). The plan now allows
two neighbours for each tie net (360 on A, 354 on B), and the configurations say why.
The slack was unchanged by the spares: sign-off gave setup +0.3035 ns and hold
+0.0897 ns on outline A, against +0.304 and +0.090 in release 1.1.

ECO 3: the revision byte
------------------------

``eco/revision_map.py`` read the byte from both synthesized netlists and from the
layout (0x01, 0x12 and 0x01) and found the select net by its function over the
configuration address, the state, the FIFO count and ``echo_error``:

.. code-block:: text

   revision: select candidate _17949_ (low while INFO is echoed), driven by _37643_
   revision: the multiplexed bits equal the patched netlist on 65536 random patterns, half of them with INFO echoed (a sample, not a proof)
   revision: select from _37643_ to spare_23_buf_1 (114.3 um), then spare_29_buf_1 from spare_23_buf_1 (350.2 um), spare_36_buf_1 from spare_29_buf_1 (275.5 um), spare_41_buf_1 from spare_36_buf_1 (233.5 um), spare_30_buf_1 from spare_29_buf_1 (384.7 um)

The map of outline A (``build/eco3/revision_map_a.tsv``). The multiplexer goes ahead
of a column's driver where a repeater drives that driver too. Behind an inverter
(bits 19 to 21) the tie output is the complement of the bit.

======== ======== ===================== ==================== ================ =========
INFO bit 0x01 ->  Multiplexer           Inserted             ``A0`` on        Distance
         0x12
======== ======== ===================== ==================== ================ =========
16       1 -> 0   ``spare_36_mux2_2``   at the column        ``spare_36_lo``  234.5 um
17       0 -> 1   ``spare_41_mux2_1``   at the column        ``spare_41_hi``  63.3 um
18       0        ``spare_41_mux2_2``   at the column        ``spare_41_lo``  76.2 um
19       0        ``spare_30_mux2_1``   ahead of an inv_2    ``spare_30_hi``  226.2 um
20       0 -> 1   ``spare_29_mux2_2``   ahead of an inv_2    ``spare_29_lo``  185.7 um
21       0        ``spare_29_mux2_1``   ahead of an inv_2    ``spare_29_hi``  168.1 um
22       0        ``spare_37_mux2_2``   at the column,       ``spare_37_lo``  315.3 um
                                        through
                                        ``spare_37_buf_1``
23       0        ``spare_36_mux2_1``   at the column        ``spare_36_lo``  100.0 um
======== ======== ===================== ==================== ================ =========

On outline B the select runs through ``spare_46_buf_1``, ``spare_47_buf_1`` (a relay
that splits a 729 um hop) and the buffers of clusters 35, 40, 36 and 29. The
multiplexers come from clusters 29, 30, 35, 36 and 40, from 58.8 to 323.5 um away,
bits 16 and 17 ahead of inverters, and bit 23 drives its column through
``spare_30_buf_1``. The ECO routed 32 nets again on A and 33 on B: the sources, the
new bit nets, the select and the nets of its buffers, one column net, and the tie nets
of the clusters used.

Failed on the way, each found by the flow's timing report or by sign-off, and fixed:

* The first map read 0x29 from every netlist. Synthesis names the FIFO's register
  bits from 0, and the FIFO leaves out record bits 8:0, so record bit 28 is
  ``storage[N][19]``. The map now counts from bit 9.
* ``revision.tcl`` stopped at the first connection (``ODB-0370``, ``ODB-0372``),
  because the spares and their tie nets are ``dont_touch``. It clears the mark on the
  cells and nets that it edits and sets it again after the edit.
* Without a buffer the select driver (``or2_4``) took 13 loads and 0.274 pF, and the
  flow's setup slack on outline A fell from 0.137 ns to 0.000 ns on a path through it
  into the FIFO (``u_record.count[1]`` to ``u_record.storage[6][3]``).
* One spare buffer near the driver restored the slack, but a whole sign-off of outline
  A with ``--record`` failed ``electrical``: the buffer drove 279.9 fF (limit 198.7)
  and 45 pins were over the 1 ns slew limit. That run's rows were not kept.
* A chain of cluster buffers fixed that, but multiplexers that drove their FIFO
  column from 333 to 346 um left 29 ``D`` pins at 1.105 ns of slew.
* Multiplexers ahead of every column driver then put an ``o2111ai_1`` on a 268 um
  wire (1.7 ns of slew), and setup failed by 1.052 ns at ``u_record.storage[6][20]``.
* The present rule (ahead of a driver only behind a repeater, a cluster buffer for a
  column more than 250 um away, a tree of buffers with at most two children each, and
  relays for hops over 450 um) left outline A's eight columns with 1.03 to 2.48 ns of
  setup slack, where release 1.1 had 2.20 to 4.42 ns, and passed ``electrical``,
  ``slack`` and ``frozen`` in a partial run. On outline B the tree's first try had a
  729 um hop with 1.08 ns of slew, which the relay removed.

Layers: ``eco/compare_routes.py`` between ECO 2's and ECO 3's DEF of outline A found
the changed nets routed on met1 to met4 and none on met5. The frozen check held the
base layers, which compares the cells, their places and the fill cells, and found no
change (``frozen 4 of 4 items passed`` with ``keep = ["pins", "outline", "placement",
"base_layers"]``).

The machine's disk filled during the first start of run 18 (its build and run 17's
sign-off folders), which stopped every command for about 25 minutes. Old run folders
were removed and run 18 was started again from a new clone.

Flow timing, slow and fast corner
---------------------------------

The flow's own reports (``final_slow.rpt``, ``final_fast.rpt``), which read lower
setup slack than sign-off:

========== ============= ============= ============= =============
Outline    Release 1.1   ECO 2         Release 1.2   Measure
========== ============= ============= ============= =============
A          0.138         0.137         0.136         setup, ss
A          0.096         0.096         0.096         hold, ff
B          0.223         0.222         0.222         setup, ss
B          0.088         0.088         0.088         hold, ff
========== ============= ============= ============= =============

What was not run in run 17: a whole sign-off of ECO 2 on outline B or of the final
ECO 3 on either outline, which run 18 makes from a fresh clone with ``--record``.
