# Iller-GPD

Iller-GPD is the die-to-die receiver of one die of a four-die chiplet GPU. It
takes eight 32 Gb/s lanes from the PHY, locks and descrambles each lane's
64b/66b stream, moves it into the core clock through a Gray-pointer elastic
buffer, deskews the lanes on alignment markers into 256-bit flits, checks each
batch's CRC-32, stores the visibility bits in sixteen 256x64 SRAMs and replays
the batches of all four dies in sequence order, 256 primitives per core cycle.
It is built in ASAP7 at a 1.125 GHz core clock as a lane partition
(`iller_lane`, placed eight times) and a top level (`iller_gpd`).

![Top level after placement](runs/iller_gpd_place.png)

The picture shows the top level after placement (run `top-place-2`): the
eight partitions along the north edge, the sixteen SRAMs in facing pairs
along the south, the top's logic between them coloured by unit, and the
M7 stripes reserved for the cross-die fabric.

## Status

The design is **not signed off**. The RTL of both levels is complete at full
size and all eleven testbench runs pass. Mutants fall short of their bar
at both levels. The lane partition is routed to GDS with its views; the top
level is placed on its designed floorplan. The
figures below come from commit 44c2fc7 and the runs named in
`runs/runs.rst`.

The following table gives each target of the requirements against the
figure measured so far, with the run that measured it. Runs are described
in `runs/`; bench figures come from `signoff run --only bench`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty | slack >= 0 | lane +31.1 ps routed; top +3.2 ps placed, ideal clocks | lane-route-1, top-place-2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +9.4 ps routed; top +5.5 ps placed | lane-route-1, top-place-2 |
| Lane clock insertion and skew | 350 ps, 80 ps | 253.0 ps, 34.1 ps (SS) | lane-route-1 |
| Core clock insertion and skew, all levels | 600 ps, 100 ps | not measured: the top has no clock tree yet | |
| Gray crossings, delay and skew at SS and FF | 450 ps, 100 ps | not measured: the crossing report is not written yet; placed paths are bounded by the SDC at 450 ps and meet it | |
| Lane inputs, valid 350 ps, held 40 ps | slack >= 0 | met in the lane's sign-off timing | lane-route-1 |
| SLVT share | 28 % of cells | 1.9 % (lane, depth 32) | lane-place-1 |
| Starting utilization | lane 58 %, top 52 % | lane 57.7 %, top 52.2 % | lane-place-1, top-place-1 |
| Channels between partitions | 10 um | 9.88 um | top-place-1 |
| Static IR drop | 1.0 % lane, 1.5 % top | lane 0.34 % at 8.25 mW; top not measured | lane-route-1 |
| Replay latency | 11 cycles | 8 cycles | bench, workload |
| Replay gap cycles | 0 | 0 | bench, workload |
| Lane size | about 20,000 cells | 13,738 at depth 48, the largest accepted | lane-place-1 |
| Top size of its own | about 16,000 cells | 29,734 | top-place-1 |

Open items with their figures are in `signoff/pending`. The top level is
not routed, so none of its layout, power or deck checks has run. Two more
items are open without a pending row, because CI cannot show them: with the
lane's Liberty view present, the top's early check finds the partitions'
`lane_rclk` pins unclocked in shift mode, and no directed test yet covers
the protocol models' rule that the acceptance window starts at the oldest
batch whose entry is not yet freed (the sequencer frees an entry one cycle
after it advances).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels (`lane/`, `top/`) and the clock, gate and synchronizer wrappers (`common/`) |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model and the cases it generates |
| `models/` | Murphi models of the ordering and replay rules (`make model`) |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | the Tcl flow library: common stages, per-level setup, floorplan and clock files, the floorplan check |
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
the testbench and mutants of both levels under `signoff`, the reference
model's case check, the lane flow through global placement, the early
constraint checks of both levels and the floorplan check, and ends with a
line `ci: N passed, N failed`.

| Target | Result |
|---|---|
| `make lane` | lane partition to GDS and its views |
| `make top-place` | top level to placement |
| `make cases` | regenerates the testbench cases from the reference model |
| `make ci` | the checks above |
| `make model` | the protocol models (outside CI) |

Only `SIGNOFF PASS` from `signoff run` counts as signed off. Open items are
listed in `signoff/pending` with their figures. The RTL is not frozen yet.
