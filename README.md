# Iller-GPD

Iller-GPD is the die-to-die receiver of one die of a four-die chiplet GPU. It
takes eight 32 Gb/s lanes from the PHY, locks and descrambles each lane's
64b/66b stream, moves it into the core clock through a Gray-pointer elastic
buffer, deskews the lanes on alignment markers into 256-bit flits, checks each
batch's CRC-32, stores the visibility bits in sixteen 256x64 SRAMs and replays
the batches of all four dies in sequence order, 256 primitives per core cycle.
It is built in ASAP7 at a 1.125 GHz core clock as a lane partition
(`iller_lane`, placed eight times) and a top level (`iller_gpd`).

![Top level after routing](runs/top-route-14.png)

The picture shows the routed top level of run `top-route-14`: the eight
partitions along the north edge, the sixteen SRAMs in facing pairs along
the south, the top's logic between them coloured by unit, and the M7
stripes reserved for the cross-die fabric.

## Status

The RTL of this revision mends five defects found after release 1.1
(commits f4cb1d3, 60ae0dc and f138ead, specification section 10). The
partition is laid out on it as run lane-route-5. The top was laid out as
run top-route-14 (flow commits abb0d39 and 4fca585) on the first four
mends only: the fifth, commit f138ead, changes the top's link writer, and
the top has been laid out on it only in run release-1.2, whose fourth
try is signed off (below). The figures of this page are
those of runs lane-route-5 and top-route-14 and of `make signoff
SIGNOFF_FLAGS=--release` on commit eb1f47c in their build folder, which
ended with `SIGNOFF PASS iller_lane: 28 passed`, `SIGNOFF PASS iller_gpd:
30 passed` (lock compared at both levels) and `signoff: 18 passed, 0
failed` (`runs/top-route-14.rst`, section 4). Every target of the
requirements is met there (table below). That is not a release, and the
top of it is not the top of this RTL.

Run release-1.2, `make signoff SIGNOFF_FLAGS=--release` on a clean clone,
is the release of the mended RTL (`runs/release-1.2.rst`). Its fourth try,
from an empty build folder on a new machine, ended on commit cda8b89 with
`SIGNOFF PASS iller_lane: 28 passed`, `SIGNOFF PASS iller_gpd: 30 passed`
(both with `--release`) and `signoff: 18 passed, 0 failed`: the top at
sign-off has setup +13.5 ps at SS, output setup +6.9 ps, hold +7.4 ps at
FF in both modes, worst slew 299 ps and every partition input under its
250 ps (the eight `lane_rst_n` pins at most 177.5 ps), IR 1.31 % and
1.28 %, 181.51 mW; flat timing reads func setup +13.5 ps and hold +7.4
ps, and flat clocks `core_clk` 475.9 ps and 66.3 ps at SS. Two mends made
that pass: the final ECO's lane reset delay now stands ahead of the cell
that drives each partition pin (commit bbd3735; in the third try the
delay's last BUFx2 drove the pin's wire, 302 and 305 ps), and the last
ECO swaps cells of paths under 5 ps of setup on the routed extraction to
a faster flavour (commits bbd3735 and cda8b89; seven swaps, from -3.72 to
+10.64 ps at SS). Its hand-off views (`make handoff`) and its Gray record
(`make gray-crossings-record`) have not been made, so the release is not
complete; `runs/release-1.2.png` is its final top.

The figures below the list, and in the table, are still those of runs
lane-route-5 and top-route-14 (commit eb1f47c):

- The partition: setup +15.1 ps at SS, hold +8.6 ps at FF, 8.26 mW
  (`runs/lane-route-5.rst`).
- The top: setup +17.2 ps at SS and hold +7.8 ps at FF in both modes, port
  skew 32.8 ps against 44.4 ps, 181.65 mW; DRC, LVS, IR, routing,
  electrical and the function checks pass.
- The project's scripts: flat timing passes in both modes at SS and FF
  (func setup +15.1 ps, hold +5.6 ps), flat clocks (`core_clk` 477.1 ps
  and 68.3 ps at SS, 302.9 ps and 65.8 ps at FF), the Gray report (50
  crossings), the four-state and scan shift simulations, the scan D proof,
  the targets (top SLVT 2.5 %, IR 2.00 % and 1.63 % in all) and the
  self-tests of each.
- `signoff/pending` is empty.

