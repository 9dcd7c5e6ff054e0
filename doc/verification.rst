=================
timc verification
=================

1. Testbench
------------

Release 2.1 of timc keeps release 2.0's RTL, which is release 1.1's RTL with
the engine's snapshot bank select tied to ``u_snap0`` (section 6.4). Its
testbench is release 1.1's with a corrected mean check and three more parts
in run rare (section 5.1).

The top-level testbench (``tb/timc_tb.sv``) drives timc through its ports
only, from the specification, and compares every output vector with a
bit-exact reference model (``tb/timc_model.sv``). The model covers the
correction datapath, the tap state with its blocks, swaps and generations,
the band filter, e and r on the interior, the accumulators, the master update
with the mean correction, and the shadow rounding. It reads TAPS from the
TAPS register, so one bench serves every value. Each run first checks the
model against about 40 hand-worked cases. The engine is checked through the
register port: after each update the bench reads back the snapshot, error and
regressor buffers, the accumulators, the masters and the shadow taps.

The runs are listed below, with the review findings that each covers. The
bench at commit 0ed11de passed ``signoff run signoff/timc.toml --only
design,bench``, with 16 of 16 bench items. The run times are given in
sections 5 to 5.2.

==============  ==============================================================  ===============
Run             Content                                                         Findings
==============  ==============================================================  ===============
workload        full load, valid every cycle, one adaptation block; prints
                the throughput, latency, block time and TAPS figures
partial         correction running, engine idle (power activity)
idle            no valid, adaptation disabled (power activity)
datapath        random and full-range taps, gaps, bursts, single vectors,       R5, S3
                saturation, rounding ties, swaps at once and after a gap, a
                gap before the last vector of a block
taps            commits while armed and at a swap edge, refused writes,         R8, R9
                masters at and near the limits, rounding of the top fields
adapt           calibrated taps kept and refined, falling band-edge error       R2, R3, R4,
                over blocks, the bank that the engine did not take              S2
engine          matched in-band tone, band-edge noise with the mean held, a     R1, S1, R9
                full-scale block at fs/2, ``MASTER`` reads placed across
                three updates of random masters with random full-scale
                samples and each judged against the model's master before
                and after its update, and a ``STEP`` write in the middle of
                an update, which must apply from the next update
regs            reset values, read and write, W1C, irq, back-to-back requests,
                unlisted addresses, buffer reads during capture and passes
resets (3)      each reset alone and both together at their minimum lengths,    R6, R7, L1
                in each cycle of a transfer, mid-traffic, from random starts,
                an access right after each reset, a cut-off buffer read, a
                ``MASTER`` read or write cut off by ``cfg_rst_n`` with
                ``clk`` stopped 1 to 6 edges after C0 or running at 5, 9 or
                16 ns, after which a write and a read of two other masters
                must be performed and answered with their own data
rare            a stale ``u_snap1`` at the generation wrap, after which the
                engine must take a fresh block in ``u_snap0``, ``u_snap1``
                kept under ``FREEZE``, ``u_snap0`` kept stale across swaps in
                the three ways of section 5, an update that the engine
                finishes after ``ADAPT_EN`` falls, with masters held at the
                limit by the mean correction, ``u_snap1`` filled across a
                swap and freed at a swap edge placed against a
                ``BANK_STATUS`` read (section 5.1), and a configuration
                reset that ends while ``clk`` is stopped with the
                acknowledge high, followed by a write and its read-back
==============  ==============================================================  ===============

2. Sign-off's checks of the testbench
-------------------------------------

The results of signoff's mutant and coverage checks on the release 2.0 RTL,
with the testbenches of release 1.1 and release 2.1, and in the two earlier
runs of record are listed below. CI runs both checks. The last column is the
bench at commit 0ed11de, checked with ``signoff run signoff/timc.toml --only
design,bench,coverage,mutants -j 4``.

=======================  ==============  ====================  ====================  ====================
Figure                   input-gate,     record-1.1,           release 2.0           release 2.0
                         release 1.0     release 1.1           RTL                   RTL
=======================  ==============  ====================  ====================  ====================
testbench                release 1.0     release 1.1           release 1.1           release 2.1
mutants caught           28 of 30        28 of 30              28 of 30 (93.3%)      28 of 30 (93.3%)
control mutants caught   17 of 20        17 of 20              17 of 20 (85%)        17 of 20 (85%)
line coverage            98.98%          99.59% (489 of 491)   99.591% (487 of 489)  99.591% (487 of 489)
branch coverage          99.08%          99.08% (216 of 218)   99.533% (213 of 214)  99.533% (213 of 214)
=======================  ==============  ====================  ====================  ====================

The same five mutants survive in all four, with the same numbers and on the
same lines: two Booth digits that become a negative zero, a sweep counter
restart at every state change, a pass-end term without its ``passing``
condition, and an orphan flag of the bridge held one cycle longer. Section 6
proves the first four equal to the RTL in functional mode and shows that the
fifth moves ``reg_ack`` in a case whose timing the specification does not
fix, so it stays a survivor. signoff still counts all five, because its own
equivalence attempt stops after about a minute and reads no outside proof.

On the release 2.0 RTL, with either testbench, the only code that the
testbench misses is the engine's ``default:`` case (``timc_engine.sv``, lines
206 to 207). The parts that release 2.1 adds reach no line, branch or drawn
mutant that the other runs leave, so they change none of the figures. What
they catch is shown with planted faults (section 5.1). Release
1.1 also left unreached the branch of ``timc_buffers`` in which the engine
read ``u_snap1``, because under its bank rule the engine never takes
``u_snap1``. That branch was removed with the tie (section 6.4), so it no
longer stands in the count.

On the final netlist of run input-gate, signoff's gatesim check passed
(every bench run on the synthesized and the final netlist, from random starts
and from all ones, 24 items), equiv proved the final netlist equal to the
synthesized one, and rtl matched it to the RTL with 18,707 of 18,715 compare
points proved. The other 8, the top carry bits of the rows' product
sums, rest on signoff's 20,000 random cycles. All three compare with
``scan_en`` held at 0. In run record-1.1 the gate-level checks of release 1.0
and release 1.1 passed, with every run on the synthesized and the final
netlist.

3. Own checks
-------------

The four-state check (``scripts/xcheck.sh``, Icarus) holds both resets at
their minimum lengths from an unknown state and fails if ``ddc_valid``,
``reg_ack``, ``irq`` or ``scan_out`` is unknown once the resets have acted, or
if a register reads back unknown or other than its reset value. It failed as
intended on a copy whose ``ddc_valid`` lost its reset, and on one whose
control registers' clock gate lost the reset enable.

The floorplan check, the clock-gating and Vt-mix scripts and the power script
each failed on a doctored input and when their input was missing.

