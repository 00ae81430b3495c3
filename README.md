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

The picture shows the routed top level (run `top-route-13`, whose final
database release 1.1 rebuilt bit for bit): the eight
partitions along the north edge, the sixteen SRAMs in facing pairs along
the south, the top's logic between them coloured by unit, and the M7
stripes reserved for the cross-die fabric.

## Status

Release 1.1 (commit 160576c; `doc/release.rst`, `runs/release-1.1.rst`) is
signed off, on RTL with four defects that were found after it: a lane reset
with a marker in the lane's deskew buffer costs a second link loss,
`HEADER_ERRORS` misses a refused header after a wrong check code, the
partition drops a register request in the first APB cycle after its reset,
and a lane reset requested while the lane clock is stopped can miss the APB
halves of the lane counters (`doc/release.rst`, section 2.3). They are
mended at commits f4cb1d3 and 60ae0dc. Both levels were laid out again on
the mended RTL as runs lane-route-5 and top-route-14 (flow commits abb0d39
and 4fca585), and each level's sign-off on them passed: `SIGNOFF PASS
iller_lane: 28 passed` (lane setup +15.1 ps, hold +8.6 ps) and `SIGNOFF
PASS iller_gpd: 29 passed` (top setup +17.2 ps, hold +7.8 ps, 181.65 mW).
One `make signoff SIGNOFF_FLAGS=--release` over both levels and the
project's scripts on commit eb1f47c, in the build folder of those runs, was
started at 23:11 UTC on 2026-12-26 and had not ended at this commit; no
release is signed off on the mended RTL yet. The figures and picture
below are release 1.1's. One `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
that commit, with a new build folder, rebuilt both levels to GDS and ended
with `SIGNOFF PASS iller_lane: 28 passed` and `SIGNOFF PASS iller_gpd: 30
passed` (lock compared at both levels) and `signoff: 18 passed, 0 failed`.
It ran from 22:53 UTC on 2026-12-25 to 05:05 UTC on 2026-12-26, in two
parts: a session's stop ended the first while the project's scripts ran,
and the same command in the same folder kept the passed steps and ran the
rest. Every target of the requirements is met in it (table below).

- The partition: setup +13.6 ps at SS, hold +7.6 ps at FF, 8.25 mW. Its
  final database, netlist and DEF equal run lane-route-4's by checksum.
- The top: setup +17.5 ps at SS and hold +6.6 ps at FF in both modes, port
  skew 33.4 ps against 44.4 ps, 182.47 mW; DRC, LVS, IR, routing,
  electrical and the function checks pass. Its final database, netlist and
  DEF equal run top-route-13's by checksum, and every sign-off figure
  equals that run's but for the mutant scores.
- The project's scripts on the release's databases: flat timing passes in
  both modes at SS and FF (func setup +8.0 ps, hold +6.6 ps), flat clocks
  (`core_clk` 466.8 ps and 54.4 ps at SS, 293.7 ps and 55.1 ps at FF),
  the Gray report (50 crossings, `runs/gray_crossings.txt`), the
  four-state and scan shift simulations, the scan D proof, the targets
  (top SLVT 2.4 %, IR 1.64 % and 1.62 % in all) and the self-tests of
  each.
- `signoff/pending` is empty.
- `make handoff RUN=release-1.1` wrote both levels' views from the
  release's databases, each manifest naming commit 160576c, and its checks
  pass (the top's timing model within 13.8 ps of flat timing on 3,560 port
  figures). Every view equals run top-route-13's but for the dates in the
  GDS and SPEF.

Release 1.1 rebuilds the design of runs lane-route-4 and top-route-13,
which were signed off in development on commit 6211948 (flow commit
03cf54d), with testbench checks added and no layout change. That design
closed release 1.0's open item (commit 495ade3): the partitions' loaded
input pins, which took up to 610 ps of transition at SS from the top's
wires, are held to 250 ps by the partition views' pin limits.

Run top-route-13 is the top with the func constraints' false path on
`scan_in` (commit 6b2c425), which closed the flat func setup miss of runs
top-route-10 and -12 on those paths, and with a second session in the
last ECO (commit 98d473b): in shift mode, the buffers that carry an output
port's path alone go to the RVT flavour until hold at FF reaches 14 ps on
the flow's extraction. Four buffers at `scan_out[2]` and one at
`scan_out[0]` took sign-off's shift output hold at FF from -1.5 ps to +8.9
ps, with no cell or wire moved.

