==================================================================
Run record: release 2.1, power, testbench, ECO rerouting, rebuild
==================================================================

1. Summary
----------

Release 2.1 keeps release 2.0's RTL, floorplan, flow settings and routed
layout, and closes items of release 2.0's open list: the power figures now
charge each clock pin with the slew of its tree, run rare's mean check
follows the saturation of the master update, run rare judges ``u_snap1``
filled across a swap, the freeing edge and a late ``ADAPT_EN`` clear, and the
ECO stage's rewiring path routes only the nets that it changes. Run
record-2.1 rebuilt the block from an empty build folder in the project's
folder (section 5), and run release-2.1 signed off the release commit on
release 2.0's layout (section 6).

2. Power with propagated clocks
-------------------------------

The power check (``scripts/power_ratios.sh``), its report script and the
breakdown read the functional constraints without the flow's
``clock_tree_built`` switch, so every clock pin was charged with an ideal
edge. ``scripts/power_clocks.tcl`` now propagates each clock whose source net
drives a buffer or inverter (commit d6017ba). On the routed netlists both
``clk`` and ``cfg_clk`` qualify, and on the synthesized netlist neither.
``POWER_CLOCKS=ideal`` keeps the ideal edges for a comparison. A netlist
read with parasitics in which no tree is found stops the report (commit
f3d252d). Both guards were seen to fail::

    Error: power_report.tcl, 56 POWER_CLOCKS is 'propagate', not auto or ideal
    Error: power_report.tcl, 63 no clock tree found in .../1_synth.v, which has parasitics

Runs propagated-1.1 and propagated-2.0 are the power check at commit d6017ba
on record-1.1's and record-2.0's final netlists and SPEF. The simulation
gave the same windows as before. The ideal-edge figures were then taken with
``POWER_CLOCKS=ideal`` on the same dumps, and they equal the published
figures of both runs of record to the last digit. The table gives both, in
mW of the standard cells.

=======  ======  ===========  ===========  ===========  ===========
Load     Corner  1.1 ideal    1.1 prop.    2.0 ideal    2.0 prop.
=======  ======  ===========  ===========  ===========  ===========
idle     SS      1.8015       1.8002       1.7091       1.7152
idle     TT      1.5709       1.5698       1.4736       1.4786
partial  SS      10.0948      10.0514      9.5112       9.4966
partial  TT      11.9854      11.9355      11.2472      11.2226
full     SS      13.9307      13.8715      13.1526      13.1316
full     TT      16.8606      16.7916      15.8705      15.8347
=======  ======  ===========  ===========  ===========  ===========

Propagation takes 0.15% to 0.43% off partial and full load. The group rows of
``report_power`` at full load and TT place the change in the flops
(Sequential 4.271 to 4.230 mW in release 2.0, 4.208 to 4.158 mW in release
1.1). The kit's flop tables charge the most clock-pin energy at the
sharpest edge (a falling SDFHx1 clock costs 0.511 fJ at 5 ps and 0.497 fJ
at 40 ps). Release 2.0's idle figures rise by 0.35%, where the tree's own
buffers carry most of the power.

With propagated clocks, release 2.0 draws 5.7% less than release 1.1 at full
load and TT (ideal edges: 5.9%), short of the 10% cut. The power check's
threshold is now 15.112 mW, 90% of run propagated-1.1's 16.7916 mW (commit
29a0845), and ``power_full_load`` in ``signoff/pending`` gives 15.83 mW. Idle
is 13.0% and 9.3% of full load at SS and TT in release 1.1 and 13.1% and
9.3% in release 2.0, and partial load 72.5% and 71.1%, and 72.3% and 70.9%,
within the specification's 15% and 85%. Both runs took about 49 minutes
while the rebuild of section 5 loaded the machine. The breakdown on release
2.0's final netlist with the same dumps propagated both clocks and gave the
same totals (15.835 mW at full load and TT, ``BREAKDOWN PASS``).

