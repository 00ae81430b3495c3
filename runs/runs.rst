.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

==================
Iller-GPD runs
==================

Every run that decided something is listed below with the stage it reached
and its figures at that stage. Slack is at the slow corner for setup and the
fast corner for hold, with 5 % OCV and the specification's uncertainty;
before the clock tree, clocks are ideal. Each run has a record of the same
name in this folder.

=================  ========  ===========  =========  ========  =========  ========  ===========  ===========
Run                Level     Stage        WNS (ps)   TNS (ns)  Hold (ps)  Overflow  DRC markers  Cell area
=================  ========  ===========  =========  ========  =========  ========  ===========  ===========
lane-place-1       lane      placement    +121.7     0         +0.83      n/a       n/a          1,751 um2
top-place-1        top       placement    -203.9     -300.5    +12.8      n/a       n/a          41,435 um2
top-place-2        top       placement    +3.2       0         +5.5       n/a       n/a          47,108 um2
lane-route-1       lane      GDS          +31.1      0         +9.4       0         0            2,266 um2
lane-route-2       lane      GDS          +49.7      0         +8.8       0         0            2,264 um2
top-route-1        top       GDS          -28.9      -0.525    -6.6       0         0            47,189 um2
lane-route-3       lane      GDS          +41.3      0         +6.3       0         0            2,268 um2
top-route-2        top       GDS          -9.2       -0.014    +8.3       0         0            47,330 um2
lane-route-4       lane      GDS          +13.6      0         +7.6       0         0            2,263 um2
top-route-3        top       GDS          -6.7       -0.012    -9.2       0         0            47,184 um2
top-route-4        top       GDS          -6.5       n/a       -17.8      0         0            47,221 um2
top-route-5        top       GDS          +7.99      0         -3.83      0         0            47,253 um2
top-route-6        top       GDS          +13.19     0         +3.86      0         0            47,265 um2
top-route-7        top       GDS          +23.31     0         +3.87      0         0            47,267 um2
top-route-8        top       GDS          +23.30     0         +3.81      0         0            47,274 um2
top-route-9        top       GDS          +23.30     0         +3.81      0         0            47,274 um2
release-1.0        both      GDS          +23.30     0         +3.81      0         0            47,274 um2
top-route-10       top       GDS          +4.12      0         +6.02      0         0            47,224 um2
top-route-11       top       GDS          +17.53     0         +6.62      0         0            47,224 um2
top-route-12       top       GDS          +17.53     0         +6.62      0         0            47,224 um2
top-route-13       top       GDS          +17.53     0         +6.62      0         0            47,224 um2
release-1.1        both      GDS          +17.53     0         +6.62      0         0            47,224 um2
lane-route-5       lane      GDS          +15.1      0         +8.6       0         0            2,253 um2
top-route-14       top       GDS          +17.19     0         +7.14      0         0            47,252 um2
release-1.2        both      GDS          +6.92      0         +7.42      0         0            47,240 um2
release-1.3        both      GDS          +24.83     0         +9.39      0         0            47,217 um2
=================  ========  ===========  =========  ========  =========  ========  ===========  ===========

The cell area of the top includes its partitions and SRAMs. The figures of
run top-route-2 are the flow's own, and those of run top-route-3 sign-off's.
Run top-route-4's setup and hold are sign-off's, its hold at TT (sign-off
was cut off before it reported FF; the flow read -30.5 ps at FF). The
figures of runs top-route-5 to -7 are the final stage's own extraction; run
top-route-7 is the first with SIGNOFF PASS at the top (+24.6 / +3.9 ps in
sign-off's record); run top-route-8 failed sign-off's slew on two pins, and
run top-route-9 passes sign-off with flat timing met in both modes (+24.6 /
+3.8 ps). Run release-1.0 rebuilt both levels from a clean checkout of
commit 495ade3 and reproduced the databases of runs lane-route-4 and
top-route-9 bit for bit up to the top's last ECO stage; its figures are
theirs. Both levels' sign-off and ``--release`` runs and the project's
scripts passed, the scripts in a second session (``runs/release-1.0.rst``).
Run top-route-10's figures are the final stage's own extraction, after the
final ECO's route in a session of its own; flat func setup at SS misses by
17.9 ps on two scan-input paths that the partition's view does not constrain
(``runs/top-route-10.rst``). Runs top-route-11 and -12 give the final
stage's own extraction; run top-route-11 kept the clock nets' wires through
the final ECO's new route, and run top-route-12 swapped nine clock buffers
of late core flip-flops to the faster flavour in the last ECO. Run
top-route-13 (the top's func constraints with the ``scan_in`` false path,
flow commit 03cf54d) gives the final stage's own extraction; its databases
up to ``5_route`` equal run top-route-10's and its ECO stages' databases up
to ``5_3_eco`` run top-route-11's, and its last ECO adds the shift-mode hold
flavours (``runs/top-route-13.rst``). Run release-1.1 rebuilt both levels
from a clean clone of commit 160576c with ``make signoff
SIGNOFF_FLAGS=--release``; its final databases, netlists and DEFs equal
those of runs lane-route-4 and top-route-13 by checksum and its figures are
theirs. Both levels' release sign-off and the project's scripts passed, the
scripts in a second part of the run (``runs/release-1.1.rst``). Run lane-route-5 is the partition on the RTL that mends release 1.1's
defects, in its third build (``runs/lane-route-5.rst``). Run top-route-14
is the top on the same RTL and that partition's views, with the APB clock
branch to the partitions taken to the faster flavour in the last ECO
(``runs/top-route-14.rst``); its figures are the final stage's own
extraction. Run release-1.2, the release of the RTL that mends the
five defects, has rebuilt and signed off the partition with run
lane-route-5's figures in each of its four tries; its row gives the final
stage's own extraction of the top in the fourth try (commit cda8b89),
where both levels' release sign-off and the project's scripts passed;
its hand-off views and Gray-crossing record were made from the same
folder (``runs/release-1.2.rst``, sections 1 and 1.4). Run release-1.3
rebuilt both levels on the RTL whose search restart empties the deskew
buffers (commit 0b7166a) and signed them off on commit f881589; its row
gives the top's final stage's own extraction, and the partition read
+10.7 ps and +6.5 ps in its sign-off (``runs/release-1.3.rst``). The
lane's figures after routing come from sign-off's own extraction (run
lane-route-1).
