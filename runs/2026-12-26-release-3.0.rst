====================================================================
Run record: release 3.0, master update, bridge flush, shift SDC
====================================================================

1. Summary
----------

Release 3.0 repairs two faults of release 2.1's RTL at the register port and
a shift-mode SDC that left most flops untimed, and lays the block out again.
A MASTER read between the two sweeps of an update returned m', which is
neither the value before nor the value after the update (timc interface
specification, section 5). A register request cut off by ``cfg_rst_n`` while
``clk`` was stopped or slow answered the next request with its own
acknowledge. The shift SDC held ``scan_en`` at 1 at the port, so OpenSTA
passed no clock through the clock gates and left 5,876 of the 5,935 flops
unclocked in shift mode, and the CI check freed ``scan_en`` to hide it. The
clock tree stage also orders its port registers by name now, so two builds of
one commit give the same tree.

2. Master update
----------------

Release 2.1's ``rtl/timc_master.sv`` wrote every master in both update
sweeps, because its write enable was ``result_valid & (subtract_mode |
add_mode)``. The subtract sweep now only sums m' into S[k]. The add sweep
forms m' again from the unchanged master and accumulator, adds the mean
correction in the sweep's last stage and writes m'' (commit 2fa0155).
``STEP`` is held from the cycle before the subtract sweep to the end of the
add sweep, so both sweeps form the same m'. The correlator's read port must
serve the add sweep as well (commit fce3566). Without that, the first build
of the change read the last accumulator of the subtract sweep in every step
of the add sweep, and seven of the twelve bench runs failed on the masters
after the update (``masters after the update: MASTER[1] (p 0, k 1) read 78,
expected 53`` in run engine). The update's cycle count is unchanged.

3. Bridge flush after ``cfg_rst_n``
-----------------------------------

Release 2.1's bridge went to WAIT at ``cfg_rst`` and left it once the
synchronized acknowledge was low. A low acknowledge shows only that none has
reached the ``cfg_clk`` side. With ``clk`` stopped after the ``clk`` side had
copied the request, or with ``clk`` slow, the ``clk`` side never saw the
request level fall, took the next request's level for the old one and
answered it with the old access. The reset now also raises a flush level
(commit 21bdb40). It crosses to ``clk`` through three flops, one more than
the request level, and the ``clk`` side copies it into its echo only while
its synchronized request, copy flag and acknowledge are low. So when the echo
rises the ``clk`` side has seen the request fall and holds nothing of it. The
bridge drops the flush level once the echo is seen, and accepts again once
the echo and the acknowledge are both low. Normal transfers do not pass the
flush states, so their timing is unchanged. A simulation of the bridge alone
(Icarus, ``clk`` acknowledging each access at once) held its synchronized
reset for 20 ``cfg_clk`` cycles and counted the ``cfg_clk`` edges from the
first edge without it to the edge at which the bridge is idle, as listed
below.

=================  ===============  ===============
``clk`` period     release 3.0      release 2.1
=================  ===============  ===============
0.889 ns           4                1
2 ns               5                1
4 ns               8                1
8 ns               10               1
=================  ===============  ===============

4. Testbench
------------

Run engine reads the masters across three updates and writes ``STEP`` inside
the second update's subtract sweep, and runs resets cut a MASTER read or
write off with ``clk`` stopped 1 to 6 edges after C0 or running at 5, 9 and
16 ns (timc verification notes, section 5.2). Two planted faults restore the
old behaviour, and ``signoff run signoff/timc.toml --only faults -j 3`` gave
``PASS faults 11 of 11 items passed, 400 s``. With the new testbench,
``--only lock,design,bench,mutants,coverage`` passed with 16 of 16 bench
items, 28 of 30 mutants and 17 of 20 in control logic, lines 99.599% and
branches 99.550%, the same as the earlier testbench on the same RTL.

On the release 2.1 RTL the new testbench fails run engine and the three runs
resets, and passes the other eight. The first failures are listed below. In
run engine, the first read inside the update returns m', which the release
2.1 RTL holds between its two sweeps, and in runs resets the write after a
read cut off with ``clk`` stopped at the third edge is acknowledged with the
cut read's acknowledge and never performed.

::

    check failed at clk edge 74359 (661051510): masters read across update 0: MASTER[4] read ffece17a, sampled at clk edge 74341, 12 edges into an update that arms its swap at edge 74401, neither fff1b5bd from before the update nor fff496ca after it
    check failed at clk edge 89424 (798197540): cfg_rst_n after the read of MASTER[2], clk stopped 3 edges after C0: MASTER[30] reads 00000000 after the write of 00526109 that followed the reset

Later in the same run engine, the reads after the ``STEP`` write fail even
after the swap, because the release 2.1 RTL takes the new ``STEP`` for the
rest of its subtract sweep (``MASTER[30] read ffd7c3c3, sampled between clk
edges 85163 and 85167, with the swap armed at edge 85153, neither fff7c1c0
from before the update nor fff9973e after it``). Each run resets fails six
trials, the read and the write cut off with ``clk`` stopped at the third and
at the fourth edge, and at 9 ns with the reset 3 cycles after C0 (seed 1:
``cfg_rst_n 3 cfg_clk cycles after the read of MASTER[19], clk at 9.0 ns:
MASTER[14] reads ffafc43d after the write of ffa7a1cc that followed the
reset``).


5. Layout
---------

The first build of the release 3.0 RTL (commit fce3566, twelve threads)
routed to 0 violations in 50 minutes, but its ``scan_en`` net was a chain of
26 slew buffers, 1,394 ps from the pin to its last loads. Shift mode bounds
``scan_en`` to 889 ps (section 6), so the flow now bounds the net as well,
at 700 ps in the placement and clock tree stages and 880 ps from global
route on. A single 800 ps bound left 980 endpoints about 100 ps short at
global route, where the repair stopped with ``GRT-0228``.