The scan shift simulation (``make scan-shift``, ``scripts/scan_shift.sh``)
reads the final netlist and the chain list that the stitcher writes
(``scan_chains.txt``), and checks that the eight chains hold every scan flop,
each on one clock. It predicts each chain's output polarity from its length
and the inverters on its path, then shifts a random sequence through all
chains at once with ``scan_en`` high while the functional inputs toggle, and
requires each ``scan_out`` to repeat its ``scan_in`` after exactly the chain's
length. On the final netlist of run input-gate all eight chains (5,952 flops)
passed in 99 s with Verilator, and an earlier routed four-tap netlist also
passed with Icarus, in 206 s. On a netlist of the earlier stitching it failed
on a copy with two scan inputs of chain 3 swapped (the output came after 441
shifts against 841 flops) and on one with a cut chain
(``tests/scan/break_chain.sh``).

The chains of release 2.0 are stitched per clock gate. Each gate's flops form
one serpentine, and the gate groups follow each other in vertical strips, so
the chain lengths and order differ from those of release 1.1. The check takes
both from the chain list. Its result on the release 2.0 layout will be given
in the run record of the release build.

4. Not covered
--------------

The scan shift simulation is zero-delay, checks no capture cycle, and with
Verilator (the default) sees an open scan path as wrong data rather than as
an unknown value. Shift timing is left to signoff's shift mode. The buffer
read-back is
sampled (up to 24 of 256 words a buffer).

Release 1.0 kept a stale bank full until a capture overwrote it. Its engine
took ``u_snap1`` only while ``u_snap0`` held no block of the current
generation and ``u_snap1`` did. Every update moves the generation on before
the engine waits again, so this happened only when the 8-bit generation had
come round to the tag of ``u_snap1``, 256 swaps after it was filled. Run rare
of release 1.0's testbench reached that case with 254 commits, and the
snapshot that the engine then used was 256 generations old. Since release 1.1
the capture unit frees a stale bank at the second swap after its capture
began, and in release 2.0 the engine reads ``u_snap0`` only (section 6.4).
What the stale-bank parts of run rare leave out is listed at the end of
section 5.

A configuration reset matters to the ``clk`` side of the bridge only while
``clk`` is stopped or has a period above 4 ns. With ``clk`` at its rated
period that side has dropped a cut-off request and its acknowledge well
before a reset of minimum length ends. Run rare stops ``clk`` with the
acknowledge high, and runs resets cut off register accesses with ``clk``
stopped or slow (section 5.2). A buffer read is cut off only at the rated
period.

5. Testbench of release 1.1
---------------------------

Release 2.0 left release 1.1's testbench unchanged, and release 2.1 adds to
it (section 5.1). Release 1.1 changed the bank rule of the capture unit, which frees
a stale bank at the second swap after its capture began (timc specification,
section 3.2). Against release 1.0's testbench, release 1.1's keeps the twelve
runs and changes run rare. The stale-bank parts of run rare are listed below
in the order in which they run.

==================  ==============================================================
Part of run rare    Requirement
==================  ==============================================================
generation wrap     ``u_snap1`` is still full with its tag after the update's swap
                    and is freed exactly at the first commit's swap, judged on
                    every ``BANK_STATUS`` read across it. After 254 commits both
                    banks are free with the tag of ``u_snap1`` unchanged. After
                    the start step the engine takes ``u_snap0`` with a block that
                    began after the start step, and the update matches the model
FREEZE read-back    with ``FREEZE`` set during the passes on ``u_snap0``,
                    ``u_snap1`` reads back full with its tag and unchanged words
                    across the update's swap and after adaptation stops, and is
                    freed exactly at the next commit's swap
kept at completion  a CTRL write that clears ``ADAPT_EN`` is placed at exactly the
                    edge at which a capture into ``u_snap0`` completes, while the
                    engine waits for a bank. The same write acting one edge
                    earlier must abandon the capture. ``u_snap0`` then holds the
                    current tag and the block's words, stays full across the next
                    commit's swap, and is freed exactly at the second commit's
                    swap with its words unchanged
stale as it fills   the stream is held around an update on ``u_snap0``, so that
                    ``u_snap1`` stays empty, and the next block fills ``u_snap0``
                    across the update's swap. ``u_snap0`` completes full with the
                    tag of the generation before that swap and is not taken in
                    three reads over 600 cycles while the engine waits for a
                    bank. With adaptation stopped it is freed exactly at the next
                    commit's swap
u_snap0 FREEZE      the start step's swap fires inside a capture into ``u_snap0``,
                    during which ``FREEZE`` is set. ``u_snap0`` reads back full
                    with its tag and words while adaptation runs and after it
                    stops under ``FREEZE``. The next commit's swap lands in a
                    read-back of ``BANK_STATUS``, one ``BUF_DATA`` lane and
                    ``GENERATION`` in turn, and frees ``u_snap0`` exactly at that
                    swap with its words unchanged
==================  ==============================================================

The model gives the state of a kept bank from the generation at each read, so
a read of the full bit is judged against the swap at which it was sampled.
Every ``BANK_STATUS`` read around a swap is judged in this way, and the three
``u_snap0`` parts read ``BANK_STATUS`` and ``GENERATION`` in turn until the
generation has moved on, then ``BANK_STATUS`` once more. Release 1.0's
testbench, which stays at release 1.1's commit, runs the same three parts
after its generation wrap, with a model that keeps a stale bank full until a
capture overwrites it, so there ``u_snap0`` must still be full after the swap
at which release 1.1 frees it.
Release 1.1's testbench differs from it only in that rule, in the two
``u_snap1`` parts and in the watchdog of run rare (150 us against 120 us).

The times below were taken during release 1.1 with the bench check of
signoff (design and bench, four jobs) on both of its configurations, release
1.0's testbench on release 1.0's RTL and release 1.1's testbench on release
1.1's RTL. Each was run three times before and three times after the
``u_snap0`` parts were added, and every run gave BENCH PASS. The twelve runs'
Verilator times are summed from their logs. They were taken on four cores of
a loaded machine and vary by more than the change, so run rare alone was also
timed with the command of its log, pinned to one core, and the least of five
tries is given.

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.0     Release 1.0     Release 1.1     Release 1.1
                                   testbench,      testbench,      testbench,      testbench,
                                   before          after           before          after
=================================  ==============  ==============  ==============  ==============
run rare, simulated time           85 us           104 us          100 us          120 us
run rare, least of five            1.67 s          2.11 s          1.91 s          2.39 s
twelve runs, three signoff runs    16.2 to 19.9 s  17.1 to 18.1 s  16.2 to 21.3 s  17.0 to 20.9 s
=================================  ==============  ==============  ==============  ==============

On release 1.0's RTL, release 1.1's testbench fails run rare at the first
commit's swap (``u_snap1`` still full). Copies of the testbench with the
earlier parts removed showed the wrap check failing (``BANK_STATUS`` after the
commits, and the engine reading ``u_snap1``) and the ``FREEZE`` check failing
at the next commit's swap. Copies whose run rare holds one ``u_snap0`` part
alone were also run against release 1.0's RTL, with signoff's design and bench
checks at release 1.1's commit. Each part failed at the swap that frees
``u_snap0`` in release 1.1, as listed below.

==================  ==============================================================
Part alone          First failure of run rare on the release 1.0 RTL
==================  ==============================================================
kept at completion  the second commit's swap (edge 3429): ``u_snap0 across the
                    second swap: u_snap0 still full after the swap to generation
                    4, tag 2``
