Run 01: first synthesis and the choice of template length
=========================================================

The first synthesis of the full RTL, at the slow corner (ss, 1.60 V, 100 C) with the
flow SDC, gave far fewer cells than the 37,000 planned. The template length is the
sizing parameter that moves the count most, so it was set to the largest allowed
value, 12 taps, and the RTL was synthesised again. Nothing was added to reach a size.

============ ====== ========= ========== =====================================
TAPS         Cells  Registers Area (mm2) Source
============ ====== ========= ========== =====================================
8            22,719 7,295     2.19       first synthesis of the full RTL
12           25,673 7,829     2.22       ``make syn`` at commit of this record
============ ====== ========= ========== =====================================

The area includes 1.91 mm2 of SRAM macros, so the standard cells take about
0.31 mm2 at 12 taps, against the 0.48 mm2 that the outline was first estimated
from. The count stays 31% under the estimate. The estimate assumed heavier rank
networks: the CFAR here compares each new filter output once with the outputs it will
later be ranked against and carries the result bits along its window, which needs 44
comparators a word instead of 149.

Cells by unit at 12 taps (``build/syn/units_table.txt``):

================ ====== ==========
Unit             Cells  Area (um2)
================ ====== ==========
matched_filter   7,055  75,530
os_cfar          6,623  85,770
subtract_loop    4,094  49,085
record_out       1,492  17,931
fit_unit         1,164  11,899
hist_link_rx     914    11,489
peak_select      888    14,552
config_regs      881    18,039
bank_manager     507    7,232
bank_xbar        391    6,332
seq_divider      348    3,214
fill_writer      347    4,080
packet_parser    198    2,456
first_pass       71     862
other            361    3,023
================ ====== ==========

The synthesis estimate of the layout meets the clock with 0.03 ns to spare; the
latest path runs inside the matched filter's adder tree. 589 clock gates were
inferred or instantiated, and each takes ``scan_en`` as its test enable.
