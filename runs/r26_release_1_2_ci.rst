Run 26: release 1.2's own CI after the power recovery
=====================================================

Run 26 checked that release 1.2 still builds from its own commit once release 2.0's
power recovery had landed. From a fresh clone of commit ``e9d0721``, with ``build/``
linked to an empty folder and an empty ``HOME``::

    make release-1.2 RELEASE_COMMAND=.ci/run

The target exported commit ``49efb01`` into ``build/release/1.2`` and ran that tree's
CI there. It passed in 7 minutes:

.. code-block:: text

   release 1.2: exporting 49efb019491fcd948349da0a2c914a0666980c80 to build/release/1.2
   release 1.2: .ci/run in build/release/1.2
   18 passed, 0 failed
   release-1.2 rc 0

Nothing of release 1.2's tree was changed by the recovery, whose sources, flow and
tests live only in the head.
