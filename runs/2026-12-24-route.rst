======================================
Run record: routing and first sign-off
======================================

1. Summary
----------

The block was routed to GDS from the second clock tree (see the clock-tree
run record of the same date), and the sign-off timing and layout checks were
run on it. Detailed routing converged to no violation, and setup and hold
passed at every corner in both modes. Two checks failed, and both causes are
fixed in the flow. The run is from the working tree at the time.

2. Routing
----------

Detailed routing took 44 minutes on 8 threads and converged from 10,552
violations after the first pass, most of them end-of-line keep-outs on M2::

    [INFO DRT-0199]   Number of violations = 10552.
    [INFO DRT-0199]   Number of violations = 1282.
    [INFO DRT-0199]   Number of violations = 562.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The wires total 254,335 um, of which M3 carries 102,027 um, M2 72,725 um and
M4 49,608 um. M5 to M7 carry less than 30,000 um together.

3. Sign-off
-----------

The table lists the sign-off figures of the routed block.

================================================  ==========
Figure                                            Result
================================================  ==========
Setup slack, func, SS (ps)                        +7.0
Setup slack, shift, SS (ps)                       +722.8
Hold slack, worst (func and shift, FF) (ps) +1.9      
Clock latency, clk, SS (ps)                       371
Clock skew, clk (ps)                              108
Clock-pin slew, typical (ps)                      45.6
Port register skew (ps)                           68.3
Router violations                                 0
Utilization                                       58.4%
================================================  ==========

Setup, hold, routing, placement, grid, macros, parasitics, constraints and
exceptions passed. Two checks failed::

    fail slew/func/SS: 24 pins over; worst _52778_/A2 0.3476 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.068331 ns (at most 0.04445),
         u_bridge.u_clk_side.u_request_sync.q$_DFF_P_/CLK at 0.3032, mean 0.3715

4. Causes and fixes
-------------------

The slew misses are all loads of one net of the correlator, 78 loads behind a
BUFx10. Placement repaired slew with estimated wires, but nothing repaired it
again once the clock tree and the routed wires were known. The global route
stage now runs ``repair_design`` on global-route parasitics ahead of timing
repair, which found and buffered that net.

The port register that missed is the last flop of a scan chain, which drives
``scan_out`` and so counts as a port register in func mode. The skew pass of
the clock tree stage covered only the converter and DDC registers. It now
also takes the first and last flops of chains 0 to 6 and measures the mean
over ``clk`` registers only. That pass added 37 buffers in place of 31.

The kit's decks were then run on the GDS. LVS passed, with the SRAMs as
black boxes. DRC failed on two rules that stock blocks never break::

    fail rule/M6.W.2: 178 of 'Max. vertical width of M6 : 640nm' at (92.96, 56.40) ...
    fail rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Both lie in the supply grid's stacks from the M5 straps to the M8 straps. At
each crossing pdngen drops an M6 and an M7 pad of 0.054 x 1.536 um, the width
of the stack's cut array under a 1.6 um M8 strap. Such an M6 pad is wider than
M6 allows across its direction, and the M7 pad encloses V7 by too little.
This is not fixed. The likely fix is M7 straps, so that no stack passes M6
and M7 bare, or a cut array of at most 0.64 um, and it needs the flow to run
again from the power grid.

5. Not checked
--------------

The power and IR checks could not run, because the testbench does not build
in sign-off's activity run (``Import package not found: 'timc_model_pkg'``).
The logic checks (equivalence, structure, crossings) were not run. DRC ran on
47 of the 231 windows of the die.

The flow with both fixes was routed again from the clock tree. Its global
route met setup by 0.02 ps and hold by 9.53 ps with no overflow, and its
detailed routing converged to no violation in 54 minutes. The flow's own
extraction then read setup at -2.27 ps and hold at +0.17 ps, and 4 pins
over the 320 ps slew limit on another net, which detailed routing lengthened
after the global-route repair. Sign-off has not been run on that layout, and
the DRC fault of the grid is still in it.