stale as it fills   the commit's swap (edge 15326): ``u_snap0 stale since its
                    capture: u_snap0 still full after the swap to generation 3,
                    tag 1``
u_snap0 FREEZE      the first read after the commit's swap: ``u_snap0 read back
                    under FREEZE, full bit of u_snap0: read 1 between edges 2278
                    and 2299 fits no tap history that matches the outputs``
==================  ==============================================================

No mutant of the draw fell on the free term. The planted fault
``tests/faults/free_stuck.patch`` ties ``free_stale`` in
``rtl/timc_capture.sv`` to 0, so that a full, stale bank is never freed at a
swap, and ``signoff/timc.toml`` requires run rare with seed 6 to catch it
(``fails = "bench:run/test=rare,seed=6"``). ``signoff run signoff/timc.toml
--only faults`` gave the line below.

::

    PASS faults 1 of 1 items passed, 119 s

Run rare failed on the planted copy at the first commit after the update,
with ``u_snap1`` read back full after the swap that must free it (``BENCH
FAIL first commit after the update, full bit of u_snap1: read 1 ...``). In
release 1.1 the same fault stood in the ECO's configuration, where the faults
check failed as intended once the entry's ``fails`` named run workload.

In these parts each read is judged against every edge that it can have
sampled, so they pin the edge at which a bank is freed to its swap only to
within the spacing of the ``BANK_STATUS`` reads, which are two register
transfers apart, or three in the read-back under ``FREEZE``. The parts added
in release 2.1 pin it to its cycle (section 5.1). A stale bank that a capture
overwrites before its second swap occurs only in the adaptation runs, which
read its data back but do not judge its full bit.

Run rare is run with seed 6 only. The binaries of both testbenches that
signoff built for the times above were also run with the command of their
``run.test=rare,seed=6`` logs and seeds 1 to 9. Release 1.0's testbench
passed with every seed. In release 1.1's testbench the three ``u_snap0``
parts passed with every seed, but seeds 3 and 7 failed the mean check after
the update under ``FREEZE`` in the earlier ``u_snap1`` part. Section 5.1 gives
the cause and the correction of the check.

5.1 Testbench of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 changes the testbench only. The mean check follows the
saturation of the master update, and run rare gains three parts, which run
after the ``u_snap0`` parts and before the configuration reset. The stimuli
and windows of runs workload, partial and idle are unchanged, and the bench at
commit 0ed11de gave the same bench figures as release 2.0 (``bench_cycles``
35129, ``bench_adapt_block_cycles`` 10617, latency 6 cycles, 8 samples a
cycle, 4 taps a phase, full load from 144 ns to 31107.9 ns, idle from 1746.9
ns to 12414.9 ns, partial load from 1729.1 ns to 12397.1 ns).

5.1.1 Mean check
^^^^^^^^^^^^^^^^

With seed 3, run rare failed with the line below, after the update on tag 3
(block from edge 96040, shadow load between edges 106656 and 106662).

::

    check failed at clk edge 109063 (969570070): after the update under FREEZE: sum of masters of offset 0 is 21276386, reference 21336309

Before that update, master p7 of offset 0 held 8,386,171 after the random
masters of the 254 commits. Its accumulator of -446,093,333, shifted by a
``STEP`` of 12, gives -108,910, so the step makes 8,495,081, which the first
saturation holds at 8,388,607. The stepped masters of offset 0 sum to
20,856,946 against the reference 21,336,309, and the correction is 479,363
shifted right by 3, which is 59,920. The second saturation holds p7 at
8,388,607 again, so only seven phases take the correction, and the sum ends
at 21,276,386, which is 59,923 below the reference. Seed 7 fails in the same
update with p3 of offset 0 (8,290,508, stepped to 8,443,665, correction
50,984, sum 27,056,809 against 27,107,796). In both runs every ``MASTER``
register read back equal to the model, so the RTL follows the master update
and mean correction of the timc specification, section 3.5. The check was at
fault, because the specification's sum holds only while no master saturates
in the correction.

The model's master update now also returns, for each offset, the amount that
the second saturation takes off the sum, and the mean check allows the sum to
fall short of the reference by that amount plus the 0 to 7 of the shift. The
model's self-test adds a case worked by hand, in which a master at 0x7FFFF0
takes only 15 of a correction of 100, so the sum falls 85 short. With the
corrected check, the bench binaries of commits 0101149 and 0ed11de passed run
rare with seeds 1 to 9, run by hand with the command of its log.

Seeds 3 and 7 are not among signoff's bench runs, because its design check
allows at most twelve runs and the bench has twelve. A copy of
``design.json`` with both seeds added failed it (``fail bench/runs: 14 runs
(at most 12)``). ``make bench-seeds`` (``scripts/bench_seeds.sh``) therefore
builds the bench on the RTL with Verilator and runs rare with each seed from
1 to 9 as a run of its own. It runs in ``make ci`` and among the own checks
of ``make signoff``. At commit 2d7d6cd all nine passed in 109 s. With the
allowance for the clipped part taken out of the mean check, every seed
failed, seed 3 at clk edge 109063 as above. The saturation that seeds 3 and
7 reached by chance is also reached on purpose in run rare with seed 6, by
the first part below.

5.1.2 New parts of run rare
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The parts that release 2.1 adds to run rare are listed below in the order in
which they run.

==================  ==============================================================
Part of run rare    Requirement
==================  ==============================================================
taken at the clear  every master of offset 0 is written to 0x7FFFFF, and the CTRL
                    write that clears ``ADAPT_EN`` acts one edge after a capture
                    into ``u_snap0`` completes, so the engine has taken the bank.
                    The engine must finish the update, which matches the model in
                    the snapshot, error and regressor buffers, the accumulators,
                    the masters and the shadow taps. The mean correction must
                    clip at least one master of offset 0, and the mean check must
                    hold with the clipped amount. ``u_snap0`` is then released
                    with its tag
u_snap1 across a    ``u_snap0`` is kept full and current as in part kept at
swap (twice)        completion, and the start step's swap fires at the end of the
                    next block, which the capture unit writes to ``u_snap1``.
                    The model must place the generation step between the block's
                    first and last vectors at the output. ``BANK_STATUS`` then
                    reads both banks full with the old tag, ``GENERATION`` is one
                    on, and words 252 to 255 of ``u_snap1``, written after the
                    swap, and four other words match the block
freed at the swap   with adaptation stopped, a commit arms a swap and the last
edge                vector of its block is held back. A ``BANK_STATUS`` read is
                    raised, and the vector is placed so that the swap edge is the
                    edge after the third ``clk`` edge after the read's C0 (first
                    pass) or that edge itself (second pass). The read must show
                    both banks full in the first pass and both free in the
                    second, with both tags unchanged, and the model must step
                    the generation at exactly that swap edge
==================  ==============================================================

A read returns the state after the third ``clk`` edge after its C0 (timc
interface specification, section 3.1), and the bench's clocks have fixed
phases, so the two passes pin the edge at which a stale bank is freed to the
swap edge. At seed 6 the update finished after the clear clipped 7,756 from
the sum of offset 0, and the two reads sampled the state after edges 152658
and 155871, with the swap edges at 152659 and 155871. Over seeds 1 to 9 the
clipped amount lay between 7,496 and 7,828.

