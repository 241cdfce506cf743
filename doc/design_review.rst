Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. Each row gives a case that broke the
plan, its severity, the fix now in the specification, and the test or run that
covers it. Serious means that the block would miss a requirement or fail sign-off.
The last column names the testbench run (``+test=NAME``) or the check; the state of
each is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Template 1,3,6,8,8,6,3,1, background 20, returns of 400 at bin 300 and 150
       at bin 303. The first pass sees one peak at cell 301, and only returns with
       a listed neighbour were subtracted, so the return at 303 was never looked for.
     - serious
     - Every return in the list is subtracted and its window refiltered, in list
       order, appended returns included.
     - Bench run ``hidden``. The model's own test of this case expects a return
       within one cell of 300 and one within one cell of 303; see the README for
       its state.
   * - 2
     - Port 0 allows one access a cycle. At one word a cycle the write of word 0 and
       the read of word 4 both need it at edge 5, and a 12-tap template spans up to
       seven words.
     - serious
     - Port 0 is only written. The subtraction reads on port 1.
     - Residual update model (``make model``); RTL assertion that no bank port gets
       two accesses in a cycle; bench runs at T = 12.
   * - 3
     - The subtraction's reads and the refilter's reads land on one capture
       register and both want the detection input register.
     - serious
     - Subtraction reads go back to back on port 1 ahead of the refilter, through
       their own six-to-one multiplexer. A pending-write scoreboard guards the
       refilter.
     - Residual update model; RTL assertion on the scoreboard; ``workload``
       figure ``cycles_per_histogram``.
   * - 4
     - A histogram's last return, found by its fourth refilter, is still in the
       divider when a walk-table write queued behind it is applied, so its range
       uses the new table.
     - moderate
     - A configuration packet waits until the summary record of every earlier
       histogram is in the output FIFO.
     - Bench run ``barrier``; the bank hand-off model includes the barrier.
   * - 5
     - A low-rate channel (template 0) is refiltered during a high-rate channel's
       first pass (template 3), and the shared multipliers use template 3.
     - serious
     - Each bank's table entry holds its template index, and every word selects
       its coefficients by its context's template.
     - Bench run ``alternate``.
   * - 6
     - ``rst_core_n`` alone in mid-histogram leaves the FIFO's read pointer at 0 and
       its write pointer at 13, so 13 stale words are read and the parser takes one
       as a header.
     - serious
     - A reset of either domain empties both sides of the FIFO, ``hist_ready``
       stays low until both are released, headers carry bit 31 and the parser
       hunts for the next header.
     - Bench runs ``reset_core`` and ``reset_hist``, each with an access in the
       first cycle after the release; bank hand-off model with a builder reset.
   * - 7
     - Gate-level simulation fills memories at random and with all ones, so every
       range moves by a walk entry that the run never wrote.
     - serious
     - After every core reset the walk table is cleared, all 1,024 entries, before
       the parser takes its first beat.
     - Bench run ``nowalk``; sign-off gate-level simulation from random starts and
       from all ones.
   * - 8
     - With a registered ``rec_ready``, ready high in cycle t-1 and low in t loses a
       record or, if the stage waits, sends it twice.
     - moderate
     - ``rec_ready`` drives the output register's load enable directly.
     - Bench run ``backpressure``, with random ready and single-cycle ready pulses.
   * - 9
     - The band formula took 42/47 of A's core area, 2,002 um, more than the 1,680 um
       above the notch, and a pin pass after global placement moved pins in B.
     - moderate
     - The band removes 5/47 of A's core area. West, south and east pins come from
       one coordinate table, and no later step moves them.
     - The pin comparison of A and B; the utilization check in CI.
   * - 10
     - About eight VDD and eight VSS met5 strap pins touch the west and east edges
       within the band in A and are gone in B.
     - serious
     - Straps end at the core boundary. Those below the band keep pitch and offset
       in B.
     - The pin comparison, covering signal pins and the supply straps below the
       band.
   * - 11
     - In B the north row's pin faces stand 40 um from the edge, all halo. A read
       pin drives at most 27.6 fF, and the nearest legal site is 370 um away, about
       52 fF.
     - serious
     - Every pin face keeps at least 100 um of tapped rows beyond its halo, and the
       capture registers sit within 100 um of the read pins.
     - Sign-off ``electrical`` on both outlines; the CI floorplan check of
       keep-outs.
   * - 12
     - Re-testing every cell whose threshold moved needs 3T + 4G + 30 bins, 720
       cycles at T = 12 and G = 6.
     - serious
     - The refilter re-tests only the cells whose filter output changed, a window
       of 3T + 2G + 14 bins. Withdrawn after row 16 showed that this loses
       returns; G is limited to 3 instead.
     - ``workload`` figure ``cycles_per_histogram``; the bench at T = 6 and 12
       (``make bench-taps``).
   * - 13
     - Inferred clock gates tie their test enable low. The template registers load
       only on a configuration write, so their clock never pulses during shift.
     - serious
     - Every clock gate's test enable is ``scan_en``, inferred ones included, and
       no gate without a test enable is used.
     - The scan shift simulation through every chain; the CI floorplan and scan
       check counts gates whose test enable is not ``scan_en``.

   * - 14
     - A target 0.4 bin past cell n (template 1, 3, 4, 4, 3, 1, 0, 0, no
       background): the filter peaks at n with 9,920, and the template subtracted
       at whole bins leaves 0, 0, 0, 36, 107, 169, 80. The refilter peaks at n+2,
       two cells away, with reference cells down to 36, so one target gives two
       returns.
     - serious
     - The fit runs before the subtraction, and the template is interpolated to
       the fitted position over T + 1 bins.
     - Model test ``test_review_offset_target_single_return``; ``+test=review``.
   * - 15
     - Targets of 200 and 100 seven bins apart (template 1, 3, 4, 4, 3, 2, 1, 1):
       the weaker one is listed at n+6, moves to n+7 after the first subtraction
       and is listed again, while the stale entry is still reported. Two targets
       give three returns, and a listed entry keeps first-pass outputs that the
       stronger return distorts.
     - serious
     - After each refilter, the waiting entries among the re-tested cells are
       removed and the window's candidates are listed with their new outputs, in
       rank order.
     - Model test ``test_review_moved_peak_listed_once``; ``+test=review``.
   * - 16
     - Targets of 1,000 and 100 at bins 100 and 112, rank 4 and factor 2: the
       strong return's slope sets a threshold of 18,200 at cell 112 (5,700). After
       the subtraction it would pass, but its own output did not change, so it is
       never re-tested and the return is lost.
     - serious
     - Every cell whose output, neighbour or reference cells changed is re-tested:
       3T + 4G + 31 bins. G is limited to 3, which gives 40-word windows and
       about 696 cycles at T = 12.
     - Model test ``test_review_return_beside_strong_one``; ``+test=review``;
       ``workload`` figure ``cycles_per_histogram``.

   * - 17
     - A saturated return of 6,000 at bin 500.25 (8 taps, G = 3, a Gaussian
       template) and three returns of 20: the subtraction leaves a residue beside
       the strong return, whose refilter peaks at 502 and 506 are listed as
       returns and push two real returns off the list.
     - serious
     - A candidate within D cells of a done entry is not listed. A return hidden
       that close to a stronger one is not resolved.
     - Model test ``test_review_residue_not_listed``; ``+test=hidden``.
   * - 18
     - At 12 taps and G = 3 a return's own filter outputs fill its reference
       cells. With the flat reset template and the reset rank and scale, a lone
       return of 1,000 a bin gives 192,000 against a threshold of 288,000, and two
       equal returns 5 to 10 bins apart, or a saturated return, can be missed at
       rank 4.
     - serious
     - Closed in release 1.1 by ECO 1, and in the RTL from release 2.0 on. The
       reset values are now
       ``CFAR_RANK`` = 0xC, ``CFAR_SCALE`` = 0x20 and ``MIN_LEVEL`` = 1,536 T,
       derived in the specification for the flat template at 12 taps. Out of reset
       the block finds a lone return of the weakest amplitude of the cases and a
       saturated one, resolves two equal returns 13 bins apart, and reports nothing
       over background alone at the cases' levels. The specification lists what the
       values cost, among them false returns at the histogram's ends above about 90
       photons a bin, and release 1.0 keeps the old values. A CFAR that does not
       mask itself would still need about T - 1 guard cells.
     - Model checks ``test_reset_target_*`` and ``test_reset_cost_*``;
       ``+test=reset_core``, whose histograms after the core reset hold each
       target; the sign-off runs of both outlines of release 1.1 (run 16) and of
       release 2.0 (run 22).
   * - 19
     - The budget at 12 taps is about 696 of 700 cycles, and holds only if the
       windows take priority over the stream and the loop's own latency overlaps
       the first pass.
     - moderate
     - The specification states the window context's priority and the condition
       on the loop's latency.
     - ``workload`` figure ``cycles_per_histogram`` (694 at 12 taps).
   * - 20
     - The reset gain 0x2000 matches the flat template only at 8 taps, so at 12
       taps amplitudes come out 1.5 times too high and the subtraction removes
       more than the return.
     - minor
     - The reset gain is floor(65,536 / T).
     - ``+test=reset_core`` reads every register after the reset.
   * - 21
     - The integration notes gave the link's 4.0 ns input delay as the time inside
       the block. A chip team that plans 6.0 ns of its own for the builder's
       clock-to-output and wiring leaves the block 4.0 ns, where the constraints
       time it with 6.0 ns.
     - serious
     - The table gives each input and output delay as the time outside the block
       and the rest of the period as the block's.
     - Sign-off slack on the port paths, with the input and output delays of
       ``constraints/common.sdc``; ``make check-views`` compares the timing
       models' port slacks with the flat figures.
   * - 22
     - The specification and README gave 37,000 cells as the plan, while the
       frozen RTL at the longest template is 28,155 standard cells and seven
       macros.
     - minor
     - The specification states the planned size as the frozen count at 12 taps,
       with the unit table and the reason that the estimate was high.
     - ``make syn`` (``build/syn/results.txt``); sign-off check ``size``.
   * - 23
     - Sign-off counted 28,871 excepted endpoints of 45,544 timed, and no document
       showed which exception covered them or that no functional path inside one
       clock was relaxed.
     - moderate
     - The specification lists every exception by mode, with the endpoints that it
       covers, its reason, and whether it bounds or removes a check.
     - Sign-off checks ``exceptions`` and ``constrained``; the timing audit's
       counts in the run record.
   * - 24
     - The supply pins are met5 straps 10 um inside the die edge, and met5 is the
       chip's top layer. The abstract blocked every layer over the whole L, so a
       chip strap could not reach a pin without a spacing fault against the
       abstract.
     - serious
     - The abstract leaves each strap pin and its way in from every die edge that
       it meets square on free on met5, with the layer's spacing on each side.
       The check of this fix also found the block's density fill in the notch and
       across the ways in from the notch edge, so the fill is now kept inside
       the L of the core (run 14).
     - ``make check-abstract`` on each outline's abstract, and
       ``make check-abstract-bad``.
   * - 25
     - The top Makefile named a tool in an include path.
     - minor
     - The Makefile includes one neutral make file, ``tools/build.mk``.
     - Read from the Makefile.
   * - 26
     - The integration notes said that the chip's drop adds to the block's, but
       not how much of the 3% the block uses.
     - moderate
     - The integration notes give the block's static drop per rail, the activity
       that it rests on, and the chip's remaining share.
     - Sign-off check ``ir`` on both outlines.
   * - 27
     - Release 1.1 changes what firmware reads after reset (the CFAR reset values),
       but ``INFO`` still reads 0x01, so software cannot tell 1.0 and 1.1 apart
       from ``INFO``.
     - moderate
     - ``INFO[23:16]`` is defined as the block revision, 0x12 in release 1.2 by
       ECO 3 on spare cells, and 0x20 in release 2.0 from eight tie cells, so that
       a minor revision moves one connection a changed bit.
     - The testbench's ``INFO`` read-back (``check_info``) in CI; release 1.2's
       bench failing on release 2.0 at that read (``make release-bench-1.2``,
       run 21); ``make check-revision`` on each final netlist and its bad case.
   * - 28
     - Measure 3 of the section Power put the 29 ungated ``u_config`` registers behind
       the unit's write gate with a widened enable. After the walk-table clear,
       ``walk_write_enable`` kept its last 1 and port 0 wrote entry 1023 in every
       cycle (about 1.6 mW). The first configuration packet raised its request in
       IDLE, but the state machine got no edge to leave IDLE, so the parser held
       and every case hung. ``in_flight`` missed ``histogram_accepted``, and
       ``irq`` missed the edge after each event.
     - serious
     - The 29 registers have a gate of their own, enabled whenever the state is not
       IDLE, a request, clear or walk write is pending, a histogram is accepted or
       summarized, a packet error occurs, ``irq`` differs from
       ``IRQ_STATUS & IRQ_ENABLE``, or the core reset is asserted. An assertion in
       ``config_regs`` holds every one of them to its next value while that enable
       is low. The write gate keeps its own enable.
     - Bench runs ``workload``, ``barrier`` and ``reset_core`` on the changed RTL;
       the second bench's ``irq_follow``, which fails with ``irq`` on the write
       gate's clock or a cycle late (``make extra-bench-bad``).
   * - 29
     - Measure 4 loaded the filter's coefficient stage only when the template index
       changed. A histogram with template 2, a write of ``TEMPLATE[2][5]`` from 8
       to 4 applied at the barrier, and a second histogram with template 2 kept the
       old tap, as did a core reset alone whose first histogram reused the held
       index, because the stage has no reset.
     - serious
     - The stage loads on an index change or a pending reload. The reload flag is
       set by the core reset and by every applied ``TEMPLATE`` write, and cleared
       when the stage loads.
     - The second bench's ``template_rewrite`` at 6, 8 and 12 taps and
       ``reset_core_reuse``, both failing on the index-only stage
       (``make extra-bench-bad``); ``make four-state``.
   * - 30
     - Measure 2 moved the first gate of each clock path up to the root of its
       subtree. Outline B's worst setup path ran from ``hist_valid`` to the enable
       of ``u_link.u_write_gate`` at +0.119 ns, and the 4.0 ns input delay is a
       requirement, so no clock cell can move ahead of that gate.
     - serious
     - That gate stays at the leaves and its term leaves the estimate. No other
       gate moves up either: once the credit is restricted as in row 31, measure 2
       is worth 0.178 mW on outline A and 0.265 mW on outline B, which the grouped
       clock gates of the clocking section more than take.
     - The power estimate (``make power-budget``), and func setup at ss on both
       layouts of run 25, where the write gate's enable from ``hist_valid`` has
       +1.262 ns (A) and +1.620 ns (B) against +0.119 ns on B in run 22.
   * - 31
     - Measures 2 and 3 spread the power of the top ``clk_core`` cells over every
       clock pin below them and credited the gated pins' share as saved, although
       those cells also serve the synchronizers and the ungated registers, and a
       cell shared by several gates runs at the union of their enables.
     - moderate
     - ``scripts/power_measures.py`` credits only cells whose pins all sit behind one
       first gate, and measure 3 only what lies below its new gate. Measure 2 falls
       from 0.924 to 0.178 mW and measure 3 from 0.282 to 0.199 mW on outline A.
     - ``make power-budget`` and its fifth bad input in ``make power-budget-bad``;
       the sign-off's power check on the release layouts.

   * - 32
     - At 10.20 ns the subtraction loop's tap select (``pending_word_2`` through the
       add of ``tap_base``, thirteen compares and the thirteen-way select into
       ``remove_low``) was expected to fail by about 1.4 ns, and a register on it would
       move the write to edge 6, outside the five-write scoreboard.
     - serious
     - ``tap_hit_2`` decodes the tap under each word from ``pending_word_1`` and
       ``tap_base`` and is registered at edge 2, so only the select remains before
       edge 3. No stage is added, and the read, subtract and write-back keep their
       five cycles. Release 2.0's RTL laid out at 10.20 ns had +0.749 ns on this
       family (run 28, trial t0), so the loss foreseen did not occur.
     - Sign-off setup at ss on both outlines of release 3.0 (run 30, +0.184 and
       +0.095 ns). The locked bench's
       ``workload``, ``hidden`` and ``alternate`` runs at 6, 8 and 12 taps. The
       residual-update model's edges are unchanged, and ``make model`` passed again
       (15 of 15).
   * - 33
     - Release 2.0's power scaled to 10.20 ns is 55.8 to 56.0 mW, and a filter split
       after the products at 12 taps adds 480 flip-flops (2.7 mW), which uses up a
       ceiling of 58.3 mW.
     - serious
     - The cuts get a budget of 300 flip-flops and the ceiling is 60.0 mW. Release 3.0
       adds the cuts of the specification's section Fast grade, which fit the budget.
       The split after the products, with the products in place of the pair sums, was
       laid out (run 28, trial t1) and not kept: it added 242 registers and 0.6 mW and
       moved the family's slack by less than 0.05 ns, because the pair add was already
       merged into the multiplier's tree.
     - The sign-off's power goal on both outlines, and ``make power-budget``, whose
       table ``registers.rst`` counts the registers by unit against release 2.0's run
       25 (``runs/r25_registers.tsv``). Run 30: 56.554 and 57.357 mW, and 119
       functional registers added.
   * - 34
     - A cut in the CFAR rank network reads the context registers a cycle late, since
       they hold word n's values only in the cycle after they load, so the statistic
       comes from the next word's window, two cells on.
     - serious
     - No register is added in the rank network. Both cells are ranked side by side
       and ``use_lower`` picks the hit after the counts, which took its fan-out out of
       the path. The late read is kept as a fault of the RTL
       (``tests/cases/faults/cfar_late_statistic.patch``).
     - ``make bench-bad``: the locked bench on the faulty RTL fails 7, 6 and 10 of 12
       runs at 6, 8 and 12 taps, with wrong records and an early overflow ``irq``.
   * - 35
     - A histogram, then a ``CFAR_SCALE`` write waiting at the barrier, then
       ``rst_hist_n`` for four core cycles, then one data beat and an
       ``IRQ_STATUS`` read: the write is applied, but the parser goes idle instead of
       hunting and flags the beat as a packet error. With no histogram in flight, a
       reset 42 to 60 ns after a packet's last beat has its echo sent two or three
       times.
     - serious
     - The parser honours ``config_done`` while the link is reset, and a packet held
       through a link reset is applied once and followed by the hunt.
     - Second bench runs ``hunt_write``, ``hunt_read``, ``hunt_full``, ``hunt_late``
       and ``echo_once``, and the fault ``parser_hold_without_hunt.patch``
       (``make extra-bench-bad``).
   * - 36
     - ``rst_hist_n`` falls a fraction of a nanosecond before the ``clk_core`` edge at
       which the parser takes a beat. A reset synchronizer fed by both pins cleared
       ``beat_valid`` at once, so the parser's registers could load a mix of old and
       new values: ``fill_start`` without a histogram (the link hangs) or
       ``MIN_LEVEL`` loaded from an old beat.
     - serious
     - Only the core reset clears the core side of the link FIFO. A builder reset
       reaches it as ``hist_fresh`` through a synchronizer, and a flush handshake
       empties both sides. The reset crossing entries name the synchronizers that each
       pin may reach.
     - Second bench run ``reset_edges`` with its probes, the fault
       ``link_reset_asynchronous.patch``, and the sign-off's crossing check, which
       fails on release 3.0's first netlist with these entries.
   * - 37
     - In the scan mode one tester clock drives both clock pins, but hold between
       ``clk_hist`` and ``clk_core`` was cut as between asynchronous clocks. The
       ``clk_core`` tree is about 1 ns later at ff, so the first stage of the write
       pointer synchronizer and ``u_link.beat_data`` capture the new value in a
       capture cycle.
     - serious
     - The scan mode takes ``clk_hist`` as a copy of ``clk_core`` and times setup and
       hold between the domains, and the layout flow times that hold so that its
       repair meets it.
     - Sign-off slack in ``scan`` on both outlines: 36 endpoints ended 2.388 ns short
       at ss on release 3.0's first layout, and none on the present one.
   * - 38
     - The crossing entry of the link FIFO's words gave a reason that the RTL
       contradicts: a word changes at the same ``clk_hist`` edge as the write
       pointer, not a cycle earlier.
     - moderate
     - The reason now says what makes the crossing safe: the pointer passes two
       ``clk_core`` stages, at least 20.4 ns, before the word is selected, against
       the 10 ns bound.
     - The sign-off's crossing check, which passes on the words as qualified.
   * - 39
     - With ``clk_core`` three times slower than ``clk_hist``, ``rst_hist_n`` asserted
       twice, the second time while the builder's answer to the first flush was
       still crossing. The builder answered the first flush's request again, so the
       two sides fell one round apart: beats accepted after ``hist_ready`` rose were
       flushed, or the core ran while the builder still flushed and old FIFO words
       reached the parser.
     - serious
     - The builder side's answer is a plain echo of the request, kept through
       ``rst_hist_n`` and cleared only by the core reset through a synchronizer of its
       own, and ``hist_fresh`` clears only on a request that has not been answered.
       The core side raises a request only once the last answer has fallen.
     - Second bench run ``reset_twice``.