Release 1.1 (commit 160576c; `doc/release.rst`, `runs/release-1.1.rst`) is
signed off, on RTL with the five defects: a lane reset with a marker in the
lane's deskew buffer costs a second link loss, `HEADER_ERRORS` misses a
refused header after a wrong check code, the partition drops a register
request in the first APB cycle after its reset, a lane reset requested
while the lane clock is stopped can miss the APB halves of the lane
counters, and the link writer takes the flit after a header with a wrong
check code as that header's payload or trailer (`doc/release.rst`, section
2.3). Its hand-off views
(`doc/handoff.rst`) are still release 1.1's, and `make handoff` has not
been run on runs lane-route-5 and top-route-14.

Run top-route-14's last ECO swaps the APB clock tree's branch to the
partitions to the faster flavour (commit 4fca585). On the first final
database flat timing had read hold at FF 2.9 ps short from the top's
`reg_sel` register to lane 0's request register, a path that the top's
flow and sign-off read as met through the partition's timing view. The ECO
scripts of release 1.1 all run in the new layout.

Open: the release of the mended RTL lacks its hand-off views, its Gray
record and its release entry in `doc/release.rst` (run release-1.2's
sign-off passed at commit cda8b89); `scan_out[0]` reaches +8.5 ps of
shift hold on the flow's extraction there (+8.7 ps at sign-off), against
the last ECO's 14 ps target, which it stops short of to keep 5 ps of the
port's functional setup. Open from
release 1.1 (`doc/release.rst`, section 2.2): case 6 of the second plan review (a
core reset of one die alone while the peers run) stays open in the
specification (section 6.5); 29 of the top's drivers of the partitions'
unread `reg_wdata[31:3]` pins stay over 320 ps of transition (427.7 to
1,627.1 ps), with no load and no limit; the whole `make signoff` takes
about 3 h 30 min on the machine of run release-1.2's fourth try and about
5 h 20 min on the earlier ones, measured in parts (`runs/release-1.2.rst`,
section 6), most of a working session; the
timing margins are small (flat func hold +5.6 ps); four mutants survive,
with their reasons in `doc/testbench.rst`. The hand-off notes
(`doc/handoff.rst`) keep some figures of run top-route-9, each marked with
its run.

Figures below come from runs lane-route-5 and top-route-14 and the make
signoff run on commit eb1f47c (named `eb1f47c` in the table) unless the
table names another run; the runs are listed in `runs/runs.rst`.

The following table gives each target of the requirements against the
figure measured, with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty | slack >= 0 | lane +15.1 ps; top +17.2 ps at sign-off in both modes (flow +17.19 ps), flat +15.1 ps over both levels (func, SS) | eb1f47c |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +8.6 ps (shift +8.6 ps); top +7.8 ps at sign-off in both modes, shift output hold +11.0 ps at `scan_out[2]`; flat +5.6 ps func (-2.9 ps before the APB branch swap), +7.8 ps shift | eb1f47c |
| Port registers within 5 % of the mean clock arrival | 44.4 ps | lane met; top 32.8 ps at SS, 31.7 ps at TT, 32.3 ps at FF, 0 of 1,061 port registers over | eb1f47c |
| Lane clock insertion and skew | 350 ps, 80 ps | 248.4 ps, 13.4 ps (SS, from the partition pin); 248.6 ps, 13.4 ps flat in the top | eb1f47c |
| Core clock insertion and skew, all levels | 600 ps, 100 ps | 477.1 ps, 68.3 ps (SS, flat over both levels, stitched parasitics); 302.9 ps, 65.8 ps (FF) | eb1f47c |
| Gray crossings, delay and skew at SS and FF | 450 ps, 100 ps | worst of both levels 152.8 ps and 61.8 ps at SS, 80.1 ps and 34.8 ps at FF; 50 crossings, all pass; `runs/gray_crossings.txt` is still run top-route-13's record | eb1f47c |
| Slew | 0.32 ns | lane met, worst 235.6 ps; top: sign-off's electrical group passes, flat timing on stitched parasitics finds no pin over the limit at SS or FF, worst loaded partition input 247.1 ps against its view's 250 ps | eb1f47c |
| Lane inputs, valid 350 ps, held 40 ps | slack >= 0 | met in the lane's sign-off timing | eb1f47c |
| Partition port share (specification 8.5) | 150 ps, 2.0 ns | constrained exactly, and sign-off's port bars hold the same split (712.2 ps, 7.7 ns of external delay); met | eb1f47c |
| SLVT share | 28 % of cells | lane 1.8 %, top 2.5 % | eb1f47c |
| Outline (goal on die area) | lane 3,850 um2, top 92,300 um2 | lane 3,844 um2, top 92,278 um2 | eb1f47c |
| Starting utilization | lane 58 %, top 52 % | lane 57.4 %, top 51.8 % (targets script; final 62.9 % and 52.7 %) | eb1f47c |
| Channels between partitions | 10 um | 9.61 um (targets script) | eb1f47c |
| M7 reserved for the fabric | a third of the tracks | 33.7 % in 55 stripes (targets script) | eb1f47c |
| Static IR drop, shares of 2.5 % | lane 0.5 %, top 2.0 % | lane 0.29 % VDD / 0.34 % VSS; top 1.71 % VDD, 1.29 % VSS; total 2.00 % / 1.63 % | eb1f47c |
| Replay latency | 11 cycles | 8 cycles | eb1f47c (sign-off bench, workload) |
| Replay gap cycles | 0 | 0 | eb1f47c (sign-off bench, workload) |
| Coverage, lines and branches | 90 % | top 99.7 %, 98.6 %; lane 100 %, 99.1 % | eb1f47c (sign-off coverage) |
| Mutants caught | 85 % all, 70 % control | top 28 of 30, 20 of 20 control; lane 29 of 30, 19 of 20 control; the four survivors and why no check catches them in `doc/testbench.rst` | eb1f47c (sign-off mutants) |
| Scan shift through every chain | all chains | 2 lane chains (1,111 and 1,930 flip-flops), 18 top chains (up to 2,446) | eb1f47c |
| Scan D inputs unused in shift mode, SI in func mode | proof | next state ignores D at SE = 1 and SI at SE = 0 on every scan master; SE = 1 in shift and 0 in func on 3,041 lane and 29,218 flat top flip-flops; each `scan_in` reaches only SI pins | eb1f47c (scan-d-proof) |
| Control outputs known after each reset | all | all, both levels | eb1f47c (four-state simulation) |
| Lane size | about 20,000 cells | 13,509 at depth 48, the largest accepted | eb1f47c (synthesis) |
| Top size of its own | about 16,000 cells | 30,723 | eb1f47c (synthesis) |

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
bench on each one-line RTL fault in `tests/cases/bench_*.sed` (it must
fail on each, in a copy of the sources), the reference model's case check, the four-state reset simulation of both levels
with its failing self-test, the lane flow through global placement and scan
stitching, the early constraint checks of both levels and the floorplan
check with its failing self-test, and ends with a line `ci: N passed,
N failed`.

