=======================================================
Run record: eco-planted, rewiring ECO on planted faults
=======================================================

1. Summary
----------

The ECO stage repairs setup by Vt swaps, which need no new wires, and opens
its rewiring path only for hold below 3 ps, a late port register or a slew
violation. That path used to destroy the wires of the changed nets and of
every net on a cell next to a new one, then run ``detailed_route`` on the
whole block. On release 2.0's first build one added buffer sent the router
over the whole block (2,045, then 1,327 violations) until it stopped with
DRT-1231. The path now routes only the nets whose pins changed, by release
1.1's method, and ``scripts/compare_wiring.py`` fails the stage when any other
net has new wires.

Run eco-planted is ``make eco-planted`` on a copy of release 2.0's routed
database (``ECO_SOURCE_DB`` set to that build's ``5_2_detail_route.odb``),
with ``THREADS=4 CPUS=11-14``, under ``nice -n 19``. Every OpenROAD session of
the run used 4 threads on cores 11 to 14, beside a full rebuild on cores 0 to
13, so the wall times below are those of a busy machine.

2. Routing of the changed nets
------------------------------

The stage destroys the wires of every net whose pins were added, removed,
moved or resized, and of any net that the incremental global router took the
wires off. It then writes the placed DEF and calls ``flow/eco_reroute.tcl``,
which runs each round and each check in an OpenROAD session of its own:

- ``flow/eco_route.tcl`` reads the DEF, which holds no stored access points,
  so that the router computes every one it needs. Every net with a shape
  within 10 um of the edit is held as fixed special wiring. The others are
  set aside, because the router otherwise walks every region with every held
  wire. The changed nets are routed with at most eight router iterations.
  Each wire gets back its own net afterwards unchanged, and the session fails
  on an antenna violation, an unrouted net or a new wire outside the held
  area.
- ``flow/eco_window.tcl`` runs ``drt::check_drc`` with every net regular in
  one window around each group of changed nets (pins plus 2 um), before
  routing and after each round.
- A marker is new if the windows did not hold it before, or if it touches a
  changed net. The router does not check corner and end-of-line spacing
  against special wires, so the other net of each new marker stays regular
  in the next round. A net met a second time is routed again with the edit,
  since its wires lie across the access to a new pin.

The stage fails if new markers remain after five rounds or if the wiring
comparison fails. It reports the nets routed again and its wall time.

3. Planted faults
-----------------

``tests/eco/plant.tcl`` reads the copy, extracts it and picks the faults from
the flow's timing (no OCV table, so not sign-off's figures). The two faults
are listed in the table below.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 20 40 40

   * - Kind
     - Edit
     - Effect
   * - hold
     - ``hold8250`` removed, its load joined to ``_01308_``
     - path to ``u_adapt.u_master.g_phase[4].g_tap[3].value[10]$_DFF_P_/SI``: +4.41 ps with it, about -9.88 ps without
   * - slew
     - ``place2603`` from BUFx10 to BUFx2 on the same origin
     - ``net2603``, 56 loads

A late port register was not planted. The planting routes its own three nets
(``_01308_``, ``_21873_``, ``net2603``) with the same rounds, so that the stage
starts from a fully routed database::

    eco: round 1, 1 router markers against held wiring, 3 new markers in the windows
    eco: round 2, 4 router markers against held wiring, 4 new markers in the windows
    eco: round 3, 0 router markers against held wiring, 0 new markers in the windows
    eco: 3 nets routed in 3 rounds and 2068 s, 4 nets kept regular (_38012_ _23204_ _04543_ _15419_), 1 of them routed again (_15419_), 0 clock markers kept clear
    wiring: 54376 nets before, 54375 after, 0 added, 5 rerouted, 1 removed, 0 other nets changed
    WIRING PASS

The five nets with new wires are the three planted ones and two neighbours
held regular (``_04543_`` and ``_15419_``). The short of round 1 and the four
markers of round 2 lay on M2 within 0.2 um of each other, inside the BUFx2's
outline (placed at 99.468, 29.430 um), where its pins stand under wires that
were routed to the BUFx10's.

4. The stage on the planted layout
----------------------------------

The stage read the planted layout, swapped flavours as on release 2.0's own
layout (SS leakage of the standard cells 0.687 to 0.352 mW) and then opened
the rewiring path::

    eco: hold -1.44 ps, 0 leaf nets with late port registers, 57 slew violations, new wires: yes
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    eco: 0 slew violations after repair_design
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 6 nets to route again, 0 removed

