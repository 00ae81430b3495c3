# Iller-GPD

Iller-GPD is the die-to-die receiver of one die of a four-die chiplet GPU. It
takes eight 32 Gb/s lanes from the PHY, locks and descrambles each lane's
64b/66b stream, moves it into the core clock through a Gray-pointer elastic
buffer, deskews the lanes on alignment markers into 256-bit flits, checks each
batch's CRC-32, stores the visibility bits in sixteen 256x64 SRAMs and replays
the batches of all four dies in sequence order, 256 primitives per core cycle.
It is built in ASAP7 at a 1.125 GHz core clock as a lane partition
(`iller_lane`, placed eight times) and a top level (`iller_gpd`).

![Top level after routing](runs/iller_gpd_final.png)

The picture shows the routed top level (run `top-route-1`): the eight
partitions along the north edge, the sixteen SRAMs in facing pairs along
the south, the top's logic between them coloured by unit, and the M7
stripes reserved for the cross-die fabric.

## Status

The design is **not signed off**. Both levels are routed to GDS by `make`.
The lane partition passes every sign-off group. The top level has a
complete sign-off report with misses in timing, clocks, electrical rules,
constraints, IR drop and LVS, each listed in `signoff/pending` with its
figure. The RTL is frozen (specification, section 10). The figures below
come from the runs named in `runs/runs.rst`: the lane's from commit 647b247,
the top's from commit 4d79f86 as its run record describes.

The following table gives each target of the requirements against the
figure measured so far, with the run that measured it. Runs are described
in `runs/`. Bench figures come from `signoff run --only bench`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty | slack >= 0 | lane +41.3 ps; top -28.9 ps; flat -252.4 ps (func) | lane-route-3, top-route-1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +6.3 ps; top -6.6 ps (func), -67.5 ps (shift); flat shift -356.5 ps | lane-route-3, top-route-1 |
| Lane clock insertion and skew | 350 ps, 80 ps | 250.2 ps, 13.7 ps (SS); flat from each partition pin 245.8 ps, 14.9 ps | lane-route-3, top-route-1 |
| Core clock insertion and skew, all levels | 600 ps, 100 ps | 579.5 ps, 114.0 ps (SS, flat), missed | top-route-1 |
| Gray crossings, delay and skew at SS and FF | 450 ps, 100 ps | lane 114.5 ps, 26.2 ps; top worst delay 265.5 ps at SS on the routed database, skew 82.0 ps on the clock-tree database | lane-route-2, top-route-1 |
| Lane inputs, valid 350 ps, held 40 ps | slack >= 0 | met in the lane's sign-off timing | lane-route-3 |
| SLVT share | 28 % of cells | lane 1.7 %, top 4.3 % | lane-route-3, top-route-1 |
| Starting utilization | lane 58 %, top 52 % | lane 57.7 %, top 51.7 % | lane-route-3, top-route-1 |
| Channels between partitions | 10 um | 9.61 um | top-route-1 |
| M7 reserved for the fabric | a third of the tracks | 33.7 % in 55 even stripes, no wire inside | top-route-1 |
| Static IR drop, shares of 2.5 % | lane 1.0 %, top 1.5 % | lane 0.34 %; top 3.43 %, missed | lane-route-3, top-route-1 |
| Replay latency | 11 cycles | 8 cycles | bench, workload |
| Replay gap cycles | 0 | 0 | bench, workload |
| Coverage, lines and branches | 90 % | top 99.7 %, 98.6 %; lane 100 %, 99.1 % | signoff coverage |
| Mutants caught | 85 % all, 70 % control | top 27 of 30; lane control 14 of 20 | signoff mutants |
| Scan shift through every chain | all chains | 2 lane chains, 18 top chains | lane-route-3, top-route-1 |
| Control outputs known after each reset | all | all, both levels | four-state simulation |
| Lane size | about 20,000 cells | 13,743 at depth 48, the largest accepted | lane-route-3 |
| Top size of its own | about 16,000 cells | 30,209 | top-route-1 |

The lane partition ends with `SIGNOFF PASS iller_lane` (run lane-route-3),
and its figures are recorded in `runs/signoff.csv`. The top's report is
assembled from three runs on the same database (timing, layout and power;
function and gate simulation; DRC, LVS, coverage and mutants), because a
whole run at the top takes over an hour, most of it in DRC (56 minutes).
Its misses are listed in `signoff/pending`. The second pass of the top
(commit f04709d, run top-route-2) reached GDS at the end of the session
with setup -9.2 ps and hold +8.3 ps in the flow's own reports, but its
sign-off run had not finished, so the table keeps the figures of run
top-route-1.

The project's own scripts cover what `signoff` does not measure, and each
is seen to fail on a bad input by its self-test target. The flat timing
of both levels found two faults that neither level shows alone. The top's
functional scan outputs miss setup once the multicycle that run top-route-1
was built with is removed, and in shift mode 770 D inputs of the lanes'
crossings into the core clock miss hold by up to 356.5 ps, because the
lane's shift constraints exempt only the read pointer's synchronizer while
the top clocks the partition's two halves 300 ps apart. The IR check of
`signoff` adds the specification's 3 mW to each SRAM's own Liberty power,
so it draws about 10.3 mW for each SRAM.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels (`lane/`, `top/`) and the clock, gate and synchronizer wrappers (`common/`) |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model and the cases it generates |
| `models/` | Murphi models of the ordering and replay rules (`make model`) |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | the Tcl flow library: common stages, per-level setup, floorplan, clock and ECO files, the floorplan check |
| `checks/` | the project's own checks: four-state reset and scan shift simulation, flat timing and clocks, the Gray-crossing report, layout targets |
| `signoff/` | sign-off configurations, the specification's limits and the pending lists |
| `doc/` | specification, interface, protocol models and the plan review |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

The project needs the tools of this machine's chip image on the path:
`signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` installs the Debian
package `rumur` if it is missing.

The test command is `make ci`, which `.ci/run` calls. It runs the lock check,
the testbench, coverage and mutants of both levels under `signoff`, the
reference model's case check, the four-state reset simulation of both levels
with its failing self-test, the lane flow through global placement and scan
stitching, the early constraint checks of both levels and the floorplan
check with its failing self-test, and ends with a line `ci: N passed,
N failed`.

| Target | Result |
|---|---|
| `make lane` | lane partition to GDS, its views and its clock figures |
| `make top` | top level to GDS, on the lane's views |
| `make top-eco` | timing repair on the top's routed database |
| `make signoff` | both levels from a clean checkout, `signoff` on each, then the scripts below |
| `make four-state`, `make scan-shift` | four-state reset and scan shift simulations |
| `make flat-timing`, `make flat-clocks` | flat timing and clock figures of the whole design |
| `make gray-crossings` | the Gray-crossing report of both levels |
| `make targets` | SLVT share, utilization, channels, M7 reservation, IR-drop shares |
| `make cases` | regenerates the testbench cases from the reference model |
| `make ci` | the checks above |
| `make model` | the protocol models (outside CI) |

Each script has a `-selftest` target that must fail on a bad input. `make
signoff` takes several hours and was not run from a clean checkout in one
piece yet; its parts were run one by one for the figures above.

Only `SIGNOFF PASS` from `signoff run` counts as signed off. Open items are
listed in `signoff/pending` with their figures, the project's own scripts
under keys without a colon. The RTL is frozen from commit e6f247a
(specification, section 10).
