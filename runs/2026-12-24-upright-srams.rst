==============================
Run record: upright SRAM pairs
==============================

1. Summary
----------

The SRAMs now stand upright in two facing pairs, and every SRAM pin has an
access point. The run is from the working tree at the time, at TAPS = 3, from
synthesis through detailed placement, pin access and a trial global route.

2. Cause
--------

With the macros rotated by 90 degrees, each signal pin became a 24 nm M4
square on a horizontal long edge. M4 routes east to west, and the pin lies
inside the macro's M1 to M4 obstruction, so the router had no planar way in
and no via from above. Pin access stopped on the first pin of each macro::

    [ERROR DRT-0073] No access point for u_adapt.u_buffers.u_error.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_adapt.u_buffers.u_regressor.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_adapt.u_buffers.u_snap0.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_adapt.u_buffers.u_snap1.u_macro/rd_out[0] (fakeram_256x128).

3. Fix
------

The pairs stand upright, flush with the south edge, error and regressor in
the south-west corner and the snapshot banks in the south-east corner. In each
pair the west macro is mirrored (MY) and the east one is unrotated, so both
pin edges face a channel of 22.32 um between the macros (rows of 18 um between
the 2.16 um halos). The pins are reached on M4 from the channel. The south
margin grew from 1.08 to 2.16 um, so that the macro origin is a multiple of
0.048 um and every SRAM pin falls on an M4 track.

The SRAM supply stripes now run east to west on M4 and the core's M5 straps
cross them, so the macro grid joins M4 to M5 directly. pdngen skips 109 vias
where an M5 strap only partly overlaps a stripe end at a macro edge
(PDN-0110). Every macro still has vias on both supplies, which the CI report
checks.

The converter pins span the 15.4 um band above the west pair, the DDC pins
the same band above the east pair, both in the folded order 0, 7, 1, 6, 2, 5,
3, 4 with ``rst_n``, ``clk`` and ``adc_valid`` (or ``ddc_valid``) in the
middle. Pin access now finds a planar access point on all 1,068 SRAM pins::

    #macroGenAp            = 1068
    #macroValidPlanarAp    = 1068
    #macroNoAp             = 0

4. Results
----------

The table compares the rotated floorplan with the upright one. Timing is at
placement with ideal clocks, over both corners.

=============================  ==================  ==================
Figure                         Rotated             Upright
=============================  ==================  ==================
Die (um)                       204.984 x 103.68    204.768 x 104.76
Core (um)                      203.256 x 101.52    203.040 x 101.52
Utilization at floorplan       53.5%               53.8%
Utilization after placement    not recorded        56%
SRAM pins without access       all                 0 of 1,068
func setup WNS / TNS (ps)      +0.77 / 0           -2.91 / -2.91
func hold WNS (ps), ideal      +1.05               -6.39
shift setup WNS (ps)           not recorded        +719.6
Global route usage             19%                 16.1%
Global route overflow          0                   0
=============================  ==================  ==================

The one setup miss is a band-filter register of the engine
(``u_adapt.u_filter.g_pair[7].pair[15]``). Hold is not repaired before the
clock tree. The placed density is even, as the table below shows (cell area
over row area in each region).

================  ===========
Region            Density
================  ===========
Band above pairs  42.3%
West channel      41.5%
Centre            47.5%
East channel      31.2%
================  ===========

Neither the band nor the channels are crowded. Global route shows no overflow
on any layer, with M2 at 33% and M3 at 30% of their capacity. The placement
picture is in ``timc_placed.png``.

5. Not checked
--------------

Detailed routing into the channels was not tried in this run. The IR drop of
the SRAM supplies through the new M4 to M5 vias was not computed. The port
register skew depends on the clock tree and was not judged here.
