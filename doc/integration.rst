======================
timc integration notes
======================

Integration datasheet
=====================

1. Design
---------

timc is the background mismatch-correction filter bank of one 8-way
time-interleaved 9 GS/s receive converter, hardened as a flat ASAP7 macro
that runs at 1.125 GHz. The transceiver holds one instance for each of its
four receive converters. Each instance takes the converter's deserialized
samples on its west edge, hands corrected samples to the DDC on its east edge,
and is controlled through a register port on its north edge. Its ports,
registers and handshakes are given in the timc interface specification, and
its function in the timc specification.

Release 3.0 is a full build of the design. It keeps the outline, pins,
supplies, SRAM placement and power grid of releases 1.0 to 2.1, so a parent
built for them takes it unchanged, but its clock tree, scan chains and timing
views are new. Its views are built by ``make views`` into
``build/timc/views/``. The figures in these notes come from release 3.0's
run of record (run record-3.0b) where a table names it, and otherwise from
run input-gate (commit 68995ee), the run of record of release 1.0, whose
outline, pins, supplies and blockages release 3.0 shares. Each table names
its run, so that a later run can replace its figures.

2. Hand-off views
-----------------

``make views`` writes the views listed below into ``views/`` of the build
folder. Every view names the build folder and the commit that made it in its
header, marked ``-dirty`` if the checkout held changes. The GDS has no comment
record, so it carries that line in its library name.

=====================  =================================================================
File                   Content
=====================  =================================================================
``timc.gds``           layout, with each SRAM as an empty cell of its LEF's name
``timc.lef``           abstract with outline, signal pins, supply pins and obstructions
``timc_ss.lib``        late timing view at SS (0.63 V, 100 C), library ``timc_ss``
``timc_ss_early.lib``  early timing view at SS, library ``timc_ss_early``
``timc_ff.lib``        late timing view at FF (0.77 V, 0 C), library ``timc_ff``
``timc_ff_early.lib``  early timing view at FF, library ``timc_ff_early``
``timc_ss.spef``       parasitics for the SS view
``timc_ff.spef``       parasitics for the FF view, the same extraction as for SS
``timc.v``             final netlist, without fillers, taps and supply ports
``timc_func.sdc``      functional mode constraints of the block
``timc_shift.sdc``     scan shift mode constraints of the block
``timc_scan.txt``      scan chain order: chain, position from ``scan_in``, flop instance
=====================  =================================================================

The platform has a single RC set, which the flow and sign-off extract alike,
so both Liberty views are timed with one extraction and the two SPEF files
hold the same parasitics. Both Liberty views of a corner are written in a
session that loads only that corner, because with both corners loaded the fast
view takes the slow clock-to-output. The views' constraints leave out the port
drivers and loads, so the arcs hold no driver delay. The block's own SDC finds
the register nearest the mean clock arrival with a procedure of the sign-off
tool. The SDC views name that register's clock pin instead, as chosen on this
layout at SS and FF together, so they are read without that procedure.

Each corner has a late and an early Liberty view of the cell ``timc``, with
the same pins and arcs in the same order. The late view holds the latest
clock-to-output of each output, as written by OpenSTA's ``write_timing_model``.
The early view is the late one with each clock-to-output table lowered at
every load by the flat spread between the latest and the earliest arrival at
that load, and each output transition by the spread of the slews at the port.
Both views hold the same setup and hold arcs, because ``write_timing_model``
already takes each hold arc from the earliest data paths. The clock-to-output
of the early view is up to 23.7 ps earlier than the late one at SS
(``ddc_data``) and up to 11.2 ps at FF.

The parent uses the views of one corner as listed below.

=====  =====================  =====================  =====================
Check  SS                     FF                     Read with
=====  =====================  =====================  =====================
Setup  ``timc_ss.lib``        ``timc_ff.lib``        ``read_liberty -max``
Hold   ``timc_ss_early.lib``  ``timc_ff_early.lib``  ``read_liberty -min``
=====  =====================  =====================  =====================

For example, a session at SS reads::

   read_liberty -max timc_ss.lib
   read_liberty -min timc_ss_early.lib