5.1.3 Planted faults
^^^^^^^^^^^^^^^^^^^^

Each new check, other than those of the set-up steps, was seen to fail on a
planted fault of the part that it checks. The patches are in
``tests/faults``, and each has a ``[[fault]]`` entry in ``signoff/timc.toml``
that requires run rare with seed 6 to catch it. The first failure of run rare
with seed 6 on each patched copy, built and run by hand, is listed below.

=====================  =====================================  ==========================================
Patch                  Fault                                  First failure of run rare, seed 6
=====================  =====================================  ==========================================
mean_clip_dropped      the model returns no clipped amount    the model's self-test (``sum clipped by
                                                              the master at the limit is 0, worked by
                                                              hand 85``), then the mean check after the
                                                              update finished after the clear (sum of
                                                              offset 0 is 67101093, reference 67108856)
snap1_stale_empty      a capture into ``u_snap1`` that a      ``BANK_STATUS 11110001, expected 11110101``
                       swap made stale completes without      after the start step's swap
                       the full bit
snap1_late_words       capture writes to ``u_snap1`` stop     ``u_snap1 word 252 read 063804bf...,
                       at the swap that makes it stale        expected 03c5f831...``
free_late              a stale bank is freed one edge after   the read at the swap edge:
                       the swap edge                          ``BANK_STATUS 14140101 ... expected
                                                              14140000``
free_early             the full bit of a stale bank reads 0   the read one edge before the swap edge:
                       while the swap pulse is high           ``BANK_STATUS 11110000 ... expected
                                                              11110101``
correct_skipped        an update finished with ``ADAPT_EN``   ``ADAPT_CYCLES 10582, but 10617 for an
                       clear skips the mean correction        earlier update``, then ``MASTER[0] (p 0,
                                                              k 0) read 8385987, expected 8387926``
kept_after_clear       the engine's release leaves the bank   ``BANK_STATUS 0f0f0001 after the update
                       full when ``ADAPT_EN`` is clear        finished with ADAPT_EN clear``
swap_misplaced         the bench holds the commit's last      the model's generation at the planned
                       vector one edge too long               swap edge (``generation after edge 152659
                                                              was 18 in every history, read 19``)
=====================  =====================================  ==========================================

At commit 0ed11de, ``signoff run signoff/timc.toml --only faults`` gave the
line below. Each of the nine faults, ``free_stuck`` among them, was caught by
run rare with seed 6, the eight new ones at the check listed above.

::

    PASS  faults       9 of 9 items passed, 405 s

In the faults check every run of the bench ran on each patched copy. Of the
twelve runs, only run rare failed on the six RTL faults and on
``swap_misplaced``, except that run taps with seed 3 also failed on
``correct_skipped``. Every run failed on ``mean_clip_dropped``, in the model's
self-test. In run rare, ``free_late``, ``free_early``, ``kept_after_clear``
and ``swap_misplaced`` each failed only the check written for them. The checks of the set-up steps stop the run with ``BENCH FAIL`` when they do
not hold, and no fault was planted for them. They are the outcome of the
clear, ``STATUS`` after the start step, ``GENERATION`` after its swap, and the
model's generation at the first and last vectors of the block captured into
``u_snap1`` and at the edge before the placed swap edge.

5.1.4 Times and not covered
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The times below were taken with signoff's checks at commit 448870c (release
1.1's testbench) and at commit 0ed11de, one after the other, while a release
build loaded fourteen of the machine's fifteen cores. The checks ran with
four jobs. Run rare alone was timed with the command of its log, pinned to
the fifteenth core, and the least of five tries is given. The check times vary
by more than the change, because most of each is spent building the bench.

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 2.1
                                            testbench       testbench
==========================================  ==============  ==============
run rare, simulated time                    120 us          139 us
run rare, least of five                     3.03 s          3.69 s
twelve runs, summed Verilator time          16.1 s          19.4 s
bench check, in the same signoff run        123 s           127 s
coverage check                              127 s           130 s
mutants check                               421 s           438 s
==========================================  ==============  ==============

The saturation of the mean correction is reached in one update of one run.
Seeds 3 and 7 are not signoff bench runs, and run only in ``make
bench-seeds`` (section 5.1.1). The free edge is pinned with the fixed
clock phases of the bench, and the one-edge uncertainty of the request
synchronizer in silicon is not simulated. The new parts judge the stale bank
freed at a commit's swap with adaptation stopped, and not a stale bank freed
by the update's swap while the engine runs.

signoff's gatesim check was run with the bench at commit 0ed11de on release
2.0's synthesized and final netlists, which the unchanged RTL still gives.
Every run passed on both, from three random starts and from all ones, run
rare included (``PASS gatesim 24 of 24 items passed, 444 s``). The netlists
were those of release 2.0's build and were not rebuilt.

5.2 Master update and bridge flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master update writes each master once, in its add sweep, and holds
``STEP`` from the start of the subtract sweep to the end of the add sweep.
After ``cfg_rst`` the bridge sends a flush level round the ``clk`` side and
accepts no request until it has come back. Runs engine and resets check both
with the parts listed below.

==================  ==============================================================
Part                Input and check
==================  ==============================================================
masters read        random masters below 2^20, ``STEP`` 14 and random full-scale
across an update    samples with valid in every cycle. In two updates twelve
(run engine)        single reads, 40 ``clk`` edges apart, run from before the
                    update to after it, and a read inside the update takes the
                    master whose place in the index order matches its place in
                    the update. Each read must return the model's master before
                    or after the update, and the reads must include one inside
                    the update, one that saw a master before it and one after it
STEP written        in the update between them, ``STEP`` is written to 11 so that
during an update    it acts about 20 edges into the subtract sweep, and every
(run engine)        master is then read back to back. The reads and the masters
                    after the update must match the model with ``STEP`` 14, and
                    the next update must match it with ``STEP`` 11
cut while clk is    a read or write of a random ``MASTER`` is accepted at C0 and
stopped or slow     cut off by ``cfg_rst_n`` of minimum length, set up at C0. In
(runs resets)       12 trials ``clk`` stops after 1 to 6 of its edges after C0
                    and restarts ten ``cfg_clk`` cycles after the reset. In 24
                    trials ``clk`` runs at 5, 9 or 16 ns and the reset follows
                    C0 by 0 to 3 cycles. A write and a read of two other masters
                    follow in the first cycle after the reset. The write must not
                    be acknowledged while ``clk`` is stopped and must be
                    performed, the read must return its own master, a cut write
                    must leave its master at the old or the new value, and every
                    other master must read back unchanged
==================  ==============================================================

The bench places the engine's reads by the block time. An update arms its
swap ``ADAPT_CYCLES`` after the first vector of its block reaches the DDC, to
within a few edges, and the bench takes the update to fill the
2 x (8 x TAPS + 3) + 2 cycles before that edge, which is the engine's two
sweeps with their pipeline fill, the correction step and the shadow load. A
request raised on an idle port is accepted at the next ``cfg_clk`` edge and
samples the register at the third ``clk`` edge after it (timc interface
specification, section 3.1), so the sample edge of each placed read is known.
A ``STEP`` write that acts outside the update stops the run. A reset set up
at C0 acts at C0 + 3, the first edge at which ``reg_ack`` could rise, so
every trial of run resets cuts its request off before the acknowledge.

