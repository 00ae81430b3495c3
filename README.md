# Iller-GPD

Iller-GPD is the die-to-die receiver of one die of a four-die chiplet GPU. It
takes eight 32 Gb/s lanes from the PHY, locks and descrambles each lane's
64b/66b stream, moves it into the core clock through a Gray-pointer elastic
buffer, deskews the lanes on alignment markers into 256-bit flits, checks each
batch's CRC-32, stores the visibility bits in sixteen 256x64 SRAMs and replays
the batches of all four dies in sequence order, 256 primitives per core cycle.
It is built in ASAP7 at a 1.125 GHz core clock as a lane partition
(`iller_lane`, placed eight times) and a top level (`iller_gpd`).

![Top level after routing](runs/release-1.3.png)

The picture shows the routed top level of run `release-1.3`: the eight
partitions along the north edge, the sixteen SRAMs in facing pairs along
the south, the top's logic between them coloured by unit, and the M7
stripes reserved for the cross-die fabric.

## Status

Release 1.3 is signed off (`doc/release.rst`, section 2). It is run
release-1.3: both levels built from an empty build folder by `make lane`
and `make top` on the RTL of commit 0b7166a, then `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit f881589, which kept
every flow stage by its content hash and ended with `SIGNOFF PASS
iller_lane: 28 passed`, `SIGNOFF PASS iller_gpd: 30 passed` (lock, levels
and record compared) and `signoff: 18 passed, 0 failed`
(`runs/release-1.3.rst`). Its RTL mends release 1.2's deskew defect: the
alignment search's restart now empties every lane's deskew buffer
(specification, sections 3.2 and 10). Its Gray-crossing record
(`runs/gray_crossings.txt`, `make gray-crossings-record RUN=release-1.3`)
was made from the same build folder on f881589, and its hand-off views
(`make handoff RUN=release-1.3`; `doc/handoff.rst`) on commit 6fb34ae,
which after f881589 mends the hand-off's model check. Every target of the
requirements is met there (table below). `signoff/pending` is empty.

The figures of this page come from run release-1.3 on commit f881589:

- The partition: setup +10.7 ps at SS, hold +6.5 ps at FF, 8.14 mW.
- The top: setup +24.8 ps at SS in func mode (output ports +29.7 ps),
  hold +9.4 ps at FF in both modes, shift output hold +7.0 ps at
  `scan_out[0]`, port skew 26.4 ps against 44.4 ps, worst slew 272 ps
  against 320 ps, 180.95 mW; DRC, LVS, IR, routing, electrical and the
  function checks pass.
- The project's scripts: flat timing passes in both modes at SS and FF
  (func setup +5.3 ps, hold +8.3 ps; shift hold +8.3 ps), flat clocks
  (`core_clk` 446.5 ps and 69.7 ps at SS, 285.6 ps and 64.6 ps at FF), the
  Gray report (50 crossings), the four-state and scan shift simulations,
  the scan D proof, the targets (top SLVT 2.5 %, IR 1.64 % and 1.64 % in
  all) and the self-tests of each.

Open items, each with its figure:

- `scan_out[0]` has +7.0 ps of shift hold at FF at sign-off, against
  14.6 ps on the flow's extraction after the last ECO, whose own target
  of 14 ps allows for sign-off's extraction reading less hold at an
  output than the flow's. Here sign-off reads 7.6 ps less.
- The margins are small: the partition's setup +10.7 ps and hold +6.5 ps
  (the capture of `dsk_pop`), the top's hold +9.4 ps, and flat func setup
  +5.3 ps at the input `rep_ready`.
- The last ECO's setup swaps judge hold in the functional mode only;
  shift-mode hold is left to sign-off and flat timing (both pass).
- A core reset of one die alone while the peers run is not covered
  (case 6 of the second plan review; specification, section 6.5).
- The partitions leave `reg_wdata[31:3]` unread, and the top's 29
  drivers of those pins stay over 320 ps of transition (471.8 to 1,463.5
  ps at SS on the last ECO's extraction), with no load and no limit.
- The testbench's trials of the deskew mend hold the peer batches until
  the link is up again, and a bad sync header on a late lane's marker
  block is not driven (`doc/testbench.rst`, run `lane_reset`).
- Four mutants survive the testbench (top 13 and 18, lane 8 and 105),
  with their reasons in `doc/testbench.rst`.
- Run release-1.3's flow stages were built before its release commit
  existed and kept by their content hashes; no run of `make signoff` from
  an empty folder on f881589 itself was made.
- The TT models of the hand-off are written but not compared with flat
  timing.

Every ECO script under `flow/iller_gpd/` runs in the flow of this layout;
none is kept outside the build.

The following table gives each target of the requirements against the
figure measured in run release-1.3 (commit f881589), with the check that
measured it.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty | slack >= 0 | lane +10.7 ps; top +24.8 ps (func), output ports +29.7 ps; flat +5.3 ps over both levels (func, SS, input `rep_ready`) | sign-off, flat timing |
| Hold at FF, 8 ps uncertainty | slack >= 0 | lane +6.5 ps (shift +8.3 ps); top +9.4 ps in both modes, shift output hold +7.0 ps at `scan_out[0]`; flat +8.3 ps func and shift | sign-off, flat timing |
| Port registers within 5 % of the mean clock arrival | 44.4 ps | lane met (core 4.8 ps, lane 6.7 ps at SS); top 26.4 ps at SS, 21.3 ps at TT, 18.7 ps at FF, 0 of 1,061 port registers over | sign-off |
| Lane clock insertion and skew | 350 ps, 80 ps | 253.6 ps, 19.3 ps (SS, from the partition pin); 253.7 ps, 19.3 ps flat in the top | flat clocks |
| Core clock insertion and skew, all levels | 600 ps, 100 ps | 446.5 ps, 69.7 ps (SS, flat over both levels, stitched parasitics); 285.6 ps, 64.6 ps (FF) | flat clocks |
| Gray crossings, delay and skew at SS and FF | 450 ps, 100 ps | worst of both levels 157.0 ps and 57.2 ps at SS, 82.0 ps and 33.8 ps at FF; 50 crossings, all pass | Gray report (`runs/gray_crossings.txt`) |
| Slew | 0.32 ns | lane worst 220.6 ps; top worst 272 ps, 0 pins over at SS, TT and FF; worst loaded partition input 239.4 ps at `u_lane7/lane_rxd[11]` (SS) against its view's 250 ps; flat timing on stitched parasitics finds no pin over the limit at SS or FF | sign-off, flat timing |
| Lane inputs, valid 350 ps, held 40 ps | slack >= 0 | met in the lane's sign-off timing | sign-off |
| Partition port share (specification 8.5) | 150 ps, 2.0 ns | constrained exactly, and sign-off's port bars (`signoff/iller_lane.toml`) hold the same split (712.2 ps, 7.7 ns of external delay); met | sign-off |
| SLVT share | 28 % of cells | lane 2.2 %, top 2.5 % | targets |
| Outline (goal on die area) | lane 3,850 um2, top 92,300 um2 | lane 3,844 um2, top 92,278 um2 | sign-off |
| Starting utilization | lane 58 %, top 52 % | lane 58.2 %, top 51.8 % (final 63.7 % and 52.7 %) | targets |
| Channels between partitions | 10 um | 9.61 um | targets |
| M7 reserved for the fabric | a third of the tracks | 33.7 % in 55 stripes | targets |
| Static IR drop, shares of 2.5 % | lane 0.5 %, top 2.0 % | lane 0.33 % VDD / 0.37 % VSS; top 1.31 % VDD, 1.28 % VSS; total 1.64 % / 1.64 % | targets |
| Replay latency | 11 cycles | 8 cycles | sign-off bench, workload |
| Replay gap cycles | 0 | 0 | sign-off bench, workload |
| Coverage, lines and branches | 90 % | top 99.7 %, 98.6 %; lane 100 %, 99.1 % | sign-off coverage |
| Mutants caught | 85 % all, 70 % control | top 28 of 30, 20 of 20 control; lane 29 of 30, 19 of 20 control; the four survivors and why no check catches them in `doc/testbench.rst` | sign-off mutants |
| Scan shift through every chain | all chains | 2 lane chains (1,111 and 1,930 flip-flops), 18 top chains (up to 2,446) | scan shift simulation |
| Scan D inputs unused in shift mode, SI in func mode | proof | next state ignores D at SE = 1 and SI at SE = 0 on every scan master; SE = 1 in shift and 0 in func on 3,041 lane and 29,218 flat top flip-flops; each `scan_in` reaches only SI pins | scan D proof |
| Control outputs known after each reset | all | all, both levels | four-state simulation |
| Lane size | about 20,000 cells | 14,016 at depth 48, the largest accepted | sign-off (synthesis) |
| Top size of its own | about 16,000 cells | 30,721 | sign-off (synthesis) |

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
| `make handoff` | hand-off views of both levels with manifests and checks (`RUN=`, `LANE_COMMIT=`, `TOP_COMMIT=`); `make handoff-selftest` shows each check failing on a bad input |
| `make gray-crossings-record` | the Gray-crossing report as a generated file under runs/ |
| `make cases` | regenerates the testbench cases from the reference model |
| `make ci` | the checks above |
| `make model` | the protocol models (outside CI) |

Each script has a `-selftest` target that must fail on a bad input. The
steps of `make signoff` took about 2 h 25 min in all in run release-1.3
on a machine of 15 cores (`runs/release-1.3.rst`, section 1): the
partition 16.5 minutes to GDS, the top's flow 88 minutes, the top's
sign-off 26 and the scripts after it 12, with the partition's sign-off
beside the top's flow. On slower machines it has taken up to 5 h 20 min
(`runs/release-1.2.rst`, section 6), so it may run in parts. Started again in the same folder on the same commit, it keeps the
steps that passed and the flow stages whose inputs are unchanged, and
`build/full/times.txt` gives each part's and each step's start and end.
For a release, run `make signoff
SIGNOFF_FLAGS=--release` from a checkout in which `signoff lock` finds the
locked limits, so that each level's sign-off in it is its release verdict.

Only `SIGNOFF PASS` from `signoff run` counts as signed off. Open items are
listed in `signoff/pending` with their figures, the project's own scripts
under keys without a colon. The RTL is frozen from commit e6f247a, with
the later changes and their reasons listed in the specification, section
10.