``repair_design`` resized ``place2603`` to BUFx3 (RVT) and split ``net2603``
with ``load_slew1`` (BUFx4f) and ``load_slew2`` (BUFx3). ``repair_timing
-hold`` inserted ``hold3`` (BUFx2, RVT) for the planted endpoint. The six nets
were ``_01308_``, ``_21873_``, ``net2603`` and the new ``net1``, ``net2`` and
``net3``. No other net lost its wires in the incremental global router.

The routing rounds of the stage are listed in the table below. Round 1 ended
with no marker in the router's own report, yet the window check found nine
corner-spacing markers between the new wires and held nets, which the router
does not check against special wiring.

.. list-table:: Routing rounds of the stage
   :header-rows: 1
   :widths: 10 20 20 50

   * - Round
     - Router markers
     - New markers in the windows
     - Nets that changed for the next round
   * - 1
     - 0
     - 9
     - nine neighbours kept regular (``net3447`` among them)
   * - 2
     - 6
     - 2
     - ``net2797`` and ``_23496_`` kept regular, ``net3447`` (met again) routed again
   * - 3
     - 3
     - 5
     - ``_03474_``, ``_04462_`` and ``_11697_`` kept regular, ``net2797`` routed
       again, one marker on the clock net
       ``clknet_2_0__leaf_u_adapt.u_correlator.g_phase[5].g_tap[3].accumulator_clk``
       kept clear on M2 and M3

Every new marker of rounds 2 and 3 involved ``net3447`` or ``net2797``,
neighbours that the router was free to move in that round (kept regular in
round 2, ``net3447`` routed again in round 3). The markers moved on to their
own neighbours instead of clearing.

5. Stage on release 2.0's own layout
------------------------------------

``make eco-unchanged`` ran the stage on a second copy of release 2.0's
``5_2_detail_route.odb`` and compared its output with release 2.0's own
``5_3_eco.odb`` (both written to DEF, wires, masters and places compared by
``compare_wiring.py --same-cells``). The extraction in the stage now runs with
the stage's thread count instead of eight.

It ran in 771 s at 4 threads, swapped flavours exactly as release 2.0's run
did (25,794 cells at 150 ps of slack, SS leakage 0.687 to 0.349 mW, 34,620
cells RVT) and took no new wires::

    eco: hold 8.57 ps, 0 leaf nets with late port registers, 0 slew violations, new wires: no
    cells: 56539 before, 56539 after, 0 added, 0 removed, 0 other masters, 0 moved
    wiring: 54376 nets before, 54376 after, 0 added, 0 rerouted, 0 removed, 0 other nets changed
    WIRING PASS
    ECO UNCHANGED PASS

The wiring comparison was seen to fail on a bad input before this run: a
copy of a routed DEF with one point of ``_00000_`` moved by 144 nm gave
``WIRING FAIL: wires of _00000_ changed``, and one cell's master changed
gave ``WIRING FAIL: 1 cells differ``.

6. State at the end of this record
----------------------------------

Round 4 of the stage on the planted layout was stopped at 04:53 UTC, after
the router's first iteration had left 84 violations (rounds 1 to 3: 54, 53
and 66 at that point), so the stage did not finish. It had been paused
(SIGSTOP) from 04:34 to 04:49 UTC while the run of section 5 used the four
cores. Its wall time, the timing after the repair, the wiring comparison and
the test's check of the comparison on a moved wire were therefore not
recorded. The timing that the stage read on the planted input is given in
the table below.

.. list-table:: Planted input as the stage read it
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 input
     - Planted input
   * - setup, worst slack (ps)
     - +8.33
     - +12.84
   * - hold, worst slack (ps)
     - +4.41
     - -3.84
   * - hold after the Vt swap (ps)
     - +8.57
     - -1.44
   * - slew violations
     - 0
     - 57

7. Weaknesses and what was not checked
--------------------------------------

The following were seen in this run or left unchecked.

- Each routing round took 9 to 10 minutes at 4 threads for three to eight
  nets, because the router's first two iterations walk every region of the
  block (about 2 minutes each) even with most wires set aside.
- Routing a neighbour again can move markers on to its own neighbours (section
  4) instead of clearing them. The stage fails after five rounds.
- The windows held 76 markers before routing, 9 of them between two nets that
  the edit did not touch. They were taken as the layout's own and not judged.
  Sign-off's routing check leaves out the check's false markers at tile edges,
  and it was not run on either routed copy.
- The comparison allows new wires on the changed nets and on the neighbours
  that a round kept regular or routed again. Two such neighbours changed in
  the planting (``_04543_``, ``_15419_``).
- The routed database comes from the DEF session, not from the stage's own
  database. Its global connection rules are set again there. GDS, final
  stage and sign-off (``--only routing,drc``) were not run on it.
- A late port register was not planted, so the clock buffer path of the stage
  was not exercised.
- Timing figures are the stage's own on its extraction, not sign-off's.
