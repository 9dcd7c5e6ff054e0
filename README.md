# timc

timc is the background mismatch-correction filter bank of an 8-way
time-interleaved 9 GS/s receive ADC, built as one flat ASAP7 hard macro that
runs at 1.125 GHz. In every cycle it corrects one vector of eight 14-bit
converter samples with a short cross-channel FIR per phase and hands eight
16-bit samples to the DDC, six cycles later. A block LMS engine adapts the
taps in the background from 2,048-sample snapshots held in four 256x128 SRAMs.
The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.

![Floorplan of the routed block of release 3.0](runs/timc_floorplan.png)

The picture is the floorplan of release 3.0's routed block (run build-3.0b),
drawn by `make image`: the four SRAMs, the correction array, the adaptation
engine and the register logic, each in its own colour. A standard cell takes
its unit from its instance name or the module wire it drives, and a gate that
synthesis left unnamed from its neighbours in the netlist.
`runs/timc_routed.png` shows every routed wire of the same layout and
`runs/timc_placed.png` the placed cells.

## Release

**Release 3.0 is signed off.** Its run of record, record-3.0b, is
`make signoff SIGNOFF_FLAGS=--record` at commit 5c613b9, which laid the
block out from global route on (run build-3.0b) and ended in
SIGNOFF PASS with 29 checks passed (`runs/2026-12-26-record-3.0b.rst`). Full-load standard-cell
power at TT with propagated clocks is 15.86 mW, above the 15.112 mW of
a 10% cut, and stands open in `signoff/pending` (`power_full_load`), as does
the ECO stage's rerouting of only the nets that it changes (`eco_reroute`).
Commits after 5c613b9 change documents, run records, pictures, the
pending list and one comment in `flow/cts.tcl` only. Release 2.1 is commit eb376d8,
release 2.0 is commit c604566, release 1.1 is commit 4b95e89 and release 1.0
is commit 0412d58.

**What release 3.0 is.** Release 3.0 repairs three faults of release 2.1:

- the master update writes each master once, in its add sweep, which forms
  m' again from the unchanged master and accumulator, with `STEP` held
  through the update (`rtl/timc_master.sv`, `rtl/timc_adapt.sv`);
- after `cfg_rst_n` the bridge sends a flush level round the `clk` side and
  accepts again only once it has come back and fallen, so `clk` may run at
  any period from 889 ps up, or stop, while `cfg_clk` runs
  (`rtl/timc_bridge_cfg.sv`, `rtl/timc_bridge_clk.sv`);
- the scan shift SDC holds SE at 1 on the scan flops' pins rather than at
  the `scan_en` port, so OpenSTA passes the clocks through the clock gates,
  and bounds `scan_en` to 889 ps from the pin as for the resets; the CI
  check reads the mode as signed off.

Runs engine and resets check the first two, each with a planted fault
(eleven in all). Every port, `adc_valid` included, is behind a buffer, and
each flow stage from placement on checks it.

**Power.** The table gives the standard cells' power from the testbench's
idle, partial and workload runs on each release's final netlist with its
extracted parasitics and propagated clocks (`scripts/power_ratios.sh`).
Release 2.1's layout is release 2.0's, so its figures are those of run
propagated-2.0. The four SRAMs add an estimate of 12.62 to 12.63 mW in every
load, from their typical-only view.

| Load | Corner | Release 1.1 (propagated-1.1), mW | Release 2.1 (propagated-2.0), mW | Release 3.0 (record-3.0b), mW | 3.0 against 2.1 |
|---|---|---|---|---|---|
| idle | SS | 1.800 | 1.715 | 1.865 | +8.7% |
| idle | TT | 1.570 | 1.479 | 1.478 | -0.1% |
| partial | SS | 10.051 | 9.497 | 9.664 | +1.8% |
| partial | TT | 11.935 | 11.223 | 11.221 | 0.0% |
| full | SS | 13.872 | 13.132 | 13.305 | +1.3% |
| full | TT | 16.792 | 15.835 | 15.858 | +0.1% |

In release 3.0 idle is 14.0% of full load at SS and 9.3% at TT, and
partial load 72.6% and 70.8%, within the specification's 15% and
85%. The full-load figure at TT misses the 15.112 mW of a 10% cut below
release 1.1.

**How each release is built.** Each release builds from its own commit
with `make signoff`, which rebuilds every result from committed files:

- release 3.0: `make signoff` builds from synthesis into `build/timc/`,
  signs off, and runs the own checks and the proofs beside it; `make views`
  gives its hand-off views. Two builds of one commit give the same clock
  tree (runs cts-repeat and, with this commit's clock tree stage,
  cts-repeat-3.0b);
