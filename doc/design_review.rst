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

   * - #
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
       of 3T + 2G + 14 bins.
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

The reviewers found these sound: the macro area (1.91 mm2) and the estimated outline
at 42.3% (A) and 47.4% (B), the macro rows with their halos, pin counts against edge
lengths, the half-cycle SRAM read into a local capture register (about 4.6 ns of
slack, an estimate on the typical-only SRAM view), the bank-to-datapath buses, the
port budgets, static IR drop, the bank rotation through a twelve-channel burst,
record order, and the scan chains' clock domains.