Each new part has a planted fault in ``tests/faults`` that restores the
earlier behaviour, with a ``[[fault]]`` entry in ``signoff/timc.toml``
that names the run that must catch it. The faults are listed below.

======================  ==========================================  ========================
Patch                   Fault                                       Run that must fail
======================  ==========================================  ========================
master_written_twice    the subtract sweep writes m' and the add    engine, seed 4
                        sweep adds the correction to it
bridge_no_flush         ``cfg_rst`` sends the bridge straight to    resets, seed 1
                        WAIT with no flush
======================  ==========================================  ========================

``signoff run signoff/timc.toml --only faults -j 3`` gave the line below.
Each planted copy failed only the runs that hold its new part, run engine at
four reads of m' over the three updates, and the three runs resets with six
errors each. ``STEP`` is still held in ``master_written_twice``, so the
``STEP`` part passed there.

::

    PASS  faults       11 of 11 items passed, 400 s

The results of ``signoff run signoff/timc.toml --only
lock,design,bench,mutants,coverage -j 3`` on the RTL of commit fce3566 with
the earlier testbench and with the new one are listed below. The new parts
reach no line, branch or drawn mutant that the other runs leave. The
survivors are the five of section 2, and the second Booth digit among them
is drawn as number 25 on this RTL with either testbench.

=========================  ========================  ========================
Figure                     Earlier testbench         New testbench
=========================  ========================  ========================
bench                      16 of 16 items            16 of 16 items
mutants caught             28 of 30 (93.3%)          28 of 30 (93.3%)
control mutants caught     17 of 20 (85%)            17 of 20 (85%)
line coverage              99.599% (497 of 499)      99.599% (497 of 499)
branch coverage            99.550% (221 of 222)      99.550% (221 of 222)
survivors                  6, 25, 92, 94, 95         6, 25, 92, 94, 95
run engine, clk cycles     62,683                    99,794
runs resets, clk cycles    85,102 to 85,347          130,946 to 131,179
=========================  ========================  ========================

``make bench-seeds`` passed with the new testbench (``SEEDS PASS: 9 runs``).
The reads are placed with the bench's fixed clock phases and at ``TAPS`` = 4
only, and the update length that places them is taken from the engine's
sweeps, not from the specification. A request cut off while ``clk`` is
stopped or slow is a ``MASTER`` access, never a buffer read. The edge at
which the bridge accepts the first request after a reset cannot be seen at
the ports, so the later accept after the flush is not measured.

6. Proofs
---------

Five mutants of signoff's draw survive every testbench run in release 1.0
and release 1.1, and the same five, with the same numbers and lines, survive
on the release 2.0 RTL. On the RTL of release 3.0 the same five survive, the
second Booth digit drawn as number 25 and the bridge's orphan line moved to
line 94 by the flush ports. Each is settled outside signoff as listed below.
``make proofs`` runs ``make proof-booth`` and ``make proof-engine`` for the
four that change no output, each beside a counter-mutant of the same line
that must fail, and ``make proof-snap1`` for the tie of the engine's bank
select (section 6.4). ``make signoff`` runs it beside signoff, after the own
checks. ``make proof-bridge`` shows that the fifth changes an output, and it
is run on its own because it ends in ``PROOF FAIL``, as it did in release 1.1.

======  ==============================  ================================  ======================  ======================
Mutant  Place                           Outcome                           Settled by              Run
======  ==============================  ================================  ======================  ======================
6       ``timc_booth_recoder.sv:21``    equivalent at ``timc_row``        ``make proof-booth``    record-1.1 and
                                                                                                  release-1.1
25      ``timc_booth_recoder.sv:21``    equivalent at ``timc_row``        ``make proof-booth``    record-1.1 and
                                                                                                  release-1.1
92      ``timc_engine.sv:349``          equivalent, every input free      ``make proof-engine``   record-1.1,
                                                                                                  release-1.1 and
                                                                                                  release 2.0 RTL
94      ``timc_engine.sv:277``          equivalent with ``scan_en`` at 0  ``make proof-engine``   record-1.1,
                                                                                                  release-1.1 and
                                                                                                  release 2.0 RTL
95      ``timc_bridge_clk.sv:94``       changes ``reg_ack`` timing that   ``make proof-bridge``   4b95e89, 188 s
                                        the specification leaves free,
                                        survives
======  ==============================  ================================  ======================  ======================

6.1 Booth recoder
~~~~~~~~~~~~~~~~~

Two mutants of signoff's draw, the same in every release, sit on the
negative-digit line of ``timc_booth_recoder`` (line 21) and pass every
testbench run. Both are proved to change no output of ``timc_row``, so no test
can catch them. They are listed below as signoff plants them.

======  ==========================================  ========================================  =========================
Mutant  Instance                                    Change                                    Effect
======  ==========================================  ========================================  =========================
6       ``u_array.u_row4.g_recoder[3].u_recoder``   ``padded[10]`` held at 0 in               ``negative[5]`` becomes
                                                    ``padded[11] & padded[10]``               ``padded[12]``
25      ``u_array.u_row0.g_recoder[2].u_recoder``   ``padded[5] & padded[4]`` held at 0       ``negative[2]`` becomes
                                                                                              ``padded[6]``
======  ==========================================  ========================================  =========================

Each mutant differs from the RTL only where the three bits of its digit d are
111, a digit of value 0 that the mutant marks negative. ``timc_booth_select``
then inverts a zero magnitude, so the digit's addend row carries ones in bits
2d to 2d+13 and its inverted sign bit 2d+14 falls from 1 to 0. That lowers the
row by 2^(2d). The digit's +1 adds 2^(2d) back, in bit 2d of the next digit's
row for digits 0 to 4 and through the top-digit count at bit 10 for digit 5.
The sum of the addend rows is therefore unchanged modulo 2^29, and so is
``sample``. The recoder and the select cell do change their outputs, so
``timc_row`` is the smallest enclosing module to prove. It is proved with four
taps, as ``timc`` builds it, which gives 25 addend rows of 29 bits.

6.1.1 Proof
^^^^^^^^^^^

The proof runs an original and a mutated ``timc_row`` side by side from a
start of zeros, with every input free (the clock, resets and ``scan_en``
included), and compares ``sample`` in every step. ``formal/booth/plant.py``
copies the row's files from ``rtl/`` at run time and plants each mutant in one
digit of one recoder instance, with the same operand held at the same
constant. The clock gates use a model of ICGx1_ASAP7_75t_L, a latch that takes
ENA | SE while CLK is low, with GCLK = CLK & latch. Yosys's clk2fflogic turns
the free clock into solver steps.