OpenSTA pairs the two libraries arc by arc, so both views of a corner must
come from the same run. The parent's timing gives the views' figures when its
clock is propagated. With an ideal clock, OpenSTA moves each arc by the views'
clock tree arcs, which it reports as macro clock tree delay.

``make check-views`` compares the views with the final database and its
parasitics. It requires the LEF's size, pins, sides and layers to equal the
database and the port table of the timc interface specification, M1 to M7 to
be blocked over the whole outline, and the supply pins to equal the M8 and M9
straps of the grid. It times the routed block flat at each corner without
derates and with ideal ports, and requires every setup and hold arc of the
converter and register inputs, every clock-to-output arc of the DDC and
register outputs, and the clock tree arcs to agree within 2 ps or 2%,
whichever is larger. The early view's clock-to-output arcs are compared in
the same way with the earliest flat arrival, and every other arc of the early
view must equal the late one. A second session at each corner instantiates
the block in a parent netlist, reads both views as above with a propagated
clock, and requires each clock-to-output, setup and hold of the parent's
timing to be the matching view's figure within 0.05 ps. Any missing section,
figure or unparsed line fails the check.
On run input-gate it passed with 1,389 LEF figures and 932 timing figures at
each corner, and the largest difference was 1.03 ps (``ddc_data[83]`` at SS,
where the view reads the driver's table without the block's own wire load).

The early views and the parent sessions came after run input-gate. The views
were written again from that run's routed database with them, and the check
passed with 1,391 LEF figures, 1,752 timing figures at each corner and 1,248
parent figures at each corner. The early arcs differ from the flat timing by
as much as the late ones (1.03 ps at SS and 0.81 ps at FF, ``ddc_data[83]``),
and the parent's figures match the views within 0.005 ps. The check failed, as
intended, on copies with one arc moved by 10 ps, one pin moved by four tracks,
a Liberty view cut short, a missing obstruction, a missing header line, one
early clock-to-output moved by 10 ps and one early hold arc moved by 10 ps. A
parent session whose early view names another cell failed on every early
clock-to-output, because OpenSTA then times hold with the late view.

3. Outline and pins
-------------------

The outline of run input-gate is listed below.

======================  ===========================================
Item                    Value
======================  ===========================================
Outline (die)           213.408 x 109.080 um, 23,279 um2
Core                    211.680 x 105.840 um, origin (0.864, 2.160)
Margin to the core      0.864 um west and east, 2.160 um south,
                        1.080 um north
Placement grid          rows of 0.270 um, sites of 0.054 um
======================  ===========================================

Every signal pin is a rectangle on the die edge, on a track of its layer (pitch
0.048 um, offset 0.012 um). The pins on the west and east edges are 0.084 x
0.024 um on M4, and those on the north and south edges are 0.024 x 0.084 um on
M5. The pins of run input-gate are listed below by edge.

======  =====  =====  ======================  =========================================
Edge    Layer  Pins   Span along the edge     Ports
======  =====  =====  ======================  =========================================
west    M4     115    y 88.464 to 107.808 um  ``adc_data``, ``adc_valid``, ``clk``,
                                              ``rst_n``
east    M4     129    y 88.464 to 107.856 um  ``ddc_data``, ``ddc_valid``
north   M5     80     x 98.064 to 113.232 um  ``cfg_clk``, ``cfg_rst_n``, ``reg_*``,
                                              ``irq``
south   M5     17     x 64.080 to 149.280 um  ``scan_en``, ``scan_in``, ``scan_out``
======  =====  =====  ======================  =========================================

The converter and DDC pins run from north to south in the folded phase order
0, 7, 1, 6, 2, 5, 3, 4, each phase with its bits in ascending order, and
``rst_n``, ``clk`` and ``adc_valid`` sit between phases 6 and 2 on the west
edge, ``ddc_valid`` at the same place on the east edge. On the north edge
``cfg_clk`` is at the centre (x = 106.704 um), with the inputs to its west and
``reg_ack``, ``irq`` and ``reg_rdata`` to its east, 0.192 um apart. Each
chain's ``scan_in`` stands beside its ``scan_out`` on the south edge, with
``scan_en`` in the middle.