``make report-clock-pins`` (``scripts/clock_pins.tcl``) gives the slew and
arrival at the flop and SRAM clock pins per clock and corner. On record-2.0's
layout the flops' worst slew on ``clk`` is 76.8, 54.3 and 44.2 ps at SS, TT
and FF (mean 37.6, 26.3 and 20.6 ps), and the worst at TT equals sign-off's
``clock_slew_ps`` of 54.3 ps. The SRAM clock pins reach 104.7 ps at SS,
within the SRAM view's 227 ps. The integration notes, section 7, give the
table.

3. Testbench
------------

Run rare failed its mean check with seeds 3 and 7 in release 2.0's
testbench. With seed 3 the update on tag 3 started from master p7 of offset
0 at 8,386,171. The gradient step took it to 8,495,081, which the first
saturation held at 8,388,607, and the mean correction of 59,920 pushed it
past the limit again, so that the second saturation kept it there and only
seven phases took the correction::

    check failed at clk edge 109063 (969570070): after the update under FREEZE: sum of masters of offset 0 is 21276386, reference 21336309

Every ``MASTER`` register read back equal to the model, which follows the
specification's master update, so the check was at fault and not the RTL.
Seed 7 is the same case on p3. The model now returns the part of each sum
that the second saturation takes off, and the mean check allows for it
(commit be92b7e). signoff takes twelve bench runs at most, and the bench has
twelve (a ``design.json`` with the two seeds added failed the design check
with ``14 runs (at most 12)``). ``make bench-seeds`` therefore runs rare with
seeds 1 to 9 as runs of their own, in ``make ci`` and among the own checks of
``make signoff`` (commit 2d7d6cd)::

    run rare seed 3: BENCH PASS
    run rare seed 7: BENCH PASS
    SEEDS PASS: 9 runs

With the allowance taken out of the mean check every seed failed, seed 3 at
clk edge 109063 as before.

Run rare gained three parts (commit 0101149), which the verification notes,
section 5.1, describe: ``ADAPT_EN`` cleared one edge after a capture into
``u_snap0`` completes, with the update that the engine then runs judged
against the model and its masters written at the limit so that the
correction clips; ``u_snap1`` filled across the start step's swap, judged by
its full bit in ``BANK_STATUS`` and its words through the buffer port; and
two ``BANK_STATUS`` reads that sample the state one edge before and exactly
at the swap edge that frees a stale bank, which pins the freeing edge to its
cycle under the read timing of the interface specification, section 3.1.
Eight planted faults, one for each new or changed check, stand in
``signoff/timc.toml`` (commits 20423ed and 0ed11de), and run rare with seed 6
caught each of them (``PASS faults 9 of 9 items passed, 405 s``, with
``free_stuck``).

The windows and figures of runs workload, partial and idle came out
unchanged (``bench_cycles`` 35129, full load from 144 to 31107.9 ns, idle
from 1746.9 to 12414.9 ns, partial load from 1729.1 to 12397.1 ns).

======================  ======================  ======================
Figure                  Release 2.0 testbench   Release 2.1 testbench
======================  ======================  ======================
mutants caught          28 of 30                28 of 30
control mutants         17 of 20                17 of 20
line coverage           99.591% (487 of 489)    99.591% (487 of 489)
branch coverage         99.533% (213 of 214)    99.533% (213 of 214)
planted faults caught   1 of 1                  9 of 9
run rare, simulated     120 us                  139 us
======================  ======================  ======================

The new parts reach no line, branch or drawn mutant that the other runs
leave, so coverage and mutants stand as before, with the same five survivors
and no new one. The checks of the new parts' set-up steps (the outcome of
the clear, ``STATUS`` after the start step, ``GENERATION`` after its swap)
stop the run when they fail, but no fault was planted for them.

4. ECO stage
------------

The ECO stage's rewiring path now routes only the nets whose pins it
changed, by release 1.1's method (commits 2680371 to 91193d9): the other
nets stay fixed special wiring within 10 um of the edit and are set aside
elsewhere, the routing runs in rounds checked with ``drt::check_drc`` around
the edit, and ``scripts/compare_wiring.py`` fails the stage when any other
net gains wires. The comparison failed as intended on a copy with one point
of ``_00000_`` moved by 144 nm. Runs eco-planted and eco-unchanged are
recorded in ``runs/2026-12-26-eco-planted.rst``.

