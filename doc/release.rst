.. ===========================================================================
.. release.rst  Release 1.0 of Iller-GPD
.. ===========================================================================

======================
Iller-GPD release 1.0
======================

1 Release
=========

Release 1.0 is commit 495ade3 (flow commit a348562), the commit at which
both levels ended with ``SIGNOFF PASS`` in runs lane-route-4 and
top-route-9. Its record is ``runs/release-1.0.rst``, run release-1.0:
``make signoff`` on a clean clone of that commit, and ``signoff run
--release`` on both levels. The ``make signoff`` did not run in one piece:
a session's stop ended it after both levels' sign-off, and its project
scripts and summary ran in the next session in the same folder, on the
same databases.

2 What is signed off
====================

=====================================  ============================================
Part                                   State
=====================================  ============================================
Partition flow from a clean checkout   PASS, bit-identical final netlist to run
                                       lane-route-4
Partition sign-off                     ``SIGNOFF PASS iller_lane: 27 passed``
Partition, ``--release``               ``SIGNOFF PASS iller_lane: 28 passed``
Top flow from a clean checkout         PASS; its final database and netlist equal run
                                       top-route-9's bit for bit
Top sign-off                           ``SIGNOFF PASS iller_gpd: 29 passed``
Top, ``--release``                     ``SIGNOFF PASS iller_gpd: 30 passed``
Project scripts and self-tests         PASS, 14 of 14 (``signoff: 18 passed, 0
                                       failed`` with the four steps above)
=====================================  ============================================

3 Open items
============

These items are open in release 1.0:

- The ``make signoff`` of the release ran in two parts (above). In one
  piece it takes about 7.5 hours on this machine.
- The partitions' loaded input pins take up to 610 ps of transition at SS
  from the top's wires (39 pins over 320 ps), and flat timing on stitched
  parasitics fails slew at 74 pins at SS and 49 at FF. The release's own
  flat timing, at commit 495ade3, neither stitched the crossing nets nor
  checked slew, so it passes. The partition's views carry pin limits from
  commit 142112a; the top's run with them is run top-route-10.
- A core reset of one die alone while its peers run is not covered
  (specification, section 6.5).
