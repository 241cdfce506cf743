Protocol models
---------------

Two Murphi models check the protocols that the bank and subtraction logic depend
on. The first follows the messages that hand a bank from the fill writer through
the queue, the first pass and the subtraction loop, together with the
configuration barrier. The second follows the residual update of one bank cycle by
cycle, from the subtraction's reads to the refilter behind them. Both are checked
with Rumur (Debian package ``rumur``).

Running the models
~~~~~~~~~~~~~~~~~~

You run both models with ``make model``, which is not part of CI. The target
generates each verifier with four threads, compiles it with ``-O2 -mcx16``, runs
it with a limit of five minutes and fails on any error or time-out. It then runs
``model/murphi/faults.sh``, which edits one rule or constant in a copy of a model.
A seeded fault passes only when its copy fails with the expected error, and an
allowed alternative only when its copy finds no error. Logs and counterexample
traces are written to ``build/murphi/``.

============================== ========== ============ ========== ============
Model                          States     Rules fired  Time (s)   Result
============================== ========== ============ ========== ============
``bank_handoff.m``             4,613,966  18,807,510   95         no error
``residual_update.m``          267,700    291,339      3          no error
Alternative ``keep_cut_bank``  4,389,447  17,925,890   99         no error
Alternative                    262,240    285,879      4          no error
``retire_at_write``
Seeded faults                                                     13 of 13
                                                                  caught
============================== ========== ============ ========== ============

The times are for four threads on a shared machine. The residual update model has
fewer states than with the first window sizing, because every window now covers at
least 25 words and is clipped to the model's ten words, which leaves fewer places for
a window's first word.

Idle fields are undefined in both models (empty message slots, free banks, empty
pipeline stages), so that states that differ only in stale values are merged.

Bank hand-off model
~~~~~~~~~~~~~~~~~~~

The model contains the builder, the link FIFO, ``packet_parser`` with the fill
writer, ``bank_manager`` with its role table and queue, the stream context of the
detection datapath, ``subtract_loop``, the fit unit and the output FIFO. The units
exchange messages through one-entry slots and each takes any number of steps to
answer, so the model covers every latency. A message that arrives in a state that
does not expect it is an error.

=================== ======= ===================================================
Size                Value   Reason
=================== ======= ===================================================
Banks               6       The block's own count
Packets in a run    8       Seven histograms reuse a bank after all six have
                            been used once
Data beats          2       A histogram can be partly filled
Link FIFO           2       A header can wait behind a data beat
Builder resets      2       At any time, in mid-fill among others
Malformed packets   1       A histogram or configuration packet cut short by
                            the next header
=================== ======= ===================================================

Each packet of a run is a histogram or a configuration packet. Requests meet at
the role table once the fill writer asks for a bank while the other roles hold
them all, and once a first pass finishes while the subtraction loop is busy. That
needs one bank in each of the four roles. The check of queue order needs two
queued banks, so five banks is the smallest count at which every check can fail.
The model runs at the real six, so no result rests on that argument.

==================== ============================================================
Check                Failing condition
==================== ============================================================
Ownership            A bank in two roles, or written or read by a unit that does
                     not hold it in the role table
Data                 A first pass of an incomplete histogram, a subtraction on a
                     residual of another histogram, or a record whose returns
                     come from another histogram than its sequence number
Order                A record or echo that leaves before one that is earlier on
                     the link
Barrier              A configuration applied while an earlier histogram is still
                     queued, in a pass or in the fit unit, or a first pass that
                     starts ahead of an earlier configuration
Completeness         A complete histogram or configuration packet without its
                     records or echo at the end of a run
Deadlock             A state with no move other than itself
==================== ============================================================

The model leaves out the FIFO's pointers and synchronizers (a builder reset empties
both sides at once), the core reset and the walk-table sweep, packet contents other
than their sequence, channel numbers, interrupts, and the record port, whose
back-pressure appears only as a fit unit that takes its time.

Residual update model
~~~~~~~~~~~~~~~~~~~~~

