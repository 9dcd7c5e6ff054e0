==================================================
Run record: four taps and the engine's sample path
==================================================

1. Summary
----------

The first syntheses decided TAPS, and the first global route at four taps
found one long path in the engine, which a register stage closed. The runs
are from the working tree at commits 110b31d (three taps) and 7293884 (four
taps with the sample-path stage), through global route, on the upright
floorplan.

2. Choice of TAPS
-----------------

ORFS synthesis at the slow corner gave 40,761 cells at TAPS = 3 and 49,756 at
TAPS = 4, against a planned size of about 52,000. Four taps come nearest. The
power estimate from the testbench's activity on the three-tap netlist put
partial load at 66% and idle at 5% of full load (typical corner), so the
engine draws about a third of full load and a fourth tap in the array leaves
a wide margin under 85%. The block time at four taps is 10,617 cycles, 8,569
after the allowance of 2,048 for the fourth tap.

3. Cause of the miss
--------------------

At four taps the placed design met setup with ideal clocks (+0.38 ps), but
repair after the clock tree and at global route left the engine's first
band-filter pre-adder short::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -126.365 |   -18785.1 |    -3782.3 |    200 | u_adapt.u_filter.g_pair\[7\].pair\[16\]$_DFF_P_/D
    final |       2 |     158 |       23 |      0 |    23 |    +0.0% |  -43.283 |   -17464.8 |     -175.7 |      7 | u_adapt.u_filter.g_pair\[7\].pair\[16\]$_DFF_P_/D

The path starts at an SRAM read-data register at one of the south corners,
goes through the 8:1 lane select and the pass select, and ends in the
17-bit pre-add of the newest and oldest filter samples in the centre. The
read registers sit near their SRAMs, 70 to 100 um from the filter.

4. Fix
------

The selected sample is registered after the lane select, with the pass select
ahead of the register, and every control signal of a pass is delayed by one
cycle to match. The contents of the buffers, accumulators and masters are
unchanged bit for bit (unit testbench at TAPS = 2, 3 and 4, and the top
testbench), and the block time grows by one cycle a pass.

5. Results
----------

The table compares the runs. Timing is at the slow corner, over both corners
where the flow reports them, after the stage's own repair.

===================================  =============  =============  =============
Figure                               TAPS 3         TAPS 4         TAPS 4, stage
===================================  =============  =============  =============
Synthesized cells                    40,761         49,756         49,810
Synthesized area (um2)               10,975         12,160         12,175
Die (um)                             204.8 x 104.8  213.4 x 109.1  213.4 x 109.1
Setup WNS at placement (ps)          -2.91          +0.38          +18.61
Setup WNS at global route (ps)       +0.05          -43.3          -3.66
Setup TNS at global route (ps)       0              -178           -13.0
Hold WNS at global route (ps)        +9.53          +8.57          +10.00
Global route overflow                0              0              0
===================================  =============  =============  =============

6. Not checked
--------------

The power estimate at four taps was still running when this record was
written. Detailed routing of the four-tap design is the next run.