Open (`doc/release.rst`, section 2.2): case 6 of the second plan review (a
core reset of one die alone while the peers run) stays open in the
specification (section 6.5); 29 of the top's drivers of the partitions'
unread `reg_wdata[31:3]` pins stay over 320 ps of transition, with no load
and no limit; the whole `make signoff` takes about six hours, longer than a
working session; the timing margins are small; four mutants survive, with
their reasons in `doc/testbench.rst`. The hand-off notes
(`doc/handoff.rst`) keep some figures of run top-route-9, each marked with
its run.

Figures below come from run release-1.1 at commit 160576c unless the table
names another run; the runs are listed in `runs/runs.rst`.

The following table gives each target of the requirements against the
figure measured, with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty | slack >= 0 | lane +13.6 ps; top +17.5 ps at sign-off in both modes (flow +17.53 ps), flat +8.0 ps over both levels (func, SS) | release-1.1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +7.6 ps (shift +8.6 ps); top +6.6 ps at sign-off in both modes, shift output hold +8.9 ps at `scan_out[2]` (-1.5 ps in top-route-10 and -12); flat +6.6 ps in both modes | release-1.1 |
| Port registers within 5 % of the mean clock arrival | 44.4 ps | lane met; top 33.4 ps at SS, 33.3 ps at TT, 34.0 ps at FF, 0 of 1,061 port registers over (48.7 ps in top-route-10) | release-1.1 |
| Lane clock insertion and skew | 350 ps, 80 ps | 252.3 ps, 10.9 ps (SS, from the partition pin); 252.4 ps, 10.9 ps flat in the top | release-1.1 |
| Core clock insertion and skew, all levels | 600 ps, 100 ps | 466.8 ps, 54.4 ps (SS, flat over both levels, stitched parasitics); 293.7 ps, 55.1 ps (FF); the top's own registers 457.1 ps, 46.4 ps (SS) | release-1.1 |
| Gray crossings, delay and skew at SS and FF | 450 ps, 100 ps | worst of both levels 148.0 ps and 55.7 ps at SS, 77.6 ps and 31.8 ps at FF; 50 crossings, all pass; `runs/gray_crossings.txt` was written on run top-route-13, and the release's report equals it but for the files it names | release-1.1 |
| Slew | 0.32 ns | lane met; top: sign-off's electrical group passes, flat timing on stitched parasitics finds no pin over the limit at SS or FF, worst loaded partition input 249.2 ps against its view's 250 ps; in top-route-9, 39 loaded partition inputs were over 320 ps (610 ps), which no check then saw | release-1.1 |
| Lane inputs, valid 350 ps, held 40 ps | slack >= 0 | met in the lane's sign-off timing | release-1.1 |
| Partition port share (specification 8.5) | 150 ps, 2.0 ns | constrained exactly, met | release-1.1 |
| SLVT share | 28 % of cells | lane 1.8 %, top 2.4 % | release-1.1 |
| Outline (goal on die area) | lane 3,850 um2, top 92,300 um2 | lane 3,844 um2, top 92,278 um2 | release-1.1 |
| Starting utilization | lane 58 %, top 52 % | lane 57.7 %, top 51.8 % (targets script; final 63.2 % and 52.7 %) | release-1.1 |
| Channels between partitions | 10 um | 9.61 um (targets script) | release-1.1 |
| M7 reserved for the fabric | a third of the tracks | 33.7 % in 55 stripes (targets script) | release-1.1 |
| Static IR drop, shares of 2.5 % | lane 0.5 %, top 2.0 % | lane 0.33 % / 0.34 %; top 1.31 % VDD, 1.29 % VSS; total 1.64 % / 1.62 % | release-1.1 |
| Replay latency | 11 cycles | 8 cycles | release-1.1 (sign-off bench, workload) |
| Replay gap cycles | 0 | 0 | release-1.1 (sign-off bench, workload) |
| Coverage, lines and branches | 90 % | top 99.7 %, 98.6 %; lane 100 %, 99.1 % | release-1.1 (sign-off coverage) |
| Mutants caught | 85 % all, 70 % control | top 28 of 30, 20 of 20 control; lane 29 of 30, 19 of 20 control; the four survivors and why no check catches them in `doc/testbench.rst` | release-1.1 (sign-off mutants) |
| Scan shift through every chain | all chains | 2 lane chains (1,110 and 1,930 flip-flops), 18 top chains (up to 2,446) | release-1.1 |
| Scan D inputs unused in shift mode, SI in func mode | proof | next state ignores D at SE = 1 and SI at SE = 0 on every scan master; SE = 1 in shift and 0 in func on 3,040 lane and 29,210 flat top flip-flops; each `scan_in` reaches only SI pins | release-1.1 (scan-d-proof) |
| Control outputs known after each reset | all | all, both levels | release-1.1 (four-state simulation) |
| Lane size | about 20,000 cells | 13,743 at depth 48, the largest accepted | release-1.1 (synthesis) |
| Top size of its own | about 16,000 cells | 30,784 | release-1.1 (synthesis) |