4. Supplies
-----------

The block has one supply pair, VDD and VSS, at the nominal voltage of each
corner. Its grid runs from M1 rails through straps on M5, M6 and M7 to the
straps on M8 and M9, which are the block's supply pins. The pins of run
input-gate are listed below.

=====  =========  ======  =====  =====  ==================  ==============================
Layer  Direction  Net     Count  Width  First strap         Extent
=====  =========  ======  =====  =====  ==================  ==============================
M8     east-west  VSS     10     1.6    y 1.604 to 3.204    x 0.864 to 212.544
M8     east-west  VDD     10     1.6    y 4.304 to 5.904    x 0.864 to 212.544
M9     north      VSS     20     1.6    x 2.064 to 3.664    y 1.604 to 108.009
M9     north      VDD     20     1.6    x 4.764 to 6.364    y 2.151 to 108.009
=====  =========  ======  =====  =====  ==================  ==============================

Widths and positions are in um, and each set of straps repeats every 10.8 um.
The straps end inside the outline, so the parent joins them by overlap and not
by abutment. The parent continues its own M8 and M9 grid across the block at
the same pitch and offsets, so that its straps lie on the block's pins, or
joins the pins from a macro grid. Any other parent shape on M8 or M9 over the
block must keep the layer's spacing to the pins. Note that the cut between M8
and M9 needs an explicit cut pitch (0.114 um), because the default via array
breaks the GDS merge.

5. Blockages and halo
---------------------

The LEF blocks M1 to M7 and the threshold-voltage implant layers over the
whole outline. M8 and M9 carry no obstruction, and the block holds nothing on
them but its supply pins, since sign-off's routing check keeps signals on M1
to M7. The parent therefore routes no signal across the block, and uses M8 and
M9 over it only for its grid.

The parent keeps a placement halo of 2.16 um (eight rows) around the block,
as the block does around its own SRAMs. The halo leaves the parent's router
room to reach the pins on M4 and M5 at the edge, and rows that stop at the
halo keep their well taps.

6. Static IR drop
-----------------

The specification allows 3% on each rail for the whole path from the
parent's supply to the cells, and the drops of the two levels add. Sign-off
measured the block's static drop on release 3.0's layout (run record-3.0b)
from ideal supplies at the 20 M9 pin shapes of each rail, with each SRAM
counted at its view's power plus the specification's 3 mW, which sign-off
adds to every instance of the SRAM. The 3% is split as below: the block's
share covers its measured drop, and the parent keeps the rest from its
supply to the block's M8 and M9 pins.

=====  ========================  ===========  ============
Rail   Block drop (record-3.0b)  Block share  Parent share
=====  ========================  ===========  ============
VDD    0.96% (6.70 mV)           1.0%         2.0%
VSS    0.77% (5.37 mV)           1.0%         2.0%
=====  ========================  ===========  ============

7. Clocks
---------

``clk`` (1.125 GHz) and ``cfg_clk`` (250 MHz) are asynchronous to each other,
and every path between them ends on a two-flop synchronizer or a qualified
register. The parent treats them as asynchronous and adds no timing path
between them.

The clock insertion delays inside the block are listed below. They were
measured on the routed block of run record-3.0b (``make check-views``),
flat, one corner at a time, without derates and with an ideal edge at the
clock pin, which are the conditions of the views. The register mean is the
mean arrival at every register's clock pin, the reference from which the
port budgets count.

=========  ======  ===============  =============  =============
Clock      Corner  Earliest sink    Latest sink    Register mean
=========  ======  ===============  =============  =============
clk        SS      353.6 ps         585.2 ps       461.9 ps
clk        FF      203.8 ps         333.6 ps       265.0 ps
cfg_clk    SS      121.8 ps         136.6 ps       128.6 ps
cfg_clk    FF      70.1 ps          77.7 ps        73.8 ps
=========  ======  ===============  =============  =============