- release 2.1: `git checkout eb376d8 && make signoff`, whose signed-off
  layout is release 2.0's build (run slew-margin-2.0);
- release 2.0: `git checkout c604566 && make signoff`;
- release 1.1: `git checkout 4b95e89 && make signoff` builds release 1.0 in
  `build/timc/` and the ECO in `build/timc_eco/`, and `make eco-views` gives
  release 1.1's views;
- release 1.0: `git checkout 0412d58 && make signoff`.

Release 1.1's ECO patches and scripts lie in `archive/eco-1.1/`, outside
the build and CI; they run at commit 4b95e89 as above. `make eco-planted`
and `make eco-unchanged` (`tests/eco/`) test the ECO stage on a copy of a
routed database. They are not part of the build or of CI, and their runs
eco-planted and eco-unchanged were made at commit 2244442 on release 2.0's
layout.

## Targets and results

The table compares the specification's targets with release 3.0's figures
from its run of record (record-3.0b, with its own checks and power) and
with release 2.1's from record-2.0 and run propagated-2.0.

| Target | Specification | Release 3.0 (record-3.0b) | Release 2.1 (record-2.0) |
|---|---|---|---|
| Sample clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | +7.0 ps (TT +95.0, FF +138.8) | +6.75 ps (TT +91.3, FF +135.6) |
| Scan shift at SS | slack at least 0, every flop timed | setup +56.3 ps, hold +6.6 ps, every flop timed | +615.5 ps, flops behind clock gates untimed |
| Hold at SS, TT and FF | slack at least 0 | +6.6 ps at SS, +7.4 at TT, +7.9 at FF | +8.57 ps at FF, +23.1 at SS, +14.9 at TT |
| Port register skew | within 44.45 ps of the mean | 39.1 ps (`u_array.ddc_valid` at SS) | 21.0 ps |
| Clock slew at TT | at most 60 ps | 53.3 ps | 54.3 ps |
| Signal slew | at most 320 ps | met | met |
| Latency, throughput | at most 7 cycles, 8 samples a cycle | 6 cycles, 8 | 6, 8 |
| Cells | about 52,000 (ceiling 104,000) | 48,873 synthesized (45,578 logic), 53,588 placed | 49,563 synthesized, 53,694 placed |
| Flops | (none) | 5,949 | 5,935 |
| Outline | die 22,800 to 23,300 um2 | 213.408 x 109.08 um = 23,279 um2, 59.2% utilization | the same outline, 59.0% |
| Static IR drop | at most 3% | 0.96% on VDD (6.70 mV), 0.77% on VSS (5.37 mV) | 1.03% |
| Standard-cell power, full load at TT, propagated clocks | at most 15.112 mW (10% below release 1.1) | 15.86 mW, open | 15.83 mW (propagated-2.0), open |
| Idle and partial load, propagated clocks | at most 15% and 85% of full | 14.0% / 9.3%, 72.6% / 70.8% at SS / TT | 13.1% / 9.3%, 72.3% / 70.9% at SS / TT |
| DRC | no class beyond a stock block's | 0 violations | 0 violations |
| Bench quality | (signoff) | coverage 99.60% of lines, 99.55% of branches; mutants 28 of 30, 17 of 20 in control logic; planted faults 11 of 11 | coverage 99.59% of lines, 99.53% of branches; mutants 28 of 30, 17 of 20 in control logic; planted faults 9 of 9 |

## Closed and open

Closed in release 3.0: a MASTER read between the two update sweeps
returned m'; a request cut off by `cfg_rst_n` while `clk` was stopped or
slow answered the next request; the scan shift SDC left the flops behind
clock gates untimed and the CI check hid it; two builds of one commit gave
different clock trees. Each fault has a test that fails on release 2.1's
RTL (`doc/verification.rst`, section 5.2) and a planted fault. Closed in
releases 2.1, 2.0, 1.1 and 1.0 as listed at their release commits.

Still open:

- full-load standard-cell power at TT is 15.86 mW with propagated clocks,
  against the 15.112 mW of a 10% cut (`signoff/pending`, `power_full_load`);
  a shorter clock tree broke setup in every form tried, and stage 3 cannot
  take the product cut's adder (`runs/2026-12-25-power-screens.rst`);
- the ECO stage routes only the nets that it changes, but its rounds did not
  converge on its planted test (a hold buffer removed, a 56-load driver
  downsized; run eco-planted) nor on release 3.0's second build, where one
  86-load net was split (`signoff/pending`, `eco_reroute`); the global-route
  stage's slew margin keeps such nets from reaching it;
