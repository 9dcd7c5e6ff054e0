=================================================================
Run record: power-screens, measures judged after the clock tree
=================================================================

1. Summary
----------

Run power-breakdown (``runs/2026-12-25-power-breakdown.rst``) found that the
clock tree draws 3.48 mW of release 1.1's 16.86 mW at full load and TT, and
the hold buffers on scan paths only 0.11 mW. The measures of the plan were
therefore screened on release 1.1's own placement, so that each screen
differs from the baseline only in the measure. Every screen started from
release 1.1's global placement (or its detailed placement with the new
chains), ran the flow's scan stitching, detailed placement, clock tree and
clock-tree repair stages with eight threads, and was measured with
``scripts/power_breakdown.sh --db`` on the repaired database: the bench's
idle, partial and workload runs simulated on the database's own netlist, and
OpenSTA's power at TT and SS with the placement estimate of the wires. The
baseline is release 1.1's placed database after the clock tree, measured the
same way in run power-breakdown.

Three different measures were built. Chains stitched within one clock gate's
subtree removed most scan-path hold buffers but saved no power. A clock tree
of BUFx4 and BUFx8 without dummy loads cut full-load power at TT by 1.18 mW
(6.9%) and idle by 0.12 mW. A shorter tree, with the delay chains above the
clock gates taken out or the small gated nets driven by their gates, broke
setup by 64 to 174 ps and was not measured for power. The third measure of
the plan, fewer flops at the product cut, was not built, because stage 3 has
too little slack for the adder that it would need (section 5). The measures
that work fall short of the 10% cut, and the release build carries the
first two.

2. Screens measured for power
-----------------------------

Each row is one screen, with the hold buffers that clock-tree repair
inserted, the setup and hold slack after it (placement estimate, both
corners) and the standard-cell power in mW.

=========  ===============================================  ============  ===========  ==========  ======  =======  ======  ======  =======  ======
Screen     Change against the row above it                  Hold buffers  Setup (ps)   Hold (ps)   TT      TT       TT      SS      SS       SS
                                                                                                    idle    partial  full    idle    partial  full
=========  ===============================================  ============  ===========  ==========  ======  =======  ======  ======  =======  ======
baseline   release 1.1 (run power-breakdown, placed)        3,903         -1.46        +4.26       1.440   11.973   17.015  2.197   10.677   14.660
s1         chains stitched within each clock gate's group   2,001         +0.07        +9.98       1.528   12.027   17.057  2.247   10.703   14.683
s9         tree of BUFx4 and BUFx8, BUFx4 roots and leaves  3,373         -1.43        +9.40       1.287   11.097   15.944  2.034   9.932    13.760
s12        and no dummy loads                               4,202         +0.35        +8.48       1.321   11.036   15.833  2.055   9.869    13.651
s11        and leaf clusters of 20 sinks within 25 um       3,983         +0.35        +8.59       1.311   11.016   15.802  2.044   9.850    13.624
=========  ===============================================  ============  ===========  ==========  ======  =======  ======  ======  =======  ======

The tool's lines of the two screens that the release build follows::

    breakdown 4_2_cts_repair.odb TT: idle 1.528, partial 12.027, full 17.057 mW, groups and units add up within 0.1%
    breakdown 4_2_cts_repair.odb: 0 cells in "other", 81 of 2001 hold buffers on scan paths
    breakdown 4_2_cts_repair.odb TT: idle 1.321, partial 11.036, full 15.833 mW, groups and units add up within 0.1%
    breakdown 4_2_cts_repair.odb SS: idle 2.055, partial 9.869, full 13.651 mW, groups and units add up within 0.1%

The groups at full load and TT, in mW, show where each measure acted.

============================  ========  =======  =======
Group                         baseline  s1       s12
============================  ========  =======  =======
clock tree buffers            3.059     3.058    1.739
clock gates                   0.129     0.129    0.115
flop clock pins               2.064     2.065    2.068
flop outputs                  2.274     2.332    2.325
hold buffers on scan paths    0.119     0.008    0.017
hold buffers on other paths   0.185     0.279    0.405
other combinational           9.090     9.091    9.072
leakage                       0.097     0.095    0.093
============================  ========  =======  =======

The idle ratio at SS reads 14.8% to 15.3% on every placed database, the
baseline included, because leakage at SS is 1.07 to 1.11 mW before the flow's
post-route Vt swap moves cells with slack to RVT. On release 1.1's routed
layout SS leakage is 0.57 mW and the ratio is 12.9%, so the placed ratio at SS
does not predict the routed one.

3. Measures
-----------

3.1 Chains within one clock gate's subtree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scan_stitch.tcl`` groups the flops by the clock gate above them,
takes the groups in seven vertical strips of equal count, south to north and
back, and stitches each group as one serpentine, so that a chain crosses
between subtrees only between groups::

    timc scan: 152 clock groups on clk, 3 on cfg_clk
    timc scan chain 0: 839 flops, 10 paths between clock groups
    timc scan chain 5: 839 flops, 28 paths between clock groups

The scan-path hold buffers fell from 2,188 to 81 and their power from 0.119
to 0.008 mW. The longer hops inside a spread group raised the switching of
the flop outputs by 0.058 mW, and the functional hold buffers rose from 1,715
to 1,920 (0.094 mW more), so full load at TT moved by +0.042 mW. The
estimate of run power-breakdown (0.11 mW) held for the scan-path buffers
alone. The measure stays in the release build: it costs 0.25% at full load,
removes about 1,900 cells, and keeps hold on the scan paths within a subtree
in both modes.

