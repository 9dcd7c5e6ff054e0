===========================================================
Run record: input-gate, the run of record at commit 68995ee
===========================================================

1. Summary
----------

Run input-gate is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 68995ee with an empty build folder, on eight threads
pinned to eight cores: synthesis, every stage to GDS, the ECO, the views, the
whole sign-off run and the project's own checks, in one command. It started
at 18:55 UTC and ended with exit status 0 after 14,177 s (3 h 56 min), of
which detailed routing took about 2 h 20 min and sign-off 26 min. Sign-off
gave::

    SIGNOFF PASS timc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: SCAN PASS, XCHECK PASS, ``check_floorplan: clean``,
CHECK VIEWS PASS, VT PASS, GATING PASS and POWER PASS. ``runs/signoff.csv``
holds the 25 figures that ``--record`` wrote. The pictures in ``runs/``
(``make image``) are of this build.

2. Changes since run m7-grid-eco
--------------------------------

Port-register skew. Sign-off's clock check on run m7-grid-eco put
``u_array.stage1_valid`` 49.1 ps from the mean arrival at SS, against 44.45
ps, behind three wire buffers under its leaf. Two causes were found. The
clock-tree and ECO stages traced port registers through buffers only, so the
synchronous reset gate in front of ``stage1_valid`` hid it from their late
and early moves. And the register, the one converter-side register with a
large fanout, was pulled by the placer towards its fanout, and the tree
followed it. The fixes (commits 4c9a67e, 9681482 and 2583a77):

- ``flow/ports.tcl`` finds port registers through combinational logic, and
  the clock-tree stage checks that each of the 256 ``clk`` ports has one (255
  registers, since ``stage1_data[6]`` also ends scan chain 0);
- detailed placement puts a converter port register that the placer pulled
  more than 20 um from its pin back beside it, before its fanout is
  buffered, and the clock-tree stage moves registers beyond 20 ps (was 25);
- ``stage1_valid`` is clocked through the input gate, whose enable is
  ``adc_valid``, the valid bit itself or the reset, so it hangs on the same
  leaves as the data registers beside the pins. This changed
  ``rtl/timc_array.sv`` after the freeze, for the clock report named above.

Idle power. The power-ratio report of run m7-grid-eco gave idle power 20.0%
of full load at SS and 16.0% at TT. Of the 2.91 mW idle at SS, 0.42 mW was
switching in the logic behind the ungated input register, which the bench
fills with random data while ``adc_valid`` is low, and about 0.23 mW the
register itself; 0.34 mW was in the 46 BUFx12 delay buffers that balance the
ungated flops and SRAMs against the clock gates and toggle in every cycle.
The fixes (commits b4eaf2a and 794e15c):

- the array's data input register loads through a clock gate whose enable is
  ``adc_valid``, the front-end clock-gate enable that the specification's
  known risks name, which arrives about 300 ps ahead of the gate's edge after
  the 578 ps input delay. This changed ``rtl/timc_array.sv`` after the freeze,
  for the power-ratio report named above;
- each buffer inside a clock-tree delay chain is a BUFx4 in place of a
  BUFx12, with about the same delay for a third of the power.

Not done: a coarser gate over the array's stage gates. The delay chains that
balance the ungated branches remain, at BUFx4.

Outline. The die stays at 213.408 x 109.08 um (23,279 um2), inside the
die-area goal of 22,800 to 23,300 um2.

Views. ``make views`` also writes ``timc_scan.txt``, the scan chain order
(commit 68995ee).

3. Tool lines
-------------

Clock-tree stage (``build/timc/logs/4_1_cts.log``), placement estimate at
SS::

    timc cts: pass 3, mean arrival 456.6 ps, 0 early leaf nets delayed, 0 late registers moved up
    timc cts: 2 port skew buffers
    timc cts: port registers from -16.1 to 17.9 ps of the mean arrival 456.5 ps
    timc cts: 0 of 255 port registers beyond 30 ps of the mean

