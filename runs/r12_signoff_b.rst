Run 12: first whole sign-off of outline B, and the overlapping read regions
===========================================================================

``make signoff OUTLINE=b SIGNOFF_ARGS=--record`` judged the routed outline B of run
11 in 54 minutes. Every check passed but ``placement``:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 497 s
           fail legal: check_placement: region placement (3): rebuffer2024, rebuffer2025 and 1 more
   PASS  slack        45 of 45 items passed, 550 s
   PASS  lvs          11 of 11 items passed, 2186 s
   PASS  drc          3 of 3 items passed, 3224 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rainfall_hdp-b (not signed off): 28 passed; failed: placement

The command's own log names the three cells: two buffers of the repair and the
register ``u_fit.walk_value[0]``, all members of the walk table's read fence
``read_walk``. Each lies inside that region's box (2,318.40 to 2,494.12 by 1,422.56
to 1,479.68 um). The layout tool's own placement check passes the same database.

The cause is in the floorplan. The walk table's read pins face north and bank2's
face south across a channel of 183.76 um, less than twice the 100 um of pin rows, so
the two read regions overlapped by 13.6 um (``read_bank2`` starts at 1,466.08 um). The
three cells sit in the shared rows, which the sign-off's check gives to the other
region. Outline A has the same overlap, but none of its fenced cells landed there.

``flow/floorplan.tcl`` now ends two read regions that face each other halfway across
their channel, at y = 1,472.88 um for the walk table and bank2, which still keeps
every read register within 100 um of its pins. The change alters the placement of
both outlines, so both were laid out again from the floorplan and judged again.