3.2 Smaller clock buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``-root_buf BUFx12`` and ``-buf_list`` including BUFx12, the tree
builder gave every gated net a BUFx12 root and BUFx12 branches: 737 BUFx12
drew 2.26 mW at full load and TT. The tree of s9 uses BUFx4 at the roots and
leaves and BUFx4 or BUFx8 in between; s12 also leaves out the tree builder's
dummy loads (367 cells, 0.16 mW). The clock tree buffers fell from 3.06 to
1.74 mW, and the buffers above every gate, which toggle in idle too, from
0.93 to 0.67 mW. The mean register arrival rose from 457 to 521 ps and the
gated groups spread further, so clock-tree repair inserted 4,202 hold
buffers, which toggle with data and took 0.22 mW of the saving. The
estimate for BUFx4 below the gates (0.84 mW) and dummy loads (0.15 mW) came
to 0.99 mW, and the screen measured 1.32 mW on the tree and 1.18 mW in all.
s11's larger leaf clusters saved a further 0.03 mW, within the spread of one
placement to the next, and the release build keeps s12's clusters.

3.3 A shorter tree
~~~~~~~~~~~~~~~~~~

The tree builder pads the branches above the clock gates with delay buffers
to balance the gates' subtrees. Measured on s1, those chains overshoot: with
them the gated groups' mean arrivals spread from 407 to 517 ps, and without
them (their delay taken off each group's path) most would fall within 340
to 380 ps. Four screens tried to shorten the tree:

=======  ==================================================================  =============================================================
Screen   Change                                                              Result after the clock tree and its repair
=======  ==================================================================  =============================================================
s7       every delay buffer above a gate taken out, loads moved to its       gated groups from 347 to 505 ps (sd 26.5 ps, as before); hold
         input net, ungated chain cut to the gated mean (on s1's tree)       endpoints 825 to 1,077; repair stopped after 30 min
s8       each chain above a gate cut to its last buffer                      only 9 of 35 buffers removable, since most drive several loads
s13      gated nets of at most 24 flops within 40 um driven by an ICGx2      63 nets; port registers -35.2 to +27.5 ps after four passes,
         (on s12's tree)                                                     clock-gate check of the input gate -63.6 ps after repair
s14      s7's removal on s12's tree                                          48 buffers removed, mean arrival 521 to 468 ps; setup -173.9 ps
                                                                             on 542 endpoints (``u_array.u_row0.product_sum``) before
                                                                             repair, against -82.0 ps on s12; stopped
=======  ==================================================================  =============================================================

The chains therefore balance real skew between the array's clock gates, and
taking them out moves it onto the stage 3 paths of every row. In s13 the
small nets came about 50 ps early, the port pass moved the input registers'
clock gate 81.6 ps up its branch to bring them to the new mean, and its
enable from ``adc_valid`` then missed the gate's setup check. Neither was
measured for power, and the release build keeps the tree builder's chains
(60 BUFx4 in s12, 0.24 mW at every load).

The tree builder's own options did not shorten the tree: ``-delay_buffer_derate``
at 0 and 0.5 (s5, s6) and ``-balance_levels`` (s4) gave a database equal to
s1's in every figure read (2,001 hold buffers, +0.07 ps setup, mean arrival
457.2 ps). A BUFx8 root (s10) left setup at -138.3 ps.

3.4 Fewer flops at the product cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row registers the carry-save sum and carry of stage 3 (55 flops), and
stage 4 uses bits 9:0 only through the sticky bit and the carry into bit 10.
Registering those two in place of 17 low flops would save 120 flops, about
0.31 mW at full load and TT by run power-breakdown's estimate. It needs a
10-bit carry and zero detection (about five gate levels) behind the
carry-save tree in stage 3. On release 1.1's placed database the D pins of
``product_sum`` bits 7 to 9 have 19 to 26 ps of setup slack at SS, and the
worst bit of the register 8.2 ps, so stage 3 cannot take the adder, and the
six-cycle latency leaves no stage to move it to. The measure was not built.
Every other pipeline cut of the array carries what the next stage reads.

4. Screens for timing only
--------------------------

Before the power screens, three trees were built on the same placement and
read for timing after repair only:

=======  ==============================================================  ============  ===========
Screen   Change                                                          Hold buffers  Setup (ps)
=======  ==============================================================  ============  ===========
s2       release 1.1's chains, BUFx4 leaves and no dummy loads           5,138         -15.38
s3       s1's chains, BUFx4 and BUFx8 list with a BUFx12 root            3,474         -10.10
s10      s9 with a BUFx8 root                                            3,513         -138.30
=======  ==============================================================  ============  ===========

5. Not checked
--------------

The screens ran on release 1.1's netlist, not on release 2.0's, and with
eight threads where the release build uses fourteen. Power rests on the
placement estimate of the wires and on ideal clocks at the clock pins, as
in the baseline, so a tree of smaller buffers, whose clock slews are larger,
is measured without the extra internal power that a slower edge costs. The
screens were not routed. s7 and s14 were stopped during repair, and s13
and s10 were not measured for power. A last screen, s15, with BUFx2 leaf
buffers on s12's tree, was stopped during its repair to free the cores for
the release build, so smaller leaf buffers were not judged. The clock slew
was read only as
repair's report of slew violations, of which there were none.
