Rainfall-HDP specification
==========================

Rainfall-HDP is the multi-echo histogram decomposer of a scanning lidar SoC. It takes
one channel's 1,024-bin photon histogram at a time from the histogram builder, finds
up to four returns in it, and reports the range, intensity and width of each. A
histogram arrives over the builder's link, is written into one of six SRAM banks,
waits in a queue, and is then read twice: once in the first pass through the matched
filter, the ordered-statistic CFAR and peak selection, and once more in the
subtraction loop, which subtracts the scaled template of each return from the
residual and refilters that window to find returns hidden under it. A three-point fit
turns each return into range, intensity and width, and the walk table corrects the
range. Records leave over a 64-bit valid/ready link.

The block is one flat level, ``rainfall_hdp``, in sky130hd. Ports, packets, records
and registers are given in ``interface.rst``. This document gives the processing,
which the reference model ``model/hdp_model.py`` follows bit for bit, and the plan
of the hardware.

Processing
----------

In this section ``h[b]`` is bin b of the histogram (12 bits, b = 0 to 1023),
``T`` is ``TAPS``, ``G`` is ``GUARD``, ``D = floor(T/2)``, and every division or
shift rounds toward zero. A value outside the histogram (b < 0 or b > 1023) is 0,
for bins and for filter outputs alike.

Photon count and template choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a histogram is written into its bank, the fill writer sums all its bins into
the photon count ``P`` (22 bits) and notes whether any bin equals 4095 (``saturated``).
The template index is the number of thresholds that the count reaches::

    t = (P >= RATE_THR[0]) + (P >= RATE_THR[1]) + (P >= RATE_THR[2])

The histogram uses template ``c[k] = TEMPLATE[t][k]``, k = 0 to T-1, and
``GAIN[t]``, in its first pass, its subtractions and its refilters alike.

Matched filter
~~~~~~~~~~~~~~

The filter output of cell i (24 bits, it cannot overflow) is::

    y[i] = sum over k = 0 .. T-1 of c[k] * h[i - D + k]

A return whose pulse starts at bin p gives its largest output at cell p + D.

Ordered-statistic CFAR
~~~~~~~~~~~~~~~~~~~~~~

The reference cells of cell i are the 16 cells i-G-8 to i-G-1 and i+G+1 to i+G+8.
The statistic ``Z[i]`` is the (``CFAR_RANK`` + 1)-th largest of their 16 filter
outputs, counting equal values separately. The threshold is::

    thr[i] = max(MIN_LEVEL, (Z[i] * CFAR_SCALE) >> 4)

Peak selection
~~~~~~~~~~~~~~

Cell i is a candidate when ``y[i] > y[i-1]``, ``y[i] >= y[i+1]`` and
``y[i] > thr[i]``. The candidate keeps its three filter outputs
``(y[i-1], y[i], y[i+1])``.

The first pass tests every cell from 0 to 1023. Its return list holds the four
candidates with the largest ``y[i]``, in falling order of ``y[i]``, and a lower cell
first where two are equal. A fifth candidate sets the histogram's ``overflow`` flag.

Subtraction and refilter
~~~~~~~~~~~~~~~~~~~~~~~~

The subtraction loop then takes the list entries in order, j = 0, 1, 2, and so on,
while j is less than the list's length. Entries 0 to j-1 are done and never change.
For entry j, with cell ``i_j``, filter outputs ``(ym, y0, yp)`` and fitted offset
``offset_j`` (see Fit):

1. The amplitude is ``a_j = min(2^20 - 1, (y0 * GAIN[t]) >> 16)``.
2. The fitted position ``p_j = 256 * i_j + offset_j`` gives the base cell
   ``b_j = floor(p_j / 256)`` and the fraction ``f_j = p_j - 256 * b_j`` (0 to 255).
3. The template is interpolated to the fitted position. For each m = 0 to T, with
   ``c[-1] = c[T] = 0``::

       w[m] = (256 - f_j) * c[m] + f_j * c[m-1]
       s[m] = min(4095, (a_j * w[m]) >> 16)

   and the residual bin ``b = b_j - D + m`` (when 0 <= b <= 1023) becomes
   ``max(0, r[b] - s[m])``. Before the first subtraction the residual is the
   histogram. At ``f_j = 0`` this is the template at whole bins.
4. The filter outputs, thresholds and candidates are computed again from the
   residual for the re-tested cells ``b_j - T + 1 - G - 8`` to ``b_j + T + G + 8``
   that lie in the histogram. The subtraction changes the filter outputs of cells
   ``b_j - T + 1`` to ``b_j + T``, and the re-tested cells are these and every cell
   whose neighbour or reference cell is one of them.
5. Every entry after j whose cell lies among the re-tested cells is removed from the
   list, because its filter outputs are stale. The window's candidates are then taken
   in rising cell order, and each one that lies more than D cells away from every
   done entry (0 to j) is listed with its three filter outputs from the residual and
   ``refit`` = 1. The entries after j are kept in falling order of ``y0``, a lower
   cell first where two are equal. Where more than four entries would be listed, the
   last ones are dropped and ``overflow`` is set.

Every entry that reaches position j, listed ones too, is subtracted and refiltered
once. The list holds at most four entries, so a histogram has at most four refilter
windows. A return record is made only for an entry that is subtracted, so a removed
entry gives none.

The D cells on each side of a done entry are left out because the fit's offset and
the rounding of ``s[m]`` leave a small residue of the subtracted return there, and
its refilter peak would otherwise be listed as a return of its own. A return hidden
within D cells of a stronger one is therefore not resolved. A listed candidate is
ranked by its filter output on the residual, after the stronger returns around it
have been subtracted.

Note that the CFAR rank, scale and guard cells must suit the template. A return
spreads over 2T - 1 filter outputs, so with G below T - 1 its own outputs fill some
of its reference cells. The return is detected only where the (``CFAR_RANK`` + 1)-th
largest of its reference cells, scaled by ``CFAR_SCALE``/16, stays below its peak.
The reset values below meet this for the flat reset template at 12 taps. For any
other template, program the three registers for it.

CFAR reset values
~~~~~~~~~~~~~~~~~

Out of reset every template is flat (16 in each tap), so the reset values of
``CFAR_RANK``, ``CFAR_SCALE`` and ``MIN_LEVEL`` decide what a block finds before its
firmware programs it, or after a core reset in the field. From release 1.1 on they
reset to 0xC, 0x20 and 1,536 T (0x004800 at 12 taps), derived here for T = 12 and G = 3.
Release 1.0 reset them to 0x4, 0x30 and 0x000200, with which no return is found at
12 taps: a lone return of 1,000 a bin peaks at 192,000 against a threshold of
288,000. The addresses, widths and meaning of the registers are the same in both
releases, so a block whose registers are programmed behaves the same in both. Release
1.1 carried the values as an ECO on release 1.0's layout, and release 2.0 has them in
its RTL.

The flat template turns a return into a triangle of filter outputs. A flat pulse of
T bins at a photons a bin, which is also what a saturated return becomes, peaks at
``P = 16 T a``, and the output k cells from the peak is ``P (T - k) / T``. A
background of b photons a bin adds ``B = 16 T b`` to every output. The reference
cells lie G + 1 = 4 to G + 8 = 11 cells from the cell under test, so a lone return
puts two outputs of each of ``8P/12``, ``7P/12`` and so on down to ``P/12`` into its
own reference cells. With r = ``CFAR_RANK`` its statistic is::

    Z = P (8 - floor(r / 2)) / 12 + B          (lone return)

Two equal returns are resolved in the first pass only when they are more than T bins
apart. Closer together, the outputs between them are as high as their peaks or higher
(for flat pulses S bins apart they form a plateau of ``P (24 - S) / 12``), and the
first pass lists one candidate. T + 1 = 13 bins is therefore the smallest spacing at
which two equal returns are resolvable with the reset template. Whether the
subtraction loop splits a closer pair depends on the pulses' shape, and the reset
values do not promise it. At 13 bins the neighbour's triangle and the return's own add
up to ``11P/12`` in each of the eight reference cells on the neighbour's side. These
are the eight largest, so a rank below 8 takes its statistic from them and no scale
above 1.09 leaves the peak above the threshold. From rank 8 on the statistic comes
from the far side::

    Z = P (16 - r) / 12 + B                    (equal pair, r >= 8)

The ends of the histogram set a limit of their own. At cell 1018, six reference cells
lie beyond bin 1023 and read 0, and two more hold outputs of 8 and 7 bins of
background instead of 12. From rank 10 on the statistic there is 0, and at ranks 8
and 9 it is 8/12 or 7/12 of the background, so the threshold falls below the background
and noise at the ends gives false returns. Only ``MIN_LEVEL`` holds the threshold
there.

The reset values follow from these three conditions:

* ``CFAR_RANK`` = 12, the fourth smallest reference output. Beside an equal neighbour
  13 bins away it skips the neighbour's eight cells and the return's own four largest
  on the far side, which leaves ``4P/12 + B`` for the pair and ``2P/12 + B`` for a lone
  return. Higher ranks take the statistic from fewer cells and follow the noise more.
* ``CFAR_SCALE`` = 0x20, a factor of 2. A pair's threshold is then ``2P/3 + 2B``,
  below its peak ``P + B`` while P > 3B, and a lone return's is ``P/3 + 2B``. Over
  background alone the threshold is twice the fourth smallest background output, far
  above the noise of the 12-bin sum, whose deviation is ``1 / sqrt(12 b)`` of the
  mean (3.2% at 80 a bin).
* ``MIN_LEVEL`` = 1,536 T, the flat template's output over 96 photons a bin. At the
  ends it must clear the background of the highest level in the cases, 80 a bin,
  whose output is 15,360 with a deviation of 496 at 12 taps. 18,432 lies 6.2
  deviations above it. The value scales with T, so that it stands for the same
  background at every template length.

=============================== ================ ========================= ==================
Case, flat pulses at 12 taps    Statistic Z      Threshold                 Found while
=============================== ================ ========================= ==================
Lone return                     2P/12 + B        max(18,432, P/3 + 2B)     P > 1.5B and
                                                                           P + B > 18,432
Two equal returns 13 bins apart 4P/12 + B        max(18,432, 2P/3 + 2B)    P > 3B and
                                                                           P + B > 18,432
Background alone, away from the about B          max(18,432, 2B)           never
ends
Background alone, at the ends   0                18,432                    B + noise > 18,432
=============================== ================ ========================= ==================

The values cost the following, as the model's checks measure them
(``test_reset_cost_*`` in ``model/test_model.py``), with template 0's pulse and no
noise unless stated:

* The weakest lone return found peaks at 178 photons a bin without background, 172
  over 3 a bin and 148 over 16. The weakest return in the cases is 224 a bin.