On a copy of release 2.0's routed database the stage still changed no wire
(run eco-unchanged, ``make eco-unchanged``, 771 s with four threads): wires,
cells, masters and places equal release 2.0's ECO output. On the planted
copy (``hold8250`` removed, hold about -9.88 ps on its path, and
``place2603`` downsized from BUFx10 to BUFx2 on its 56-load net, 57 slew
violations) the repairs worked, with 0 slew violations after
``repair_design`` and one hold buffer, but the routing of the 6 changed nets
did not converge. Rounds 1 to 3 left 9, 2 and 5 new markers, each between a
rerouted neighbour and its own neighbour, and round 4 was stopped at 84
router violations after its first iteration. The item stands open as
``eco_reroute`` in ``signoff/pending``. The stage's wall time on the planted
copy, its timing after repair and a sign-off routing check of a repaired
layout were therefore not measured, and no late port register was planted.

5. Rebuild from an empty build folder
-------------------------------------

Run record-2.1 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 448870c in the project's folder, with ``build/`` linked to an empty
folder, started at 01:32 UTC with fourteen threads on cores 0 to 13. Its
inputs are those of release 2.0's layout, so it should have rebuilt that
layout exactly. Synthesis did: the netlist differed from release 2.0's only
in the source paths of its attributes. Floorplan, scan swap, power grid,
global placement, scan stitching and detailed placement gave logs equal to
release 2.0's line for line.

The clock tree stage diverged at its port-skew passes, after the tree
builder's output, which was the same::

    record-2.1:  timc cts: 25 port skew buffers
                 timc cts: port registers from -16.4 to 18.7 ps of the mean arrival 522.1 ps
    record-2.0:  timc cts: 27 port skew buffers
                 timc cts: port registers from -30.3 to 18.9 ps of the mean arrival 521.9 ps

The stage walks the port registers in the order of ``lsort -unique`` over
their OpenDB handles (``flow/cts.tcl``), and a handle's text holds the
object's memory address, so the order, the first late leaf moved and every
later move can change between two sessions. The detailed placement after
the tree then held 50,360 cells against 50,362, and the first pass of
detailed routing found 13,732 violations against 13,576.

Global route then found the same 31 slew violations and ended with setup
+0.05 ps and hold +10.06 ps on its estimate (+0.02 and +9.82 ps in release
2.0). Detailed routing took 3 h 41 min in six passes (13,732, 1,651, 961,
65, 3 and 0 violations), against 2 h 23 min and eight passes in release
2.0, on a machine that the other runs of this record loaded as well. The
figures at the ECO stage's input are compared below, from the flow's timing
on the extracted layout (no OCV table, so not sign-off's figures).

===============================  ==============  ==============
Figure at the ECO stage          record-2.0      record-2.1
===============================  ==============  ==============
cells before the ECO             53,678          53,777
setup, worst slack               +8.33 ps        +5.67 ps
hold, worst slack                +4.41 ps        +5.42 ps
setup rounds before the swap     none            2 (250 cells faster)
cells in the six swap passes     35,393          33,507
hold after the swap              +8.57 ps        -2.56 ps
new wires                        no              yes
===============================  ==============  ==============

Setup stood below the stage's 6 ps margin, so the stage first made 250
cells faster, and hold then fell to -2.56 ps, below its 3 ps floor. The
clone holds commit 448870c, whose rewiring path repairs hold (2 buffers, 4
nets with changed pins, 111 nets on cells next to them) and then routes the
whole block, the path that did not converge on release 2.0's first build.
Its first pass left 1,415 violations, and its second pass had 1,288 at 80%
at 06:51 UTC, when the run was stopped after 5 h 19 min, so record-2.1 gave no sign-off
verdict, and its figures cannot be compared with record-2.0's beyond the
table above.

Run eco-rebuild is release 2.1's ECO stage (``flow/eco.tcl`` at commit
4a3e809) on a copy of record-2.1's routed database, with four threads on
cores 11 to 14. It read the same hold of -2.56 ps, inserted 2 hold buffers,
and routed only the 4 changed nets, in two rounds::

    eco: round 1, 0 router markers against held wiring, 1 new markers in the windows
    eco: round 2, 0 router markers against held wiring, 0 new markers in the windows
    wiring: 54475 nets before, 54477 after, 2 added, 2 rerouted, 0 removed, 0 other nets changed
    WIRING PASS
    eco: 4 nets routed again in 698 s

