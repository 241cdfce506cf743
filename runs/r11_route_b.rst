Run 11: outline B of the frozen RTL, and the met1 reserve
==========================================================

Outline B of the frozen RTL stopped at global routing. After its extra iterations,
the router was left one track short at one gcell edge of met1:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   flow: global route overflows
   violation type: Horizontal congestion
           srcs: ... net:u_config.coefficients\[269\] net:u_config.coefficients\[280\] ...
           bbox = (1276.5000, 1200.6000) - (1283.4000, 1207.5000) on Layer -

The edge lies in the datapath at the L's centre, where the template coefficients
reach both the matched filter and, since run 08, the subtraction loop's interpolated
template. Outline B holds the same cells in a core 10.6% smaller, so the centre is
denser than in A, which routed with no overflow. The track was short only against
the reserve that the global router keeps for the detailed router (40% of met1), not
against the layer's real tracks.

The reserve on met1 was cut to 35% in ``flow/global_route.tcl``, for both outlines,
since they share the flow. Global routing is the first stage that reads it, so both
outlines were routed again from their clock-tree databases. Both then routed with no
overflow and no detailed-routing violation:

=========================== ================= ================= =================
Figure                      A, reserve 40%    A, reserve 35%    B, reserve 35%
=========================== ================= ================= =================
Global route overflow       0                 0                 0
Tightest gcell              not kept          100%              97%
Router violations           0                 0                 0
Setup slack, ss (flow)      +0.297 ns         +0.288 ns         +0.329 ns
Hold slack, ff (flow)       +0.081 ns         +0.084 ns         +0.094 ns
Utilization, routed         42.07%            42.07%            46.89%
=========================== ================= ================= =================

The slack here is the flow's own final report, with the flow's extraction; sign-off's
figures are in runs 10 and 12. ``make compare-pins`` on the two routed outlines:

.. code-block:: text

   ok   outline: band of 220.320 um
   ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   ok   supply straps: 152 shapes below the band kept of 168 in outline a
   3 passed, 0 failed

The pictures in ``runs/`` now show the layouts of run 13, after the read regions were
split (run 12); their global routes have no overflow either.