* Beside a stronger return of 1,000 or 4,095 a bin, a weaker one 13 bins away is found
  down to 172 a bin over 3, the same floor as a lone return, because the stronger
  return's outputs do not reach the weaker one's far reference cells. Within 7 to 11
  bins of it, the flat template's subtraction leaves a residue that hides the weaker
  return at every amplitude tried, in steps of 20 a bin up to the stronger one's.
* Over background alone the threshold is 18,432 up to 48 photons a bin and twice the
  background's output above that, but at the ends ``MIN_LEVEL`` alone holds it. Of 100
  noisy histograms of background alone, none gave a return at 80 a bin, 5 did at 90
  and 95 did at 100, all at the ends.

The values meet the three targets of the change at 12 taps, each checked by the
model and by the testbench's ``reset_core`` run, whose histograms after the core
reset include them: a lone return at the weakest
amplitude of the cases for its background, and a saturated one, is found; two equal
returns 13 bins apart, of the weakest amplitude and saturated, give two records; and
background alone at 3, 16, 40 and 80 a bin gives no return record. The model checks
40 noisy draws of each target at each background (``test_reset_target_*``).

Programming the registers for the template and background in use, as the cases do,
lifts these limits.

Fit
~~~

The fit of entry j runs before its subtraction, because the subtraction uses its
offset. With ``(ym, y0, yp)`` its three filter outputs and ``i`` its cell::

    num       = yp - ym                                  (signed)
    den       = 2 * y0 - ym - yp                         (at least 1)
    offset    = sign(num) * floor(|num| * 128 / den)     (-128 to 128)
    width     = min(255, floor(y0 * 16 / den))
    intensity = min(4095, a >> 4)                        (a as in the subtraction)
    raw       = min(262143, max(0, i * 256 + offset))
    range     = max(0, raw - WALK[intensity >> 2])

``|num|`` is at most ``den`` for every candidate, so the offset lies within half a
bin. Range and offset are in 1/256 bin.

Records
~~~~~~~

Each entry gives a return record with ``index`` j, in list order, and the histogram
then gives its summary record (see ``interface.rst``).

Configuration
~~~~~~~~~~~~~

A configuration packet is a barrier. It is applied once the summary record of every
histogram ahead of it on the link has entered the output FIFO, so no histogram sees
part of a change, and its echo is queued right then. An echo waits for room in the
output FIFO, and the parser takes no beat behind its packet meanwhile. Every
histogram behind the packet uses the new values.

Block revision
~~~~~~~~~~~~~~

Bits 23:16 of ``INFO`` (address 0x052) hold the block revision. Bits 15:8 and 7:0
keep their meaning, ``T`` and ``G`` (``interface.rst``). Both outlines of a release
read the same revision.

=============== ===============
Release         ``INFO[23:16]``
=============== ===============
1.0 and 1.1     0x01
1.2             0x12
2.0             0x20
3.0             0x30
=============== ===============

From release 1.2 on, the high nibble is the major release and the low nibble the
minor release. A minor release of 3.0 reads 0x31, 0x32 and so on, and a new netlist on
all masks takes the next major release. The value 0x01 predates this scheme and cannot
be one of its values, because no release 0.1 exists. It stands for release 1.0 or 1.1.
Firmware that must tell these two apart reads the reset value of ``CFAR_RANK``,
``CFAR_SCALE`` or ``MIN_LEVEL`` before it programs them. Release 1.0 resets them to
0x4, 0x30 and 0x000200, and every later release to the values of the section CFAR
reset values.

The revision is read only. A write to ``INFO`` is ignored without error, as in the
earlier releases, and its echo carries the unchanged value.

From release 2.0 on, each revision bit comes from a tie cell of its own
(``u_config.g_revision[n].u_revision``, a ``tie_cell`` wrapper around
``sky130_fd_sc_hd__conb_1``). The bit is taken from the cell's high output when it is
1 and from its low output when it is 0, and that output drives exactly one gate of
the read logic, while the other output stays open. Synthesis keeps them as the
instantiated cells that they are, and the floorplan step marks them and their nets
``dont_touch`` before the tie fanout repair, so that no later repair, legalization or
fill changes them. The netlist, the layout and every later database therefore hold the
same structure, and ``make check-revision`` holds each final netlist to it.

A minor revision is made on metal alone. For each bit that changes, the one
connection of that gate's input moves from the tie cell's used output to its other
output, which is a change of wires and vias at the tie cell. No cell is added, moved
or resized, and no spare cell is needed. The script of such an ECO clears
``dont_touch`` on the tie cell and its two nets before it moves the connection, since
the router refuses to change a connection that is held, and sets it again after. The
RTL of such a release changes only ``REVISION`` in ``rtl/config_regs.v``, and the equivalence check then holds the
changed layout against it. ``make check-revision`` reads a netlist of the layout and
checks that the eight tie cells are there and that each drives one load from the
output of its bit in ``REVISION``. ``make check-revision-bad`` moves bit 5 to the
other output, as a revision to 0x00 would, and must see the check fail.

