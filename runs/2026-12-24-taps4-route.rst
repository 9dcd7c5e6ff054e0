===========================================
Run record: four-tap layout, first sign-off
===========================================

1. Summary
----------

The four-tap design (run taps4b, working tree after commit 7293884, flow
stages as committed in 70944c8) was routed to GDS on the upright floorplan,
and signoff's layout, timing, LVS and structure checks were run on it. DRC,
power, IR drop and the logic proofs were not run.

2. Routing
----------

Detailed routing on 6 threads converged in eight passes::

    [INFO DRT-0199]   Number of violations = 12475.
    [INFO DRT-0199]   Number of violations = 1570.
    [INFO DRT-0199]   Number of violations = 888.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.

The signal wires total 310,845 um, mostly on M2 to M4. Global route used
18.9% of the resources with no overflow.

3. Sign-off
-----------

Placement, macros, grid, routing, LVS, corners, parasitics, electrical, sdc,
constrained, exceptions and size passed. Structure passed once the eight
unread bits of ``reg_wdata`` above bit 23 were listed. Three items failed::

    fail setup/func/SS: -0.013457 ns (at least 0), adc_data[72] to u_array.stage1_data[72]$_DFF_P_/D; 10 of 12592 endpoints miss
    fail hold/func/FF: -0.003935 ns (at least 0), u_adapt.u_buffers.sram_we[3]$_DFF_P_/QN to u_adapt.u_buffers.u_regressor.u_macro/we_in; 3 of 12551 endpoints miss
    fail port_skew/func/SS/clk: 0.053097 ns (at most 0.04445), u_array.stage1_data[27]$_DFF_P_/CLK at 0.4496, mean 0.3965; 14 of 256 port registers over

4. Diagnosis
------------

The setup misses are converter input paths, which have no logic. The input
registers sit about 53 ps late on the clock tree against the mean arrival,
so the 578 ps input delay, counted from the mean, leaves them short. The same
late clock is the port-skew miss. The next run should pull these registers'
clock leaves onto the mean arrival (the skew pass already delays early ones)
and let hold repair reach the SRAM write enables at the fast corner.

5. Results
----------

The table gives the figures of the routed four-tap block.

====================================  ===========
Figure                                Result
====================================  ===========
Setup slack, func, SS (ps)            -13.5
Hold slack, FF (ps)                   -3.9
Port register skew (ps)               53.1
Router violations                     0
Die area (um2)                        23,279
Standard-cell area (um2)              7,767
Synthesized cells                     49,806
====================================  ===========
