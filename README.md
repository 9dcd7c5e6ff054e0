# timc

timc is the background mismatch-correction filter bank of an 8-way
time-interleaved 9 GS/s receive ADC, built as one flat ASAP7 hard macro that
runs at 1.125 GHz. In every cycle it corrects one vector of eight 14-bit
converter samples with a short cross-channel FIR per phase and hands eight
16-bit samples to the DDC, six cycles later. A block LMS engine adapts the
taps in the background from 2,048-sample snapshots held in four 256x128 SRAMs.
The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.

![Floorplan of the routed block](runs/timc_floorplan.png)

The picture is the floorplan of the routed block of run input-gate (commit
68995ee): the four SRAMs, the correction array, the adaptation engine and the
register logic, each in its own colour. A standard cell takes its unit from
its instance name or the module wire it drives, and a gate that synthesis
left unnamed from its neighbours in the netlist. `runs/timc_routed.png` shows every routed wire
and `runs/timc_placed.png` the placed block, both of the same run.

**The block is signed off.** Run input-gate, `make signoff` from a clean
checkout of commit 68995ee, gave SIGNOFF PASS (28 checks passed, 6 not
applicable with their reasons), and every own check passed. `signoff/pending`
is empty. Release 1.0 is commit 0412d58, described under "Release" below.

## Release