The model steps one bank in the subtraction role one core clock edge at a time:
``subtract_loop``'s read address register, the read latched by the macro, the
bank's capture register, the input register, the subtract result register, and
the port 0 write. A read is registered at edge 0 and latched at edge 1, and its
write is presented at edge 4 and latched at edge 5. One sequencer issues the port 1
reads in order. For each return, the subtraction reads its span back to back, the
refilter reads its window from the first word, and the next return's subtraction
follows the window's last read with no idle cycle. The six-entry scoreboard of
pending writes takes an entry when a subtraction read is registered and retires it
when the macro latches the write. A refilter read of a word with an entry is held.
That is the only stall in the model, and it has no bypass.

A word holds the number of subtractions applied to it. The template's values,
saturation and the two bins of a word are left out, because they do not change
which access happens in which cycle. The refilter's candidates are a free choice.
Eight cycles after a window's last read, the window may add a return while the list
holds fewer than four. The removal and reordering of waiting returns are left out,
because the next return's place is a free choice in the model anyway.

=================== ======= ===================================================
Size                Value   Reason
=================== ======= ===================================================
Words               10      A seven-word span at word 0 with a clipped window,
                            and two overlapping spans
Returns             4       The list's limit, appended returns included
Template taps       6, 8,   Spans of 4 to 7 words (the interpolated template
                    12      covers T + 1 bins), and of 1 to 6 words when the
                            template starts below bin 0
CFAR guard cells    0       The smallest window
Scoreboard          6       Entries
Candidate delay     8       Cycles from a window's last read to its candidates
=================== ======= ===================================================

A refilter read can meet a pending write only within five cycles of the
subtraction read of the same word, so only the first words of a window that starts
at word 0 can collide. Ten words leave room for the longest span there, for a
second return whose span overlaps it, and for windows clipped at both ends.

==================== ============================================================
Check                Failing condition
==================== ============================================================
Refilter data        A refilter read that does not see every subtraction of its
                     own return and of earlier returns on that word
Subtraction data     A subtraction read that misses an earlier return's write
Collision            A read and a write of one word latched at the same edge
Ports                Two accesses on port 0 or on port 1 in one cycle
Scoreboard           A subtraction read with all six entries taken
Lost update          A word whose subtractions were not all written when the
                     bank is released
Finish               A state from which the bank can never be released
==================== ============================================================

Port 1 is driven by one in-order sequencer and port 0 only by the result register,
so two accesses in one cycle cannot arise in this model. The check is kept at every
edge, but no seeded fault reaches it.

The model leaves out the stream context and the fill writer, which use other
banks, flush words above word 511, which read no memory, and the bank hand-off.

Decisions
~~~~~~~~~

The models needed the following rules, which the block must follow.

#. The barrier counts a histogram when its last data beat (word 511) is written,
   not when its header is taken. A histogram that is cut short or discarded is
   never counted.
#. A builder reset does not withdraw the fill writer's request for a bank. A bank
   granted after the reset is kept, empty, for the next histogram.
#. A histogram that is cut short by a header, or by a builder reset, gives up its
   bank, or keeps it empty for the next histogram. Both were checked
   (``keep_cut_bank``). The header that ended it starts the next packet.
#. A histogram cut short at the end of traffic keeps its bank until the next
   header arrives.
#. A configuration packet that has arrived whole is applied even if the builder is
   reset before the barrier clears. A partial one is dropped. A packet has arrived
   once the core has taken its last beat from the link FIFO.
#. The parser holds a configuration packet, and takes no beat behind it, until the
   barrier clears. Every later histogram is therefore filled, and its template
   chosen, with the new values.
#. The hand-off from the first pass to the subtraction loop is one step. The bank's
   role, its number and its return list move together, and the stream context can
   take the next bank in the following cycle.
#. ``bank_manager`` hands a bank to the subtraction loop only when
   ``subtract_loop`` is idle, not merely when no bank is in the subtraction role.
   ``subtract_loop`` frees its bank after its last write and refilter read, which
   can be before the fit unit has taken its returns.
#. The bank queue holds up to six bank numbers. When the record port stalls,
   ``subtract_loop`` has freed its bank and waits for the fit unit, and the first
   pass holds its bank until ``subtract_loop`` is free. The fill writer then fills
   four banks behind it.
