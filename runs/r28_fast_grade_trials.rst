Run 28: trial layouts of the fast grade
=======================================

Release 3.0 runs ``clk_core`` at 10.20 ns. Run 28 laid out release 2.0's RTL at that
period and then each RTL and flow change in turn, in the working build, each with
its own ``FLOW_WORK`` and synthesis folder and a sign-off configuration naming its DEF
and GDS. Each trial was judged by the sign-off's slack, clock and electrical checks
(``--only slack,clocks,electrical``) and its power check (``--only power``), and its
routed endpoints were sorted by unit and path family with ``make flow-families``,
whose slack matched the sign-off's on every trial.

Release 2.0's RTL at 10.20 ns
-----------------------------

Trial t0 is commit ``3c13e5f``: release 2.0's RTL with the period, synthesized again
and laid out on outline A. After placement (``make flow-place``, slow corner, estimated
wires, ideal clocks) 44 endpoints failed, all by less than 0.42 ns:

============================ ==========
Slack after placement (ns)   Endpoints
============================ ==========
-0.50 to -0.25               2
-0.25 to 0                   42
0 to +0.25                   314
+0.25 to +0.50               1,021
+0.50 to +1.00               4,967
============================ ==========

Of the 44, 38 started at ``scan_en`` or ``scan_mode``, which the flow's constraints
time against the functional period and no sign-off mode does. The other six were the
subtraction loop's gain multiply and its sums (``amplitude -> part_high_high``,
-0.184 ns, and three more to -0.017 ns) and the filter's multiply and pair add
(``operand_stage -> lower_sum``, -0.075 and -0.061 ns). Placed timing was therefore within 5% of the period before
any change, and the trial was laid out fully. Sign-off's slack check then failed only
``rec_ready -> u_record.count`` (-0.137 ns, 2 of 15,961 endpoints). The routed families
nearest to failing were these:

=================================================== ===========
Family (start -> end register), t0, outline A       Worst (ns)
=================================================== ===========
``rec_ready -> u_record.count``                      -0.138
``u_subtract.amplitude -> part_low_high``            +0.185
``u_filter.coefficient_stage -> pair.lower_sum``     +0.200
``u_filter.pair.upper_sum -> upper_output``          +0.207
``u_config.cfar_scale -> u_cfar.scale_product``      +0.222
``u_cfar.held.snapshot -> u_cfar.rank_statistic``    +0.259
``u_subtract.pending_word_2 -> remove_high``         +0.749
=================================================== ===========

The plan had expected the subtraction loop's tap select to miss by about 1.4 ns. It
was at +0.749 ns, because the flow's repair works to the period it is given, and at
11.90 ns it had stopped once the paths met.

Trials
------

=========== ==================================================== ============= ============ ==========
Trial       Change                                               Setup (ns)    Hold (ns)    Power (mW)
=========== ==================================================== ============= ============ ==========
t0          release 2.0's RTL at 10.20 ns                        -0.137 (A)    +0.093 (A)   56.031 (A)
t1          t0, tap decode at edge 2, filter products in place   -0.031 (A)    +0.102 (A)   56.626 (A)
            of its pair sums
t2          t0, tap decode at edge 2, both next counts of the    -0.083 (A)    +0.098 (A)   56.056 (A)
            record FIFO ahead of ``rec_ready``                   -0.201 (B)    +0.064 (B)
t3          t2 with the FIFO fill as a thermometer               +0.029 (A)    +0.066 (A)   56.222 (A)
t5          t3, scale fraction copies, CFAR cells ranked side    +0.158 (A)    +0.087 (A)   55.694 (A)
            by side, clocks on met4 and met5, 0.1 ns repair      -0.068 (B)    +0.083 (B)   57.339 (B)
            margin
t6          t5 with the filter's coefficients held as radix-4    +0.184 (A)    +0.062 (A)   56.554 (A)
            digits                                               +0.095 (B)    +0.092 (B)   57.357 (B)
=========== ==================================================== ============= ============ ==========

Trial t4 was only placed. Each change answered what the trial before showed:

