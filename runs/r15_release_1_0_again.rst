Run 15: release 1.0 rebuilt from a fresh clone
==============================================

Run 15 rebuilt release 1.0 from a fresh clone of commit ``764d3b5`` with ``build/``
linked to an empty folder, by ``make signoff-both`` without ``--record``, so that the
``record`` check held every figure to the ones that run 14 wrote into
``runs/signoff.csv``. It was run before ECO 1 was added, to show that the released
commit still rebuilds as it was signed off.

.. code-block:: text

   15:17:02 PASS  record       16 of 16 items passed, 0 s
   15:17:03 SIGNOFF PASS rainfall_hdp-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   15:45:51 PASS  record       16 of 16 items passed, 0 s
   15:45:52 SIGNOFF PASS rainfall_hdp-b: 30 passed; not applicable: lock, rebuilt, levels, faults
   15:46:06 ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
   end 2026-12-20T15:46:07Z status 0 wall 3574 s

The project's own checks passed on both outlines as in run 14: the four-state check
and its bad case, the scan shift through all nine chains at both corners and its bad
case, the floorplan and scan check on the routed design (42.03% and 46.80%), the
abstract check and its bad cases, and the pin comparison and its bad case. The
``lock`` check found no locked limits to compare in this clone and reported itself not
applicable; in run 16 it compared them and passed.

=========================== ============== ============== ============== ==============
Figure                      A, run 14      A, run 15      B, run 14      B, run 15
=========================== ============== ============== ============== ==============
Setup slack, ss (ns)        +0.304         +0.304         +0.301         +0.301
Hold slack, ff (ns)         +0.090         +0.090         +0.070         +0.070
Scan setup slack, ss (ns)   +1.466         +1.466         +1.905         +1.905
Power (mW)                  57.5           57.5           57.6           57.6
Port skew (ns)              0.151          0.151          0.074          0.074
DRC violations              0              0              0              0
=========================== ============== ============== ============== ==============

Synthesis and the layout flow to GDS and views took under three minutes for each
outline (outline A from 14:46:34 to 14:49:15), and each sign-off about 27 minutes,
most of it in LVS and DRC. Nothing failed.
