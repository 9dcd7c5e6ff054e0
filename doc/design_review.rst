==================
timc design review
==================

1. Findings
-----------

The plan of timc was reviewed against the customer's requirements by working
concrete cases through it: ordinary operation, limits and errors and mode
changes, and budgets. A second reading of the plan added S1 to S3, work on the
specification and RTL added L1 to L7, and the closure of the routed block
added C1 to C8. The rule change of release 1.1, a functional ECO on the
released layout that frees stale snapshot banks, added E1 to E3, and the plan
of release 2.0, a full build for lower standard-cell power, added P1 to P4.
Three faults of release 2.1, repaired in the new layout of release 3.0, added
F1 to F3. Every finding
that held is listed below with the test or run that covers it, and a finding
that is still open says so. Bench runs are named by their plusargs
(``test=...``), and flow runs by their stage.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The band filter and the correlation near the first and last 7 samples of
       a snapshot need samples outside the block. A truncated filter passes
       in-band signal into e (about 2,700 LSB at the edges against 50 LSB rms
       inside), which biases the gradient by the equal of 7 to 15 LSB of tap
       error.
     - high
     - e is computed only on the interior (n = 8 to 2039, or 9 to 2039 for
       TAPS = 4) and is zero elsewhere, so every term of the correlation uses
       stored samples.
     - test=engine: strong in-band tone, no mismatch, accumulators near zero,
       and e, r and the accumulators equal to the model in every run
   * - R2
     - With read-only masters at zero, software's calibrated shadow taps were
       replaced by round(master) = 0 after the first engine block.
     - high
     - The masters are the one source of the taps. Software writes them while
       adaptation is disabled, and the shadow bank is only loaded from them.
     - test=adapt: calibrated taps written, adaptation enabled, taps kept and
       refined
   * - R3
     - The platform's SRAM model ORs a write into the old word, so a second
       capture into a bank reads back y_new OR y_old, and the first reads X
       wherever y is 0. Its output is also X in any cycle without chip enable.
     - high
     - The project simulates the macro with its own overwriting model, which
       keeps the unknown output and the corruption on an unknown address.
       Reads are registered in the cycle after the access only.
     - test=adapt: consecutive blocks through one bank read back and compared
       with the model
   * - R4
     - The second ping-pong bank gave the engine a snapshot taken under taps two
       updates old, which makes the loop ring at a step that the undelayed loop
       tolerates.
     - medium
     - Snapshots carry the tap generation, and the engine takes only a bank of
       the current generation.
     - test=adapt: convergence from a known mismatch, monotone over blocks
   * - R5
     - The swap took effect one vector late, because the products of the first
       vector of a block are formed while it sits in the window.
     - medium
     - The swap pulse is registered when the block's last vector is at stage 1,
       and the active taps load at the edge at which that vector leaves the
       window.
     - test=datapath: swap with the next block's first vector at once and after
       a gap, checked vector by vector
   * - R6
     - Gated flops never saw the synchronous reset, so control registers,
       status, mask and active taps stayed unknown through a reset, and irq was
       unknown after reset.
     - high
     - Every clock gate in front of flops that carry a reset is also enabled by
       that reset, and the register file's gate opens for hardware status.
     - Four-state check after reset (make xcheck); test=resets: reset in
       mid-traffic clears every control register
   * - R7
     - A clk reset during an access could give reg_ack with read data 0, or
       perform the request twice. A cfg reset could clear address and data
       while the clk side still captured them, giving a write that nobody
       issued.
     - high
     - The clk side's handshake state is cleared by the request falling, not by
       rst_n. The cfg side withholds reg_ack while the clk domain is in reset.
       The held address and data are qualified by the request and carry no
       reset.
     - test=resets: each reset alone and both together, at minimum length, in
       every cycle of a transfer, each request performed exactly once
   * - R8
     - A software tap load took longer than a block, so an armed swap could load
       a mix of old and new words, and a software swap could fire inside the
       engine's update.
     - medium
     - A shadow load copies every master in one cycle and only then arms the
       swap. A swap takes the bank as it was before the load cycle.
     - test=taps: commit while armed and in the cycle a swap fires
   * - R9
     - Masters of 0x7FF800 and above rounded to 2048, which wrapped to -2048.
       The band filter could wrap e on a full-scale tone at fs/2.
     - medium
     - Saturate after rounding, state the filter's scaling (sum of abs(h) is
       1,022, below 2^10), and saturate e and r.
     - test=taps: masters 0x7FF7FF, 0x7FF800, 0x7FFFFF and -0x800000;
       test=engine: one full-scale fs/2 block
   * - R10
     - A 1:2 outline did not match the required 2:1.
     - high
     - The outline is about 2:1, with the SRAMs rotated into two pairs in the
       south corners.
     - Floorplan and global route runs: pin access to the rotated macros, the
       macro grid and overflow at the channel mouths
   * - R11
     - Channels of 14 um beside the SRAMs left rows of 10 um, which get no taps.
     - high
     - Each rotated pair faces a horizontal channel at least 18 um tall, whose
       rows are 84 um long.
     - make check-floorplan (in CI): channel height and the tap rule
   * - R12
     - The partial-load power ratio had no margin (84 to 89% against 85%).
     - medium
     - Stage 3 compresses to two rows in one stage, which cuts the array's
       pipeline flops, and TAPS is chosen on the measured ratio as well as on
       the cell count.
     - Power from the workload, partial and idle runs' activity
   * - R13
     - Above a single SRAM row, the engine and capture filled 65% to 90% of
       their band while the array's half sat at 28%.
     - medium
     - The engine sits between the two SRAM pairs and in their channels, sized
       by area.
     - Placed density map of the placement run
   * - R14
     - The folded row order bounds neighbours to two rows only for TAPS up to 3.
     - low
     - The bound is stated for each TAPS value.
     - Placed timing of the window paths if TAPS = 4 is chosen
   * - S1
     - With matched channels and noise above 0.45 fs, the centre-tap
       accumulators summed over phases are positive in every block, so the
       loop lowers every centre tap and raises the outer taps until they
       saturate near -0.25 and +0.25, leaving no mismatch correction.
     - high
     - After each update the eight masters of each offset are shifted by one
       common amount that restores their sum to the value taken when
       adaptation was enabled.
     - test=engine: matched channels with band-edge noise, mean of each offset
       held
   * - S2
     - While a swap was armed, the engine could take the other bank, still
       tagged with the current generation, and apply a second gradient from
       data taken under the old taps.
     - high
     - The engine takes no bank from the start of any shadow load until the
       swap that it arms has fired. Capture may overwrite a full bank whose tag
       is old.
     - test=adapt and test=engine: each update follows a swap, and the bank
       that the engine takes is of the current generation
   * - S3
     - The plan left open whether a valid gap restarts the block count. If it
       did, a source whose valid runs are all shorter than 256 vectors would
       never get new taps.
     - medium
     - The block index counts valid vectors and holds across gaps. A gap aborts
       only a capture, which then waits for the next block-start flag.
     - test=datapath: swap after the 256th valid vector counted across a gap
   * - L1
     - A register read of an SRAM buffer that waits for a free cycle is cut off
       by a clk reset, so no acknowledge would ever come and the bridge would
       hang.
     - high
     - The clk side's "issued" flag is cleared by the reset, so the access is
       issued again after the reset ends. Writes take effect at the edge that
       registers their acknowledge, so a write is never split from it.
     - test=resets: reset during a buffer read
   * - L2
     - With the SRAMs rotated by 90 degrees, every signal pin is a 24 nm M4
       square inside the macro's M1 to M4 obstruction, and M4 routes east to
       west. Detailed routing found no access point on any SRAM pin
       ("[ERROR DRT-0073] No access point for
       u_adapt.u_buffers.u_error.u_macro/rd_out[0]"), while the same macros
       upright got one on every pin.
     - high
     - The SRAMs stand upright in facing pairs across a vertical channel at
       least 18 um wide, the west macro of each pair mirrored, still flush
       with the south edge in the two south corners.
     - make pin-access on the upright floorplan; check_floorplan holds the
       orientation and the channel width
   * - L3
     - With upright pairs 84 um tall, the band above them is about 17 um, which
       holds 3,500 um2 against the array's 4,500 um2 at the platform's
       placement density. The array becomes a U through the two pockets above
       the pairs and the centre, and a head operand can cross about 130 um in
       the stage-3 cycle.
     - high
     - Taken as a risk that placed timing decides. The array may fill the
       centre above the engine. If stage 3 misses at placement, both pairs
       move side by side into the south-east, which gives the array the west
       half at full height, and only stage 6 crosses above the SRAMs.
     - Placement run of the upright floorplan (runs/)
   * - L4
     - The register bridge and register file were planned in the north centre,
       inside the band that the array needs.
     - low
     - They are placed near their pins by the placer and may sit beside the
       engine, whose registers they mostly serve.
     - Placement run of the upright floorplan
   * - L5
     - The macro halo was not stated. With a 2 um halo the channel rows are
       14 um, exactly at the tap threshold.
     - low
     - The specification states the halo (2.16 um) and the channel (22.32 um),
       so the channel's rows are 18 um long.
     - make check-floorplan
   * - L6
     - The skew bound for the port registers was named but not given.
     - low
     - The specification gives 30 ps from the mean clock arrival, inside the
       input budget of 284 ps and the output budget of 462 ps.
     - signoff timing (clocks) after the clock tree
   * - L7
     - At TAPS = 4 the engine's sample path, from an SRAM read-data register
       at a south corner through the lane select and the pass select into the
       band filter's first pre-adder in the centre, missed setup by 43 ps at
       global route.
     - medium
     - A register stage after the lane select, with the pass select ahead of
       it, and every control signal of the pass delayed by one cycle to match.
       Block time grows by one cycle a pass, and every buffer, accumulator and
       master stays bit for bit the same.
     - Global route of the TAPS = 4 run (runs/); the unit and top testbenches
   * - C1
     - Sign-off's clock check on run m7-grid-eco put the converter valid
       register ``u_array.stage1_valid`` 49.1 ps from the mean clock arrival at
       SS, against 44.45 ps. The flow traced port registers through buffers
       only, so the synchronous reset gate in front of it hid it from the
       tree's skew moves, and it hung three wire buffers below a leaf.
     - high
     - Port registers are traced through combinational logic, the valid
       register is put back beside its pin before the tree is built, and it
       is clocked through the input gate with the data register. On run
       input-gate the worst port register sits 22.7 ps from the mean at SS,
       and none of the 255 is over the bound.
     - signoff timing (clocks) on run input-gate (pass)
   * - C2
     - Idle power on run m7-grid-eco was 16.0% of full load at TT and 20.0% at
       SS, against 15%. The clock tree up to the gates and the ungated input
       registers, which the bench fills with random data while ``adc_valid``
       is low, drew most of it (0.65 mW of the 2.91 mW at SS behind and in
       the data input register).
     - high
     - The data and valid input registers load through a clock gate enabled
       by ``adc_valid``, and the clock tree's delay chains are built from
       BUFx4 in place of BUFx12. On run input-gate idle power is 12.9% of
       full load at SS and 9.3% at TT, and partial load 72.5% and 71.1%.
     - Power ratios (``scripts/power_ratios.sh``) on the final netlist and
       parasitics of run input-gate
   * - C3
     - The locked limit of 104,000 cells is twice the planned 52,000, and the
       specification did not say so, so a reader could take the limit for the
       planned size.
     - low
     - The specification's size section states the limit as a ceiling at
       twice the planned size, and the README compares the count (49,463
       synthesized on run input-gate) with the planned 52,000.
     - signoff size check; README results table
   * - C4
     - No run showed an engine update read from ``u_snap1``, because with
       valid in every cycle the engine always took ``u_snap0``. In release
       1.0 the engine took ``u_snap1`` only when the 8-bit generation had come
       round to its tag, 256 swaps after the fill, so it then used a snapshot
       taken under taps 256 generations old, and ``ADAPT_CYCLES`` stops at
       65,535.
     - medium
     - The specification states the ceiling of ``ADAPT_CYCLES``. Release 1.0
       kept the wrap as a known limitation of the tag rule. Release 1.1 frees
       a stale bank at the second swap after its capture began, so the engine
       never takes ``u_snap1`` in adaptation (E1 to E3).
     - test=rare: 254 commits and the start step, after which ``u_snap1`` is
       freed at the first commit's swap and the next update comes from a
       fresh snapshot, against the model
   * - C5
     - No run showed the bridge waiting for the ``clk`` side's acknowledge to
       fall after a configuration reset. With ``clk`` running the acknowledge
       has fallen before the minimum reset ends, so the wait acts only when
       ``clk`` is stopped or slower than 4 ns.
     - medium
     - The specification allows ``clk`` to stop while ``cfg_clk`` runs and
       states when the wait acts. The wait on the acknowledge alone was not
       enough (F2).
     - test=rare: ``clk`` stopped with the acknowledge high, ``cfg_rst_n``
       pulsed, then a write and its read-back
   * - C6
     - The hand-off views had no check of their own. The abstract blocked M8
       and M9 over the whole outline, so the supply pins lay under an
       obstruction. The SDC views sourced the sign-off tool's procedures, which a
       parent's tools lack, and the one SPEF file did not say which corners
       it served.
     - medium
     - ``make check-views`` holds the LEF to the final database and the port
       table of the interface specification, and each Liberty view's port and
       clock tree arcs to flat timing of the routed block within 2 ps or 2%.
       The abstract keeps M8 and M9 free but for the supply pins, the SDC
       views name their reference registers, and each corner has its own
       SPEF, whose header says that both hold one extraction.
     - ``make check-views`` on the views of run m7-grid-eco (pass);
       ``tests/views/doctor_views.sh`` (the check fails on each of five
       doctored items)
   * - C7
     - Each output of a Liberty view has one clock-to-output arc, the latest,
       which the parent's hold check uses too. At ``ddc_data`` the earliest
       flat arrival is 23.5 ps earlier at SS and 10.9 ps at FF (run
       m7-grid-eco), so hold at the DDC is optimistic by that much with the
       views.
     - medium
     - Open in release 1.0. Release 1.1 adds an early view at each corner,
       whose clock-to-output arcs hold the earliest flat arrival and which the
       parent reads with ``read_liberty -min`` for hold.
     - ``make check-views``: the early arcs against the flat timing, and a
       parent session that reads both views
   * - C8
     - The scan chains are stitched by location, and the views hold neither
       their order nor their lengths, which test generation at the top needs.
     - low
     - The views hold the chain order as ``timc_scan.txt``, with each chain's
       length, and the integration notes give the lengths and polarities of
       run input-gate.
     - scan shift simulation (``make scan-shift``); ``make views`` on run
       input-gate
   * - E1
     - A free term built from the generation or the tags would put new pins on
       those nets, which run from the capture unit to the engine and to the
       register file in the north. About 24 long nets across the array would
       be rerouted, in a block that closed at +6.5 ps setup at SS, +3.2 ps
       hold at FF and 22.7 ps port-register skew.
     - high
     - The term is the swap pulse ANDed with the bank's full bit and its
       available signal, which the capture unit already has. The only net
       outside the capture unit that gains a pin is the swap pulse.
     - The ECO's sign-off run of record: the frozen-layout check and its
       nets_rerouted figure
   * - E2
     - Resynthesizing the changed cone sweeps gates that no longer drive
       anything, which removes placed cells and fails the frozen-placement
       check. A fresh flat synthesis, compared for equivalence, can also meet
       points in the array that the release's check left undecided.
     - medium
     - The edit is mapped by hand and only adds cells. Equivalence runs
       against the released synthesized netlist with the same edit, and the
       comparison with RTL against the patched RTL.
     - The ECO's sign-off run of record: the frozen check with placement kept
       and no exception, equivalence and the RTL comparison
   * - E3
     - Freeing a stale bank as soon as it goes stale would turn ``u_snap1``
       from full to free one edge after the update's swap, in the middle of a
       read-back under ``FREEZE``.
     - medium
     - A stale bank is freed only at the swap after the one that made it
       stale, so ``BANK_STATUS`` shows it full with its tag until software
       has stopped adaptation.
     - test=rare: read-back of ``u_snap1`` under ``FREEZE`` across the
       update's swap, full with its tag and data until the next swap and freed
       at it, and the same for ``u_snap0`` with the swap landing inside the
       read-back; the free term stuck at 0 as a planted fault of the ECO's
       configuration, which test=rare catches
   * - P1
     - The first plan of release 2.0 named finer enables that were wrong.
       Gating the band filter outside pass 0 freezes its window at the end of
       pass 0, because one filter computes e in pass 0 and r from e in pass
       1, so ``u_regressor`` would hold 2,048 copies of one value and the
       first master update would leave the model. The accumulator example was
       already in the RTL.
     - high
     - Both examples are struck. A finer enable would be added only where the
       breakdown found one missing, and it found none: the band filter is
       clocked in passes 0 and 1 only and each accumulator only at its phase
       and offset, and their flops' clock pins draw 0.19 and 0.17 mW at full
       load and TT.
     - test=workload and the rest of the unchanged testbench on release 2.0's
       RTL; the per-unit table of run power-breakdown
   * - P2
     - From the plan's own figures its first measures could not reach the
       1.69 mW cut at TT: SRAM clock gates save about 0.05 mW of
       standard-cell power, the finer enables exist already, and leakage is
       about 0.04 mW with the Vt swap done.
     - high
     - The measures are taken in the order of their standard-cell saving, each
       estimated from the breakdown before it was built and measured after
       the clock tree against release 1.1's placed baseline. The scan-path
       hold buffers turned out to draw 0.11 mW, and restitching saved
       nothing. The smaller clock buffers saved 1.18 mW on the placed
       screen. Shortening the tree broke setup, and the product-cut flops
       did not fit stage 3's slack. The shortfall against the cut is
       recorded with its cause in ``signoff/pending`` and the README.
     - runs power-breakdown and power-screens, and the final power table of
       the release build's run of record (run record-2.0)
   * - P3
     - Clock-gate clones beside their sinks lengthen the ungated tree, each
       with a latch clocked in every cycle, while idle at SS may rise only to
       1.88 mW for a 10% cut in full load.
     - high
     - No clones, the gates stay where synthesis put them, and every screen
       and the final layout report idle beside full load at SS and TT. The
       smaller buffers lowered the buffers above every gate, which toggle in
       idle, from 0.93 to 0.67 mW on the placed screen.
     - idle, partial and full load at SS and TT on every screen of run
       power-screens and on the final layout (power check, run record-2.0)
   * - P4
     - An SRAM clock gate breaks the clock-tree stage, which takes each macro
       clock pin off the ``clk`` port's net and hangs it on the nearest
       ungated net. A gate in that place delays the macro clock by one gate
       delay, taken off the hold slack of all 552 macro inputs, for about
       0.05 mW of standard-cell power.
     - high
     - SRAM clock gates are left out of release 2.0. The SRAM figure stays
       an estimate of its typical-only view, and the integration notes name
       the gate as a measure for a derivative with a characterized SRAM.
     - none in this release; the integration notes, section 9
   * - F1
     - The master update wrote each master twice, m' in the subtract sweep
       and m'' in the add sweep 8 x TAPS + 3 cycles later, so a MASTER read
       between the sweeps returned m', which is neither the value before nor
       the value after the update.
     - high
     - The subtract sweep only sums m'. The add sweep forms m' again from
       the unchanged master and accumulator and writes m'', and ``STEP`` is
       held through the update so that both sweeps use one value.
     - test=engine: MASTER reads across three updates, each judged against
       the model's value before and after, and a ``STEP`` write inside the
       second update's subtract sweep
   * - F2
     - A request cut by ``cfg_rst_n`` while ``clk`` was stopped or slow
       stayed in the ``clk`` side's synchronizer or copy, and the low
       acknowledge let the bridge accept the next request at once. The
       ``clk`` side took the raised level for the old request and answered
       the new one with it, so a write was lost or a read returned another
       register's data.
     - high
     - The reset sends a flush level through the ``clk`` side, one flop
       longer than the request's synchronizer, and the ``clk`` side returns
       it only while its request synchronizer, copy flag and acknowledge are
       low. The bridge accepts again once it has come back and fallen.
     - test=resets: a MASTER read or write cut with ``clk`` stopped 1 to 6
       edges after C0 and with ``clk`` at 5, 9 and 16 ns, then a write and a
       read that must be performed with their own data
   * - F3
     - The shift SDC held ``scan_en`` at 1 at the port. OpenSTA passes no
       clock edge through an ICG whose SE is constant, so the 5,876 flops
       behind clock gates were untimed in shift mode, and the CI check freed
       ``scan_en`` to hide it.
     - medium
     - The shift SDC holds SE at 1 on the scan flops' pins and times
       ``scan_en`` from each clock. The CI check reads the mode as signed
       off.
     - ``make ci-report`` (8,416 unconstrained endpoints with the old SDC,
       none with the new) and sign-off's shift mode on the routed block
