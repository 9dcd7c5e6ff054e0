=======================================================
Run record: bank-free, the run of record of release 1.1
=======================================================

1. Summary
----------

Run bank-free is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 4259055, pinned to eight threads, started at 06:39 UTC.
Its build folder was started empty in this session at 02:07 UTC, where a
clean checkout of commit e9323cb ran ``make gds views`` and rebuilt release
1.0 from synthesis to GDS in 10,639 s (2 h 57 min). No file that a release
1.0 stage reads differs between e9323cb and 4259055, so the record run
rebuilt only the GDS and views of release 1.0 (the Makefile and the Liberty
view script had changed) and then every stage of the ECO. The rebuilt release
1.0 layout is the one of run input-gate: its final netlist and DEF are equal
byte for byte, and the synthesized netlist and SPEF differ only in source
paths and dates.

``make signoff`` now signs off release 1.0 on cores 0 to 7 while the ECO is
built and signed off on cores 8 to 14. The tool's last lines::

    SIGNOFF PASS timc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS timc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both configurations wrote their figures to ``runs/signoff.csv`` (25 rows
each). Every own check of release 1.0 passed: SCAN PASS, XCHECK PASS,
``check_floorplan: clean``, CHECK VIEWS PASS, VT PASS, GATING PASS and POWER
PASS. On the ECO's layout SCAN PASS (8 chains, 5,952 flops), XCHECK PASS on
the patched RTL, ``check_floorplan: clean`` and CHECK VIEWS PASS (1,391 LEF,
1,752 timing and 1,248 parent figures a corner) followed. ``make signoff``
then exited with status 2 after 3,313 s (55 min), in its last step::

    make[3]: Circular build/timc_eco/5_3_eco_placed.def <- build/timc_eco/6_final.odb dependency dropped.
    Error: eco_free.tcl, 107 eco: net u_adapt.u_capture.g_bank\[0\].swap_full exists already
    make[3]: *** [Makefile:373: build/timc_eco/5_3_eco_placed.def] Error 1
    make[1]: *** [Makefile:415: eco-own-checks] Error 2

The make that ``own-checks`` starts for the Vt-mix, clock-gating and
power-ratio checks did not inherit the ``-o`` flags that keep the ECO's
stage databases as they are, so it tried to remake the ECO's stages on the
ECO's own final database. Both scripts stopped before writing anything, but
they overwrote the logs ``1_synth.log`` and ``5_3_eco.log`` of the ECO stage
(the lines quoted below were read before that). Commit 653f6e1 names the
ECO's own checks one by one in a single make, and ``make eco-own-checks``
from a clean checkout of it on the same build folder gave SCAN PASS, XCHECK
PASS, ``check_floorplan: clean``, CHECK VIEWS PASS, VT PASS (1.62% SLVT),
GATING PASS (99.01%) and POWER PASS (idle 12.9% and 9.3%, partial 72.5% and 71.1% of full load at SS and TT).

2. ECO
------

The edit found its nets by query and placed its six cells on filler sites::

    eco: bank 0 stale net _15369_, enable u_adapt.u_capture.g_bank\[0\].u_state_gate.enable
    eco: bank 1 stale net _15382_, enable u_adapt.u_capture.g_bank\[1\].u_state_gate.enable
    eco: eco_bank0_swap_full at (123.768, 31.320) um, 0.756 um from u_adapt.u_capture.g_bank\[0\].full$_SDFF_PP0_
    eco: eco_bank1_gate_enable at (119.016, 30.240) um, 1.242 um from u_adapt.u_capture.g_bank\[1\].u_state_gate.u_icg
    eco: 6 cells added, 14 fillers fewer in all

Routing took two rounds (``runs/2026-12-25-eco-route.rst``)::

    eco: round 1, 9 new violations in the window
    eco: round 2, 0 new violations in the window
    eco: routed in 2 rounds, 4 nets kept regular (_08214_ _15359_ _15824_ net2800), 1 clock markers kept clear
    wiring: 55227 nets before, 55233 after, 6 added, 11 rerouted, 0 of 1075 clock nets rerouted

Sign-off's frozen check passed with outline, pins, pin order, placement and
clock tree kept and no exception, and its figures are 6 cells added, 0
removed, moved or resized, and 17 nets rerouted (the six new nets, the ten
nets with new pins and ``net2800``). equiv proved the final netlist equal to
the released synthesized netlist with the same edit, and rtl matched it to
the patched RTL with the same 8 of 18,715 points on random cycles as in
release 1.0. The bench, gatesim, coverage and mutants ran on the patched
sources.

3. Before and after
-------------------

The table compares sign-off's figures of release 1.0 (run input-gate, equal
in this run's release 1.0 configuration) with those of the ECO's layout.

==================================  ===============  ===============
Figure                              input-gate       bank-free
==================================  ===============  ===============
Setup slack, func, SS (ps)          +6.5             +6.6
Setup slack, func, TT / FF (ps)     +94.4 / +137.9   +94.4 / +137.9
Setup slack, shift, SS / FF (ps)    +634.8 / +772.3  +634.8 / +772.3
Hold slack, SS / TT / FF (ps)       +17.6 / +10.3    +17.6 / +10.3
                                    / +3.2           / +3.2
Port register skew, SS (ps)         22.66            22.66
Clock slew, TT (ps)                 30.5             30.5
Synthesized cells                   49,463           49,469
Placed cells                        54,912           54,918
Cell area (um2)                     7,732.0          7,732.6
Utilization, routed                 59.96%           59.96%
Wire length (um)                    302,010          302,044
Static IR drop, VDD / VSS           0.97% / 0.73%    0.97% / 0.73%
Power at TT (mW)                    41.428           41.428
Line / branch coverage              98.98% / 99.08%  98.98% / 98.62%
Mutants caught, all / control       28 of 30 /       28 of 30 /
                                    17 of 20         17 of 20
DRC violations                      0                0
==================================  ===============  ===============

The worst setup paths at SS and hold paths at FF are listed below, from
sign-off's timing of each configuration.

=======  =========  ======================================================  ========
Check    Release    Endpoint, from                                          Slack
=======  =========  ======================================================  ========
setup    1.0        ``u_adapt.u_bus.bus_rdata[0]``, from                    +6.48 ps
                    ``u_bridge.u_clk_side.acc_addr[1]``
setup    1.1        ``u_adapt.u_bus.bus_rdata[0]``, the same                +6.59 ps
setup    1.1        ``u_adapt.u_buffers.sram_address[15]``, from            +7.20 ps
                    ``u_adapt.u_engine.engine_bank``
hold     1.0, 1.1   ``u_adapt.u_correlator.factor_regressor[15]/SI``, from  +3.24 ps
                    ``u_adapt.u_filter.g_pair[6].pair[5]``
hold     1.0, 1.1   ``u_adapt.u_correlator.g_phase[2].g_tap[1].value[30]``  +6.84 ps
                    ``/SI``, from ``scan_in[3]``
=======  =========  ======================================================  ========

The second setup path of 1.1 starts at ``engine_bank``, which drives one of
the new OA211 inputs. It was above the listed paths in release 1.0 and is now
0.7 ps above the worst. Re-extraction moved the worst path by 0.1 ps. No hold
figure moved.

4. Not done
-----------

The release run with ``--release`` was not run on this build, and the ECO's
layout picture was not drawn, so ``runs/timc_floorplan.png`` is still
release 1.0's. The doctored-view test was run on release 1.0's layout with the
early views, not on the ECO's.
