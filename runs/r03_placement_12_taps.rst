Run 03: placement of outline A at 12 taps
=========================================

The template length was raised to 12 taps (run 01) and outline A placed again. The
first placement failed timing only on paths from the static ``scan_mode`` pin:

.. code-block:: text

   Startpoint: scan_mode (input port clocked by clk_core)
   Endpoint: u_detect.u_select.candidate_outputs[43]$_DFFE_PP0P_
             (recovery check against rising-edge clock clk_core)
                                       12.857   data arrival time
                                       -1.085   slack (VIOLATED)

The 6 ns input delay of the flow SDC put the whole reset tree behind the bypass
multiplexers onto an 11.9 ns recovery check, which no sign-off mode has: sign-off
holds ``scan_mode`` at 0 in ``func`` and at 1 in ``scan``, where the shift clock is
40 ns. Holding ``scan_mode`` at 0 by case analysis in the flow removed the paths, but
synthesis then took the clears behind the bypass as untimed and inferred no clock
gate. The flow SDC now times ``scan_mode`` with no input delay.

========================================= ========= ============ ======== ========
Flow SDC for scan_mode                    Cells     Clock gates  WNS (ns) TNS (ns)
========================================= ========= ============ ======== ========
6 ns input delay                          25,673    589          -1.085   -191.3
case analysis 0                           32,477    26           0.000    0.000
no input delay (kept)                     25,809    589          0.000    0.000
========================================= ========= ============ ======== ========

With the kept constraint, the worst path between registers has +0.488 ns, in the
CFAR's rank network and the matched filter's adder tree. Six SRAM read pins
(``dout1``) exceed their 27.6 fF limit by at most 0.01 pF and two nets their 1 ns
slew limit by 0.05 ns; both are left to repair after the clock tree.

The floorplan check passes all eight items: utilization 41.09% on the L (0.451 mm2 of
cells and taps, 1.911 mm2 of macros), 160 read registers within 100 um of their read
pins, nine chains of 940 (eight, on ``clk_core``) and 309 (on ``clk_hist``) scan
registers, and 589 clock gates with their test enable on ``scan_en``.

The picture of this placement was ``placed_a.png``, which now shows the placement of run 13.