The direct miter of the two rows did not finish. A bounded check with z3
stalled for over four minutes at step 9, the first step at which the rows'
products can reach ``sample``, and abc pdr timed out after 600 s. A tree of 25
free rows against their sum was undecided after 600 s on both z3 and abc pdr,
and so was a pair of trees that differ as the mutant's rows do. A single run
with both trees cut and their sums assumed was still undecided after eight
minutes. The proof is therefore split into the lemmas below, each its own task
in ``formal/booth/booth.sby`` with a 540 s time-out. All run on smtbmc with
z3. Each task runs in an sby of its own, four at a time with one solver each,
because the tasks of one sby share its job pool and their time-outs run while
they wait.

==========================  ===================================================================
Task                        Lemma
==========================  ===================================================================
tree_1 to tree_7            In each of the seven levels of ``timc_carry_save``, every group of
                            three rows has the sum of its two output rows modulo 2^29, and
                            every row left over passes unchanged, for any rows into the level.
                            The first level reads the module's rows, and the last drives
                            ``sum`` and ``carry``.
adder                       ``timc_row_adder`` gives a + b modulo 2^29 for any a and b.
addends_m6, addends_m23     In the row pair, the active tap registers differ only in the
                            mutated digit's negative bit and only where the original holds a
                            digit of value 0, the top-digit count of each row matches its
                            stored digits, and the addend rows of the two rows have the same
                            sum modulo 2^29 in every step.
pipeline_m6, pipeline_m23   With the tree and adder outputs cut free, and the two trees'
                            output pairs assumed to have equal sums and ``total`` assumed
                            equal to ``product_sum + product_carry``, the product pairs keep
                            equal sums and ``sum_kept``, ``round_up``, ``rounded`` and
                            ``sample`` stay equal.
==========================  ===================================================================

Two steps of the composition rest on reasoning alone. The first is the sum of
a tree level. A check of each level's whole sum took up to 345 s a level and
left one level undecided after six minutes, so the levels are checked group by
group instead. The groups of a level take rows 3g to 3g+2 and give rows 2g and
2g+1, and the rows after the last group move down by the number of groups.
These cover every row on each side exactly once, so every level keeps the sum
of its rows, and the seven levels give ``tree_sum + tree_carry`` equal to the
sum of the addend rows. The second step joins the lemmas. In every trace of the
row pair, the tree lemma for both rows and the addend lemma give the pipeline
lemma's first assumption, and the adder lemma gives the other two. The
pipeline lemma therefore holds on every trace, so ``sample`` is equal in every
step.

After flattening, the flops and latches are given their zero start and split
into bits, and identical cells of the two rows are merged. That merge is sound
only because both rows start at zero. It leaves the solver with the mutated
digit's cone alone. Without it the addend lemma was still undecided after six
minutes, and with it the lemma takes seconds.

6.1.2 Counter-mutants
^^^^^^^^^^^^^^^^^^^^^

Every run of the proof also plants the same operand of the same digit held at
1, which does change the output. In c6, ``negative[5]`` becomes
``padded[12] & ~padded[11]``, which loses the sign of the digit 110. In c23,
``negative[2]`` is always 0. For both, the addend lemma fails at step 1 with a
counterexample, and a bounded check of ``sample`` on abc bmc3 finds the rows
apart at step 9 (c6 gave 0x7fff against 0x792d). ``make proof-booth`` passes
only if the twelve lemma tasks pass and the four counter-mutant tasks fail
with a trace.

Doctored copies were also seen to fail. A tree with a wrong majority failed
tree_4 and tree_5, a row adder that dropped a carry failed adder, and a row with a
shifted sticky bit failed pipeline_m23. Without ``sby`` on the path the target
reported every task missing.

6.1.3 Results
^^^^^^^^^^^^^

The results of the last of four runs of ``make proof-booth`` on four cores
are given below. The whole target, counter-mutants included, took 30 to 39 s
in those runs, and the tasks of each survivor 22 to 30 s together.

==========================  ========================  ========
Task                        Outcome                   Time (s)
==========================  ========================  ========
tree_1 to tree_7            PASS                      1 to 6
adder                       PASS                      1
addends_m6, addends_m23     PASS                      4, 5
pipeline_m6, pipeline_m23   PASS                      8, 8
addends_c6, addends_c23     FAIL with a trace         3, 4
output_c6, output_c23       FAIL with a trace         21, 23
==========================  ========================  ========

signoff still counts both as survivors, because its own equivalence attempt
stops after about a minute and does not read this proof. The proof holds for
four taps only, and ``plant.py`` stops if the tree does not have seven levels.
When an induction step fails, yosys-smtbmc with z3 stops with a solver error
while it writes the trace, so a broken lemma shows as ERROR rather than FAIL.
The target counts both as a failure.

6.2 Engine
~~~~~~~~~~

Two survivors of signoff's mutant check lie in the adaptation sequencer
(``u_adapt.u_engine``, module ``timc_engine``). Both are settled by proofs on
the engine alone, built with ``TAPS`` = 4 as in ``timc``. Release 1.1 left
the engine, its clock gate and ``TAPS`` as they were. The tie of release 2.0
removed the engine's bank select register (section 6.4), but lines 277 and
349 kept their numbers and text, so ``formal/engine/mutants.txt`` still plants
both mutants where signoff names them.

6.2.1 Method
^^^^^^^^^^^^

``make proof-engine`` copies ``timc_engine.sv`` and ``timc_clock_gate.sv``
from ``rtl/`` at run time and plants each mutant in its own copy by editing the
line that signoff names. The edit must match the line's text exactly once, so a
moved line stops the target. Yosys builds a miter of the original and the
mutated engine that compares every output in every solver step. Every flop and
latch starts at zero, and every input is free, ``clk``, ``rst`` and ``scan_en``
included, except where stated below.

The kit's clock gate cell has no RTL. The proofs use a model of
``ICGx1_ASAP7_75t_L`` (``formal/engine/icg_model.sv``) with a latch that
follows ``ENA | SE`` while ``CLK`` is low and ``GCLK = CLK & latch``. SBY runs
with ``multiclock on``, so each gated register is clocked by its gate's output
as in the design, and no register is replaced by an enabled one.

Each proof runs ``abc pdr`` in SBY after signal correspondence (``scorr``),
which merges the registers that the two copies share. Without ``scorr`` the
proof of mutant 92 did not finish in 540 s. Three such engines run at once and
the first result decides. A task that times out (540 s) or ends without a
verdict fails the target.

Each proof is paired with a counter-proof, run every time in the same setup,
on a mutant of the same line that does change an output. The target passes
only if both survivors are proved equivalent and both counter-proofs end in a
counterexample.

6.2.2 Results
^^^^^^^^^^^^^

The outcome for each survivor is listed below. Times are wall-clock on three
cores from four runs made before release 2.0. The whole target took 2 min
48 s to 3 min 10 s.

======  ==============================  =================  ==================================  ==============
Mutant  Change                          Outcome            Settled by                          Time
======  ==============================  =================  ==================================  ==============
92      line 349,                       equivalent, every  proof ``restart``. Counter-proof    146 to 161 s,
        ``'next_state ==                input free         ``restart_counter``,                counter-proof
        STATE_UPDATE_ADD'`` stuck at 1                     ``'next_state != state'`` stuck at  3 s
        in ``sweep_restart``                               1, counterexample one clock after
                                                           ``STATE_START_SUM`` is entered