Release 1.2 set its revision by ECO 3 on spare multiplexers of its routed database,
and its layout keeps that structure (``eco/README.rst`` of release 1.2's commit).

Hardware
--------

Units
~~~~~

================== =============================================================
Module             Function
================== =============================================================
``rainfall_hdp``   Top level: units, bank crossbar wiring, reset synchronizers
``hist_link_rx``   Link input register, link FIFO (8 words, Gray pointers),
                   ``hist_ready``, builder-side reset handling
``packet_parser``  Framing, histogram and configuration packets, barrier
``fill_writer``    Writes the 512 words into the filling bank, photon count,
                   saturation
``bank_manager``   Six-entry table of role, channel, sequence, photon count,
                   template index and saturation; hands banks on in order
``bank_xbar``      Port 0 and port 1 steering, six capture registers, the two
                   six-to-one read multiplexers, slot arbitration
``bank_ram``       Wrapper of one ``sky130_sram_2kbyte_1rw1r_32x512_8``, with
                   its port clock gates
``first_pass``     Issues the first pass's words to the detection datapath
``detect_pipe``    ``matched_filter``, ``os_cfar`` and ``peak_select`` for the
                   stream and window contexts
``subtract_loop``  Amplitude and offset of each entry, interpolated template,
                   read-subtract-write of the residual,
                   refilter windows, pending-write scoreboard, list update
``fit_unit``       Three-point fit with ``seq_divider``, walk lookup, records
``seq_divider``    Radix-2 restoring divider, one quotient bit a cycle
``walk_ram``       Wrapper of one ``sky130_sram_1kbyte_1rw1r_8x1024_8``
``config_regs``    Register file, walk-table clear after reset, interrupts,
                   echoes
``record_out``     Output FIFO (8 records) and the record port register
``clock_gate``     Wrapper of ``sky130_fd_sc_hd__sdlclkp``
``sync_cell``      Two-stage synchronizer
================== =============================================================

Size
~~~~

The planned size is the frozen RTL's synthesized count at T = 12, the longest
template that the block accepts: 28,155 standard cells and the seven SRAM macros,
with 8,105 registers and 616 clock gates among the cells (``make syn``, run 14). This
is the count that the sign-off command reports as ``synth_cells`` and that every
document uses. Synthesis's own report and the unit table below count the macros as
cells too, which gives 28,162. The 37,000 cells of the first estimate assumed
heavier rank networks. ``os_cfar`` compares each new filter output once with the
outputs that it will later be ranked against and carries the result bits along its
window, which takes 44 comparators a word where the estimate counted 149
(run 01). Before the freeze, the same RTL at T = 8 synthesized to 22,719 cells
(run 01). Nothing was added to the design to reach a size, and no function was left
out.

================== ====== ==========
Unit               Cells  Area (um2)
================== ====== ==========
``matched_filter`` 7,109  75,574
``subtract_loop``  6,635  71,798
``os_cfar``        6,335  82,140
``record_out``     1,512  18,072
``fit_unit``       958    10,366
``hist_link_rx``   916    11,445
``peak_select``    896    14,558
``config_regs``    891    18,121
``seq_divider``    608    5,759
``bank_manager``   499    7,228
``bank_xbar``      389    6,271
``fill_writer``    357    4,170
``bank_ram``       297    1,709,723
``packet_parser``  202    2,454
Other              558    207,576
Total              28,162 2,245,255
================== ====== ==========

Other is the top level, ``first_pass``, ``detect_pipe``'s own cells, and the clock
gate, synchronizer and walk table wrappers. The areas of ``bank_ram`` and of the rest
include the six banks and the walk table (1.911 mm2 of macros together). Clock trees,
repair buffers and taps add to the count in the layout. Release 2.0, with the CFAR
reset values and the revision tie cells in its RTL, synthesizes to 28,014 standard
cells with the same 8,105 registers and 616 clock gates (``make syn``), because
synthesis restructures some decode logic. With the power measures it synthesizes to
28,073 standard cells, with 7,527 registers and 626 clock gates (run 25): the CFAR
keeps 585 fewer snapshot registers and reads its context registers through
multiplexers instead, and the link receiver loses its FIFO's hold multiplexers. Its
layout counts are in the run records of runs 22 and 25.

Detection datapath contract
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``detect_pipe`` takes at most one word a cycle from the bank crossbar's detection
input register, with its tag:

=============== ====== ==========================================================
Signal          Width  Meaning
=============== ====== ==========================================================
``in_valid``    1      A word is present
``in_ctx``      1      0 stream context (first pass), 1 window context (refilter)
``in_first``    1      First word of a pass or window: the context's delay lines
                       and CFAR window start from zero
``in_last``     1      Last word of the pass or window
``in_index``    10     Word index n; the word carries cells 2n and 2n+1
``in_bins``     24     Bin 2n in bits 11:0, bin 2n+1 in bits 23:12 (0 for n > 511)
``in_template`` 2      Template index of the context's bank
``in_lo``       10     First tested cell (stream: 0)
``in_hi``       10     Last tested cell (stream: 1023)
=============== ====== ==========================================================

The filter output of cells 2m and 2m+1 can be formed once word ``m + L`` has
arrived, with ``L = floor((T - D) / 2)``, and their decision once word ``m + K`` has
arrived, with ``K = floor((G + T - D + 8) / 2)``. A pass or window therefore runs from
its first word ``w0`` to word ``mlast + K``, where ``mlast`` is the word of the last
tested cell, and words above 511 are zero flush words that read no memory. The stream
context runs from word 0 to word 511 + K. The window of entry j runs from word
``max(0, floor((b_j - T + 1 - 2G - 16 - D) / 2))`` to
``floor(min(1023, b_j + T + G + 8) / 2) + K``, with ``in_lo`` and ``in_hi`` the
re-tested cells clipped to the histogram. It covers ``3T + 4G + 31`` bins, so it is
at most 34 words at T = 8 and 40 words at T = 12, with G = 3.

Within a context, filter outputs of cells below 0 or above 1023 are forced to 0, and
words arrive in rising index order without gaps. Words of the two contexts may
interleave in any pattern. Each context keeps its own delay line, CFAR window and
peak state; the multipliers, adder tree and rank network are shared, and each word
selects its coefficients by ``in_template``.

Outputs:

* Stream context: after the decision on cell 1023, a one-cycle ``stream_done`` with
  the return list (count 0 to 4, and for each entry its cell and three filter
  outputs, in list order) and the ``overflow`` flag, valid in that cycle only. The
  receiver registers them.
* Window context: each candidate among the tested cells, in rising cell order, as a
  one-cycle ``win_cand`` with its cell and three filter outputs, then a one-cycle
  ``win_done`` after the decision on the last tested cell.

Cycle budget
~~~~~~~~~~~~

At 140,000 histograms a second the core has 700 cycles of 10.20 ns for each
histogram (120,000 and 11.90 ns in the 84 MHz grade of release 2.0). The detection
datapath is the shared resource, so its slots set the budget. With the block's sizing (T = 12, G = 3, so K = 8 and windows of 40 words), a
histogram with four returns uses:

====================================================== =========================
Work on the detection datapath                          Core cycles
====================================================== =========================
First pass, two bins a cycle, words 0 to 511 + K        520
Four refilter windows of 40 words                       160
Bank hand-off and pipeline restart                      about 16
Total                                                   about 696
====================================================== =========================

The window context has priority on the datapath, so the stream's first pass of the
next histogram takes only the slots that the windows leave. The subtraction loop's own
work between windows (the divide and the gain multiply, the scaled template and the
subtraction's reads) overlaps the stream, so the windows cost only their words as long
as the loop finishes its four windows within the 520 cycles of the next first pass.

At T = 8 the windows shrink to 34 words and K to 7, which gives about 671 cycles.
Each guard cell widens a window by four bins, so G is limited to 3: at T = 12 and
G = 4 the windows grow to 43 words and the total to about 709 cycles. The
fill of the next bank (512 words at one a cycle), the subtraction's own reads and
writes, and the fit run beside the detection datapath on other banks and units.

At the rated clocks, with ``rec_ready`` at 1 and nothing else in flight, a histogram's
summary record is presented within 952 core cycles of its last beat, and an echo within
12 core cycles of its packet's last beat. ``make latency`` sends each packet of the locked cases
alone and measures 949.9 and 10.9 cycles at most (12 taps, four returns, run 32), and
each figure allows one more cycle for the link's synchronizer to resolve late.

Fast grade
~~~~~~~~~~

Release 3.0 is a faster grade of the same block for a 14-channel head at the same
10 kHz column rate, which needs 140,000 histograms a second. The cycle budget stays at
700 core cycles for a histogram with four returns, so ``clk_core`` must run at
140,000 x 700 = 98.0 MHz. The period is set to 10.20 ns (98.04 MHz, 140,056
histograms a second at 700 cycles). Release 2.0 is the 84 MHz grade (11.90 ns, 120,000
histograms a second) and stays buildable from its own commit with
``make release-2.0``. Everything else is as in release 2.0: ``clk_hist`` at 100 MHz
and asynchronous to the core, the 25 MHz shift clock, the port delays, the
uncertainties and derates, the corners, the outlines and the pin table.

The detection datapath sets the cycle count, and its pipeline drains at each bank
hand-off, so every register stage added to it costs one cycle a histogram. The
budget above measures 694 cycles at 12 taps in the ``workload`` run, which leaves six
stages to spare against 700, and the windows of four returns (160 cycles) still overlap
the next first pass (520 cycles) with any of them. A stage may therefore be added to
the filter, the CFAR or peak selection when timing needs it, and each one is counted
here:

============================================ ====== ========= ===================
Change for 10.20 ns                          Stages Registers Cycles a histogram
============================================ ====== ========= ===================
Release 2.0 at 10.20 ns                      (none) (none)    694
Subtraction loop: tap decoded from           0      +14       694
``pending_word_1`` at edge 2
Subtraction loop: scale fraction and its     0      +17       694
complement copied beside the multipliers
CFAR: both cells ranked side by side,        0      0         694
``use_lower`` after the counts
Record FIFO: fill kept as a thermometer      0      +4        694
Filter: coefficients held as radix-4 digits  0      +84       694
(sign, two, one), loaded with the template
============================================ ====== ========= ===================

Each change answers a failing or near-failing path family of release 2.0's RTL laid
out at 10.20 ns (run 28), and none adds a stage, so the 694 cycles stand. The 119 added
registers come to about 0.7 mW of the budget below at 5.7 uW each, and the filter's
digit registers load only with a template, so they cost less. The subtraction loop and the fit run
beside the detection datapath on other banks, so their pipelines do not enter the
count. The residual word is still read, reduced and written back within five cycles,
with its saturating subtract in one cycle.

The filter was also laid out with its products registered in place of its pair sums.
That added 242 registers and 0.6 mW and moved the filter's slack by less than
0.05 ns, since synthesis had already merged each pair add into the multipliers' tree,
so it was not kept. What limited the multiply was the decode of the coefficient and the
rows behind it. The coefficient changes only with the template, so it is recoded into
five radix-4 digits as the stage loads, and each product adds five rows that select
the operand, twice the operand or nothing, each with a sign. The filter's multiply
stage went from -0.068 ns to +0.186 ns on outline B, for 4,300 more cells in the
filter (11,485 against 7,148 synthesized) and 0.9 mW on outline A.

At 10.20 ns the port delays leave less time inside the block on the core clock. Each
budget below is the period less the delay outside the block and the 0.40 ns setup
uncertainty:

===================== ========== ============= ============= ==============
Ports                 Clock      Outside       Inside,       Inside,
                                               11.90 ns      10.20 ns
===================== ========== ============= ============= ==============
``rec_ready``,        clk_core   5.0 ns        6.50 ns       4.80 ns
``rec_valid``,
``rec_data``
``irq``               clk_core   6.5 ns        5.00 ns       3.30 ns
Scan pins of the      clk_core   6.0 ns        5.50 ns       3.80 ns
core chains (flow)
Link (``hist_*``)     clk_hist   4.0 ns        5.60 ns       5.60 ns
===================== ========== ============= ============= ==============

Power is held to release 2.0's energy a histogram plus the registers that the speed
needs. The SRAMs draw a fixed 28 mW (seven at 4 mW), and release 2.0's goal left
26 mW above them at 11.90 ns, which is 26 x 11.90 / 10.20 = 30.3 mW at 10.20 ns. A
flip-flop behind the detection gate costs 2.33 mW / 480 = 4.85 uW at 11.90 ns (the CFAR
snapshot bits that release 2.0 removed), which is 5.7 uW at 10.20 ns. The register
budget for speed is 300 flip-flops, 1.7 mW, and the ceiling is
28 + 30.3 + 1.7 = 60.0 mW on the workload at tt on each outline. A register that replaces
one already there costs only the difference, and a change that needs more than the
budget must be paid for by a saving of the same size.

Banks and their roles
~~~~~~~~~~~~~~~~~~~~~

A bank is free, filling, queued (in arrival order), in the first pass, or in the
subtraction loop. The queue has six entries: with four roles busy and the record port
held off, up to five banks can wait, and a histogram header then waits in the link
FIFO until a bank is free. Port 0 is only written: by the fill writer while the bank
fills, and by the subtraction loop's write-back. Port 1 is only read: by the first
pass, or by the subtraction loop and its refilter. The macros give read data after
the falling edge, so each bank has its own capture register, placed at its read pins
and clocked on the rising edge; no adder follows it in the same cycle.

A first pass starts only when the hand-off register of the previous pass's return
list is empty, so the list is never lost. The subtraction loop divides for each
entry's offset while it multiplies for the amplitude, and the fit unit takes the entry
with both, beside the subtraction loop. The bank is freed when its last window is done. A histogram counts as ahead of a configuration packet from its
512th data beat, so a configuration read right behind it cannot pass it.

A word of the residual is read, reduced and written back within five cycles: the
read address is launched at edge 0 and latched by the macro at edge 1, the capture
register takes the data at edge 2, the subtraction loop's input register at edge 3,
the saturating subtract is registered at edge 4, and port 0 latches the write at
edge 5. The subtraction's reads (at most ``floor((T + 1) / 2) + 1`` words) go back to back on
port 1, and the refilter follows on the same port from the window's first word.
A scoreboard of the five writes in flight holds any refilter read of a word whose
write port 0 has not yet latched. Only a window clipped at word 0 reaches its
subtracted words that early.

Clocks and resets
~~~~~~~~~~~~~~~~~

============ =========== ========= ==============================================
Clock        Port        Period    Registers
============ =========== ========= ==============================================
Core         clk_core    10.20 ns  Everything but the link receiver
Builder      clk_hist    10.00 ns  Link input register, FIFO write side and
                                   storage, ``hist_ready``, its reset synchronizer,
                                   the write side of the flush handshake
============ =========== ========= ==============================================

The two clocks are asynchronous. The link FIFO passes Gray-coded pointers through
``sync_cell`` synchronizers. Each reset is asserted asynchronously and released
through a ``sync_cell`` in each domain that it clears. ``rst_core_n`` clears the
core, and both reset pins clear the FIFO's write side on ``clk_hist``, so
``hist_ready`` is 0 while either reset is asserted. No core register is cleared by
``rst_hist_n``.

After either reset a four-phase flush handshake empties both sides of the FIFO. The
write side comes out of its reset with ``hist_fresh`` set. The core side, on its own
reset or on seeing ``hist_fresh``, holds its side empty and raises ``flush_request``
once the last answer has fallen. The write side echoes the request as ``flush_done``
and clears ``hist_fresh`` on a request that it has not answered yet. The core side
drops its request on the answer, and each side runs again once both flags have
fallen and no ``hist_fresh`` is pending. Only the core reset clears ``flush_done`` and
the write side's copy of the request, through a ``clk_hist`` synchronizer of its own,
so a builder reset during a handshake never makes the write side answer an old
request as a new one. Each of the three flags crosses through its own ``sync_cell``
and holds until it is answered, so a reset pulse of any width is seen on both sides,
at any ratio of the two clocks, and ``link_reset`` and every register that
feeds the parser change only at ``clk_core`` edges. ``link_reset`` is 1 from the
moment the core side sees ``hist_fresh`` until the handshake ends. A configuration
packet that the parser holds whole when it rises is applied once and echoed once, and
the parser hunts after it.

In the ``scan`` mode both clock pins carry the 25 MHz shift clock, which the
constraints time as one clock, and ``scan_mode`` bypasses the reset synchronizers.

Constraints
~~~~~~~~~~~

The constraints are written by mode in ``constraints/``. Sign-off times two modes,
and the layout flow times a third, which joins the functional clocks to a free
``scan_en``, so that the shift paths and the enable tree are repaired with the
functional paths.

======== ============================ ===================================================
Mode     Clocks                       Test controls
======== ============================ ===================================================
``func`` clk_core 10.20 ns,           ``scan_mode`` and ``scan_en`` held at 0
         clk_hist 10.00 ns
``scan`` 40.0 ns on both clock pins,  ``scan_mode`` held at 1, ``scan_en`` timed as an
         clk_hist as a copy of        input (6.0 ns) from the mean clk_core arrival
         clk_core
flow     as ``func``                  ``scan_en`` timed as an input of each clock,
                                      ``scan_mode`` timed with no input delay
======== ============================ ===================================================

Every mode has 0.40 ns of setup and 0.05 ns of hold uncertainty, 5% derates on cells
and nets and 10% on the SRAMs. The input and output delays are the time that the
chip takes outside the block, counted from the mean clock arrival at the block's
registers: 4.0 ns on the link (``hist_*``, in and out), 5.0 ns on the record port
(``rec_*``), 6.5 ns on ``irq`` and 6.0 ns on the scan pins. The link therefore keeps
6.0 ns of its 10.0 ns period inside the block, less setup and uncertainty.

No exception relaxes a path that starts and ends on one clock. Each of the
exceptions below starts at a reset pin, which has no clock, or crosses between the
two clocks where they are asynchronous. In ``scan`` the tester drives one clock into
both pins, so that mode times setup and hold between the two domains like any other
paths, each side with its own tree latency. The layout flow keeps hold between them
timed too, so that its repair meets the scan mode's. The endpoints are those that each
exception covers in outline A at the slow corner, of 17,545 timed endpoints in
``func`` and 25,809 in ``scan``, as the sign-off timing audit of run 32 counts them.

=========== ==================================================== ========== ============ ==========================================
Mode        Exception                                            Endpoints  Effect       Reason
=========== ==================================================== ========== ============ ==========================================
both        ``set_max_delay 10.0 -ignore_clock_latency`` from    9 func,    adds a bound The resets have no clock, so they carry no
            ``rst_core_n`` and ``rst_hist_n``                    1,247 scan              input delay. The bound keeps each release
                                                                                         within one clk_hist cycle at every
                                                                                         synchronizer. In ``scan`` the bypass
                                                                                         takes the pins to every clear.
both        ``set_false_path -hold`` from the reset pins         9 func,    removes hold The synchronizers take the release, and in
                                                                 1,247 scan              ``scan`` the tester holds the resets
                                                                                         steady through shift and capture.
``func``    ``set_max_delay 10.0 -ignore_clock_latency`` from    38         bounds a     The two clocks are asynchronous. Only
            clk_hist to clk_core                                            crossing     the FIFO's Gray pointers, its words and
                                                                                         the flags of its flush handshake cross,
                                                                                         into ``sync_cell`` or under a
                                                                                         synchronized pointer. One clk_hist period
                                                                                         lets at most one pointer bit change
                                                                                         within a sampling window.
``func``    The same from clk_core to clk_hist                   5          bounds a     As above
                                                                            crossing
``func``    ``set_false_path -hold`` from clk_hist to clk_core   38         removes hold Hold between asynchronous clock trees
                                                                                         means nothing at a synchronizer.
``func``    The same from clk_core to clk_hist                   5          removes hold As above
``func``    ``set_case_analysis 0`` on ``scan_mode`` and         all        holds a test Scan is idle in operation.
            ``scan_en``                                                     input
``scan``    ``set_case_analysis 1`` on ``scan_mode``             all        holds a test ``scan_mode`` is static for the whole
                                                                            input        test and bypasses the reset
                                                                                         synchronizers.
=========== ==================================================== ========== ============ ==========================================

The scan mode defines ``clk_hist`` as a copy of ``clk_core`` at its own pin with no
offset, because the tester's one clock reaches both pins at once. The shift clock
reaches the clk_hist registers about 2 ns before the clk_core ones at the slow corner,
so ``scan_en`` counts its budget from the later clk_core arrival. In run 32 the worst
hold between the domains in ``scan`` at the fast corner is +0.427 ns on outline A, from
a FIFO word into ``u_link.beat_data``, and +0.432 ns on outline B, from
``u_link.flush_done`` into its synchronizer.

Clock gating and test
~~~~~~~~~~~~~~~~~~~~~

Each unit's idle state and each bank port has a ``clock_gate``, and synthesis infers
register-level gates as well. The test enable of every gate, inferred ones included,
is ``scan_en``, so that shift reaches every register. While ``scan_en`` is 1 every
macro's chip selects are held inactive. The block has nine scan chains: chains 0 to
7 on ``clk_core`` and chain 8 on ``clk_hist``.

Release 2.0 adds eleven gates of its own, each a ``clock_gate`` on ``scan_en``:

=================================== ========= ==============================================
Gate                                Registers Enabled by
=================================== ========= ==============================================
``u_link.g_word[k].u_word_gate``    32 each   ``input_valid`` with the write pointer at word
(8, on ``clk_hist``)                          k
``u_config.u_event_gate``           29        the core reset, a state other than IDLE, a
                                              request that can be taken, the walk-table
                                              clear or a walk write, an accepted or
                                              summarized histogram, a packet error, or
                                              ``irq`` unequal to ``IRQ_STATUS & IRQ_ENABLE``
``u_detect.u_filter.u_stage_gate``  98        a template index unlike the loaded one, or a
                                              reload set by the core reset and by every
                                              applied ``TEMPLATE`` write
``u_detect.u_cfar.u_snapshot_gate`` 95        ``in_valid`` of the CFAR's input
=================================== ========= ==============================================

The word gates take ``clk_hist`` itself and not the write gate's output, because their
enables imply the write gate's. An assertion in ``config_regs`` holds each of the 29
registers to its next value while ``u_event_gate`` is closed. A template write also
opens the detection datapath's gate for one edge, so that the filter sees the reload
at the barrier, when the datapath is otherwise stopped.

Clock trees
~~~~~~~~~~~

The clock trees are built after detailed placement, and they are designed for power,
because before release 2.0's power recovery the tree of ``clk_core`` drew a fifth of
the block's power (11.6 mW of 57.8 mW, run 22) with 1,984 buffers and inverters for
7,810 clock pins. Four settings shape them.

**Gates among their registers.** Synthesis gives each register enable a gate for
about eleven registers, taken in name order, so that a gate's registers lay spread
over the datapath and the tree builder put a buffer behind nearly every gate. Gates
with the same clock, enable and test enable are interchangeable. After global
placement the flow (``flow/gate_groups.tcl``) splits the registers of each such set by
recursive bisection into as many compact groups as the set has gates, gives each gate
the group nearest to it and places the gate at the group's centre. Outline B takes
outline A's groups from ``clock_gates.tsv``, as it takes the scan chains, so that both
outlines hold one netlist. On outline A (run 24, trial 3) the 602 gates' groups span
176 um on average against 199 um as synthesized (the CFAR's 135 gates, 210 um against
276 um), and a gate stands 9 um from its registers' centre after detailed placement,
against 98 um in run 22 (91 um in the CFAR).

**Slew aim.** A register clock pin may see at most 150 ps at the typical corner. Run
22's slowest clock pin read 175 ps at the slow corner before routing and 101 ps at the
typical corner in sign-off, a ratio of 0.58, so the limit stands at about 250 ps at
the slow corner. The leaves aim at 220 ps there (``CLOCK_SLEW_AIM`` in
``flow/clock.mk``), 12% under that, in place of the libraries' pace of 163 ps. At the
slow corner a ``clkbuf_8`` reaches 220 ps at about 75 fF and an ``sdlclkp_4`` at about
40 fF. A register clock pin is 1.66 fF and its share of a leaf wire about 3 fF, so a
gate drives about eight registers and a ``clkbuf_8`` about fifteen at that aim,
against five and ten at the libraries' pace. The tree builder fills each leaf up to
the aim, so it needs no cluster size of its own. Given clusters of 30 within 100 um,
it split the gates' groups and built 2,296 cells, and given a list of clock buffers
without inverters its skew rose to 497 ps (run 24). Where rows lack room the builder
eases the aim. On outline B it left two gates at bank 5's capture registers 15% over,
which the typical corner read at 151.6 ps, so after the tree every leaf driver over the
aim takes the next size of its own cell.

**Skew limit.** The registers at the ports must stay within 300 ps of their mean
arrival at every corner. The tree builder's limit of 0.2 ns (``CLOCK_SKEW_LIMIT``)
includes what it keeps back for routing, and leaves a third of the window to the
routed wires and the corners' spread.

**Buffer list.** The builder picks buffers and inverters from the library by load.
Inverter pairs stay allowed, because without them the tree came out later and with
more skew.

========================= =========== ============ =========== ============
Figure                    Run 22, A   Release 2.0, Run 22, B   Release 2.0,
                                      A                        B
========================= =========== ============ =========== ============
clk_core buffers          1,240       776          1,271       738
clk_core inverters        745         472          686         515
clk_core levels           15-19       11-16        14-19       12-16
clk_core tree wire (mm)   257.3       209.1        249.2       206.3
clk_core tree power (mW)  11.048      8.057        11.007      7.918
clk_hist buffers          2           20           4           16
clk_hist inverters        16          29           22          38
clk_hist levels           4-7         5-7          3-5         5-6
clk_hist tree wire (mm)   4.5         9.4          4.5         9.5
clk_hist tree power (mW)  0.589       0.437        0.737       0.449
Clock network power (mW)  11.637      8.495        11.744      8.367
========================= =========== ============ =========== ============

The clock network's power is the sign-off's clock group, which also holds the gates
that the trees pass through. ``clk_hist`` gained the eight word gates of the link FIFO,
whose registers it now reaches through them, so its tree has more cells and wire but
draws less.

The release figures are from run 24's third trial, whose layouts release 2.0
reproduces (run 25).

**At 10.20 ns.** Release 3.0 builds its trees with the same scripts and settings: the
gate groups are made again on the new netlist, and the slew aim, the skew limit and
the buffer list are unchanged, since none of them depends on the period. Two things
around the trees changed. The clock nets are routed on met4 and met5 alone
(``flow/global_route.tcl``), because at 10.20 ns their trunks and doubled spacing took
the last met3 tracks in the band under the top banks, where the datapath's buses run
east and west, and left two global route edges a track short. The repair after the
tree aims at 0.1 ns of setup slack (``SETUP_SLACK_MARGIN`` in ``flow/route.mk``) in
place of zero. In run 28 outline A's worst slack went from +0.029 to +0.158 ns with
this margin and the RTL changes of trial t5 together. The trees of release 3.0 (run 30) came out deeper on outline A and longer on
outline B:

========================= =========== =========== =========== ===========
Figure                    Release 2.0 Release 3.0 Release 2.0 Release 3.0
                          A           A           B           B
========================= =========== =========== =========== ===========
clk_core buffers          776         712         738         709
clk_core inverters        472         653         515         620
clk_core levels           11-16       13-19       12-16       10-16
clk_core tree wire (mm)   209.1       214.6       206.3       227.8
clk_core tree power (mW)  8.057       9.933       7.918       10.296
clk_hist tree power (mW)  0.437       0.432       0.449       0.397
Clock network power (mW)  8.495       10.365      8.367       10.693
Clock slew, typical (ps)  140.6       131.0       135.7       135.8
Port skew (ns)            0.085       0.185       0.104       0.231
========================= =========== =========== =========== ===========

At the faster clock the same tree draws 11.90 / 10.20 times the power, so release
2.0's clock networks would draw 9.911 and 9.762 mW. Release 3.0's draw 0.454 and
0.931 mW more. Outline A's tree gained 181 inverters and three levels at its deepest
registers, and outline B's 21.5 mm of wire. Why the builder chose more inverter pairs
on outline A was not traced. The port skew stays within the 300 ps window of the
section Constraints, and the slew within 150 ps.

The clock tree step warns when the clock paths of two registers differ in more than
16 cells. Release 2.0's trees give 18 cells on outline A and 20 on outline B, against
24 and 22 in run 22, and release 3.0's give 21 and 18 (run 30). The project's sign-off times by the tables, which have no such
rule, and the slack check passed on both outlines. ``make power-clock-paths`` reads
the step's DEF and the final DEF, which agree on both outlines:

========================================================= ========= =========
Reading of release 2.0's trees                            Outline A Outline B
========================================================= ========= =========
A shallowest against a deepest ``clk_core`` register      21        18, 20, 22
Two ``clk_core`` registers joined by a data path, at most 24        23
``u_link.read_alive`` against its synchronizer            18        19
A FIFO word against ``u_link.beat_data``                  20        20
Count of the warning                                      18        20
========================================================= ========= =========

On outline A only the crossing from ``u_link.read_alive`` (13 cells from ``clk_core``)
to the first stage of its synchronizer (5 cells from ``clk_hist``) gives 18. On outline
B the commonest pair of a shallowest and a deepest register (``u_detect.busy_flag``,
12 cells, against ``u_subtract.entry_outputs[135]``, 16 cells, sharing 4) gives 20, and
so does a FIFO word against ``u_link.beat_data``. No one reading gives the count on
both outlines, here or in run 22, so the step's count is not a pair of the final
trees that the DEFs show, and its log names none. The spread itself comes from the
gated branches: a register behind two gates is up to 16 cells from the port, and one
behind no gate or one gate as few as 11 or 12.

On release 3.0's trees a FIFO word against ``u_link.beat_data`` gives the count on both
outlines (21 on A and 18 on B, ``make power-clock-paths`` in run 30), but release 2.0's
trees gave 20 for that pair on outline A against a count of 18, so the reading is not
settled.

Floorplan
~~~~~~~~~

The outline is an L around the laser-timing delay line, which fills the notch at
the south-east corner: the die polygon runs (0,0), (2W/3,0), (2W/3,H/3), (W,H/3),
(W,H), (0,H). The histogram link enters on the north edge, records leave on the east
edge above the notch, the interrupt flags leave on the south edge west of the notch,
and the scan and test pins sit on the west edge. No west or east pin lies within
0.15 H of the top or within the band's height.

The outline is set by the macros' keep-outs, not by the cell area. Every SRAM face
that carries pins keeps a 40 um halo and 100 um of tapped rows beyond it, so a macro
stands at least 140 um from the core edge and 180 um from the next macro. A bank is
683.1 by 416.54 um and the walk table 455.3 by 446.46 um.

Two chains of macros bind. West of the notch, bank3 and bank4 need
2 x 683.1 + 2 x 140 + 180 = 1,826 um, so 2W/3 - 2m >= 1,826 um for a core margin m.
Above the notch on the east side, the walk table, bank2 and the band need
446.46 + 416.54 + 2 x 140 + 180 + h = 1,323 um + h, so 2H/3 - 2m >= 1,323 um + h.
The north row needs 2,689 um and the west column 1,890 um + h, and both then fit.
Macro left edges snap to a 13.8 um grid, and top edges sit 1.0 um above a multiple
of 6.9 um, which costs up to one grid step in each chain.

With m = 10 um the smallest outline that meets both chains is W = 2,799 um and
H = 2,352 um, with the notch corner at (1,866, 784). The core is the same L inset by
the margin on the site grid. It holds 857 rows and 5.746 mm2.

Outline B removes a band of height h off the north edge, where h removes 5/47 of A's
core area: 5/47 x 5.746 mm2 / 2,778.86 um = 220.0 um, rounded up to 81 rows, so
h = 220.32 um. B's core holds 776 rows and 5.134 mm2. The north row's tops stand
140 um below the band, so the band holds no macro and the macros keep their places
in B. The west, south and east pins come from one coordinate table
(``flow/pins.csv``) that both outlines read, and no later step moves them. The north
pins move down by h in the same order and at the same x.

Utilization is the area of the standard cells (taps, clock trees and repair buffers
included, fill and decap excluded) and macros over the L-shaped core area, measured
on the routed design. At RTL freeze the routed outline A holds 0.507 mm2 of cells and
1.911 mm2 of macros, 42.07% of its 5.746 mm2 core (run 10). The outline for exactly 42% would
need a core of 5.757 mm2, 0.2% larger, which is less than one step of the macro grid
in either chain, so the outline above is kept as the 42% outline. Its die is 2,799 by
2,352 um, with a bounding box of 6,583,248 um2. Outline B is 2,799 by 2,131.68 um,
with a bounding box of 5,966,572.32 um2. From a clean checkout the routed outlines
hold 42.03% (A) and 46.80% (B) of their L cores (run 14).

The north row holds bank0 to bank2, mirrored so that their read ports face south
toward the datapath. bank5 stands on the west side and bank3 and bank4 on the south
row, in R0, and the walk table stands in R0 at the east above the notch, by the
record pins. No macro is turned by 90 degrees. The channels are 214 um between the
north banks, 287 um on each side of bank5, 186 um between bank3 and bank4, and
184 um between the walk table and bank2, with soft placement blockages at their
mouths. A region along each bank's read face keeps the capture registers within
100 um of the read pins.

Power grid
~~~~~~~~~~

One supply pair runs on met1 rails, met4 vertical straps and met5 horizontal straps,
which are the block's supply pins. The straps are 1.6 um wide at a 27.6 um pitch per
net, 13.8 um between VDD and VSS, offset from the core's lower-left corner, and end
at the core boundary, so no supply pin sits on a die edge. The pitch is twice the
macro x grid and four times the macro top grid, so every macro meets the straps at
one of a few offsets, and the straps below the band are the same in both outlines.
Over the macros only met5 runs, joined to their own supply pins. The straps use
11.6% of the met4 and met5 tracks. The static drop limit is 3% on each rail with each
SRAM counted at 4 mW. The chip's drop down to the strap pins adds to the block's,
so the limit is shared between the two levels. The block's own drop, fed at every
strap pin, is 0.021% on VDD and 0.022% on VSS (run 14), which leaves nearly all of
the 3% to the chip; ``integration.rst`` gives the activity that it rests on.

Power
~~~~~

The block's power is measured by the sign-off's power check on the routed layout of
each outline. The ``workload`` run of the testbench on the final netlist gives every
pin's activity, and the typical corner (tt, 1.80 V, 25 C) with the extracted
parasitics gives each cell's internal, switching and leakage power. Every SRAM is
counted at a fixed 4 mW (``power.macro_mw`` in ``signoff/rainfall_hdp.limits.toml``)
on top of what its Liberty gives. You break that figure down with::

    make power-budget OUTLINE=a

The target reads ``build/signoff/rainfall_hdp-a/`` and outline A's final DEF, and
writes the tables of ``scripts/power_budget.py`` to ``build/power/outline_a/``,
together with ``measures.txt``, the estimated savings of the measures below
(``scripts/power_measures.py``). ``POWER_RUN``, ``POWER_DEF`` and ``POWER_OUT`` point
it at other folders. ``make power-clock-paths`` compares the clock paths of register
pairs in the clock tree step's DEF and in the final DEF
(``scripts/power_clock_paths.py``). ``make power-budget-bad`` shows the three scripts
failing on a broken instance table, a report without ``clock_power_mw``, a DEF cut
after its header and budget figures without the link beats.

Release 2.0 is measured against its baseline, the layouts of run 22 (commit
``024a648``), which had all of release 2.0's function but none of the power measures.
The first subsection gives the two side by side. The breakdown after it is the
baseline's, from run 22, broken down in run 23 (``runs/r23_power_budget.rst``), and it
is what the measures were chosen from.

Release 3.0 against release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 runs the same workload in 10.20 ns cycles, so at the same energy a
histogram every part of the power but the SRAMs' fixed 28 mW grows by 11.90 / 10.20.
The columns "at 10.20 ns" give release 2.0's figures of run 25 scaled so, and the
last columns what release 3.0 draws above them (run 30):

============== ========== ========== ========== ========== ========== ==========
Group (mW)     2.0, A at  3.0, A     Above      2.0, B at  3.0, B     Above
               10.20 ns                         10.20 ns
============== ========== ========== ========== ========== ========== ==========
Clock network  9.911      10.365     +0.454     9.762      10.693     +0.931
Sequential     8.476      8.383      -0.093     8.560      8.542      -0.018
Combinational  5.656      6.086      +0.430     5.916      6.402      +0.486
SRAMs          31.739     31.720     -0.019     31.740     31.720     -0.020
Total          55.782     56.554     +0.772     55.978     57.357     +1.379
============== ========== ========== ========== ========== ========== ==========

Both outlines stay within the 1.7 mW that the section Fast grade allows above release
2.0's energy a histogram, and within the ceiling of 60.0 mW. The combinational share
comes mostly from the filter's radix-4 products, which added about 4,300 cells. The
clock network grew more on outline B, whose clk_core tree has 13 mm more wire than outline A's
(section Clock trees). ``make power-budget`` counts the registers by unit against
release 2.0 (``runs/r25_registers.tsv``, written from run 25 by
``make power-registers-base``):

===================== =========== =========== ===== ===================================
Unit                  Release 2.0 Release 3.0 Added Change
===================== =========== =========== ===== ===================================
``u_subtract``        1,733       1,764       +31   tap decoded at edge 2 (14), scale
                                                    fraction and complement copies (17)
``u_detect.u_filter`` 868         952         +84   coefficients held as radix-4 digits
``u_record``          515         519         +4    FIFO fill as a thermometer
spares                154         156         +2    one more spare cluster on outline A
other units           4,411       4,411       0
total                 7,681       7,802       +121
===================== =========== =========== ===== ===================================

The counts are those of outline A. The 119 added functional registers are within the
budget of 300, and no change needed a saving elsewhere.

Release 2.0 against its baseline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 keeps the baseline's function, cycle count (694 cycles a histogram) and
workload, and draws 6.0 mW less on outline A and 6.6 mW less on outline B. The release
figures are from run 24's third trial, whose layouts release 2.0 reproduces (run 25),
and the goal of the specification is at most 54.0 mW on each outline.

======================== ========= ========= ========= =========
Group (mW)               Baseline, Release   Baseline, Release
                         A         2.0, A    B         2.0, B
======================== ========= ========= ========= =========
Clock network            11.637    8.495     11.744    8.367
Sequential               9.905     7.265     10.149    7.337
Combinational            5.067     4.848     5.470     5.071
SRAMs, by their Liberty  3.205     3.206     3.206     3.206
SRAMs, fixed 7 x 4 mW    28.000    28.000    28.000    28.000
Total                    57.815    51.813    58.568    51.981
======================== ========= ========= ========= =========

===================== =========== =========== ============ ============
Unit, outline A (mW)  Own,        Own,        Tree share,  Tree share,
                      baseline    release 2.0 baseline     release 2.0
===================== =========== =========== ============ ============
``u_detect.u_cfar``   6.756       5.121       4.640        2.867
``u_detect.u_filter`` 3.599       3.337       1.703        1.347
``u_link``            1.542       0.714       0.864        0.616
``u_subtract``        0.491       0.480       1.109        0.889
``u_xbar``            0.454       0.462       0.756        0.677
``u_config``          0.335       0.239       0.444        0.300
``u_parser``          0.301       0.284       0.244        0.190
``u_fill``            0.253       0.237       0.330        0.243
``u_detect.u_select`` 0.124       0.110       0.343        0.282
``u_record``          0.080       0.098       0.153        0.144
===================== =========== =========== ============ ============

The savings came from three kinds of change, in this order of size:

* **Redundant CFAR loads.** The CFAR held a snapshot of its whole window for the
  stage that ranks the cell under test (``position[].held.snapshot[]``, 528 value bits
  and 152 order bits), loaded in every cycle. In the cycle after a valid word, the
  context register of the same position (``stream_value`` or ``window_value``, and
  their order bits) was loaded with the same value at the same edge, so the snapshot
  copied it. The ranking stage now reads the context register of the word's context
  instead, through a multiplexer on a copy of the word's context bit. Snapshots stay
  only for the window's last two positions, which no context register keeps, and for
  the three order bits that select the rank network, whose path had 0.49 ns of slack.
  These 95 registers load only when the CFAR's input is valid. The snapshot groups fell
  from 3.348 mW to 0.489 mW on outline A, with their tree share, and the CFAR's logic
  drew no more (1.662 mW against 1.702 mW). The context registers are loaded only when
  their window position advances, for a word of their context, and their unchanged
  edges are those of unchanged data bits, so they keep their loads.
* **The clock tree plan** of the section on clock trees. On the baseline's netlist it
  saved 1.52 mW on outline A and 3.13 mW on outline B (run 24, trial 1).
* **Measures 1, 3 and 4**, with the design review's fixes (rows 28 and 29).

=========================================== ============= =================== ==========
Measure (outline A)                         Estimated     Registers and tree  Saved
                                            saving (mW)   share (mW)          (mW)
=========================================== ============= =================== ==========
1. Link FIFO words, a gate each             1.133         1.271 to 0.316      0.955
2. First gates moved up their subtrees      0.178         not made            0
3. Configuration unit's ungated registers   0.199         0.602 to 0.355      0.247
4. Coefficient stage, loaded on a change    0.440         0.444 to 0.027      0.417
CFAR snapshots                              not estimated 3.348 to 0.489      2.859
=========================================== ============= =================== ==========

The middle column is each group's own power with its share of its own tree, so part of
each saving is the tree plan's. Measure 3's row holds all of ``u_config``'s registers.
Measure 2 was not made. Once only the cells that serve one gate alone are credited, it
is worth 0.178 mW on outline A and 0.265 mW on outline B, the link's write gate must
stay at the leaves for its enable path from ``hist_valid``, and the grouped gates of the
clock tree plan already cut most of the cells behind the gates. Measures 5 to 7 stay
as the baseline found them, and measure 8 became the clock tree plan.

The release's timing stays within the specification: setup +0.351 ns and hold
+0.050 ns on outline A, +0.883 ns and +0.088 ns on outline B (run 24), and the measures
moved no gate's clock edge, so no enable path lost time to them. The link's write gate
takes its enable from ``hist_valid`` with +1.262 ns (A) and +1.620 ns (B) at the slow
corner, against +0.119 ns on outline B before, because its tree now serves the link's
control registers alone and the ready logic keeps an adder off that path.

Release 2.0's layouts carry the spare clusters that the flow places, 76 on outline A
(1,368 cells) and 69 on outline B (1,242 cells). Their inputs are tied off and their
clocks held low, so they draw only leakage, 6.4 nW on outline A and 5.8 nW on outline
B, which the tables show as zero.

Breakdown by group
^^^^^^^^^^^^^^^^^^

The groups are those of the power check. The budget sums them again from the instance
table, with the clock group taken as every cell on a clock path, and stops if a group
differs from the report by more than 2%. In run 22 every group agreed to the
microwatt.

======================== ========= ========= =========
Group                    Outline A Outline B Share (A)
                         (mW)      (mW)
======================== ========= ========= =========
Clock network            11.637    11.744    20.1%
Sequential               9.905     10.149    17.1%
Combinational            5.067     5.470     8.8%
SRAMs, by their Liberty  3.205     3.206     5.5%
SRAMs, fixed 7 x 4 mW    28.000    28.000    48.4%
Total                    57.815    58.568    100%
======================== ========= ========= =========

No design measure changes the fixed share, so the power that measures can reach is
29.815 mW on outline A and 30.568 mW on outline B. On outline A, internal power is
18.219 mW, switching 11.480 mW and leakage 0.116 mW. The leakage is the SRAMs' own,
because the standard cells' leakage in the typical Liberty adds up to 0.19 uW.
Outline B draws 0.753 mW more than A, 0.543 mW of it switching power.

Breakdown by unit
^^^^^^^^^^^^^^^^^

Registers, macros and the cells of the unit wrappers carry their unit in their names,
and a second-level instance with 20 or more named cells is a unit of its own (for
example ``u_detect.u_cfar``). Every buffer, inverter and clock gate on a clock path
belongs to the clock tree, whose power includes the switching of the clock nets. The
anonymous gates of synthesis and the repair buffers belong to the unit that their
fan-out reaches first, or else to that of their fan-in. On outline A the names assign
9,576 cells, the clock paths 2,619, fan-out 25,134 and fan-in 34, and no cell is left
without an owner. The spares and the 390,971 fill, tap and antenna cells are rows of
their own. The clock tree share spreads each clock cell's power evenly over the
register and macro clock pins below it, and is part of the clock tree row.

===================== ======= ========= ======== =========== ===========
Unit                  Cells   Registers Logic    Own total   Clock tree
                      (A)     (mW, A)   (mW, A)  (mW, A / B) share (mW,
                                                             A / B)
===================== ======= ========= ======== =========== ===========
``u_detect.u_cfar``   7,116   5.054     1.702    6.756 /     4.640 /
                                                 6.925       4.602
``u_detect.u_filter`` 7,917   2.197     1.403    3.599 /     1.703 /
                                                 4.022       1.676
Six banks             1,189   0         3.972    3.972 /     0.476 /
                                                 3.948       0.459
``u_link``            1,210   1.235     0.307    1.542 /     0.864 /
                                                 1.567       0.986
``u_subtract``        7,666   0.327     0.164    0.491 /     1.109 /
                                                 0.524       1.181
``u_xbar``            796     0.339     0.115    0.454 /     0.756 /
                                                 0.463       0.911
``u_config``          1,244   0.158     0.177    0.335 /     0.444 /
                                                 0.365       0.492
``u_parser``          303     0.237     0.064    0.301 /     0.244 /
                                                 0.299       0.209
``u_fill``            404     0.179     0.074    0.253 /     0.330 /
                                                 0.233       0.251
``u_detect.u_select`` 1,023   0.042     0.082    0.124 /     0.343 /
                                                 0.114       0.329
``u_walk``            66      0         0.111    0.111 /     0.029 /
                                                 0.111       0.037
``u_record``          1,895   0.026     0.054    0.080 /     0.153 /
                                                 0.079       0.155
All other units       2,547   0.113     0.048    0.161 /     0.545 /
                                                 0.172       0.455
Spares                1,368   0         0        0 / 0
Clock tree            2,619                      11.637 /
                                                 11.744
Fixed SRAM power                                 28.000
Total                                            57.815 /
                                                 58.568
===================== ======= ========= ======== =========== ===========

The banks' logic is the macros' Liberty power with their port gates and tie cells.
The detection datapath, ``u_detect.u_cfar`` and ``u_detect.u_filter``, draws
10.355 mW of its own and 6.343 mW of clock tree share on outline A, 56% of the power
that measures can reach.

Clock trees
^^^^^^^^^^^

Each tree is traced in the final DEF from its port through every buffer, inverter and
clock gate to the register and macro clock pins. A level is one cell on the path,
gates included. No multiplexer, divider or other logic lies on a clock path. Outline
B's ``clk_core`` nets also carry two antenna diodes, which are counted with the tree
and lie on no path.

======== ======= ======= ========= ===== ========= ===== ====== ====== ======
Clock    Outline Buffers Inverters Gates Registers Macro Levels Wire   Power
                                                   pins         (mm)   (mW)
======== ======= ======= ========= ===== ========= ===== ====== ====== ======
clk_core A       1,240   745       615   7,796     14    15-19  257.3  11.048
clk_core B       1,271   686       615   7,796     14    14-19  249.2  11.007
clk_hist A       2       16        1     309       0     4-7    4.5    0.589
clk_hist B       4       22        1     309       0     3-5    4.5    0.737
======== ======= ======= ========= ===== ========= ===== ====== ====== ======

Of outline A's 11.637 mW, the buffers and inverters ahead of every gate, which switch
at every edge, draw 1.684 mW, the 616 gates 1.115 mW and the cells behind the gates
8.838 mW. On outline B the same parts draw 1.667, 1.064 and 9.013 mW.

Clock gating
^^^^^^^^^^^^

A gate's enable duty is the number of edges at its gated output over those at its
clock input, over the whole workload window of 413.5 us (34,744 core cycles). The
activity is the same on both outlines, so the duties and edge counts below hold for
both. Of the 8,105 registers, 8,050 are behind a gate. The unit gates (``u_gate``) sit
8 to 13 cells below the clock port on outline A and 7 to 13 on outline B, so the tree
above them runs at every edge.

===================== ===== ========== ============== ============= ==========
Unit                  Gates Registers  Unit gate      Register      Unchanged
                            behind its duty (%)       edges         edges (%)
                            gates                     reaching the
                                                      pin (%)
===================== ===== ========== ============== ============= ==========
``u_detect.u_cfar``   135   3,081      71.4           50.0          82.1
``u_detect.u_filter`` 24    264        71.4           60.4          84.5
``u_link``            2     338        79.2 (write),  80.8          95.2
                                       82.2 (read)
``u_subtract``        171   1,735      42.3           4.6           87.6
``u_xbar``            25    238        70.9           35.2          86.3
``u_parser``          1     74         82.2           82.2          91.7
``u_fill``            13    114        53.5           35.9          81.6
``u_config``          73    600        3.2            4.8           98.7
``u_record``          48    515        11.0           1.0           84.9
``u_manager``         25    271        0.6            0.1           87.0
All units             616   8,050                     29.8          85.3
===================== ===== ========== ============== ============= ==========

The two ``u_detect`` rows give the duty of ``u_detect``'s own gate. An unchanged edge
is a rising edge at a register's clock pin at which its output does not change. The 55
registers behind no gate are 29 in ``u_config``, 24 in ``u_link`` (its pointer, reset
and read-alive synchronizers) and the two stages of the core reset synchronizer. Their share of the clock tree is 0.380 mW on outline A and 0.413 mW on
outline B, and they draw 0.238 mW themselves.

The register groups with the most unchanged edges show where loads are redundant
(outline A):

================================================== ==== ========= ========= ====== =======
Register group                                     Bits Unchanged Registers Clock  Of it
                                                        (%)       (mW)      tree   behind
                                                                            share  gates
                                                                            (mW)   (mW)
================================================== ==== ========= ========= ====== =======
``u_detect.u_cfar.position[].held.snapshot[]``     528  82.9      1.542     1.016  0.997
``u_link.storage[][]``                             256  98.8      0.817     0.454  0.413
``u_detect.u_cfar.position[].kept.stream_value[]`` 528  82.6      1.113     1.331  1.091
``u_detect.u_filter.operand_stage[]``              156  80.5      0.545     0.346  0.340
``u_detect.u_filter.coefficient_stage[]``          96   99.8      0.230     0.215  0.211
================================================== ==== ========= ========= ====== =======

The FIFO storage takes 32,758 clock edges over the window, each at a write gate edge,
but the link brings 20,635 beats and each of them changes one of the eight words. The
filter's coefficient stage is loaded in every cycle and changes only when the template
changes. The CFAR's and the filter's operand values change with the data.

SRAM accesses
^^^^^^^^^^^^^

An access is a rising clock edge at a macro port with its chip select low, counted as
the time with the select low over the window divided by the clock period. Port 0 of
every macro only writes (its write enable is held low) and port 1 only reads. The
counts are the same on both outlines.

============= ========== ============== ========== ==========
Macro         Writes     Reads          Port gate  Port gate
              (port 0)   (port 1)       duty, port duty, port
                                        0 (%)      1 (%)
============= ========== ============== ========== ==========
bank0 to 2    3,780 each 4,899 to 4,900 10.9       14.1
bank3         3,240      4,200          9.3        12.1
bank4         2,700      3,496          7.8        10.1
bank5         2,160      2,800          6.2        8.1
walk table    2,048      144            5.9        0.4
============= ========== ============== ========== ==========

The banks take 19,440 writes and 25,195 reads, 540.0 and 699.9 a histogram. The
function needs 540 and 700 at T = 12 and G = 3 with four returns: 512 fill writes and
512 first-pass reads, and for each return the subtraction's 7 reads and 7 writes and
the refilter's 40 reads. The walk table takes the 1,024 writes of its clear after
reset, the 1,024 of the configuration and one read for each of the 144 returns. Each
port's clock reaches the macro only at an access (two edges more over the whole
window), so no access is wasted.

The Liberty of a bank gives 13.81 pJ at each edge of a port clock, 27.62 pJ an access,
the same for a read, a write and a deselected cycle, and the walk table's gives
18.78 pJ an access. At the workload's rate of one histogram every 694 cycles (121,086
a second), the 1,240 bank accesses of a histogram draw 4.147 mW and the walk table's 4
reads 0.009 mW. Over the whole window, which includes the start-up, the seven macros
draw 3.205 mW by their Liberty, against the 28 mW counted.

