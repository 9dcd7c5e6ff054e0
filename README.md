# timc

timc is the background mismatch-correction filter bank of an 8-way
time-interleaved 9 GS/s receive ADC, built as one flat ASAP7 hard macro that
runs at 1.125 GHz. In every cycle it corrects one vector of eight 14-bit
converter samples with a short cross-channel FIR per phase and hands eight
16-bit samples to the DDC, six cycles later. A block LMS engine adapts the
taps in the background from 2,048-sample snapshots held in four 256x128 SRAMs.
The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.

![Floorplan of the routed block of release 2.0](runs/timc_floorplan.png)

The picture is the floorplan of release 2.0's routed block (run
record-2.0), drawn by `make image`: the four SRAMs, the correction
array, the adaptation engine and the register logic, each in its own colour.
A standard cell takes its unit from its instance name or the module wire it
drives, and a gate that synthesis left unnamed from its neighbours in the
netlist. `runs/timc_routed.png` shows every routed wire of the same layout and
`runs/timc_placed.png` the placed cells.

**Release 2.0 passed sign-off with one own target open.** Its layout was
built from synthesis with this flow, and its run of record (record-2.0)
ended in SIGNOFF PASS with every own check passed but one: full-load standard-cell power at TT is
15.87 mW, 5.9% below release 1.1's 16.86 mW and short of the 10% cut
(15.17 mW) that release 2.0 aimed at, which stands open in
`signoff/pending` with its cause.

## Release

Release 2.0 is commit c604566, whose release run (release-2.0,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout) ended in
SIGNOFF PASS with 30 checks passed and exited 0 after 1,911 s
(`runs/2026-12-25-release-2.0.rst`). Release 1.1 is commit 4b95e89
and release 1.0 is commit 0412d58.

**What release 2.0 is and why.** Release 2.0 is the block's next full build,
made to lower the standard cells' power with the same function, ports,
latency, outline and specification targets. It folds release 1.1 into the
source: the stale-bank rule, which release 1.1 added as a functional ECO, now
stands in the capture unit's RTL, and the testbench is release 1.1's,
unchanged. Under that rule the engine never takes `u_snap1`, which
`make proof-snap1` proves over the capture unit and the engine's control, so
the engine's bank select is tied to `u_snap0` and its read path from
`u_snap1` is gone. `u_snap1` stays the second capture buffer, read by the
register port. The layout keeps release 1.1's outline, pin plan, SRAM
placement and power grid and is built again from synthesis.

A breakdown of release 1.1's power by unit and group
(`runs/2026-12-25-power-breakdown.rst`) put 3.48 mW of its 16.86 mW at full
load and TT into the clock tree and only 0.11 mW into the hold buffers on
scan paths. Each measure was then built on release 1.1's placement and
measured after the clock tree (`runs/2026-12-25-power-screens.rst`):

| Measure | Estimated saving, full load at TT | Measured on the placed screen | In release 2.0 |
|---|---|---|---|
| Scan chains within one clock gate's subtree | 0.11 mW | +0.04 mW (hold buffers on scan paths 2,188 to 81) | yes |
| Clock tree of BUFx4 and BUFx8, no dummy loads | 0.99 mW | 1.18 mW less | yes |
| Shorter tree: delay chains out, small gated nets driven by their gates | 0.52 mW | setup broken by 64 to 174 ps, not measured | no |
| 120 fewer flops at the product cut | 0.31 mW | not built: stage 3's low bits have 19 to 26 ps of slack at SS | no |

SRAM clock gates, clock-gate clones and the platform's multi-bit flops are
left out of this release, for the reasons in the integration notes
(`doc/integration.rst`, section 9) and the design review (P3, P4).

**Power before and after.** The table gives the standard cells' power from
the testbench's idle, partial and workload runs on each release's final
netlist with its extracted parasitics (`scripts/power_ratios.sh`), and the
four SRAMs' power as the estimate of their typical-only view, which is the
same in both releases.

| Load | Corner | Release 1.1 (record-1.1), mW | Release 2.0 (record-2.0), mW | Change | SRAMs (estimate), mW |
|---|---|---|---|---|---|
| idle | SS | 1.80 | 1.71 | -5.2% | 12.62 |
| idle | TT | 1.57 | 1.47 | -6.2% | 12.62 |
| partial | SS | 10.10 | 9.51 | -5.8% | 12.62 |
| partial | TT | 11.99 | 11.25 | -6.2% | 12.62 |
| full | SS | 13.93 | 13.15 | -5.6% | 12.63 |
| full | TT | 16.86 | 15.87 | -5.9% | 12.63 |