The stage ended with setup +9.36 ps and hold +9.62 ps on the flow's timing of
its extracted result, 0 slew and capacitance violations, 0 router markers in
the edit's windows and no antenna violation, and took 1,765 s in all. Its
database was not taken through the final stage or sign-off. Two builds of one commit give
different layouts, and the second needed rewiring, which release 2.1's ECO
stage finished on a copy and the clone's older stage did not. Both stand open in ``signoff/pending``
(``rebuild_order``, ``eco_reroute``). The fix, sorting the port registers by
name, changes the layout and is left to its own release.

6. Release run
--------------

Run release-2.1 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit eb376d8 in the project's folder, with ``build/``
linked to a copy of run slew-margin-2.0's folder, the layout of run
record-2.0, started at 04:55 UTC beside the rebuild of section 5. ``make``
redid the ECO stage, whose scripts changed, and every stage after it. The
stage read ``eco: hold 8.57 ps, 0 leaf nets with late port registers, 0 slew
violations, new wires: no`` and swapped the same 34,620 cells to RVT as in
release 2.0. The tool's last line and the own checks and proofs::

    SIGNOFF PASS timc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SCAN PASS: 8 chains, 5935 flops, scan_out equals scan_in delayed by each chain's length
    XCHECK PASS
    SEEDS PASS: 9 runs
    CHECK VIEWS PASS
    VT PASS
    GATING PASS
    POWER OPEN: full-load power at TT is 15.834720 mW, above 15.112 mW, listed in signoff/pending as power_full_load
    clocks propagated: clk,cfg_clk
    POWER OPEN: every other item passed; open: power_full_load
    PROOF PASS booth: mutants 6 and 23 leave timc_row.sample unchanged (12 lemmas proved, 4 counter-mutant runs fail with counterexamples, 34 s)
    PROOF PASS engine: restart PASS (152 s), restart_counter FAIL (3 s), pass_end PASS (3 s), pass_end_counter FAIL (13 s), pass_end differs in scan shift at clock 2061
    PROOF PASS snap1: tied PASS (6 s), untied PASS (6 s), prefer_high FAIL (103 s), prefer_high breaks '!(waiting_bank && fresh[1])' at step 1029, clk edge 515

The report marks the release bars as applied (``release`` true) with no check
left out. The lock check passed (2 of 2 items), the record check passed (27
of 27 items) against run record-2.0's ``runs/signoff.csv``, which the
release commit keeps because the layout is the same, and the faults check
caught all nine planted faults (``PASS faults 9 of 9 items passed, 449
s``). The power check gave the figures of run propagated-2.0 to the last
digit (idle 1.4786 and 1.7152 mW, partial 11.2226 and 9.4966 mW, full
15.8347 and 13.1316 mW at TT and SS). ``make signoff`` exited with status 0
after 3,963 s (1 h 6 min) on the loaded machine.

7. Not done
-----------

Run record-2.1 did not reach sign-off within this record (section 5), and
run eco-rebuild's database was not signed off, so
no run of release 2.1 was both a rebuild and a run of record, and
``runs/signoff.csv`` holds record-2.0's figures. The ECO stage's planted test
did not converge (section 4), and its wall time, its timing after repair and
a sign-off routing check of a repaired layout were not measured. The seeds 3
and 7 runs are not among signoff's bench runs, whose number it caps at
twelve, and run only in ``make bench-seeds``.