Release 1.0 is commit 0412d58: the design and flow of the run of record
(commit 68995ee) with its sign-off figures in `runs/signoff.csv` and an empty
`signoff/pending`. Its release run, `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of 0412d58 on a copy of the run of record's build
folder, rebuilt no stage (no input had changed in content), gave

    SIGNOFF PASS timc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check included and the release bars met, and every own check
passed. Every sign-off figure equals run input-gate's and the table below
(`runs/2026-12-24-release-1.0.rst`). Nothing is pending. The release run did
not rebuild the block from an empty folder; run input-gate did, at 68995ee.

## Targets and results

The table compares the specification's targets with the figures of run
input-gate, the run of record: `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 68995ee with an empty build folder, which took
14,177 s (3 h 56 min) on eight threads (`runs/2026-12-24-input-gate.rst`). Its sign-off
figures are in `runs/signoff.csv`, and every run is listed in
`runs/runs.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock, setup at SS with 5% OCV | 889 ps, slack at least 0 | +6.5 ps (TT +94.4, FF +137.9); shift mode +634.8 ps at SS | input-gate, 68995ee |
| Hold at SS and FF | slack at least 0 | +3.2 ps at FF, +17.6 ps at SS, +10.3 ps at TT; shift mode the same | input-gate, 68995ee |
| Port register skew | within 44.45 ps of the mean (signoff) | 22.7 ps at SS, 17.3 ps at FF; 0 of 255 registers over | input-gate, 68995ee |
| Clock slew at TT | at most 60 ps (signoff) | 30.5 ps | input-gate, 68995ee |
| Latency, converter to DDC | at most 7 cycles | 6 cycles (bench test=workload) | input-gate, 68995ee |
| Throughput | 8 samples a cycle | 8 (bench test=workload) | input-gate, 68995ee |
| Adaptation block, TAPS = 4 | at most 9,000 + 2,048 | 10,617 cycles (budget 8,569 beyond the capture) | input-gate, 68995ee |
| Cells | about 52,000 (ceiling 104,000) | 49,463 synthesized (46,109 logic), 54,912 placed | input-gate, 68995ee |
| Outline | about 2:1 at 54%; die 22,800 to 23,300 um2 | die 213.408 x 109.08 um = 23,279 um2; core 2.00:1 at 54.7% at the floorplan, 60.0% routed | input-gate, 68995ee |
| SLVT share | at most 32% of cells | 1.62% (RVT 64.98%, LVT 33.40%) | input-gate, 68995ee |
| Flops behind clock gates | at least 90% | 99.01% | input-gate, 68995ee |
| Idle power, SS / TT | at most 15% of full load | 12.9% / 9.3% (1.80 of 13.93 mW, 1.57 of 16.86 mW) | input-gate, 68995ee |
| Partial-load power, SS / TT | at most 85% of full load | 72.5% / 71.1% | input-gate, 68995ee |
| Static IR drop | at most 3% per rail | 0.97% VDD, 0.73% VSS (each SRAM counted as 3 mW) | input-gate, 68995ee |
| Power at TT, with SRAMs | (none) | 41.43 mW (SRAMs 24.66 mW, estimate; leakage 0.562 mW) | input-gate, 68995ee |
| DRC | no class beyond a stock block's | 0 violations | input-gate, 68995ee |
| Signal routing layers | M1 to M7, M8 and M9 for power | held by signoff's routing check and `make check-floorplan` | input-gate, 68995ee |
| Bench quality | (signoff) | coverage 98.98% of lines, 99.08% of branches; mutants 93.3% caught (28 of 30), 85% in control logic (17 of 20) | input-gate, 68995ee |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (each with its reason in the report) | input-gate, 68995ee |

The power ratios come from the testbench's idle, partial and workload runs
on the final netlist with its extracted parasitics (`scripts/power_ratios.sh`,
an own check), on the standard cells alone, since the SRAMs' view is typical
only. The power table with the SRAMs apart is in `doc/integration.rst`,
section 9.

## Closed and open

Closed on run input-gate: the port-register skew (22.7 ps against 44.45 ps,
once 49.1 ps on `u_array.stage1_valid`), idle power (12.9% at SS, once
20.0%), the die-area goal of the 2:1 outline, the engine's read from
`u_snap1` and the bridge's wait after a configuration reset (bench run
`test=rare`), the hand-off views with their check, and the scan chain order
as a view. Nothing stands in `signoff/pending`.

Still open, as weaknesses listed in `doc/design_review.rst` and the
integration notes rather than as failed checks:

- each Liberty output has one clock-to-output arc, the latest, so hold at
  the DDC is optimistic by up to 23.1 ps at SS and 10.7 ps at FF with the
  views (finding C7);
- after 256 tap generations the engine may take a snapshot taken under taps
  256 generations old, a known limitation of the tag rule that the
  specification states;
- five mutants survive, reasoned and not proved to change no output
  (`doc/verification.rst`);
- the SRAM figures rest on its typical-only view, and sign-off's and the
  bench's SRAM power estimates differ by a factor of about two;
- the view check times the block with the same OpenSTA as the views'
  writer, so it cannot catch an error that both share;
- the placement of four instances in a transceiver is derived from the pin
  counts and the grid, and no parent layout was built.

## Hand-off views

`make views` builds the hand-off views of the routed block into
`build/timc/views/` (or `views/` of the folder given as `BUILD`), each with
the build folder and commit that made it in its header:

| File | Content |
|---|---|
| `timc.gds` | layout, with each SRAM as an empty cell of its LEF's name |
| `timc.lef` | abstract: outline, signal and supply pins, M1 to M7 blocked |
| `timc_ss.lib`, `timc_ff.lib` | timing views at SS and FF, one corner a session |
| `timc_ss.spef`, `timc_ff.spef` | parasitics for each Liberty view (one RC set) |
| `timc.v` | final netlist |
| `timc_func.sdc`, `timc_shift.sdc` | functional and scan shift constraints |
| `timc_scan.txt` | scan chain order and lengths |

`make check-views` holds the views to the final database, its parasitics and
the interface specification's pin table, and `make signoff` runs it. The
integration notes (`doc/integration.rst`) give the outline, pins, supplies,
clocks, port budgets, resets, scan, power, the placement of four instances
and what the views leave out.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/timc.toml --only lock,design,bench,mutants,coverage`, the
flow through global placement with its constraint and supply checks, the
early sign-off run on the placed database, the floorplan check and the
four-state check. From a clean checkout with an empty HOME, `.ci/run` took
17 minutes at commit 2ae6356 and 26 minutes at commit 40e26b7, the second
while the release run used the other seven cores. `make signoff` rebuilds everything to GDS, builds the
views, runs the whole sign-off on that build folder and then the project's
own checks on the final layout (`SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars).
`make image` draws the pictures in `runs/`. Each stage saves a database under
`build/timc/` (or the folder given as `BUILD`), and `make` redoes a stage only
when the content of its scripts or sources has changed, not their dates.

The RTL was frozen at commit 7293884. Since then `rtl/timc_array.sv` changed
twice, each for a report named in its commit message and in the run record
of run input-gate: the input register's clock gate (commit b4eaf2a, for the
power-ratio report) and the valid register on the same gate (commit 9681482,
for sign-off's clock report). signoff's coverage check gave 98.98% of lines
and 99.08% of branches on run input-gate.

The project needs these tools, installed on the build machine:

- `signoff`, the project's sign-off command (only SIGNOFF PASS signs off);
- OpenROAD-flow-scripts with the asap7 platform, OpenROAD and Yosys;
- Verilator and Icarus Verilog;
- KLayout (GDS and the layout pictures), and xvfb from Debian for the
  OpenROAD pictures of `make image`.

`.ci/run` installs the Debian packages that the checks call beside them.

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
| Power ratios | `scripts/power_ratios.sh NETLIST [SPEF]` | idle at most 15%, partial load at most 85% of full load |
| Scan shift through every chain | `make scan-shift` | each `scan_out` repeats its `scan_in` after exactly the chain's length |
| Hand-off views | `make check-views` | LEF against the database and the pin table; Liberty arcs within 2 ps or 2% of flat timing at SS and FF |

On run input-gate every one of them passed on the final layout: SCAN PASS
(8 chains, 5,952 flops), XCHECK PASS, `check_floorplan: clean`, CHECK VIEWS
PASS (1,389 LEF figures and 932 timing figures a corner, largest difference
1.03 ps), VT PASS (1.62% SLVT), GATING PASS (99.01%) and POWER PASS.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | inputs and harnesses of the own checks |