Idle is 13.0% of full load at SS and 9.3% at TT, and partial load 72.3% and
70.9%, within the specification's 15% and 85%. The change is taken on the
unrounded figures of the run records. The SRAM column was taken on run
build-2.0's netlist, since the view charges only the clock and the enables,
whose activity is the same in the final build.

**How each release is built.** Each release builds from its own commit
with `make signoff`, which rebuilds every result from committed files:

- release 2.0: `make signoff` on this commit builds from synthesis into
  `build/timc/`, signs off, and runs the own checks and the proofs beside
  it; `make views` gives its hand-off views;
- release 1.1: `git checkout 4b95e89 && make signoff` builds release 1.0 in
  `build/timc/` and the ECO in `build/timc_eco/`, and `make eco-views` gives
  release 1.1's views;
- release 1.0: `git checkout 0412d58 && make signoff`.

## Targets and results

The table compares the specification's targets with the figures of release
2.0's run of record (record-2.0, `make signoff SIGNOFF_FLAGS=--record` at
commit 89e558a on run slew-margin-2.0's layout), beside those of release
1.1's run of record.

| Target | Specification | Release 2.0 (record-2.0) | Release 1.1 (record-1.1) |
|---|---|---|---|
| Sample clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | +6.75 ps (TT +91.3, FF +135.6); shift +615.5 ps at SS | +6.6 ps |
| Hold at SS and FF | slack at least 0 | +8.57 ps at FF, +23.1 at SS, +14.9 at TT | +3.2 ps at FF |
| Port register skew | within 44.45 ps of the mean | 21.0 ps | 22.7 ps |
| Clock slew at TT | at most 60 ps | 54.3 ps | 30.5 ps |
| Signal slew | at most 320 ps | met | met |
| Latency, throughput | at most 7 cycles, 8 samples a cycle | 6 cycles, 8 | 6, 8 |
| Cells | about 52,000 (ceiling 104,000) | 49,563 synthesized (46,251 logic), 53,694 placed | 49,469, 54,918 |
| Flops | (none) | 5,935 | 5,952 |
| Outline | die 22,800 to 23,300 um2 | 213.408 x 109.08 um = 23,279 um2, 59.0% utilization | the same outline |
| Static IR drop | at most 3% | 1.03% | 0.97% |
| Standard-cell power, full load at TT | at most 15.17 mW (release 2.0's own target) | 15.87 mW, open | 16.86 mW |
| Idle and partial load | at most 15% and 85% of full | 13.0% / 9.3%, 72.3% / 70.9% at SS / TT | 12.9% / 9.3%, 72.5% / 71.1% |
| DRC | no class beyond a stock block's | 0 violations | 0 |
| Bench quality | (signoff) | coverage 99.59% of lines, 99.53% of branches; mutants 28 of 30, 17 of 20 in control logic | 99.59%, 99.08%; 28 of 30, 17 of 20 |

The first build of release 2.0 (run build-2.0) routed clean but broke the
slew limit on one net of 64 loads whose global-route estimate was 293 ps
and its extracted slew 411 ps; an ECO route of one buffer did not converge
(run eco-slew-2.0). The global-route stage now repairs slew with a 25%
margin, and the layout was routed again from there
(`runs/2026-12-25-release-2.0.rst`, section 2).

## Closed and open

Closed in release 2.0: release 1.1 folded into the source with one
testbench; the engine's unreachable read path from `u_snap1` removed on the
strength of a proof; the planted fault of the free term in the main
configuration; scan chains within one clock gate's subtree (scan-path hold
buffers 2,188 to 81 on the placed screen); a clock tree of BUFx4 and BUFx8
(1.18 mW less at full load and TT on the placed screen); slew repaired at
global route with a margin, so that the routed block meets the slew limit
without a rewiring ECO; release 2.0's run of record. Closed in release
1.1 and 1.0 as listed at their release commits.

Still open:

- full-load standard-cell power at TT is 15.87 mW against the 15.17 mW of a
  10% cut (`signoff/pending`, `power_full_load`); a shorter clock tree broke
  setup in every form tried, and stage 3 cannot take the product cut's
  adder (`runs/2026-12-25-power-screens.rst`);
