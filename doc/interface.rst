Rainfall-HDP interface
======================

Rainfall-HDP receives one channel's 1,024-bin photon histogram at a time over the
histogram link, finds up to four returns in it and sends one return record for each,
followed by a summary record. Configuration packets travel over the same link and are
answered with an echo record. This document gives every port, packet, record and
register bit by bit, and the outcome wherever two requests can meet on one resource.

Parameters
----------

========= ======= ======== =====================================================
Name      Default Range    Meaning
========= ======= ======== =====================================================
``TAPS``  12      6 to 12  Template length ``T`` of the matched filter
``GUARD`` 3       0 to 3   CFAR guard cells ``G`` on each side of a cell under test
========= ======= ======== =====================================================

In this document ``T`` is ``TAPS``, ``G`` is ``GUARD`` and ``D = floor(T/2)``.

Ports
-----

================ ===== ====== ========== =============================================
Port             Dir   Width  Clock      Function
================ ===== ====== ========== =============================================
``clk_core``     in    1                 Core clock, 98 MHz (84 MHz in release 2.0)
``rst_core_n``   in    1      async      Core reset, active low
``clk_hist``     in    1                 Builder clock, 100 MHz, asynchronous to the core
``rst_hist_n``   in    1      async      Builder-side reset, active low
``hist_valid``   in    1      clk_hist   Link beat valid
``hist_data``    in    32     clk_hist   Link beat
``hist_ready``   out   1      clk_hist   Link ready, registered
``rec_valid``    out   1      clk_core   Record valid
``rec_data``     out   64     clk_core   Record
``rec_ready``    in    1      clk_core   Record ready
``irq``          out   4      clk_core   Interrupt flags, registered
``scan_mode``    in    1      static     Test mode, 0 in functional operation
``scan_en``      in    1      shift      Scan shift enable, 0 in functional operation
``scan_in``      in    9      shift      Scan chain inputs
``scan_out``     out   9      shift      Scan chain outputs
================ ===== ====== ========== =============================================

Both links use the valid/ready rule: a beat or a record is transferred on a rising
clock edge at which valid and ready are both 1. ``rec_valid`` and ``rec_data`` hold
their values until the record is taken. The sender on the histogram link may raise
or drop ``hist_valid`` at any edge. Every output is driven by a flip-flop, and no path
runs from an input port to an output port.

``hist_ready`` is registered. It is 1 only while the link FIFO has room for two more
beats after the beats already accepted. A beat offered while ``hist_ready`` is 0 is not
taken, and the sender holds it. ``rec_ready`` drives the load enable of the output register directly, so
a record is never lost or sent twice when back-pressure starts.

Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by ``clk_hist``. In the RTL the
scan outputs are 0; the chains are stitched after placement.

Link packets
------------

Every packet starts with a header beat, which has bit 31 set. All other beats are
data beats, with bit 31 clear.

Header beat
~~~~~~~~~~~

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
31       ``header``   1
30:29    ``kind``     0 histogram, 1 configuration write, 2 configuration read,
                      3 reserved
28:25    ``channel``  Channel number, copied into every record of the packet
24:17    ``sequence`` Sequence number, copied into every record of the packet
16:12                 Ignored
11:0     ``address``  Register address, for configuration packets; ignored otherwise
======== ============ ===========================================================

Packet kinds
~~~~~~~~~~~~

============================ ====================================================
Kind                         Beats after the header
============================ ====================================================
Histogram                    512 data beats. Beat n carries bin 2n in bits 11:0
                             and bin 2n+1 in bits 23:12. Bits 30:24 are ignored.
Configuration write          One data beat with the value in bits 23:0. Bits 30:24
                             are ignored.
Configuration read           None
============================ ====================================================

Framing
~~~~~~~

The parser is in one of three states: hunting, idle or inside a packet. It hunts
after every core reset, after a reset of the builder side and after a framing error.
While hunting it drops data beats without a flag, and the next header starts a packet.

A packet is malformed, raises the packet-error flag (``irq[1]``) and is dropped,
without any record, when

* its header has kind 3 (the parser then hunts),
* a header arrives before the 512th data beat of a histogram or before the data
  beat of a configuration write (that header starts the next packet), or
* a data beat arrives while the parser is idle (the parser then hunts).

A histogram that is dropped frees its bank. No summary record is sent for it.

Records
-------

