ECOs
====

An ECO is a late change to a routed release of Rainfall-HDP. It is made on copies of
the sources and on the routed databases of the release, while that release's RTL,
scripts and layouts stay as they are.

Releases 1.1 and 1.2 were made by ECOs:

======= =========== ==============================================================
Release Commit      ECOs
======= =========== ==============================================================
1.1     ``26feabc`` ECO 1, the CFAR reset values, on release 1.0's databases
1.2     ``49efb01`` ECO 2, spare cells, and ECO 3, the block revision 0x12 on spare
                    multiplexers, on release 1.1's databases
======= =========== ==============================================================

Their patches, scripts, make targets and notes are in those commits, in ``eco/`` and
its ``README.rst``. They are built in their own trees with ``make release-1.1`` and
``make release-1.2`` (``doc/releases.rst``).

Release 2.0 has ECOs 1 and 3 folded into its sources. The reset values and the block
revision, now 0x20, are in ``rtl/``, ``model/``, ``tb/`` and ``tests/cases``, and the
flow places the spare cells itself. It is built from the RTL with no ECO.

A future ECO on release 2.0 goes in this folder as before, with its patch, its scripts
on the routed databases and its make targets, and with sign-off configurations in
``signoff/`` whose frozen tables start from release 2.0's layouts. The router's part
of the ECO goes in ``tools/``.