The clock slew at the clock pins is listed below (``make report-clock-pins``
on the routed block of run record-3.0b, flat, one corner at a time, without
derates). Here each clock pin is driven through the functional constraints'
BUFx4 driver, as in sign-off, so the arrivals lie 5 to 25 ps later than in
the table above. Each pin counts once, with the worse of its rising and
falling slew. The flops' worst slew at TT is the figure that sign-off holds to
60 ps. The four SRAM clock pins load the tree more than a flop and are listed
apart. Their worst slew, 104.4 ps at SS, is within the 227 ps of the SRAM
view.

=========  ======  ===========  ============  ===========  ============================
Clock      Corner  Sinks        Worst slew    Mean slew    Arrival, earliest to mean
                                                           to latest
=========  ======  ===========  ============  ===========  ============================
clk        SS      5,863 flops  75.7 ps       36.6 ps      378.7, 483.4, 598.6 ps
clk        TT      5,863 flops  53.3 ps       25.6 ps      274.9, 351.0, 433.5 ps
clk        FF      5,863 flops  43.2 ps       20.2 ps      215.3, 274.8, 339.5 ps
clk        SS      4 SRAMs      104.4 ps      91.6 ps      400.4, 464.3, 490.8 ps
clk        TT      4 SRAMs      77.3 ps       66.5 ps      290.6, 337.0, 356.9 ps
clk        FF      4 SRAMs      64.2 ps       54.1 ps      228.4, 265.1, 284.0 ps
cfg_clk    SS      86 flops     30.8 ps       24.7 ps      135.1, 138.6, 143.6 ps
cfg_clk    TT      86 flops     21.7 ps       17.3 ps      98.3, 100.9, 104.3 ps
cfg_clk    FF      86 flops     17.1 ps       13.5 ps      76.4, 78.7, 81.2 ps
=========  ======  ===========  ============  ===========  ============================

The worst flop of ``clk`` is a correlator register of phase 3 at SS and TT
and of phase 7 at FF (``u_adapt.u_correlator.g_phase[3]`` and ``[7]``), and
the worst SRAM pin is that of the error buffer.

The parent balances each instance's ``clk`` pin so that the block's register
mean lines up with the clocks of the converter's retiming stage and of the
DDC's capture registers, and likewise ``cfg_clk`` with the register port's
master. The pin is therefore a sink whose insertion delay is the register
mean, at SS and at FF. The Liberty views carry the earliest and latest sink as
their clock tree arcs, and the parent checks setup and hold at the boundary
with the views' port arcs, which hold the block's own clock latency to each
port register. The balance is taken from views of the routed block, because
the insertion delay changes until the block is routed.

8. Port budgets
---------------

The block was signed off with the port budgets listed below, from its
functional constraints. Each delay counts from the clock edge at the
register nearest the register mean. Every port was driven by a BUFx4 and
loaded with 10 fF, and the clocks carried a setup uncertainty of 27 ps
(``clk``) and 120 ps (``cfg_clk``) and a hold uncertainty of 8 ps.

=========================================  =========  ============  =============
Ports                                      Clock      Input delay   Output delay
=========================================  =========  ============  =============
``adc_valid``, ``adc_data``                clk        0 to 578 ps
``ddc_valid``, ``ddc_data``                clk                      0 to 400 ps
``reg_req``, ``reg_we``, ``reg_addr``,     cfg_clk    0 to 2.0 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``, ``irq``        cfg_clk                  0 to 2.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``        clk        0 to 356 ps   0 to 356 ps
``scan_in[7]``, ``scan_out[7]``            cfg_clk    0 to 1.6 ns   0 to 1.6 ns
=========================================  =========  ============  =============

The parent must deliver the converter's data at the pins within 578 ps after
the clock edge at the block's register mean, and must not change it before
that edge. The block in turn delivers the DDC data at its pins at least 400
ps before the next edge at the register mean, and holds it until the edge
itself. The resets
(``rst_n``, ``cfg_rst_n``) are asynchronous to both clocks and enter two-flop
synchronizers, so they carry no hold check and are bounded to 889 ps from the
pin to the synchronizers inside the block. The scan ports carry no data in
functional mode. In scan shift mode every port has 4.0 ns of the 10 ns period
on its own clock, except ``scan_en``. It is static through a shift but reaches
the clock gates and SRAM enables of both clocks, so, like the resets, it is
bounded to 889 ps from the pin to those endpoints and carries no input
budget.