Every record is 64 bits. Bits 63:62 give its type. Bits 61:58 hold the channel and
bits 57:50 the sequence number of the packet that caused it. Unused bits are 0.

Return record, type 1
~~~~~~~~~~~~~~~~~~~~~

======== =============== ========================================================
Bits     Field           Meaning
======== =============== ========================================================
63:62    ``type``        1
61:58    ``channel``
57:50    ``sequence``
49:48    ``index``       Position of the return in the histogram's return list
47       ``refit``       1 if the return was found in a refilter window
46:29    ``range``       Range in 1/256 bin, after walk correction
28:17    ``intensity``   Estimated amplitude
16:9     ``width``       Peak width figure
8:0                      0
======== =============== ========================================================

Summary record, type 2
~~~~~~~~~~~~~~~~~~~~~~

======== =============== ========================================================
Bits     Field           Meaning
======== =============== ========================================================
63:62    ``type``        2
61:58    ``channel``
57:50    ``sequence``
49:47    ``count``       Number of return records sent for the histogram, 0 to 4
46       ``overflow``    More candidate returns were found than the list holds
45       ``saturated``   Some bin held 4095
44:43    ``template``    Template index chosen from the photon count
42:21    ``photons``     Sum of all 1,024 bins
20:0                     0
======== =============== ========================================================

Echo record, type 3
~~~~~~~~~~~~~~~~~~~

======== =============== ========================================================
Bits     Field           Meaning
======== =============== ========================================================
63:62    ``type``        3
61:58    ``channel``
57:50    ``sequence``
49       ``write``       1 for a configuration write, 0 for a read
48       ``error``       The address maps to no register
47:36    ``address``
35:12    ``value``       The register's value after the access, zero-extended;
                         0 when ``error`` is 1
11:0                     0
======== =============== ========================================================

Record order
~~~~~~~~~~~~

The records of one histogram are its return records in list order (``index`` 0
upward), then its summary record. Records leave in the order of the packets on the
link. An echo leaves after every record of each histogram ahead of its packet and
before any record of a later histogram.

Registers
---------

Addresses are 12 bits. A write takes bits 23:0 of its data beat, of which each
register keeps its low bits, as many as given below. Every register reads back what it holds,
zero-extended.

============= ================ ===== ========== ==========================================
Address       Name             Bits  Reset      Meaning
============= ================ ===== ========== ==========================================
0x000-0x03F   ``TEMPLATE``     8     0x10       Coefficient ``c[t][k]`` at t = address
                                                bits 5:4, k = address bits 3:0. Taps
                                                k >= T are not stored: writes are
                                                ignored and reads return 0, without error
0x040         ``CFAR_RANK``    4     0xC        The statistic is the (value + 1)-th
                                                largest reference value
0x041         ``CFAR_SCALE``   8     0x20       Threshold scale, unsigned, 4 fraction bits
0x042         ``MIN_LEVEL``    24    see below  Lowest detection threshold. Reset value
                                                1,536 T, the flat template's output over
                                                96 photons a bin (0x004800 at T = 12)
0x044-0x046   ``RATE_THR``     22    0x001000,  Photon-count thresholds 0 to 2
                                     0x004000,
                                     0x010000
0x048-0x04B   ``GAIN``         20    see below  Amplitude gain of templates 0 to 3.
                                                Reset value floor(65,536 / T), which
                                                matches the flat reset template
                                                (0x01555 at T = 12)
0x04C         ``COLUMN_LAST``  4     0xB        Channel that ends a column
0x050         ``IRQ_ENABLE``   4     0xF        Interrupt enables
0x051         ``IRQ_STATUS``   4     0x0        Interrupt status. Writing 1 clears a bit
0x052         ``INFO``         24    see below  Read only: bits 23:16 the block revision
                                                (0x01 in releases 1.0 and 1.1, 0x12 in
                                                1.2, 0x20 in 2.0, 0x30 in 3.0), bits
                                                15:8 ``T`` and
                                                bits 7:0 ``G``. Writes are ignored
                                                without error
0x400-0x7FF   ``WALK``         8     0x00       Walk correction for intensity index
                                                address - 0x400
============= ================ ===== ========== ==========================================

Any other address sets ``error`` in the echo and changes nothing.