| Target | Result |
|---|---|
| `make lane` | lane partition to GDS, its views and its clock figures |
| `make top` | top level to GDS, on the lane's views |
| `make top-eco` | the top's ECO stage alone (repair on the routed database against its own extraction, then a route of the changed nets only) |
| `make top-eco-final` | the top's final ECO stage alone (repair on the ECO's routed database against its own extraction, then a route of the changed nets only); `make top` runs both before the final stage |
| `make top-eco-vt` | the top's last ECO stage alone: flavour swaps on the final ECO's extraction, in a functional session (late clock buffers, drivers near the slew limit and cells of paths under 5 ps of setup to a faster flavour) and a shift-mode one (buffers of output ports short of hold to a slower one); no cell or wire moves |
| `make signoff` | both levels from a clean checkout, `signoff` on each, and the scripts below: the simulations, the scan D proof and the self-tests beside the top's sign-off, the rest after it |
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
signoff` took about six hours for release 1.1 (the partition 31 minutes
to GDS, the top's flow 4 h 14 min with 66 minutes in the final ECO's
second route, the top's sign-off 45 minutes, the scripts 29 minutes;
`runs/release-1.1.rst`), and about 7.5 hours for release 1.0. With the
top's flow on 14 threads (commit 1ec6626) and its ECO stages routing only
the nets that they change in a session of their own (commit 2c6dca0), the
steps took about 5 h 20 min in all on the machines of run release-1.2's
first three tries (15 cores at 2.0 GHz) and about 3 h 30 min on that of its
fourth (15 cores), measured in parts (`runs/release-1.2.rst`, section 6):
there the partition 19.5 minutes to GDS, the top's flow 50 minutes to the
end of its detailed route, 28 for the ECO stage and 38 for the final ECO,
the top's sign-off 39 and the scripts after it 17. It therefore
runs in parts when a session is shorter. Started again in the same
folder on the same commit, it keeps the steps that passed and the flow
stages whose inputs are unchanged, and `build/full/times.txt` gives each
part's and each step's start and end. For a release, run `make signoff
SIGNOFF_FLAGS=--release` from a checkout in which `signoff lock` finds the
locked limits, so that each level's sign-off in it is its release verdict.

Only `SIGNOFF PASS` from `signoff run` counts as signed off. Open items are
listed in `signoff/pending` with their figures, the project's own scripts
under keys without a colon. The RTL is frozen from commit e6f247a
(specification, section 10).