94      line 277, ``passing`` stuck at  equivalent with    proof ``pass_end``. Counter-proof   2 to 3 s,
        1 in ``pass_end``               ``scan_en`` low,   ``pass_end_counter``,               counter-proof
                                        differs in scan    ``'filter_index == BLOCK_LAST'``    12 to 16 s,
                                        shift              stuck at 1, counterexample one      witness 2 s
                                                           clock after ``STATE_PASS`` is
                                                           entered. Scan shift witness
                                                           ``scan.ys``
======  ==============================  =================  ==================================  ==============

On the release 2.0 RTL, ``make proof-engine`` passed in two runs, with the
``restart`` task at 152 s and 156 s. A first run, made while another job
loaded the machine, timed out at 540 s, so the time-out leaves limited
headroom on a loaded machine.

6.2.3 Mutant 92
^^^^^^^^^^^^^^^

The mutant restarts the sweep counter at every state change, and not only on
entry to a sweep. The added restarts fall on the exits of the three sweeps and
on changes between states outside them. At a sweep's exit all 8 × ``TAPS``
entries have been issued, so ``sweep_phase`` and ``sweep_tap`` are back at
zero, and the states outside the sweeps keep them there. A reset in mid-sweep
leaves other values, but only in ``STATE_IDLE``, whose only exit restarts the
counter in both designs. Only ``sweep_count`` then differs, and it is read
only in the sweep states, which restart it on entry. The proof holds with
every input free.

6.2.4 Mutant 94
^^^^^^^^^^^^^^^

``pass_end`` is read in the transition out of ``STATE_PASS``, where
``passing`` is 1, and by the position registers. Their clock gate opens for
``passing | take``, and ``take`` has priority. With ``scan_en`` low the gate
is closed in all other cycles, so the mutant changes no output. The proof
holds ``scan_en`` at 0 and leaves every other input free.

With ``scan_en`` high the gate opens in every cycle, and the mutant changes
outputs. ``scan.ys`` simulates the same miter in Yosys with ``scan_en`` high
and all other inputs low. The position registers count in ``STATE_IDLE``, and
at clock 2,061, when ``filter_index`` reaches 2047, the mutant advances
``pass``. ``source_from_snap``, ``correlate_tap`` and the other outputs decoded
from ``pass`` then differ. The target requires this difference. The bank
inputs, the generation, ``swap_armed`` and ``adapt_en`` play no part in it,
and ``timc_adapt`` passes ``scan_en`` straight from the top-level port, so
from ``timc`` the case is reached only with ``scan_en`` high.

Holding ``scan_en`` low is the functional mode. The functional constraints set
it to 0 by case analysis, and the testbench holds it at 0 in every run. In
scan shift the netlist's flops form the chains (timc specification, section
8), so the RTL's behaviour with ``scan_en`` high has no counterpart in the
layout. The assumption is not proved of an environment,
because ``scan_en`` is a primary input of the macro. No test can kill the
mutant. A bench run that raised ``scan_en`` would shift the chains of the
netlist in signoff's gatesim check and could not pass on both the RTL and the
netlists.

6.2.5 Not covered
^^^^^^^^^^^^^^^^^

The proofs are outside signoff, which still lists both mutants as survivors.
The proofs use ``TAPS`` = 4 only.

6.3 Register bridge
~~~~~~~~~~~~~~~~~~~

6.3.1 What the mutant changes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutant 95 holds ``~acc_ack`` at 1 in the next state of ``orphan`` in
``timc_bridge_clk`` (line 92, instance ``u_bridge.u_clk_side``). An orphan is
a buffer read whose request fell before its acknowledge, because
``cfg_rst_n`` cut the transfer off. With the mutant the orphan flag stays set
for one ``clk`` cycle after the late acknowledge.

That cycle matters only when the next request has already been copied into
the ``clk`` domain, and the access is local to ``timc_regs``. The access is
then issued in the cycle after the late acknowledge, as in the original, but
its acknowledge is dropped, so it is issued once more in the next cycle and
acknowledged from there. The acknowledge level rises one ``clk`` cycle later,
which moves ``reg_ack`` by one ``cfg_clk`` cycle for some phases of the two
clocks, and a read returns the register as it stands one cycle later.

The next request can be copied in time only if the cut-off read waits for
the reset and a new handshake, which is at least 27 ``clk`` cycles at the
minimum reset length and 9 even for a one-cycle pulse. The engine takes an
SRAM in at most one cycle of eight, so such a wait occurs only while a capture
writes the bank that the read selects, and ``ADAPT_EN`` is then set. The
repeat of each local access has the effect listed below.

====================================  ==========================================================
Access                                Effect of the repeat
====================================  ==========================================================
read                                  none, the response is taken from the second read
CTRL, STEP, IRQ_MASK, BUF_ADDR write  the same value is written again
STATUS write                          a sticky bit that an event sets in the cycle of the first
                                      write is cleared by the second, as by one write a cycle
                                      later
COMMIT, MASTER write                  refused both times, because ``ADAPT_EN`` is set
any, with ``rst_n`` in the repeat     the access is performed again after the reset, as for a
                                      request in flight that is performed after the reset
====================================  ==========================================================

None of these outcomes breaks the specification. The timc interface
specification, section 6, requires only that the bridge issues no new access
before the late acknowledge, and it fixes no latency after it. Each outcome is
therefore one of the access performed later, and no testbench check can kill
the mutant. It stays a survivor within the bars of section 2.

6.3.2 Checks
^^^^^^^^^^^^

``make proof-bridge`` copies the register path from ``rtl/`` at run time and
plants the mutant in a renamed copy of ``timc_bridge_clk``. The checks
compare an original and a mutated copy of ``timc_bridge``, ``timc_regs`` and
``timc_adapt_bus``, started from zeros, which is the state after the
power-up reset. Neither release 1.1 nor release 2.0 changed these modules,
so the checks hold for every release. The inputs of the pair are modelled as
listed below.

==============================  =============================================================
Input                           Model
==============================  =============================================================
``clk``, ``cfg_clk``            periods of 2 and 9 steps (0.889 ns and 4.0 ns)
``scan_en``                     held at 0 (functional mode)
``rst_n``, ``cfg_rst_n``        free, held for at least 16 ``clk`` and 5 ``cfg_clk`` cycles
``reg_*``, adaptation status    free, each from a flop of its own clock
buffer register port            port logic of ``timc_buffers``, with the SRAM's free cycles free
tap and buffer data             free
clock gate cell                 latch on ``ENA | SE`` while ``CLK`` is low,
                                ``GCLK = CLK & latch``
==============================  =============================================================

The results of two runs of the target are listed below (abc, three cores).
The time and trace length of pdr vary from run to run.

=================  ===========  ============================  ==============================================
Task               Time         Result                        Content
=================  ===========  ============================  ==============================================
orphan_hold_port   11, 9 s      counterexample at step 122    ``reg_ack`` only: a read of ID follows a
                                (bmc3)                        cut-off BUF_DATA0 read, and its ``reg_ack``
                                                              comes one ``cfg_clk`` cycle later
