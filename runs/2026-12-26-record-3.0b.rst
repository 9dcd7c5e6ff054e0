=========================================================================
Run record: release 3.0 laid out again with adc_valid's port buffer
=========================================================================

1. Summary
----------

Release 3.0's first run of record (record-3.0, run record
``runs/2026-12-26-release-3.0.rst``) ended in SIGNOFF FAIL on one item:
``electrical`` found ``adc_valid`` meeting logic with no port buffer, because
the placement stage had removed it to gain margin on the input gate's
clock-gating check. The flow now keeps the buffer and wins the margin in the
clock tree, every stage checks that each port is behind a buffer, and the
block was laid out again. Its run of record, record-3.0b, is ``make signoff
SIGNOFF_FLAGS=--record`` at commit 5c613b9 and ended in SIGNOFF PASS.

2. The input gate's enable check
--------------------------------

``adc_valid`` reaches the enable of ``u_array.u_input_gate`` through its port
buffer and an OR3 (with the valid bit and the reset), 578 ps after the mean
clock arrival at the registers. The gate's check is made at the gate's own
clock. On run build-3.0 at SS that clock came 168 ps before the mean
register arrival from which the input delay counts, and 92 ps before the
clock of ``stage1_valid`` below the gate: the gate (15 ps), a BUFx4 subtree
root (42 ps) and a BUFx8 leaf (35 ps) lie between them. With the buffer
removed that layout had +15.8 ps on the check at SS in record-3.0; a probe
on the layout before it had put the buffer at 12.3 ps.

The flow now does the following (commits bc802f9 and 67881f7):

- the placement stage keeps the port buffer and makes it and the OR3 SLVT;
- the clock tree stage builds the gate's subtree of SLVT buffers with a
  BUFx12f root, which brought the gate's 113 registers to 45.0 ps before the
  mean arrival in the stage's estimate, so that the stage's loop delayed the gate's own clock by
  one BUFx4 and the registers ended 15.5 ps early; the check moves later with
  the gate's clock;
- the port net of ``adc_valid`` is dont-touch, so that hold buffers for
  ``stage1_valid``, which ``adc_valid`` also feeds, go on that branch behind
  the port buffer.

Run build-3.0b-holdbuf had the first two changes only. The clock tree repair
put hold buffer ``hold6719`` (24.8 ps) on the port net ahead of the port
buffer, and the check read +1.4 ps at global route. With the port net held,
run build-3.0b-slew read +27.4 ps at global route: the port buffer takes
29.6 ps and the OR3 35.7 ps, and the gate's clock arrives 33.5 ps later
through its delay buffer.

``check_port_buffers`` (``flow/ports.tcl``) ends every stage from placement
on and stops the stage if a cell other than a buffer sits on a port's net.
On run build-3.0's databases it failed as it should::

    3_3_detail_place.odb  ports: 3 ports without a port buffer: adc_valid cfg_clk clk
    6_final.odb           ports: 1 ports without a port buffer: adc_valid

The clock ports have no buffer before the clock tree is built, so the
placement stage leaves them out. Ports that no cell reads are counted apart
(``reg_wdata[31:24]``, which the registers do not use).

3. Layout
---------

Run build-3.0b-slew routed to 0 violations in 45 minutes, but on extracted
parasitics the ECO stage found one net of 86 loads, driven by a BUFx5, at
343 ps of slew against the 320 ps limit, where global route had estimated
230 ps. The stage split it with a buffer and rerouted the 4 changed nets in
rounds, which left 8, 12, 12 and 8 new markers in rounds 1 to 4 as rerouted
neighbours pushed violations onto their own neighbours, as on the stage's
planted test. The run was stopped in round 5. The global-route stage now
repairs slew with a margin of 35% (to 208 ps) rather than 25% (commit
5c613b9), which at global route buffered 63 nets with 102 buffers.

Run build-3.0b is that stage and the ones after it at commit 5c613b9 with
fourteen threads, as part of the run of record. Its figures are listed below.

=========================================  ===============================
Figure                                     build-3.0b
=========================================  ===============================
input gate registers before its delay      -45.0 ps from the mean arrival
input gate delay buffers                   1 (registers then -15.5 ps)
port skew buffers                          25
port registers from the mean arrival       -19.5 to +13.9 ps of 544.0 ps
hold buffers at the clock tree repair      3,935
global route overflow                      0
global route slew repair                   102 buffers in 63 nets
global route setup, hold                   -13.28 ps, +9.99 ps
detailed route                             0 violations, 63 min
ECO stage on extracted parasitics          setup -14.31 ps, hold +0.38 ps
                                           before; +7.00 ps, +6.60 ps
                                           after; 0 slew violations; no
                                           new wires