The IR check of `signoff` adds the specification's 3 mW to each SRAM's
own Liberty power, and it gives the partitions no current at the top. An
estimate with the partitions' 8.25 mW each added left the top's worst drop
unchanged at 1.37 % on run top-route-2's grid.

In shift mode every scan flip-flop takes its scan input, and the library's
scan flip-flop keeps an unconditioned setup and hold arc on D. Both levels'
shift constraints take those D inputs out of timing, and `make
scan-d-proof` proves it from the library and the netlists (specification
6.2). The spec defines no capture mode (`scan_mode` = 1, `scan_en` = 0),
so the D inputs are not timed on `scan_clk` in any mode.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels (`lane/`, `top/`) and the clock, gate and synchronizer wrappers (`common/`) |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench (`doc/testbench.rst`), Python reference model and the cases it generates |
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
| `make top-eco` | the top's ECO stage alone (repair on the routed database, then a fresh route of the whole design) |
| `make top-eco-final` | the top's final ECO stage alone (repair on the ECO's routed database against its own extraction, then a route of the changed nets only); `make top` runs both before the final stage |
| `make top-eco-vt` | the top's last ECO stage alone: flavour swaps on the final ECO's extraction, in a functional session (late clock buffers and drivers near the slew limit to a faster flavour) and a shift-mode one (buffers of output ports short of hold to a slower one); no cell or wire moves |
| `make signoff` | both levels from a clean checkout, `signoff` on each, then the scripts below |
| `make four-state`, `make scan-shift` | four-state reset and scan shift simulations |
| `make flat-timing`, `make flat-clocks` | flat timing (setup, hold, slew and capacitance) and clock figures of the whole design, on parasitics of the top stitched across the partition pins (`make flat-stitch`); `FLAT_JOBS` sessions at a time (2) |
| `make gray-crossings` | the Gray-crossing report of both levels |
| `make targets` | SLVT share, utilization, channels, M7 reservation, IR-drop shares |
| `make scan-d-proof` | proof that scan D inputs are unused in shift mode and scan inputs in func mode |
| `make handoff` | hand-off views of both levels with manifests and checks (`RUN=`, `LANE_COMMIT=`, `TOP_COMMIT=`) |
| `make gray-crossings-record` | the Gray-crossing report as a generated file under runs/ |
| `make cases` | regenerates the testbench cases from the reference model |
| `make ci` | the checks above |
| `make model` | the protocol models (outside CI) |

Each script has a `-selftest` target that must fail on a bad input. `make
signoff` took about six hours on this machine for release 1.1 (the
partition 31 minutes to GDS, the top's flow 4 h 14 min with 66 minutes in
the final ECO's second route, the top's sign-off 45 minutes, the scripts
29 minutes; `runs/release-1.1.rst`), and about 7.5 hours for release 1.0. Started again in the same
folder on the same commit, it keeps the steps that passed and the flow
stages whose inputs are unchanged, and `build/full/times.txt` gives each
part's and each step's start and end. For a release, run `make signoff
SIGNOFF_FLAGS=--release` from a checkout in which `signoff lock` finds the
locked limits, so that each level's sign-off in it is its release verdict.

Only `SIGNOFF PASS` from `signoff run` counts as signed off. Open items are
listed in `signoff/pending` with their figures, the project's own scripts
under keys without a colon. The RTL is frozen from commit e6f247a
(specification, section 10).