- the bridge's flush covers a request cut off by `cfg_rst_n`; runs resets
  cut off MASTER accesses only, never a buffer read while `clk` is stopped or
  slow, and the later accept after the flush is measured only in a
  simulation of the bridge alone (`runs/2026-12-26-release-3.0.rst`,
  section 3);
- the new MASTER-read and `STEP` checks run at TAPS = 4 only, because the
  bench cannot build TAPS = 2;
- mutant 95 of the bridge survives: it moves `reg_ack` of a request queued
  behind a cut-off buffer read by one `cfg_clk` cycle, a latency that the
  interface specification does not fix (`make proof-bridge` gives the
  counterexample and ends in PROOF FAIL, with the rewrite of line 94 proved);
- the proof of mutant 94 holds with `scan_en` at 0 only, two steps of the
  Booth proofs' composition rest on reasoning, and the proof that the engine
  never needs `u_snap1` assumes `scan_en` at 0; signoff still counts all five
  survivors, since it reads no outside proof;
- the checks of run rare's set-up steps have no planted fault, the freeing
  edge is pinned with the bench's fixed clock phases, and a stale bank freed
  by an update's own swap while the engine runs is not judged to the cycle;
- the SRAM figures rest on its typical-only view, whose clock energy does
  not follow the chip enable;
- the view check times the block with the same OpenSTA as the views'
  writer, so it cannot catch an error that both share;
- the placement of four instances in a transceiver is derived from the pin
  counts and the grid, and no parent layout was built;
- the bridge proof models the buffers' register port and one phase of the
  two clocks, and the proofs cover four taps only.

## Hand-off views

`make views` builds the hand-off views into `build/timc/views/` (or `views/`
of the folder given as `BUILD`), each with the build folder and commit that
made it in its header:

| File | Content |
|---|---|
| `timc.gds` | layout, with each SRAM as an empty cell of its LEF's name |
| `timc.lef` | abstract: outline, signal and supply pins, M1 to M7 blocked |
| `timc_ss.lib`, `timc_ff.lib` | late timing views at SS and FF for setup (`read_liberty -max`), one corner a session |
| `timc_ss_early.lib`, `timc_ff_early.lib` | early timing views for hold (`read_liberty -min`), with the earliest clock-to-output |
| `timc_ss.spef`, `timc_ff.spef` | parasitics for each Liberty view (one RC set) |
| `timc.v` | final netlist |
| `timc_func.sdc`, `timc_shift.sdc` | functional and scan shift constraints |
| `timc_scan.txt` | scan chain order and lengths |

`make check-views` holds the views to the final database, its parasitics and
the interface specification's pin table, compares the early arcs with the
earliest flat arrival, and times the block in a parent session from both
views. `make signoff` runs it. The integration notes (`doc/integration.rst`)
give the outline, pins, supplies, clocks, port budgets, resets, scan, power,
which view serves setup and which hold, the placement of four instances and
what the views leave out.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/timc.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its constraint and supply checks, the
early sign-off run on the placed database, the floorplan check and the
four-state check, with the bench checks and the flow side by side
(`make -j 3`), and `make bench-seeds`. From a clean checkout of commit
88590cd with an empty HOME, `.ci/run` passed in 744 s (12 min), pinned to
eight cores beside a clock tree run on the other seven, and at commit 5c613b9 in 2,601 s
(43 min) on three cores that a fourteen-thread detailed route shared. `make signoff` rebuilds the block from synthesis to
GDS with fourteen threads on cores 0 to 13, builds the views, and then runs
signoff on cores 0 to 7 while the project's own checks and the proofs of the
surviving mutants (`make proofs`) run on cores 8 to 14
(`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`,
`SIGNOFF_FLAGS=--release` applies the release bars). The mutants, coverage
and planted fault run there. `make power-breakdown` gives the power by unit
and group on the placed database after the clock tree, and
`make power-breakdown-routed` on the final layout, both with propagated
clocks. `make report-clock-pins` gives the clock slew and arrival at the
flop and SRAM clock pins at SS, TT and FF. `make eco-planted` runs the ECO
stage on a copy of a routed database with planted hold and slew faults, and
`make eco-unchanged` shows that the stage changes no wire on a layout that
needs none (`ECO_SOURCE_DB` names the input). `make image` draws the
pictures in `runs/`. Each stage saves a database under `build/timc/`, and
`make` redoes a stage only when the content of its scripts or sources has
changed, not their dates.