9. Power
--------

The power of the block is listed below for release 3.0 (run record-3.0b),
with release 1.1's standard cells beside it (run propagated-1.1). Both
columns come from the testbench's idle, partial and workload runs on the
final netlist with its extracted parasitics (``scripts/power_ratios.sh``), at
SS and TT, with the clocks propagated through the built tree, so that each
clock pin is charged with the slew of its tree. The SRAM column is the four
SRAMs together, from the SRAM's typical-only Liberty at every corner, so it
is an estimate. It was taken on run build-2.0's netlist with an ideal clock
edge, since the view charges only the clock and the chip and write enables,
whose activity is the same in every build. The power ratios of the
specification are taken on the standard cells alone.

=======  ======  ===================  ===================  ===================
Load     Corner  Standard cells (mW)  Release 1.1 (mW)     SRAMs (mW)
=======  ======  ===================  ===================  ===================
idle     SS      1.86                 1.80                 12.62 (estimate)
idle     TT      1.48                 1.57                 12.62 (estimate)
partial  SS      9.66                 10.05                12.62 (estimate)
partial  TT      11.22                11.94                12.62 (estimate)
full     SS      13.31                13.87                12.63 (estimate)
full     TT      15.86                16.79                12.63 (estimate)
=======  ======  ===================  ===================  ===================

Idle power is 14.0% of full load at SS and 9.3% at TT, and partial load is
72.6% and 70.8%, within the specification's 15% and 85%. The standard cells
draw 5.6% less at full load and TT than in release 1.1, mostly because the
clock tree is built of BUFx4 and BUFx8 in place of BUFx12 (run
power-screens), which is short of the 10% cut (15.112 mW).

The SRAM figures barely move between loads because the SRAM view charges
1.345 pJ on every rise and fall of ``clk`` whatever ``ce_in`` and ``we_in``
do. At 1.125 GHz that is 3.03 mW of clock power for each SRAM, with 0.13 mW of
leakage, while an access adds only 0.013 pJ for each toggle of ``ce_in`` or
``we_in`` (7 uW for the four at full load). The view has no read or write
energy. The four SRAMs therefore come to 12.62 mW in every load, and 95.9% of
it is clock-pin energy. A real SRAM's clock energy would follow its chip
enable, so the flat figure is a property of the placeholder view.

The SRAM clocks are not gated. A clock gate in front of each SRAM would save
the standard cells only the clock net into the four macro pins, about
0.05 mW, and its saving inside the SRAM exists only in a view whose clock
energy follows the chip enable. It would also delay each macro clock by one
gate delay, which comes straight off the hold slack of the 552 macro inputs.
The gate is a measure for a derivative with a characterized SRAM, whose view
charges clock energy only on enabled cycles.

Sign-off's own power check on the workload at TT gives 40.49 mW for the block
(run record-3.0b), of which 24.66 mW in the SRAMs. The SRAMs' part is the same view's 12.66 mW
(12.11 mW internal, 0.03 mW switching on the read data, 0.52 mW leakage) plus
the 3 mW for each SRAM that the specification sets for IR analysis, which
sign-off adds to every instance of the SRAM. The factor of about two between
the two SRAM figures is that allowance, 12.0 mW for the four. These figures
were taken from the SRAM view's power tables, the bench's power report and
sign-off's instance power table of run input-gate, and sign-off gives the
same 24.66 mW for the SRAMs in run record-3.0b.

10. Four instances in the transceiver
-------------------------------------

The four instances stand in one column, all in orientation R0, so that each
faces its converter with its west edge and its DDC with its east edge. A
mirror about the vertical axis would turn the converter pins away from the
converter, and a mirror about the horizontal axis reverses the phase order on
both edges and puts the register port on the south edge, so neither is used.