#. The refilter can reach a subtracted word before its write. This happens when a
   window is clipped at word 0 and its return's span starts at word 0, at 6 and 8
   taps, or when a template starts below bin 0. The scoreboard is needed for that
   case, and it is the only one. With entries retired at edge 5, the read of span
   word i is issued at the earliest 6 + i cycles after the subtraction's first
   read. That is a hold of up to five cycles per window, and none at 12 taps unless
   the template starts below bin 0.
#. An entry may retire as early as edge 4, when the write is presented on port 0
   (``retire_at_write``). At edge 3 a held read is latched together with its
   write. With retirement at edge 5 at most five entries are in use, so six
   entries leave one spare, while four overflow.
#. The scoreboard does not hold subtraction reads. The next return's first read
   follows the previous window's last read, and every window is at least seven
   words long. Four would be enough for every earlier write to be latched by then.
#. The subtraction loop ends only after the candidates of its last window have
   arrived. The model takes them eight cycles after the window's last read and
   passes for any delay up to 15 cycles. A longer detection latency would put two
   windows' candidates in flight, which the model does not cover.

Counterexamples and testbench scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off model found five faults while its rules were settled, and four of
them are kept as seeded faults. The third needed a change of structure, which a
one-line edit cannot undo. The scoreboard cases come from seeded faults of the
residual update model. In the scenarios, the subtraction span of a return starts
at bin ``i - D``, with ``i`` its cell and ``D`` the delay of the template, and
cycles count from the first subtraction read.

============================== ==================================================
Counterexample                 Testbench scenario
============================== ==================================================
The barrier counts a           Send a histogram header and 100 data beats, then
histogram at its header, and   a configuration write, then a complete histogram.
a cut-short histogram blocks   Expect the packet-error flag (``irq[1]``), no
the next configuration         record for the first histogram, the echo, and then
(``barrier_counts_headers``)   the records of the second histogram.
A grant arrives after a        Hold ``rec_ready`` at 0 and send histograms until
builder reset has dropped the  ``hist_ready`` falls with all six banks in use.
histogram that asked for it    Assert ``rst_hist_n`` for three builder cycles,
(``reset_drops_request``)      release ``rec_ready`` 200 cycles later and send two
                               more histograms. Expect the records of the six, then
                               of the two, in order.
The next first pass starts     Saturate the link with histograms that each carry
before the subtraction loop    two returns at different cells (100 and 300, then
has taken the return list      700 and 900). Expect each record to carry its own
                               histogram's cells.
The subtraction loop is        Hold ``rec_ready`` at 0 for 2,000 cycles while a
handed a bank while it still   histogram with four returns leaves the subtraction
holds returns for the fit      loop and the next finishes its first pass. Expect
unit (``handoff_before_fit``)  four return records and a summary, then the next
                               histogram's records, none lost or repeated.
A three-entry queue            Hold ``rec_ready`` at 0 for 4,000 cycles with the
overflows under back-pressure  link saturated. Expect ``hist_ready`` to fall only
(``queue_of_three``)           when all six banks are in use, and every record in
                               order after release.
Without the scoreboard, the    At 6 taps, place a return so that its span starts at
macro latches the refilter's   bin 0 (words 0 to 3), and a second return whose span
read of word 0 at edge 4,      starts at bin 4. Expect the refilter's read of word 0
before its write at edge 5     to be registered no earlier than cycle 6, and
(``no_scoreboard``)            candidates equal to those of the reference model.
With entries retired at edge   At 8 taps, place a return so that its span starts at
3, the read of word 0 is       bin 0 (words 0 to 4). Expect the refilter's read of
latched with its write         word 0 to be registered no earlier than cycle 6. The
(``early_retire``)             bank port assertion covers the collision.
A template cut at bin 0        At 6 taps, place a return whose span starts at bin
spans one word, so the         -4, so that only word 0 is subtracted. Expect the
refilter waits longest         refilter's read of word 0 to be registered in cycle
                               6, after a hold of five cycles.
Four scoreboard entries        At 12 taps, place a return whose span starts at an
overflow (``four_entries``)    bin at word 0 (seven words). Expect no hold,
                               with the refilter's read of word 0 registered in
                               cycle 7, right after the seventh subtraction read.
============================== ==================================================
