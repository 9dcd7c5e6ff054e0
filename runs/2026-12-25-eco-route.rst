====================================================
Run record: routing the stale-bank ECO, six attempts
====================================================

1. Summary
----------

The stale-bank ECO of release 1.1 adds six cells to the routed layout of
release 1.0 (run input-gate) and changes the pins of 16 nets: six new nets,
the two state-gate enables, and eight nets that gain a load (``swap_fire``,
the two ``full`` flops, ``engine_bank`` in both polarities,
``engine_reading`` and the two stale-tag nets). The edit itself
(``flow/eco_edit.tcl``) placed every new cell on filler sites within 1.3 um
of its bank's ``full`` flop or state clock gate, and ``check_placement``
passed. Routing the 16 nets without disturbing the other 55,208 took six
attempts, all on copies of the release build (commits 3c630ee to 3b5822b).

2. Attempts
-----------

The attempts are listed below in the order they ran.

.. list-table:: Routing attempts
   :header-rows: 1
   :widths: 4 48 48

   * - #
     - Method
     - Result
   * - 1
     - incremental global route, wires of the 16 nets destroyed, ``detailed_route`` on the database
     - the router swept the whole block: 391 violations at 30% of the first pass after 17 min, 19 GB; stopped
   * - 2
     - every other net made special, its shapes copied to fixed special wires, on the database
     - the 16 nets routed clean in 1 min, then ``[ERROR DRT-0300] Preferred access point is not found`` while writing back
   * - 3
     - as 2, with ``pin_access`` first (with and without ``-no_pin_access``)
     - the first pass ran at 10% in 3 min with 10 to 17 GB and reached 623 violations; stopped
   * - 4
     - as 2, in a session read from the DEF, which holds no stored access points
     - 0 router violations after four iterations, 3 min; sign-off's routing check then found 5 markers (below)
   * - 5
     - as 4, with every net that has a wire in a 22 x 14 um window around the edit kept regular
     - 1,324 nets regular: 192 violations after the first pass and 141 after the second, 6 min each; stopped
   * - 6
     - as 4, in rounds: after each round ``drt::check_drc`` judges the window with every net regular, and each net that a new wire violates stays regular in the next round
     - round 1: 9 new markers; round 2 with 5 neighbours regular: no new marker; 16 nets rerouted and no other wire changed

Attempt 2 failed because the router loads the access points that the
database stores for the released pins, but links only those it computes
again to the database, and the instances next to the edit then held pins of
special nets with stale access points. A DEF holds no access points, so the
session of attempt 4 computed every one it needed. After attempt 4 the
sign-off run (``--out build/signoff/eco_dev``) reported::

    FAIL  routing      5 of 10 items passed
      fail rules/Corner_Spacing/M2: _00415_ and _15359_ at 118.588 32.499 um,
           _15824_ and u_adapt.u_capture.g_bank[1].swap_full at 122.713 32.733 um
      fail rules/Corner_Spacing/M3: _00408_ and _08214_ at 122.175 32.532 um,
           u_adapt.u_capture.g_bank[0].u_state_gate.free_enable and
           u_adapt.u_master.generation_clk at 119.691 32.525 um
      fail rules/Lef58EolKeepOut/M4: _00408_ and net2800 at 119.602 33.120 um

Every marker paired a new wire with a held net, so the router does not check
corner and end-of-line spacing against special wires. The same run failed
grid and ir because the DEF session had no global connection rules: the six
new cells' supply pins were on no net. ``flow/eco_route.tcl`` now sets the
power grid's two rules again.

Attempt 6 is the stage that make runs (``flow/eco_reroute.tcl``). Round 2
kept ``_08214_``, ``_15359_``, ``_15824_``, ``net2800`` and
``u_adapt.u_master.generation_clk`` regular with their wires. The router
ended it at the iteration limit of eight with 7 markers of its own between
those nets and special wires, and the window check with every net regular
found none of them::

    eco: 15 violations in the window before routing
    eco: round 1, 9 new violations in the window
    eco: round 2, 0 new violations in the window
    eco: routed in 2 rounds, 5 nets kept regular: _08214_ _15359_ _15824_ u_adapt.u_master.generation_clk net2800

The 15 markers before routing are single-net markers at the check's tile
edges, which sign-off leaves out. ``scripts/compare_wiring.py`` then found::

    wiring: 55227 nets before, 55233 after, 6 added, 10 rerouted, 0 of 1075 clock nets rerouted

It failed, as intended, on a copy of the released DEF with one point of the
``cfg_clk`` wiring moved (``rerouted cfg_clk (clock)``, WIRING FAIL).

3. Timing of the edit
---------------------

On the ECO's extracted layout the flow's timing (no OCV table, so not
sign-off's figure) gives the new gate-enable paths +188.0 ps of setup at SS
(``capture_word[0]`` to the bank 1 state gate) and +96.7 ps of hold at FF
(``fill_bank`` to the same gate). The worst setup and hold paths of the block
are those of release 1.0 (-3.53 ps and +0.53 ps in the flow's view), and
none of them passes through a new cell.