orphan_hold        173, 228 s   counterexample (pdr)          every output: a MASTER write refused with
                                                              ``ENGINE_BUSY`` set is performed by the repeat
                                                              after it clears, which timc cannot produce
                                                              because ``ADAPT_EN`` is set
orphan_rewrite     202, 217 s   proved (pdr)                  ``| ~copied`` added to the same term, an
                                                              equivalent rewrite, every output
=================  ===========  ============================  ==============================================

The proved rewrite shows that the pair itself raises no false difference.
At the release commit 4b95e89, ``make proof-bridge`` on three cores took
188 s and gave ``PROOF FAIL bridge: mutant 95 is not equivalent (reg_ack
differs at step 122 at rated clocks, master_write differs at step 117 with
every output compared), rewrite of line 92 proved in 187 s``.
The target prints ``PROOF FAIL bridge`` and exits non-zero, because the
mutant is not equivalent.

One row per survivor is listed below.

============================================  =====================================  ==================================  =========
Mutant                                        Outcome                                Settled by                          Time
============================================  =====================================  ==================================  =========
95, ``timc_bridge_clk.sv:92``, ``~acc_ack``   changes ``reg_ack`` timing after a     orphan_hold_port counterexample,    9 s
stuck at 1 in ``orphan``                      cut-off buffer read within what the    with orphan_hold and                (under 4
                                              specification allows, so it survives   orphan_rewrite                      min)
============================================  =====================================  ==================================  =========

The checks use the rated ratio of the two clocks with one phase between
them, and they leave the adaptation's inputs to the registers free. The claims
that a long wait needs a capture and that ``ADAPT_EN`` is then set rest on the RTL and the
specification, and no proof covers them.

6.4 Snapshot bank of the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the engine reads only ``u_snap0``. Its bank select is tied to
0 in ``timc_adapt`` (commit 80228c0), which removes release 1.1's read path
from ``u_snap1``. ``u_snap1`` stays a capture buffer that the register port
reads. The tie rests on ``make proof-snap1``, which proves that the engine
never needs ``u_snap1``. The reasoning is that of the timc specification,
section 3.6. The engine waits for a bank only after the swap armed by its last
shadow load has fired, no swap can be armed while it waits, and the first
capture after that swap takes ``u_snap0`` as the lower available bank.

6.4.1 Properties
^^^^^^^^^^^^^^^^

The three properties below are asserted in every step after the first
``clk`` edge.

=================================  ============================================================
Property                           Meaning
=================================  ============================================================
``!(waiting_bank && fresh[1])``    ``u_snap1`` is never full with the current generation while
                                   the engine waits for a bank
``!take || bank_ready[0]``         the engine takes a bank only when ``u_snap0`` is ready
``engine_bank == 0``               the bank that the capture unit sees the engine read is
                                   always ``u_snap0``
=================================  ============================================================

The ten lemmas below make the properties inductive. They are asserted beside
the properties and proved with them, so none of them is assumed.

======  =======================================================================
Lemma   Content
======  =======================================================================
1       a swap fires only while one is armed and at block index 0
2       no swap is armed while the engine waits for a bank or reads one
3       ``engine_reading`` is set in the engine's reading states and in no other
4       while the engine reads, ``u_snap0`` is full with the current generation
5       the bank that a capture fills is never full
6, 7    a bank that is full or filling is tagged with the current generation
        or the one before (one lemma a bank)
8       during a capture that a swap has made stale, the array's block index
        is at most the capture count, and no swap fires
9       while the engine waits for a swap and none is armed, no bank is full
        or filling with the current generation
10      while the engine waits for a bank, ``u_snap1`` is not filling with the
        current generation
======  =======================================================================

6.4.2 Model
^^^^^^^^^^^

``formal/snap1/prove.sh`` copies ``rtl/`` three times at run time and patches
two of the copies, as listed in section 6.4.3. ``snap1_check.sv`` connects
``timc_array``, the whole of ``timc_adapt`` (capture unit, engine, master and
buffers among it), ``timc_regs`` and the ``clk`` reset synchronizer as
``timc`` connects them, except that the capture unit takes any stream rather
than only the array's output. ``TAPS`` and the encodings of the engine's wait
states are read from the copied RTL. Every flop starts in any state, and the
inputs are modelled as listed below.

==================================  ==========================================================
Input                               Model
==================================  ==========================================================
``rst`` (synchronized reset)        high before the first edge, later resets free (``rst_n``
                                    free)
``clk``                             one free-running clock, two solver steps a cycle
``cfg_clk`` side                    not modelled, the register requests (``acc_*``) free
``adc_*``, ``stream_*``             free
SRAM read data                      free (stub of ``fakeram_256x128``)
``scan_en``                         held at 0, because with ``scan_en`` high every clock gate
                                    opens
clock gate cell                     latch on ``ENA | SE`` while ``CLK`` is low,
                                    ``GCLK = CLK & latch``
==================================  ==========================================================

The two proved forms run ``abc pdr`` in SBY after signal correspondence
(``scorr``), with a time-out of 540 s. The counter-mutant runs ``abc bmc3`` to
a depth of 1100 steps, with a time-out of 840 s and without the lemmas. Its
search is narrowed by holding ``rst_n``, ``adc_valid`` and ``stream_valid`` at
1 after the first edge, which applies to the counter-mutant only. The three
tasks run side by side, each in a work folder of its own. The target passes
only if both proved forms pass and the counter-mutant fails with a trace that
ends on a property. A missing tool, a patch that does not apply, a time-out
or a missing trace fails it.

6.4.3 Results
^^^^^^^^^^^^^

On the release 2.0 RTL the target printed the line below.

::

    PROOF PASS snap1: tied PASS (7 s), untied PASS (6 s), prefer_high FAIL (87 s), prefer_high breaks '!(waiting_bank && fresh[1])' at step 1029, clk edge 515

The three forms and their results are listed below.

=============  ==============================  ==========================  ===================================  ======
Form           RTL                             Engine                      Result                               Time
=============  ==============================  ==========================  ===================================  ======
tied           release 2.0                     ``abc scorr; pdr``          proved                               7 s
untied         release 1.1's bank select       ``abc scorr; pdr``          proved                               6 s
               (``untie.patch``)
prefer_high    capture prefers the higher      ``abc bmc3``, depth 1100    counterexample at step 1029          87 s
               bank (``prefer_high.patch``)                                (``clk`` edge 515), breaks
                                                                           ``!(waiting_bank && fresh[1])``
=============  ==============================  ==========================  ===================================  ======

The untied form shows that release 1.1's engine never selected ``u_snap1`` in
functional mode, so the read path that the tie removed was never used. In the
counter-mutant the capture unit takes ``u_snap1`` when both banks are free,
and the engine then waits for a bank while ``u_snap1`` is full with the
current generation. It shows that the check fails where the property is
false.

6.4.4 Not covered
^^^^^^^^^^^^^^^^^

The proof holds in functional mode only, with ``scan_en`` at 0. The
``cfg_clk`` side and the bridge are not modelled, and the registers take any
request sequence in their place. The SRAM read data is free, so the proof
says nothing about the words that the engine reads. The proof is outside
signoff, and it covers the ``TAPS`` value of ``timc`` only.