Workload
^^^^^^^^

============================================================ ======================
Figure                                                       Value
============================================================ ======================
Histograms, each with four returns                           36
Returns, of which found by a refilter window                 144, 36
Workload window                                              413.5 us,
                                                             34,744 cycles
First histogram sent, last histogram reported (core cycle)   6,971, 32,209
Cycles per histogram, largest                                694
Cycles with a word on the detection datapath                 70.4%
Idle cycles of the detection datapath, whole window          29.6%
Idle cycles, from the first histogram to the last record     3.0%
Energy over the window (A, B)                                23,904 nJ, 24,215 nJ
Energy a histogram, window energy over 36 (A, B)             664.0 nJ, 672.6 nJ
Energy a histogram, total power times 694 cycles (A, B)      477.5 nJ, 483.7 nJ
============================================================ ======================

A word is on the detection datapath when ``u_xbar.det_valid`` holds one. The window
starts at the power-up reset, so its first 6,971 cycles (reset, walk-table clear,
configuration and the walk-table writes) and its last 2,535 (the bench's wait after
the last record) hold no histogram. Between them the datapath is busy in 97% of the
cycles, so the block has no idle phase in steady operation. The case files are those
of ``tests/cases/t12``:

======================== ================================================================
File                     sha256
======================== ================================================================
``workload.beats.hex``   6241ef218ee85f8ca15c8beade29107519f96374279ea6fbc5f88fb7eda0d55c
``workload.records.hex`` 62369c61f0156d03a62f339130473d98d31d2bfea4b1bddadae096bf18195d60
======================== ================================================================