cells by Vt after the ECO stage            30.7% LVT, 4.5% SLVT, 64.7% RVT
leakage at SS after the Vt swap            0.441 mW (0.824 mW before)
=========================================  ===============================

The detailed route ran beside a CI run on three of its cores, which took
it from 45 to 63 minutes. The clock tree stages ran once, in run
build-3.0b-slew, whose placed and clock tree databases build-3.0b
continued from.

4. Run of record
----------------

Run record-3.0b is ``make signoff SIGNOFF_FLAGS=--record`` started at
commit 5c613b9, which continued build-3.0b through the ECO stage, the final
database, the GDS and the views. The row ``timc:electrical:port_buffers`` was
taken out of ``signoff/pending`` in commit 7ae57cc, before the run; the
commits between it and 5c613b9 change the global-route stage only. Sign-off
gave::

    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 497 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  drc          3 of 3 items passed, 800 s
    PASS  faults       11 of 11 items passed, 264 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS timc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``electrical`` reported ``port_buffers: 0 ports meet logic with no buffer
or pad between``. The figures of the run are listed below.

======================================  ==================================
Figure                                  record-3.0b
======================================  ==================================
setup at SS, TT, FF                     +7.0, +95.0, +138.8 ps
hold at SS, TT, FF                      +6.6, +7.4, +7.9 ps
shift setup and hold at SS              +56.3 ps, +6.6 ps
input gate enable check at SS, TT, FF   +14.0, +95.0, +138.8 ps (the
                                        worst setup path at TT and FF)
port register skew at SS                39.1 ps (``u_array.ddc_valid``),
                                        limit 44.45 ps
clock slew at TT                        53.3 ps
IR drop, VDD and VSS                    0.957% (6.70 mV), 0.767% (5.37 mV)
synthesized, placed cells               48,873, 53,588
flops                                   5,949
utilization                             59.2%
DRC violations                          0
lines, branches                         99.599%, 99.550%
mutants, control mutants                28 of 30, 17 of 20
planted faults                          11 of 11
======================================  ==================================

At SS the worst setup path is a register read (``u_bridge.u_clk_side.acc_addr[1]``
to ``u_adapt.u_bus.bus_rdata[9]``). The input gate's check, +14.0 ps at SS
with the port buffer in place, compares with +15.8 ps without it in
record-3.0, and with +27.4 ps that the flow read at global route in run
build-3.0b-slew, before the
ECO stage's Vt swap for leakage (which cells of this path it slowed was not
looked at). The own checks beside
it gave SCAN PASS (8 chains, 5,949 flops), XCHECK PASS, SEEDS PASS (9 runs),
``check_floorplan: clean``, CHECK VIEWS PASS, VT PASS (4.53% SLVT), GATING
PASS (5,882 of 5,949 flops gated) and ``POWER OPEN: full-load power at TT is
15.858330 mW, above 15.112 mW, listed in signoff/pending as
power_full_load``. The proofs gave PROOF PASS booth, engine and snap1, each
beside a counter-mutant that failed.

5. Power
--------

The power check (``scripts/power_ratios.sh`` on the final netlist and its
extracted parasitics, clocks propagated) gave the standard cells' power below,
beside release 2.1's from run propagated-2.0.

=======  ======  ====================  ====================  ========
Load     Corner  Release 2.1 (mW)      Release 3.0 (mW)      Change
=======  ======  ====================  ====================  ========
idle     SS      1.715                 1.865                 +8.7%
idle     TT      1.479                 1.478                 -0.1%
partial  SS      9.497                 9.664                 +1.8%
partial  TT      11.223                11.221                0.0%
full     SS      13.132                13.305                +1.3%
full     TT      15.835                15.858                +0.1%
=======  ======  ====================  ====================  ========

Idle is 14.0% of full load at SS and 9.3% at TT, and partial load 72.6% and
70.8%, within the specification's 15% and 85%. Full load at TT stays above
the 15.112 mW of a 10% cut below release 1.1 and is listed in
``signoff/pending``. Where the SS figures grew, at idle most of all, was not
broken down in this run.

6. Static IR drop
-----------------

Sign-off measured 0.957% (6.70 mV, at ``hold5999``) on VDD and 0.767%
(5.37 mV, at a leaf buffer of the input gate's subtree) on VSS, from ideal
supplies at the 20 M9 pin shapes of each rail. Of the specification's 3% on
each rail, the integration notes (section 6) give the block 1.0%, which
covers both, and the parent 2.0%.

7. Not done
-----------

The SS power growth against release 2.1 was measured but not broken down
(``make power-breakdown-routed`` was not run). ``make proof-bridge`` was not
run on this layout; it reads the RTL only, which did not change. The ECO
stage's rerouting was not made to converge; the global-route margin keeps
this layout from needing it.