Detailed routing ended at 0 violations after its seventh pass (12,853 after
the first, then 1,326, 684, 24, 6, 6 and 0). ECO stage::

    eco: leakage at the slow corner 0.712 mW before the swap, 0.358 mW after
    eco: hold 3.24 ps, 0 leaf nets with late port registers, new wires: no
    eco: L     18326 cells  33.4 %
    eco: SL      890 cells   1.6 %
    eco: R     35680 cells  65.0 %

Sign-off's clock check::

    port_skew/func/SS/clk: 0.022657 ns (at most 0.04445), u_adapt.u_buffers.buffer_register[0]$_DFF_P_/CLK at 0.4217, mean 0.3991; 0 of 255 port registers over
    port_skew/func/FF/clk: 0.017278 ns (at most 0.04445), u_adapt.u_buffers.buffer_register[0]$_DFF_P_/CLK at 0.2555, mean 0.2382; 0 of 255 port registers over
    slew/func/TT: 30.524 ps (at most 60), u_adapt.u_master.g_phase[6].g_tap[2].value[16]$_DFF_P_/CLK; 0 of 5952 pins over

Power ratios (``scripts/power_ratios.sh build/timc/6_final.v
build/timc/6_final.spef``), standard cells only::

    corner      idle_mw   partial_mw      full_mw  idle/full partial/full
    TT           1.5709      11.9854      16.8606      0.093      0.711
    SS           1.8015      10.0948      13.9307      0.129      0.725
    POWER PASS

4. Results
----------

The table gives sign-off's figures and the own checks' before and after the
fixes. Run m7-grid-eco was built at commits b5aefad and 20dcd70.

=========================================  ===============  ===============
Figure                                     m7-grid-eco      input-gate
=========================================  ===============  ===============
Verdict                                    SIGNOFF FAIL     SIGNOFF PASS
Setup slack, func, SS (ps)                 +6.1             +6.5
Setup slack, func, FF (ps)                 not recorded     +137.9
Setup slack, shift, SS (ps)                +626             +634.8
Hold slack, FF (ps)                        +4.9             +3.2
Hold slack, SS (ps)                        +28.6            +17.6
Port register skew, clk, SS (ps)           49.1             22.7
Port register skew, clk, FF (ps)           not recorded     17.3
Port registers over the bound              1 of 256         0 of 255
Clock slew, TT (ps)                        55.6             30.5
Synthesized cells                          49,806           49,463
Placed cells                               55,216           54,912
Leakage at SS after the ECO (mW)           0.424            0.358
SLVT share (%)                             4.25             1.62
Flops behind clock gates (%)               97.1             99.01
Idle / full, SS (%)                        20.0             12.9
Idle / full, TT (%)                        16.0             9.3
Partial / full, SS (%)                     73.4             72.5
Partial / full, TT (%)                     71.7             71.1
Standard cells, full load, SS (mW)         14.54            13.93
Power at TT with SRAMs, sign-off (mW)      42.01            41.43
Static IR drop, VDD / VSS (%)              0.99 / 0.81      0.97 / 0.73
Wire length (um)                           308,627          302,010
DRC violations                             0                0
=========================================  ===============  ===============

The die is 213.408 x 109.08 um in both runs, with a core of 211.68 x 105.84
um, 54.7% utilized at the floorplan and 60.0% once routed.

5. Not checked
--------------

Sign-off's DRC deck ran on 49 of the die's 242 windows. The power figures
rest on bench activity without cell delays, so glitch power is left out, and
the SRAMs' power on their typical-only view. The rtl comparison leaves 8 of
18,715 compare points to 20,000 random cycles. Five mutants survived (two
Booth digits that give a negative zero, the sweep restart, the pass end and
the orphan flag of the bridge); they were reasoned to change no output, and
none was proved. The placement of four instances in a transceiver is derived
in the integration notes and was not built.
