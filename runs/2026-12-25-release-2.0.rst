============================================================
Run record: record-2.0 and release-2.0, release of 2.0
============================================================

1. Summary
----------

Release 2.0 is a full build from synthesis of the folded RTL (the stale-bank
free term in the capture unit, the engine's bank select tied to ``u_snap0``)
with the two power measures that the placed screens supported: scan chains
stitched within one clock gate's subtree and a clock tree of BUFx4 and BUFx8
without dummy loads (run power-screens). The build of record is run
slew-margin-2.0: run build-2.0's synthesis, floorplan, placement and clock
tree, routed again from global route after the slew repair below. Its sign-off
run of record is record-2.0, ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 89e558a, and its release run is release-2.0 (section
6).

2. The slew repair
------------------

Run build-2.0 routed with 0 violations, but the sign-off run on it
(pre-record-2.0) failed ``electrical`` on one net::

    fail  slew/func/SS  44 pins over; worst place2755/A 0.4111 ns (at most 0.32), _64544_/A1 0.4095 ns (at most 0.32)

The net, ``net2756``, is a BUFx10 inserted by the placement repair, driving
64 OA211x2 and one BUFx5 over a box of 30 x 22 um. The global-route stage
repairs slew on the global router's parasitics, where the net read 293 ps at
``place2755/A``, under the 320 ps limit; extracted, it read 411 ps.

The ECO stage then repaired slew on the extracted layout (commit 9285f93):
``repair_design`` inserted one buffer and left 0 slew violations, and the
stage destroyed the wires of the 2 changed nets and of the 92 nets on the
cells next to the new buffer. Its detailed route walked the whole block and
found violations far from the edit::

    [INFO DRT-0199]   Number of violations = 2045.
    [INFO DRT-0199]   Number of violations = 1327.
    [ERROR DRT-1231] Pin u_array.u_row3.rounded\[7\]$_DFF_P_/SI does not have access point

The third pass ended with that error at half of the block. Instead of routing
an ECO, the global-route stage now repairs slew with a margin of 25%
(``repair_design -slew_margin 25``, commit 22b291f), so that a net that reads
240 ps or more on the global router's estimate is buffered before detailed
routing. On the same placement the stage found 31 slew violations (one
before), resized 11 cells and buffered 21 nets, and ended with setup +0.02 ps
and hold +9.82 ps on its estimate and no overflow. Detailed routing from there
took 2 h 23 min with fourteen threads (1 h 46 min in build-2.0) and needed
eight passes (13,576, 1,526, 966, 66, 14, 9, 9 and 0 violations). On the
extracted layout the ECO stage then read::

    max slew violations 0
    eco: hold 8.57 ps, 0 leaf nets with late port registers, 0 slew violations, new wires: no

so it swapped flavours only (34,620 cells to RVT; SS leakage of the standard
cells 0.687 to 0.349 mW) and changed no wire.

3. Run of record
----------------

Run record-2.0 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 89e558a with ``build/`` linked to run slew-margin-2.0's folder.
``make`` found every stage's inputs unchanged by content and rebuilt nothing.
The tool's last line and the project's own checks and proofs, in the order in
which they ran::

    SIGNOFF PASS timc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SCAN PASS: 8 chains, 5935 flops, scan_out equals scan_in delayed by each chain's length
    XCHECK PASS
    check_floorplan: clean
    CHECK VIEWS PASS
    VT PASS
    GATING PASS
    POWER OPEN: full-load power at TT is 15.870520 mW, above 15.17 mW, listed in signoff/pending as power_full_load
    POWER OPEN: every other item passed; open: power_full_load
    PROOF PASS booth: mutants 6 and 23 leave timc_row.sample unchanged (12 lemmas proved, 4 counter-mutant runs fail with counterexamples, 26 s)
    PROOF PASS engine: restart PASS (141 s), restart_counter FAIL (3 s), pass_end PASS (2 s), pass_end_counter FAIL (14 s), pass_end differs in scan shift at clock 2061
    PROOF PASS snap1: tied PASS (6 s), untied PASS (6 s), prefer_high FAIL (88 s), prefer_high breaks '!(waiting_bank && fresh[1])' at step 1029, clk edge 515

``make signoff`` exited with status 0 after 1,789 s (30 min), started at
23:45 UTC. The clone lay outside the project's folder, so signoff found no
locked files beside it and left the lock check out (``N/A lock there is no
../shared/lock, so nothing was compared``); the release run (section 6) ran
from a clone in the project's folder. The record rewrote the 25 figures of
``timc`` in ``runs/signoff.csv``; the 25 rows of ``timc_eco``, whose
configuration left main with release 1.1's ECO, were removed from the file.

The planted fault on the free term was caught (``faults 1 of 1``), and the
mutant draw moved with the RTL: 28 of 30 mutants and 17 of 20 in control
logic were killed, with the same five survivors as in release 1.1 (6, 23,
92, 94 and 95) on the same lines, which signoff still counts because it reads
no outside proof. Coverage is 99.59% of lines and 99.53% of branches.

4. Figures
----------

===============================  ======================  ======================
Figure                           record-1.1 (b97eb0b)    record-2.0 (89e558a)
===============================  ======================  ======================
setup slack, SS (TT, FF)         +6.48 ps                +6.75 ps (+91.3, +135.6)
setup slack, shift mode, SS      (not in this table)     +615.5 ps
hold slack, FF (SS, TT)          +3.24 ps                +8.57 ps (+23.1, +14.9)
port skew, SS                    22.66 ps                21.03 ps
clock slew, TT                   30.5 ps                 54.3 ps
cells, synthesized               49,463                  49,563 (46,251 logic)
cells, placed                    54,912                  53,694
flops                            5,952                   5,935
cell area                        7,732.0 um2             7,527.3 um2
utilization                      not recorded here       59.0%
static IR drop                   0.97%                   1.03%
DRC, judged rules                0                       0
SLVT share                       1.62%                   2.03%
gated flops                      (not in this table)     5,876 of 5,935
power at TT, signoff             41.43 mW                40.47 mW (SRAMs 24.65)
line / branch coverage           99.59% / 99.08%         99.59% / 99.53%
mutants, all / control           28 of 30, 17 of 20      28 of 30, 17 of 20
===============================  ======================  ======================

The clock insertion from ``make check-views``, flat and one corner a session
with an ideal edge at the clock pin: ``clk`` 354.4 to 574.9 ps over its sinks
with a register mean of 448.8 ps at SS, 202.9 to 319.4 ps and 256.1 ps at FF;
``cfg_clk`` 121.5 to 133.9 ps and 128.0 ps at SS, 69.9 to 77.4 ps and 73.5 ps
at FF.

5. Power
--------

The power check (``scripts/power_ratios.sh`` on the final netlist and its
SPEF, standard cells only, from the testbench's idle, partial and workload
runs) printed::

    corner      idle_mw   partial_mw      full_mw  idle/full partial/full
    TT           1.4736      11.2472      15.8705      0.093      0.709
    SS           1.7091       9.5112      13.1526      0.130      0.723

=======  ======  ==================  ==================  ========
Load     Corner  record-1.1 (mW)     record-2.0 (mW)     Change
=======  ======  ==================  ==================  ========
idle     SS      1.802               1.709               -5.2%
idle     TT      1.571               1.474               -6.2%
partial  SS      10.095              9.511               -5.8%
partial  TT      11.986              11.247              -6.2%
full     SS      13.931              13.153              -5.6%
full     TT      16.861              15.871              -5.9%
=======  ======  ==================  ==================  ========

Full load at TT is 5.9% below release 1.1, short of the 10% cut (15.17 mW),
and stands open as ``power_full_load`` in ``signoff/pending``. Idle is 13.0%
and 9.3% of full load at SS and TT, and partial load 72.3% and 70.9%, within
the specification's 15% and 85%. The figures take each clock pin at an ideal
edge, so the larger clock slews of the BUFx4 and BUFx8 tree (54.3 ps against
30.5 ps at TT) are not charged to the flops.

6. Release run
--------------

Run release-2.0 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit c604566, the release commit, which holds the design and flow
of 89e558a, run record-2.0's ``runs/signoff.csv`` and its record, and the
README at that run. The clone lay in the project's folder, so signoff
compared the locked files. It ran on the same build folder, started at 00:18
UTC, and ``make`` found every stage's inputs unchanged by content and rebuilt
nothing. The tool's last line and the own checks and proofs::

    SIGNOFF PASS timc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SCAN PASS: 8 chains, 5935 flops, scan_out equals scan_in delayed by each chain's length
    XCHECK PASS
    check_floorplan: clean
    CHECK VIEWS PASS
    VT PASS
    GATING PASS
    POWER OPEN: full-load power at TT is 15.870520 mW, above 15.17 mW, listed in signoff/pending as power_full_load
    POWER OPEN: every other item passed; open: power_full_load
    PROOF PASS booth: mutants 6 and 23 leave timc_row.sample unchanged (12 lemmas proved, 4 counter-mutant runs fail with counterexamples, 23 s)
    PROOF PASS engine: restart PASS (167 s), restart_counter FAIL (4 s), pass_end PASS (3 s), pass_end_counter FAIL (15 s), pass_end differs in scan shift at clock 2061
    PROOF PASS snap1: tied PASS (8 s), untied PASS (8 s), prefer_high FAIL (104 s), prefer_high breaks '!(waiting_bank && fresh[1])' at step 1029, clk edge 515

The report marks the release bars as applied (``release`` true) with no check
left out. The lock check passed (3 of 3 items), and the record check, which a
``--record`` run leaves out, passed (27 of 27 items): every figure of
``runs/signoff.csv`` was measured again and lies within its bound. The
planted fault was caught again and coverage and mutants gave run
record-2.0's figures. ``make signoff`` exited with status 0 after 1,911 s
(32 min).

7. Not done
-----------

Neither run rebuilt the layout: both ran on run slew-margin-2.0's folder,
whose synthesis, floorplan, placement and clock tree are run build-2.0's.
``make`` compares each stage's inputs by content, and found those of every
stage unchanged at commits 89e558a and c604566, so they equal the inputs
that built them from synthesis. ``make proof-bridge`` is not part of ``make signoff``,
because mutant 95 changes an output and the proof ends in PROOF FAIL
(verification notes, section 6.3). The SRAM power estimate was not taken
again on the final netlist (the integration notes, section 9, say why).