- the ECO stage's rewiring path (hold repair, late port registers, slew)
  routes the whole block, which did not converge on release 2.0's first
  build; release 2.0 needed no new wires there, and a reroute of only the
  changed nets, as release 1.1's ECO did, is not in the stage;
- run record-2.0 ran from a clone outside the project's folder, so its lock
  check found no locked files and was not applicable; the release run
  compared them;
- mutant 95 of the bridge survives: it moves `reg_ack` of a request queued
  behind a cut-off buffer read by one `cfg_clk` cycle, a latency that the
  interface specification does not fix (`make proof-bridge` gives the
  counterexample and ends in PROOF FAIL);
- the proof of mutant 94 holds with `scan_en` at 0 only, two steps of the
  Booth proofs' composition rest on reasoning, and the proof that the engine
  never needs `u_snap1` assumes `scan_en` at 0; signoff still counts all five
  survivors, since it reads no outside proof;
- run rare fails its mean check with seeds 3 and 7 (one master saturates
  after 254 random commits); the bench runs seed 6;
- no run fills `u_snap1` across a swap, and the freeing edge is pinned only
  to within the spacing of the `BANK_STATUS` reads;
- the power figures take the clock pins at an ideal edge, so the larger
  slews of the smaller clock buffers are not charged;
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
(`make -j 3`). From a clean checkout of commit 5bd2900 with an empty HOME, `.ci/run` passed in 906 s (15 min), with nothing else running. `make signoff` rebuilds the block from synthesis to
GDS with fourteen threads on cores 0 to 13, builds the views, and then runs
signoff on cores 0 to 7 while the project's own checks and the proofs of the
surviving mutants (`make proofs`) run on cores 8 to 14
(`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`,
`SIGNOFF_FLAGS=--release` applies the release bars). The mutants, coverage
and planted fault run there. `make power-breakdown` gives the power by unit
and group on the placed database after the clock tree, and
`make power-breakdown-routed` on the final layout. `make image` draws the
pictures in `runs/`. Each stage saves a database under `build/timc/`, and
`make` redoes a stage only when the content of its scripts or sources has
changed, not their dates.

The RTL was frozen at commit 7293884. Since then `rtl/timc_array.sv` changed
twice for release 1.0, each for a report named in its commit message and in
the run record of run input-gate (commits b4eaf2a and 9681482). Release 2.0
folds release 1.1's free term into `rtl/timc_capture.sv` (commit c4265cf)
and ties the engine's bank select to `u_snap0` on the strength of
`make proof-snap1` (commit 80228c0).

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
| Power | `scripts/power_ratios.sh NETLIST [SPEF]` | full load at TT at most 15.17 mW; idle at most 15%, partial load at most 85% of full load |
| Scan shift through every chain | `make scan-shift` | each `scan_out` repeats its `scan_in` after exactly the chain's length |
| Hand-off views | `make check-views` | LEF against the database and the pin table; late and early Liberty arcs within 2 ps or 2% of flat timing at SS and FF; a parent's timing equal to the views' |
| Surviving mutants and the tie | `make proofs` (`make proof-booth`, `make proof-engine`, `make proof-snap1`) | mutants 6, 23, 92 and 94 equal to the RTL, each counter-mutant of the same line refuted; the engine never needs `u_snap1`, and the counter-mutant in which capture prefers the higher bank fails |

The power check fails above 15.17 mW at full load and TT (on release 1.1's
routed netlist it printed `POWER FAIL: full-load power at TT is 16.860740
mW, above 15.17 mW`), and a miss can stand only as `POWER OPEN` under its
own row `power_full_load` in `signoff/pending`. `make power-breakdown`
is a report, not a check, and fails on a missing SPEF or a dump cut before
its window ends.

In run record-2.0 the own checks gave SCAN PASS (8 chains, 5,935 flops),
XCHECK PASS, `check_floorplan: clean`, CHECK VIEWS PASS, VT PASS (2.03%
SLVT), GATING PASS (5,876 of 5,935 flops gated) and `POWER OPEN:
full-load power at TT is 15.870520 mW, above 15.17 mW, listed in
signoff/pending as power_full_load`, and the proofs PROOF PASS booth,
engine and snap1. Each proof runs beside a counter-mutant that must fail.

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