Rows 14 to 16 come from a second review of the plan's subtraction loop, and rows 17 to
20 from the review of the revised loop. The cases of rows 14 to 16 were run on the
model and the RTL as they then stood and failed on both. The case of row 17 failed on
the revised model before the D-cell rule, row 18 was run on the model, and row 20 was
read from the register map. Rows 21 to 26 come from a review of the documents,
constraints and run records after the freeze, in which nothing was run. Row 27 follows
from release 1.1, which changed reset values while ``INFO`` stayed the same. Rows 28 to
31 come from a review of the section Power's measures before the power recovery of
release 2.0. The case of row 29 and the ``irq`` part of row 28 were written as faults of
the RTL and fail in the second bench. The rest of row 28 was read from the RTL, and the
locked bench's runs, every one of which sends configuration packets, pass with the fix.
Rows 30 and 31 were read from the layouts and the estimate. Rows 32 to 34 come from a
review of the fast grade's plan, and each was settled on layouts at 10.20 ns (run 28)
and the fault of row 34. Rows 35 to 38 come from a review of release 3.0's first
layout, and each case was run on it and failed there (run 32). Row 39 comes from a
review of the flush handshake that answered rows 35 and 36, in which the case was run
on that RTL.

The reviewers found these sound: the macro area (1.91 mm2) and the estimated outline
at 42.3% (A) and 47.4% (B), the macro rows with their halos, pin counts against edge
lengths, the half-cycle SRAM read into a local capture register (about 4.6 ns of
slack, an estimate on the typical-only SRAM view), the bank-to-datapath buses, the
port budgets, static IR drop, the bank rotation through a twelve-channel burst,
record order, and the scan chains' clock domains.
