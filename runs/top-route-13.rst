.. ===========================================================================
.. top-route-13.rst  Top on the functional scan_in false path
.. ===========================================================================

=====================
Run top-route-13
=====================

Run top-route-13 is ``make top`` (8 threads) with the top's functional
constraints of commit 6b2c425, which take the paths from the ``scan_in``
ports out of timing with a false path (specification section 6.2). The
SDC is an input of every stage from the floorplan on, so the run starts
there, in a copy of run top-route-10's build folder.

It ran from 10:18 to 14:21 UTC on 2026-12-25, with a pause from 10:55 to
13:04 while run top-route-11 routed, since two detailed routes at once
need more memory than the machine has. A first start at 10:00, with the
false path not yet bound to the presence of scan flip-flops, was stopped
in the clock tree stage when sign-off's early check failed that exception
as matching no path in the synthesized netlist. Every stage up to ``5_route``
wrote a database bit for bit equal to run top-route-10's (``cmp``): the
false path only removes paths that the partition's view does not time,
and the top's own chains 16 and 17, which had slack.

===============  ==========================================================
Stage            Result
===============  ==========================================================
2_floorplan to   equal to run top-route-10's; setup +22.61 ps and hold
5_1_grt          +13.54 ps after repair at global route
5_route          equal to run top-route-10's; 63 minutes, 22.5 GB
5_2_eco          stopped at its start, so that its cores served run
                 top-route-12's sign-off and checks
===============  ==========================================================

The run resumes at ``5_2_eco``. Its ECO stages then read commit 114a526's
last ECO as well, so its final database should differ from run
top-route-12's only where the functional repair saw the ``scan_in`` paths.
Not run yet: ``5_2_eco`` to the final stage, sign-off and the scripts.