* **Filter split.** t1 registered the 24 products in place of the 12 pair sums. The
  multiply stage ended at +0.239 ns against +0.200 ns, and the sum of twelve products
  at +0.196 ns against +0.207 ns for six pair sums, for 242 more registers and
  0.6 mW. Synthesis had already merged each pair add into the multipliers' tree, so
  the split bought nothing and was not kept.
* **Record FIFO.** Writing the two next counts ahead of ``rec_ready`` (t2) changed
  nothing: synthesis folded the select back into ``count + push - pop``, and the path
  kept its three full adders behind ``rec_ready`` (-0.083 ns on A, -0.201 ns on B).
  With the fill kept as an eight-bit thermometer (t3), ``rec_ready`` only selects a
  shift, and the family left the list.
* **Global route.** t2 left one met1 edge a track short over the filter's pair
  adders, and t3 two met3 edges in the band under the top banks, where the clock
  trunks and the coefficient buses cross, each against the reserve of the layer. A
  smaller reserve (met1 0.25, met3 0.05) did not clear t3's edges. Keeping the clock
  nets on met4 and met5 did, with met5 7% used.
* **Outline B of t2** failed ``offset -> previous_term`` (-0.051 ns, the scale
  fraction behind a flop that drives both multipliers and the complement's adder) and
  the filter's multiply stage (-0.032 ns). t5 copies the fraction and its complement
  beside the multipliers, and the family ended at +0.447 ns on B.
* **CFAR.** On t3 the rank network became outline A's worst family (+0.028 ns). A third
  of the path was ``use_lower`` fanning out to every comparison bit ahead of the
  counts. t5 ranks both cells side by side and picks the hit after the counts: +0.157 ns
  on A and +0.165 ns on B.
* **Repair margin.** With the flow's repair aiming 0.1 ns above zero, outline A went
  from +0.029 ns to +0.158 ns.

Outline B of t5 still failed the filter's multiply stage by 0.068 ns (7 endpoints, all
``operand_stage`` or ``coefficient_stage`` to a pair sum), and ``u_parser.value ->
u_fill.pair_sum`` by 0.011 ns:

=================================================== ===========
Family, t5, outline B                               Worst (ns)
=================================================== ===========
``u_filter.operand_stage -> pair.lower_sum``         -0.068
``u_filter.operand_stage -> pair.upper_sum``         -0.017
``u_filter.coefficient_stage -> pair.lower_sum``     -0.012
``u_parser.value -> u_fill.pair_sum``                -0.011
``u_filter.pair.lower_sum -> lower_output``          +0.152
``u_subtract.current_term -> weight``                +0.156
``u_cfar.held_order_ctx -> rank_statistic``          +0.165
=================================================== ===========

The failing path runs from an operand bit through an inverter that drives eleven
partial-product gates, four full adders in a row and the final carry chain: 9.3 ns of
logic behind a multiply whose coefficient changes only with the template.

t6 recodes each coefficient into five radix-4 digits (sign, two, one) as the
coefficient stage loads, so each product adds five selected rows of the operand in
place of eight rows, and the static decode leaves the path. The filter's multiply stage
ended at +0.186 ns on B and +0.241 ns on A. The filter grew from 7,148 to 11,485
synthesized cells, and outline A's power by 0.86 mW (outline B's by 0.02 mW). With
t6 both outlines pass the slack, clock and electrical checks, and t6's RTL and flow
are those of release 3.0:

=================================================== ===========
Family, t6, outline B                               Worst (ns)
=================================================== ===========
``u_cfar.held.snapshot -> u_cfar.rank_statistic``    +0.095
``u_subtract.weight -> part_high_high``              +0.176
``u_cfar.held_order_ctx -> rank_statistic``          +0.178
``u_filter.digit_stage -> pair.lower_sum``           +0.186
=================================================== ===========

On outline A the worst family is ``u_parser.value -> u_fill.pair_sum`` at +0.183 ns,
and the filter's at +0.241 ns.

What was not checked in these trials: hold at the fast corner beyond sign-off's
slack check, DRC, LVS, antennas and IR drop, which the release runs check.