The next build's worst setup path was the input gate's clock-gating check
(``adc_valid`` through an OR3 to ``u_array.u_input_gate``), -15.0 ps at
global route and -26.8 ps on extracted parasitics in the ECO stage, which
swaps no clock gate. The gate sat 197 ps above its registers, and the clock
tree stage had delayed the converter registers below it with port skew
buffers instead of the gate. Three changes were made (commit 285441e). The
clock tree stage delays the gate's own clock while its port registers are
more than 20 ps early, ``adc_valid`` keeps no port buffer, and the gate is
the SLVT ICG. On that build's routed database the last two gave +12.3 ps and
+6.9 ps with placement parasitics.

Run build-3.0 is ``make route`` at commit daa617d with fourteen threads, from
global placement on, and ``make signoff`` continued it. Its figures are listed
below.

=========================================  ===============================
Figure                                     build-3.0
=========================================  ===============================
synthesized cells                          48,877
flops                                      5,949
input gate delay buffers                   none (registers -11.7 ps)
port skew buffers                          25
port registers from the mean arrival       -16.4 to +13.8 ps of 544.1 ps
global route overflow                      0
global route setup, hold                   -13.8 ps, +9.9 ps
``scan_en`` at global route                89 ps inside 880 ps
detailed route                             0 violations, 44 min
ECO stage setup after its first round      +9.1 ps (extracted)
=========================================  ===============================

The worst path at global route was the new master write (``result_tap``
through the tap-sum select, the correction adder and its saturation to the
32 masters), whose launch register is clocked 154 ps after the masters.

Run cts-repeat ran ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` a second
time, in another process at twelve threads, on the first build's placed
database. Both databases were byte-identical to the first run's, where the
handle order of release 2.1 had given a different tree on each rebuild.

6. Shift mode
-------------

Holding ``scan_en`` at 1 on the port stopped OpenSTA at every clock gate, so
the old ``flow/ci_report.tcl`` freed ``scan_en`` before it looked for
unconstrained endpoints. The SDC now holds SE at 1 on the SE pins of the
5,949 scan flops and leaves the 153 clock gates' SE pins to the port. With
the workaround removed from the check, the old SDC on the stitched placement
gave ``ci report (shift): 8416 failures``, and the new one ``ci report
(shift): clean``.

``scan_en`` reaches clock gates and SRAM enables of both clocks. With input
delays on both clocks and false paths between them, signoff's early run
failed ``constrained`` (``clk to cfg_clk: no bound on the paths to ...
u_held_gate.u_icg/SE``). With a 10 ns bound it failed ``sdc``
(``set_max_delay: 10 (at most 0.889)``), and with a clk input delay of 0 it
failed ``sdc`` on the 4 ns port budget. As for the resets, ``scan_en`` now
has no input budget and a bound of 889 ps from the pin, which the early run
passed (``note: timed by set_max_delay alone, with no port budget:
cfg_rst_n, rst_n, scan_en``).

Release 2.1 reported a shift slack of +615.5 ps at SS, with the flops behind
clock gates untimed in OpenSTA.

On the routed layout the shift mode gave setup +53.5 ps and hold +8.1 ps at
SS in the run of record (section 7), now with every gated flop timed.

7. Run of record
----------------

Run record-3.0 is ``make signoff SIGNOFF_FLAGS=--record`` on the checkout
at commit daa617d, which continued build-3.0 through the ECO stage, the final
database, the GDS and the views. The ECO stage ended with setup +5.8 ps,
hold +8.12 ps, 0 slew violations and no new wires. Sign-off gave::

    FAIL  electrical   12 of 13 items passed, 445 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: adc_valid
    PASS  slack        36 of 36 items passed, 449 s
    PASS  faults       11 of 11 items passed, 282 s
    SIGNOFF FAIL timc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The failure comes from the flow change of section 5 that removed the port
buffer of ``adc_valid``. It is listed in ``signoff/pending`` with its fix,
which needs a new layout. The figures of the run are listed below.

======================================  ==================================
Figure                                  record-3.0
======================================  ==================================
setup at SS, TT, FF                     +5.8, +95.8, +138.8 ps
hold at SS, TT, FF                      +8.1, +8.4, +8.6 ps
shift setup and hold at SS              +53.5 ps, +8.1 ps
IR drop                                 0.91% (6.35 mV)
synthesized, placed cells               48,873, 53,467
flops                                   5,949
utilization                             59.1%
DRC violations                          0
lines, branches                         99.599%, 99.550%
mutants, control mutants                28 of 30, 17 of 20
planted faults                          11 of 11
======================================  ==================================

The own checks beside it gave SCAN PASS (8 chains, 5,949 flops), XCHECK
PASS, SEEDS PASS (9 runs), ``check_floorplan: clean``, CHECK VIEWS PASS,
VT PASS and GATING PASS. The power check was still running when this record
was written, and the proofs had not started, so neither has a result here.
``runs/signoff.csv`` was not replaced by the figures of a failed run.

8. Not done
-----------

Release 3.0 is not signed off, and its power and proofs were not judged in
the run of record. ``make proof-bridge`` on the new RTL (run on one core, one
task after the other) gave ``PROOF FAIL bridge: mutant 95 is not equivalent
(reg_ack differs at step 185 at rated clocks, commit differs at step 165 with
every output compared), rewrite of line 94 proved in 406 s``, as in release
1.1. The IR-drop split of the integration notes, section 6, still gives
release 1.0's figures.
