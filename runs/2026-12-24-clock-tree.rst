=======================================
Run record: clock tree and global route
=======================================

1. Summary
----------

The clock trees of ``clk`` and ``cfg_clk`` were built on the upright
floorplan, timing was repaired at both corners, and the block was routed
globally without overflow. The run is from the working tree at the time. Two
trees were built. The second bounds the tree builder's clusters and adds a
pass that brings the port registers onto the mean clock arrival, and it is
the one that was routed.

2. First tree
-------------

The tree builder takes each of the 132 clock gates on ``clk``, with its own
subtree, as a macro sink. It grouped them four at a time over up to 168 um,
and the 157 ungated flops in clusters of 50 um::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
    [INFO CTS-0206] Best clustering solution was found from clustering size of 20 and clustering diameter of 50.

One leaf buffer of the ungated tree stood 50 um from its flops, which reached
128 ps of slew at the slow corner, and a clock gate in row 7 reached 150 ps.
The ungated input registers came out 6 ps early to 35 ps late against the mean
arrival of all registers, outside the 30 ps bound.

3. Fix
------

The clusters are bounded to 12 sinks within 20 um, and the clock gates to 4
within 30 um. Clock wires longer than 40 um are buffered once the SRAM clock
pins hang on the tree. A pass then measures each port register against the
mean arrival and puts a BUFx4 in front of the clock pins of every leaf
net's port registers that arrive more than 15 ps early. Three passes added 31
buffers::

    timc cts: pass 1, mean arrival 413.9 ps, 22 leaf nets delayed
    timc cts: pass 2, mean arrival 415.1 ps, 8 leaf nets delayed
    timc cts: pass 3, mean arrival 415.5 ps, 1 leaf nets delayed

Each SRAM clock pin is hung on the nearest net of the ungated tree that
drives sinks, 10 to 22 um from its driver.

4. Results
----------

The table compares the two trees. Slew and arrivals are at the slow corner,
with the placement estimate of the wires (``make report-clock``). Timing is
over both corners, after repair.

============================================  ===============  ===============
Figure                                        First tree       Second tree
============================================  ===============  ===============
Worst slew on the clock tree (ps)             150.0            69.6
Converter registers from mean (ps)            -6.4 to +34.9    -2.3 to +9.4
DDC registers from mean (ps)                  -12.8 to +29.0   -2.0 to +15.3
Mean register arrival (ps)                    393.3            415.4
Setup WNS after tree repair (ps)              +1.09            -3.59
Hold WNS after tree repair (ps)               +8.52            +9.90
Hold buffers after the tree                   2,733            2,655
Setup WNS at global route, before (ps) -44.9                   -48.9
Setup WNS at global route, after (ps)         +0.05            +0.05
Hold WNS at global route (ps)                 +10.01           +9.53
Hold buffers at global route                  222              130
Cell area at global route (um2)               12,049           12,036
Global route overflow                         0                0
============================================  ===============  ===============

At the fast corner the second tree puts the converter registers 2.7 to 10.8
ps and the DDC registers -0.8 to +9.2 ps from the mean. Most hold buffers sit
on scan paths between subtrees of different clock gates, which the flow times
with ``scan_en`` left free.

5. Not checked
--------------

The flow measures slew at the slow corner only. Sign-off holds clock pins to
60 ps at the typical corner, which this run did not load. The insertion delay
of about 415 ps is well above what a tree of this size needs, because the
tree builder balances the ungated flops against the clock gates' subtrees
with a chain of delay buffers.