The RTL was frozen at commit 7293884. Since then `rtl/timc_array.sv` changed
twice for release 1.0, each for a report named in its commit message and in
the run record of run input-gate (commits b4eaf2a and 9681482). Release 2.0
folds release 1.1's free term into `rtl/timc_capture.sv` (commit c4265cf)
and ties the engine's bank select to `u_snap0` on the strength of
`make proof-snap1` (commit 80228c0). Release 3.0 changes the master update
(commits 2fa0155 and fce3566) and the bridge's reset (commit 21bdb40) for
the two faults named in their commit messages and in run record
`runs/2026-12-26-release-3.0.rst`.

The project needs these tools, installed on the build machine:

- `signoff`, the project's sign-off command (only SIGNOFF PASS signs off);
- OpenROAD-flow-scripts with the asap7 platform, OpenROAD and Yosys;
- Verilator and Icarus Verilog;
- SymbiYosys with Yosys's smtbmc and abc engines and Z3, for the proofs;
- KLayout (GDS and the layout pictures), and xvfb from Debian for the
  OpenROAD pictures of `make image`;
- `patch`, which `.ci/run` installs from Debian with the other packages
  that the checks call.

## Own checks

signoff does not measure a few targets, and these scripts do. Each was run
once on a deliberately broken input and failed.

| Check | Command | Target |
|---|---|---|
| Four-state outputs after reset (Icarus) | `scripts/xcheck.sh` | no control output unknown |
| Floorplan and scan | `make check-floorplan` | outline, channels, pins, chains, layers |
| Constraints, macros, supplies | `make ci-report` | no unconstrained endpoint or unmatched constraint |
| Clock gating | `scripts/clock_gating.sh NETLIST` | at least 90% of flops gated |
| Vt mix | `scripts/vt_mix.sh NETLIST_OR_ODB` | at most 32% SLVT |
| Power | `scripts/power_ratios.sh NETLIST [SPEF]` | full load at TT at most 15.112 mW with propagated clocks; idle at most 15%, partial load at most 85% of full load |
| Run rare with seeds 1 to 9 | `make bench-seeds` | every run passes on the RTL |
| Scan shift through every chain | `make scan-shift` | each `scan_out` repeats its `scan_in` after exactly the chain's length |
| Hand-off views | `make check-views` | LEF against the database and the pin table; late and early Liberty arcs within 2 ps or 2% of flat timing at SS and FF; a parent's timing equal to the views' |
| Port buffers | every flow stage from placement on (`check_port_buffers` in `flow/ports.tcl`) | every port's net holds buffers only; on the placed and final databases of release 3.0's first layout it reported `adc_valid` |
| Surviving mutants and the tie | `make proofs` (`make proof-booth`, `make proof-engine`, `make proof-snap1`) | mutants 6, 25, 92 and 94 equal to the RTL, each counter-mutant of the same line refuted; the engine never needs `u_snap1`, and the counter-mutant in which capture prefers the higher bank fails |

The power check fails above 15.112 mW at full load and TT (on release 1.1's
routed netlist it printed `POWER FAIL: full-load power at TT is 16.860740
mW, above 15.17 mW` before the threshold moved), and a miss can stand only
as `POWER OPEN` under its own row `power_full_load` in `signoff/pending`. It
stops on an unknown `POWER_CLOCKS` and on a netlist with parasitics but no
clock tree. `make bench-seeds` failed every seed with the mean check's
allowance for the clipped part taken out. `make power-breakdown` is a
report, not a check, and fails on a missing SPEF or a dump cut before its
window ends.

In run record-3.0b the own checks gave SCAN PASS (8 chains, 5,949 flops),
XCHECK PASS, SEEDS PASS (9 runs), `check_floorplan: clean`, CHECK VIEWS
PASS, VT PASS (4.53% SLVT), GATING PASS (5,882 of 5,949 flops gated) and
`POWER OPEN: full-load power at TT is 15.858330 mW, above 15.112 mW, listed
in signoff/pending as power_full_load`, and the proofs PROOF PASS booth,
engine and snap1. The flow stages of its layout printed `ports: 331 ports
behind buffers, 8 unused, 2 left out` at placement, where the clock ports
still wait for their trees, and `ports: 333 ports behind buffers, 8 unused,
0 left out` in every stage after it. Each proof runs beside a counter-mutant that must fail.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | the project's own checks and the power breakdown |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | inputs and harnesses of the own checks, and the planted fault |
| `formal/` | proofs of the surviving mutants and of the engine's bank |