The instances are placed with the same x origin and a y pitch of 129.6 um,
which leaves a channel of 20.52 um between neighbours. The pitch is a whole
number of grid periods (12 x 10.8 um), rows (480) and M4 and M5 tracks, so
that the parent's M8 and M9 straps lie on the pins of all four instances. The
channel holds the halo of both instances and the register port's 80 wires of
the lower instance and the 17 scan wires of the upper one. The column is
497.88 um tall and 213.408 um wide. These figures are derived from the pin
counts and the grid, and no parent layout has been built with them.

11. Resets
----------

Both resets are active low and act synchronously, each through a two-flop
synchronizer in its own clock domain, so each clock must run while its reset
is held. At power-up both resets are asserted together and each is held for
at least its minimum length, which is listed below from the timc
specification, section 5.

=============  =========  ====================  =============================================
Reset          Clock      Minimum length        Clears
=============  =========  ====================  =============================================
``rst_n``      clk        16 ``clk`` cycles     the ``clk`` domain, taps and adaptation state
``cfg_rst_n``  cfg_clk    5 ``cfg_clk`` cycles  the bridge's ``cfg_clk`` side and ``irq``
=============  =========  ====================  =============================================

After ``rst_n`` ends, the first vector accepted is the one sampled at the
third ``clk`` edge at which ``rst_n`` is high, and ``ddc_valid`` follows it 6
cycles later. The register port accepts no request while either reset is in
effect inside the bridge, and its outcome for a request in flight at a reset
is given in the timc interface specification, sections 5 and 6. ``clk`` may
run at any period from 889 ps up, or be stopped, while ``cfg_clk`` runs, and
register requests then wait for it.

12. Scan
--------

The design is full scan with eight chains, stitched by clock gate and
location, so their lengths and order change with each layout. Each clock
gate's flops form one group of a chain, so a chain leaves a gate's subtree
only between groups. No chain mixes clocks, so no lockup latch is needed. In scan shift mode ``scan_en`` is high, which opens
every clock gate and holds the SRAMs' chip enable low, and both clocks run at
100 MHz. The scan shift SDC holds SE at 1 on the pins of the scan flops and
not at the ``scan_en`` port, because an STA tool passes no clock edge through
an ICG whose SE is held constant, and the flops behind the gates would then
go untimed. The chains of run record-3.0b are listed below, with the output
polarity that the scan shift simulation on its final netlist found.

=====  =======  ======  ===============
Chain  Clock    Flops   ``scan_out``
=====  =======  ======  ===============
0      clk      838     true
1      clk      838     true
2      clk      838     true
3      clk      838     true
4      clk      841     inverted
5      clk      838     true
6      clk      832     true
7      cfg_clk  86      true
=====  =======  ======  ===============

The 5,949 flops are listed in chain order in the view ``timc_scan.txt``.
A chain's polarity follows from its length, since every stage inverts and no
inverter stands on any chain.

13. What the views leave out
----------------------------

The views omit the items listed below, and figures that rest on them are
estimates.

- On-chip variation. The Liberty views hold nominal delays, without the 5%
  derate on cells and nets and the 10% on the SRAMs that sign-off applies.
  With the derates, the worst converter setup and hold arcs and the latest DDC
  clock-to-output move by up to 36 ps at SS and 20 ps at FF (run m7-grid-eco,
  flat timing of the routed block), so the parent either times the block flat
  from the netlist and SPEF or keeps that margin on the block's ports.
- Input slew. The setup and hold arcs are scalars taken with an ideal edge at
  each input, so the parent drives every input at least as strongly as a BUFx4,
  the driver of the block's own sign-off.
- SRAM corners. The SRAM macro has a typical view only, which both Liberty
  views and the SRAM power use. The earliest ``clk`` sink and the SRAM power
  are therefore estimates.
- Power. The Liberty views carry no power data, and section 9 gives the
  figures.
- SRAM layout and antenna data. The GDS holds each SRAM as an empty cell, and
  the LEF carries no antenna areas, so the parent's DRC, LVS and antenna checks
  cannot see inside the block.
- Supply ports and physical cells in the netlist.