Clock path depth
^^^^^^^^^^^^^^^^

The clock tree step warns on each outline that the clock paths of two registers differ
in more than 16 cells, the depth beyond which a stricter sign-off than the project's
charges for a pair: in 24 cells on outline A and in 22 on outline B. The project's
sign-off times by the tables, which have no such rule, and its slack check passed on
both outlines. The step's DEF holds exactly the clock cells that the step reports
building, and the final DEF gives the same readings:

============================================================ ============= =============
Reading                                                      Outline A     Outline B
============================================================ ============= =============
``clk_core`` registers, cells from the port                  15 to 19      14 to 19
A shallowest against a deepest ``clk_core`` register         18, 22 or 24  19 or 23
Any two ``clk_core`` registers, at most                      27            29
Two ``clk_core`` registers joined by a data path, at most    26            27
A FIFO word (``clk_hist``) against ``u_link.beat_data``      24            21
Count of the warning                                         24            22
============================================================ ============= =============

On outline A the 24 cells are those in which the clock paths of a shallowest and a
deepest ``clk_core`` register differ. ``u_config.echo_value[0]`` is 15 cells from the
port (8 buffers, 6 inverters and one inferred gate) and
``u_detect.u_cfar.position[0].kept.stream_value[22]`` is 19 cells from it (3 buffers,
14 inverters, ``u_detect``'s gate and an inferred gate). They share their first 5
cells, so 10 + 14 = 24 cells differ, as in 7,904 of the 56,316 such pairs (the others
differ in 22 or 18). A FIFO word, 7 cells from ``clk_hist``, and ``u_link.beat_data``,
17 cells from ``clk_core``, also add up to 24. On outline B the same readings give 23
and 21, and no reading in the table gives 22, so the pair behind outline B's warning
is not identified and outline A's reading does not hold on both outlines.

The depth spread does not come from ungated registers. The shallowest registers are
gated on both outlines (on outline B ``u_first.first``, 14 cells from the port behind
two gates). It comes from the cells that the tree builder picks. It balances latency,
not depth (159 ps of skew on outline A and 543 ps on outline B by its own report), and
a buffer holds two stages, so a path of buffers reaches a latency in fewer cells than
a path of small inverters. The deepest registers in the readings above sit behind 14
to 16 inverters and two gates.

Power-reduction measures
^^^^^^^^^^^^^^^^^^^^^^^^

Every measure keeps the targets, the function and the cycle count. The savings are
estimates from the figures above (outline A, with outline B in brackets), and
``measures.txt`` in each budget folder gives their terms. A saving scales the power of
the registers and clock cells involved by the share of clock edges that the measure
removes. Where a new gate would sit at the leaves, only the clock tree share behind
the existing gates is counted.

1. **Per-word clock gates for the link FIFO storage.** Each of the eight words gets a
   gate enabled by ``input_valid`` and its write pointer. The 256 storage registers then
   see 32 x 20,635 = 0.66 M edges over the window in place of 8.39 M, 92% fewer:
   0.921 x (0.817 + 0.413) = **1.133 mW** (1.253 mW). Cost: eight gates and the pointer
   decode, less the hold multiplexers that the storage loses. The enables come from
   registers of ``clk_hist``. Changes the RTL (``hist_link_rx``), or the flow if
   synthesis is let infer the gates in that module.
2. **Earlier gating.** The first gate on each clock path (a unit gate, a bank or
   walk-table port gate, or an inferred gate) moves to the root of its subtree, so that
   the buffers now ahead of it run only at its duty. The saving is the tree power ahead
   of each gate that serves the pins behind it, times one minus the gate's duty, summed
   over the gates. Only a cell whose pins all sit behind one first gate counts, since
   the top cells also serve the synchronizers and the ungated registers, and a cell
   shared by several gates runs at the union of their enables. The link's write gate
   is left out, because its enable comes from ``hist_valid`` on the worst setup path of
   outline B. That gives **0.178 mW** (0.265 mW), of which the banks and the walk table
   0.134 and ``u_config`` 0.022. This is the
   decloning of section III.3 (Clock Gating) of *A 90nm Power Optimization Methodology
   and its' Application to the ARM 1136JF-S Microprocessor*, in which gating moves to
   the highest node of the clock tree. Cost: each enable must arrive before an earlier
   clock edge, by up to the 2.3 ns (2.9 ns) that the tree spends between its root and
   the last register, so each gate could move only as far as its enable's slack
   allows. Changes the flow (placement of the gates and the clock tree step). Not made
   in release 2.0.
3. **Gating the ungated ``u_config`` registers.** The 29 registers (the walk-table
   clear address, the interrupt registers and the access state among them) get a gate
   of their own, whose enable is listed under clock gating and test (the unit's write
   gate would stop the unit, design review row 28). Counting only these registers and
   the tree cells that serve them alone, with an enable duty of at least the write
   gate's 3.2% and the clear's 2.9%: (0.115 + 0.097) x 0.939 = **0.199 mW**
   (0.216 mW). Cost: one gate and its enable. The reset synchronizers and the ``u_link`` pointer synchronizers stay
   ungated, because they must sample at every edge. Changes the RTL (``config_regs``).
4. **Loading the filter's coefficient stage only when the template changes.** 99.8% of
   its edges leave it unchanged: 0.998 x (0.230 + 0.211) = **0.440 mW** (0.435 mW).
   Cost: one gate, a 2-bit compare of the template index, the index register and a
   reload flag, set by the core reset and by each applied ``TEMPLATE`` write (design
   review row 29). Changes the RTL (``matched_filter``).
5. **SRAM clocks and chip selects.** The port gates already pass the clock to a macro
   only at an access, and the accesses equal what the function needs, so gating them
   further saves **0 mW**. The fixed 28 mW is outside any design measure.
6. **Operand isolation of the shared multipliers and adder tree.** The operand
   registers are behind ``u_detect``'s gate, whose duty (71.4%) is within one point of
   the share of cycles with a word on the datapath (70.4%), so the operands already
   hold while it is idle. The saving is at most that point of the datapath's 3.187 mW
   of logic (3.564 mW), **about 0.03 mW**, against an isolation gate on each operand
   path of the filter. Not recommended.
7. **Leakage-aware cell choice.** The standard cells leak 0.19 uW and the SRAMs
   0.116 mW by their Liberty, so swapping cells for lower leakage, as section III.4
   of the same paper does with high-threshold cells, saves **under 0.001 mW** here.
   Not recommended.
8. **Clock tree settings.** The cells behind the gates draw 8.838 mW (9.013 mW).
   Larger leaf clusters or a looser skew limit would cut leaf cells and wire, but the
   saving can only be measured on a trial layout and is **not estimated**. Changes the
   flow.

======================================== ========= =========
Measures 1 to 4                          Outline A Outline B
======================================== ========= =========
Estimated saving (mW)                    1.950     2.168
Share of the power that measures reach   6.5%      7.1%
Share of the total power                 3.4%      3.7%
======================================== ========= =========

Together they cost about ten clock gates with their enables, and measure 2 the timing
of the earlier enables. Measures 1, 3 and 4 change the RTL and measure 2 the flow.
Data-driven gating of the CFAR's and the filter's wide values would reach further, but
their unchanged edges are data, and removing all of them is a bound (7.96 mW for
``u_detect.u_cfar`` on outline A), not an estimate.

What rests on estimates
^^^^^^^^^^^^^^^^^^^^^^^

* The SRAM power is the fixed 4 mW of each macro plus its Liberty, which gives the same
  energy for a read, a write and an idle cycle, so the SRAM figures and any saving on
  them are estimates.
* The activity comes from a simulation without cell delays, so glitch power is left
  out, as the power check notes.
* The window includes 27% of cycles without histograms, so the averages are lower than
  in steady operation (the banks' Liberty power is 4.147 mW in steady operation
  against 3.205 mW over the window).
* The clock tree shares spread each cell's power evenly over the clock pins below it,
  and the savings assume that a register's power scales with the clock edges that
  reach it. The measured savings of release 2.0 are given above, beside these
  estimates.
* The log of the clock tree step does not say which register pairs its depth count
  covers, and outline B's 22 cells were not reproduced.

Spare cells
~~~~~~~~~~~

From release 2.0 on, the layout flow places clusters of spare cells on both outlines
after detailed placement and before the clock trees, so that every layout carries them
and later changes can be made on metal alone. The layouts of releases 1.0 and 1.1
hold none, and release 1.2 carried them by ECO 2, which placed them into filler sites
of release 1.1's routed databases by the same rule.

Every cluster holds the same 18 cells:

============= ====== ===========================================================
Cell          Count  Use
============= ====== ===========================================================
``sdfrtp_1``  1      Scan flip-flop with reset, or a plain register with its
                     reset tied off
``sdfstp_1``  1      Scan flip-flop with set
``sdlclkp_1`` 1      Clock gate with test enable
``inv_1``     2
``buf_2``     1      Drives a longer wire
``nand2_1``   2
``nor2_1``    2
``and2_1``    1
``or2_1``     1
``a21oi_1``   1
``o21ai_1``   1
``xor2_1``    1
``mux2_1``    2      Stands in for a selection gate (a22o, a22oi, mux2)
``conb_1``    1      Ties the cluster's unused inputs
============= ====== ===========================================================

The mix was chosen from the synthesized netlist of release 1.1 (28,143 standard
cells), counted over every drive and inverted-input variant, and release 2.0's
netlist (28,014 cells, ``build/syn/cells.txt``) has 129 cells fewer:

===================== ====== ==================================================
Function              Cells  Kinds
===================== ====== ==================================================
Flip-flops            8,105  1,133 with reset, 92 with set, the rest plain
Selection gates       3,919  a22o 2,584, a22oi 1,332, mux2 3
NAND2                 2,452  nand2 2,333, nand2b 119
Full adders           2,055  fa
INV                   1,573  inv
NOR2                  1,414  nor2 1,234, nor2b 180
OAI21                 1,310  o21ai 1,263, o21bai 47
AOI21                 830    a21oi 714, a21boi 116
XOR and XNOR          828    xor2 365, xnor2 463
Clock gates           616    sdlclkp_1
AND2                  407    and2, and2b
OR2                   200    or2, or2b
===================== ====== ==================================================

The two most used gates (NAND2 and NOR2), the inverter and the selection function get
two cells each, and the others one. The flip-flops are the two scan kinds that ECO 1
had to place, at the smallest drive. A reset flip-flop with its reset tied off also
serves as a plain register, which most of the design's flip-flops are. The clock gate
is the design's only gate kind. Full adders are not spared, because an adder fix can
be made from ``xor2_1``, ``nand2_1`` and ``o21ai_1``. The buffer is ``buf_2`` rather
than ``buf_1``, because a spare buffer is usually needed to drive a longer wire. A
cluster covers 168.9 um2 of cell area.

Every input of a spare gate goes to the LO output of its cluster's ``conb_1``, and so
do ``D``, ``SCD``, ``SCE`` and ``CLK`` of the spare flip-flops and ``GATE``, ``SCE``
and ``CLK`` of the spare clock gate. ``SET_B`` and ``RESET_B`` go to the HI output,
where they are inactive. Outputs stay open. Each cluster therefore adds two nets,
``spare_NN_hi`` and ``spare_NN_lo``. A spare cell is named ``spare_NN_KIND_K``, with
NN the cluster (for example ``spare_07_nand2_1``). The spare gates, the tie cell and
both tie nets are marked ``dont_touch``, so that no later repair removes, resizes or
buffers them. The spare flip-flops and the clock gate are not marked. They lie on no
timed path, so the repairs leave them as they are, and the spare check below fails on
any that is missing or changed.

The spare flip-flops are on no scan chain, because the chains are stitched after
global placement, before the spares exist. Their clock is held low, so they are no
sinks of the clock trees. The project's scan check lists them as spares on no chain,
and it fails on any other flip-flop that is on no chain.

The clusters are placed by a query of each outline's detailed placement. Logic cells
are the placed standard cells other than tap cells and spares.

1. The core is cut into tiles of 300 by 300 um. Each tile that holds at least 20 logic
   cells gets one cluster at the logic cell nearest the centroid of its logic cells.
2. One more cluster goes to the logic cell nearest the centroid of the configuration registers
   (``u_config``), so that changes of the register file have spares close by.
3. The rows are sampled every 20 um along every eighth row. The clock trees and the
   repairs place cells after the spares, some in channels beside the macros where no
   logic lies yet, and the samples stand for them.
4. While any logic cell or row sample lies more than 280 um from every cluster point,
   measured Manhattan from cell centre to point, a cluster is added at the centroid
   of the uncovered cells and samples within 280 um of the first such one, moved to
   the nearest logic cell or sample, so that no cluster starts over a macro.
5. The cells of each cluster are placed at its point and legalized with the flow's
   padding, so that each tie cell keeps a free site on either side. Cells around the
   point may move aside. The flow stops if a spare lands more than 80 um from its
   point, which only a cluster in a channel of few rows beside the macros comes near.

The 20 um between the planned 280 um and the stated 300 um allow for the spread of a
cluster's cells around its point. Every logic cell thus lies within 300 um of a
cluster's centre. At the slow corner a spare x1
gate that drives 300 um of wire adds roughly 0.5 ns, against the 10.2 ns period, and
a fix stays within reach of a few clusters.

Outline B gets its own clusters from its own placement, so the two outlines differ in
their counts. The flow writes the plan of each outline to ``spare_plan.tsv`` in its
reports folder, and the run record gives the counts.

``scripts/spare_report.py`` checks the final DEF of each outline against that plan
(``make spares-check``). It fails on a missing, extra or changed spare, a cluster of
the wrong mix, a spare input off its tie net, a spare flip-flop or clock gate in use,
a cell other than a filler, decap or antenna diode in the site beside a tie cell, or
a logic cell of the final layout beyond 300 um. ``make spares-check-bad`` shows it failing on a
copy without cluster 01. An antenna diode may stand beside a tie cell, because the
antenna repair ignores the padding and a diode holds no poly. So may a repeater of
the antenna repair (``antload*``), which it places in the same way, and the
sign-off's DRC judges that neighbour.

Verification
~~~~~~~~~~~~

The reference model, ``model/hdp_model.py``, follows this specification bit for bit
and writes the cases under ``tests/cases/`` for 6, 8 and 12 taps, with the stimulus
on the link and the records expected from it. The top-level testbench
(``tb/rainfall_hdp_tb.sv``) was written from this specification and the interface
alone. It drives the link from the cases, checks every record in order and checks the
port rules, the resets and the interrupts itself. Its twelve runs are listed in
``tb/README.rst``. The sign-off command runs them on the RTL, draws mutants of the RTL
and measures coverage. Assertions in the RTL hold that no bank port is claimed twice
in a cycle and that no refilter read is issued for a word whose write is pending.

.. include:: protocol_models.rst
