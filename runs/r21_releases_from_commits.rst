Run 21: releases built from their own commits, from a fresh clone
===================================================================

Run 21 checked, from a fresh clone of commit ``024a648`` with an empty ``HOME``, that
the head's CI passes on release 2.0 and that release 1.2 still builds from its own
commit. The clone had ``build/`` linked to an empty folder. The script ran::

    .ci/run
    make release-1.2 RELEASE_COMMAND=.ci/run
    make release-bench-1.2

The head's CI passed all 19 steps in 6 min 40 s. Global placement, the floorplan
check, the equivalence check and the early sign-off ran on both outlines, and the
revision tie check passed on the globally placed netlist of outline A, with its bad
case failing as it must:

.. code-block:: text

   ci: equivalence_a passed in 16 s
   ci: early_signoff_a passed in 72 s
   ci: equivalence_b passed in 16 s
   ci: early_signoff_b passed in 74 s
   19 passed, 0 failed

``make release-1.2`` exported commit ``49efb01`` into ``build/release/1.2`` with
``git archive`` and ran that tree's own ``.ci/run`` there. It passed its 18 steps in
7 min 8 s, its ECO steps included. Its sign-off runs report the lock check as not
applicable, because the exported tree has no locked copy beside it.

.. code-block:: text

   release 1.2: exporting 49efb019491fcd948349da0a2c914a0666980c80 to build/release/1.2
   ci: eco3_bench passed in 43 s
   ci: eco3_bench_old passed in 14 s
   ci: early_signoff passed in 63 s
   18 passed, 0 failed

``make release-bench-1.2`` built release 1.2's bench and cases in the exported tree
with its own ``make eco3-source`` and ran them through the sign-off's bench check on
release 2.0's RTL. Every run failed once, at the ``INFO`` read that opens it, since
the old bench expects revision 0x12:

.. code-block:: text

        12 BENCH FAIL: the echo of the INFO read shows INFO = 200c03, whose revision is not 12
   release 1.2: 12 of 12 runs, 12 with one failure, 12 at the INFO read
   release 1.2: its bench failed at the INFO read as it must

Before this run the target was seen to fail on two broken inputs: an expected message
that did not match, and a design description that lacked ``rtl/tie_cell.v``. A case
in which the old bench passes was not tried.

Not run here: the full sign-off and hand-off of releases 1.0, 1.1 and 1.2 from their
exported trees, which take hours each. Their commands are those that their own
commits give, and runs 18 and 19 signed them off from clones of later commits with
the same sources. Commit ``49efb01`` holds no recorded figures of release 1.2, so
``make release-1.2`` records them in its tree before it applies the release bars, as
run 18 did.