The reset values of ``CFAR_RANK``, ``CFAR_SCALE`` and ``MIN_LEVEL`` are those of
release 1.1 and later, derived in the specification's section on the CFAR reset
values. Release 1.0 reset them to 0x4, 0x30 and 0x000200.

The block revision in ``INFO`` is the same on both outlines of a release. The
specification's section on the block revision gives its numbering and how release
1.0 is told apart from release 1.1.

Interrupts
~~~~~~~~~~

``irq[k]`` is ``IRQ_STATUS[k] & IRQ_ENABLE[k]``, registered. A status bit is set by
its event and stays set until a write of 1 to it. If an event and a clearing write
fall in the same cycle, the event wins. ``irq[k]`` follows its status bit one core
cycle later. A summary's bit rises no later than the edge at which that summary
record is first presented, and a packet error's before any record of a later packet.
A write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` changes ``irq`` no later than the edge at
which its echo is first presented.

=== ================ =============================================================
Bit Name             Set when
=== ================ =============================================================
0   column done      the summary record of a histogram whose channel equals
                     ``COLUMN_LAST`` enters the output FIFO
1   packet error     the parser drops a malformed packet
2   return overflow  the summary record of a histogram with ``overflow`` = 1 enters
                     the output FIFO
3   bin saturation   the summary record of a histogram with ``saturated`` = 1 enters
                     the output FIFO
=== ================ =============================================================

Shared resources and their outcome
----------------------------------

============================================ =====================================
Requests that meet                           Outcome
============================================ =====================================
Configuration packet behind histograms in    The packet waits until the summary
flight                                       record of every earlier histogram
                                             has entered the output FIFO. It is
                                             then applied, and its echo is queued.
                                             No earlier histogram sees the new
                                             value, every later one does.
Walk-table write against a walk lookup       Cannot meet: lookups belong to
                                             earlier histograms, which have all
                                             finished when the write is applied.
Two reads of one register in one packet      Not possible: a packet reads one
                                             address.
Clearing write to ``IRQ_STATUS`` and an      The event wins and the bit stays set.
event in the same cycle
Bank port 0 (write)                          Written by the fill writer while the
                                             bank fills and by the subtraction
                                             loop while the bank is in it. The
                                             roles exclude each other.
Bank port 1 (read)                           Read by the first pass, or by the
                                             subtraction loop and then its
                                             refilter. A read and a write of one
                                             word in one cycle are never issued.
Detection datapath slots                     The refilter window has priority. The
                                             first pass takes the other slots.
Record FIFO entry                            Records and echoes cannot meet: an
                                             echo is queued only when no
                                             histogram is in flight. An echo
                                             waits for room in the output FIFO,
                                             and the parser takes no beat behind
                                             its packet meanwhile.
============================================ =====================================

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer
in each domain that it clears. ``rst_core_n`` clears the core, and both reset pins
clear the builder side of the link FIFO. The core side learns of a builder reset
through a synchronizer and empties itself at its own clock edges, so no core register
sees an asynchronous edge from ``rst_hist_n``. After either reset both sides of the
link FIFO are emptied before either runs again. ``scan_mode`` = 1 bypasses every
synchronizer. A reset pulse of any width is seen on both sides.

``rst_core_n`` asserted
    The whole core is idle. ``rec_valid`` and ``irq`` are 0. The link FIFO is
    emptied on both sides and ``hist_ready`` is 0. All registers return to their
    reset values, every bank is free, and histograms in flight are lost without
    records. After release the walk table is cleared (1,024 cycles) before the
    parser takes its first beat, and the parser hunts.

``rst_hist_n`` asserted
    The link FIFO is emptied on both sides and ``hist_ready`` is 0. The core
    discards a partly received packet without a record or flag and frees its bank.
    Histograms already received complete and are reported. A configuration packet
    already received is applied and echoed once. A packet counts as received once
    the core has taken its last beat from the link FIFO, at most 7 core cycles after
    the link takes that beat at the rated clocks when no packet waits ahead of it.
    The parser hunts.

``hist_ready`` rises only when both resets have been released and both sides of the
link FIFO have been emptied. The first beat offered while ``hist_ready`` is 1 after a reset is
accepted. The first record after a core reset is presented at the earliest after the
walk table has been cleared.

Bank memories
-------------

Bank word n holds bin 2n in bits 11:0 and bin 2n+1 in bits 23:12, and 0 in bits 31:24.
The subtraction loop replaces the histogram by its residual in place.
