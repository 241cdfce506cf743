Run 27: release 2.0 from its own commit
=======================================

Release 2.0, the 84 MHz grade, must stay buildable now that the head is the fast grade.
Run 27 ran ``make release-2.0 HANDOFF_RUN=r27`` in a fresh clone of commit ``18852f2``
with an empty build folder. The target exported commit ``9571884`` into
``build/release/2.0/`` and ran there the benches at 6 and 8 taps, ``make
signoff-outline SIGNOFF_ARGS=--record`` for outline A and then outline B, the pin
comparison with its bad case, and ``make handoff``. It took one hour.

The first attempt (commit ``886884f``) ran the tree's own ``make signoff``, which
starts with ``make extra-bench-bad``. That step takes the faults' base RTL from the Git
history, and an exported tree has none, so it stopped at once. The second (``e261fe0``)
named the other steps, and outline A then passed every check but ``record``, because
commit ``9571884`` holds the baseline's figures of run 22 (57.815 mW against 51.813 mW
measured). Release 2.0 was first signed off with ``--record`` (run 25), and the target
now records each outline as well.

::

    figures: ... power_mw=51.813 period_ns=11.9 setup_slack_ns=0.3507 hold_slack_ns=0.050106 ...
    SIGNOFF PASS rainfall_hdp-a: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... power_mw=51.981 period_ns=11.9 setup_slack_ns=0.883 hold_slack_ns=0.088388 ...
    SIGNOFF PASS rainfall_hdp-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    ok   signal pins: 22 west, 4 south, 66 east unchanged; 36 north moved down by the band
    views check: 9 passed, 0 failed (views_check.log)
    views check: 9 passed, 0 failed (views_check.log)

=========================== ================ ================
Figure                      Run 25           Run 27
=========================== ================ ================
Setup at ss (A / B)         +0.351 / +0.883  +0.351 / +0.883
Hold at ff (A / B)          +0.050 / +0.088  +0.050 / +0.088
Power (A / B)               51.813 / 51.981  51.813 / 51.981
Spares, reach on A          77, 262.2 um     77, 262.2 um
=========================== ================ ================

The layouts came out as run 25's, and the spare check, the revision check (0x20), the
four-state check, the scan shift through all nine chains and the abstract and
floorplan checks passed with their bad cases. The ``lock`` check is N/A in an exported
tree. The release bars (``--release``) were not applied in this run, and
``make extra-bench-bad`` ran only from the head (CI and run 29), where its faults are
applied to release 2.0's baseline RTL.
