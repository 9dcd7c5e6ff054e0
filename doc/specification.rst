====================================
timc mismatch-correction filter bank
====================================

Specification
=============

1. Design
---------

timc is the background mismatch-correction filter bank of one 8-way
time-interleaved 9 GS/s receive ADC. It is hardened as one flat ASAP7 macro
that runs at 1.125 GHz on the sample clock ``clk``. In every cycle it takes one
vector of eight 14-bit samples from the converter's deserializer and returns
eight corrected 16-bit samples, with two added fraction bits, to the digital
down-converter (DDC). A block LMS engine updates the correction taps in the
background from snapshots of the corrected stream. Software controls the
block through a request/acknowledge register port on the configuration clock
``cfg_clk``. The ports, the register map and the handshakes are given in the
timc interface specification.

The main parameter is ``TAPS``, the number of cross-channel taps per output
phase. It may be 2, 3 or 4. The implementation uses ``TAPS = 4``, which section
9 derives. A read-only register reports it.

2. Correction datapath
----------------------

2.1 Arithmetic
~~~~~~~~~~~~~~

The input stream is numbered by sample. In clock cycle *t* the converter
vector holds samples *n* = 8 *t* + *p*, where *p* is the phase (0 is the
earliest in time). Phase *p* occupies bits [14p+13:14p] of ``adc_data`` and
[16p+15:16p] of ``ddc_data``. A cycle in which ``adc_valid`` is low contributes
eight samples of value zero to the stream, so the edges of a valid burst are
defined and no output waits for a later vector.

Output sample *n* of phase *p* = *n* mod 8 is::

    y[n] = sat16( rne( (x[n] * 2^13 + sum_k c[p][k] * x[n + d_k]) / 2^11 ) )

where *x* is the 14-bit two's-complement input, c[p][k] are the active taps
(signed 12-bit, LSB 2^-13), ``rne`` rounds to nearest with ties to even, and
``sat16`` saturates to the range -32768 to 32767. The tap offsets are
d_k = k - floor(TAPS/2) for k = 0 to TAPS-1.

The offsets for each value of TAPS are listed below.

=====  ==================
TAPS   Offsets d_k
=====  ==================
2      -1, 0
3      -1, 0, +1
4      -2, -1, 0, +1
=====  ==================

Phase 0 therefore reaches into the previous cycle's vector and phase 7 into the
next cycle's vector. The sum before rounding needs 29 bits for TAPS up to 4
(abs(x) * 2^13 < 2^26, and four products of at most 2^24 each), so it cannot
overflow.

2.2 Pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline always advances. ``adc_valid`` travels with the data as a valid
bit in every stage, and ``ddc_valid`` is that bit at the output. The stages
are listed below.

=====  ==========  ===============================================================
Stage  Register    Work in the cycle ahead of it
=====  ==========  ===============================================================
1      input       port to flop, with no logic (about 280 ps after the input delay)
2      window      copy of the input vector, held beside the multipliers
3      carry-save  operand isolation, partial products from stored Booth digits,
                   compression of all products and the centre term to two rows
4      sum         29-bit carry-propagate add
5      rounded     round half to even, saturate to 16 bits
6      output      flop at the east edge, then the output delay
=====  ==========  ===============================================================

The operands of stage 3 come from the window register (vector v and the
saved tail of vector v-1) and from the input register (the head of vector
v+1). Each operand is ANDed with the valid bit of its own cycle. Each phase
row compresses its products and its centre term in one carry-save tree, so
there is one carry-propagate adder per phase.

Latency is counted from the ``clk`` edge at which the input register samples a
vector to the edge at which the DDC samples the corrected vector. It is 6
cycles, one less than the specification's bound of 7. The seventh cycle is
kept as margin, for a split of stage 3 if placed timing ever needs it.

The input register, data and valid bit, sits behind one clock gate whose
enable is ``adc_valid``, the valid bit itself or the reset. It loads on every
valid vector and once more after the last one, when the valid bit clears, so
random data on invalid cycles does not toggle the array. ``adc_valid`` reaches
the gate after the 578 ps input delay, about 300 ps ahead of the gate's clock
edge.

While ``ddc_valid`` is low, ``ddc_data`` holds the last corrected vector. Its
value before the first valid vector after power-up is undefined.

2.3 Taps, blocks and the swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The taps are double-buffered. The shadow bank is written only by a shadow load
(section 3.6). The active register of each phase row stores every tap as six
radix-4 Booth digits, so no recoder sits on the multiplier path, and it loads
from the shadow bank only at a swap.

A block is 256 valid vectors (2,048 samples) counted at stage 1. The block
index counts valid vectors modulo 256 and holds across cycles without valid,
so a gap neither restarts nor ends a block. The first vector of every block
carries a block-start flag down the pipeline.

A swap is armed by a shadow load. When the vector at stage 1 is valid, is the
256th of its block, and a swap is armed, a swap pulse is registered and
replicated once per phase row. At the edge that ends the pulse, which is the
edge at which that last vector leaves the window, three things happen: every
active register loads from the shadow bank, the swap is disarmed, and the tap
generation (an 8-bit count, reset to 0) increments. The first vector of the
next block is therefore multiplied by the new taps, whether it follows at once
or after a gap. A shadow load at that same edge leaves the swap armed, and the
active registers take the shadow bank as it was before the load.

3. Adaptation
-------------

3.1 Overview
~~~~~~~~~~~~

The 24-bit master taps m[p][k] are the one source of the taps. A master holds
a tap times 2^12, so its LSB is 2^-25. Software writes the masters while
adaptation is disabled, and the engine updates them once per adaptation block.
A shadow load copies every master into the shadow bank and arms a swap.

Adaptation is controlled by ``ADAPT_EN``. Setting it starts the engine with a
start step (section 3.5). While it is set, the capture unit takes snapshots of
the corrected stream and the engine turns each snapshot of the current tap
generation into one update of the masters. Clearing it lets the engine finish
the block in hand and stop.

3.2 Capture
~~~~~~~~~~~

The capture unit copies the 256 output vectors of one block, one vector a
cycle, into a snapshot bank (``u_snap0`` or ``u_snap1``). Sample *n* of the
snapshot is lane *n* mod 8 of word *n* / 8. A capture starts only on a valid
vector that carries the block-start flag at the output, while ``ADAPT_EN`` is
set and ``FREEZE`` is clear, and only into an available bank. A bank is
available when the engine is not reading it and it is either empty or stale.
Of two available banks the lower-numbered one is taken.

A completed capture leaves the bank full, tagged with the tap generation
current when its first vector reached the output. Every vector of the block
was multiplied by the taps of that generation, because a swap takes effect only
between blocks. A cycle without valid inside the capture aborts it, frees the
bank and sets ``CAPTURE_ABORT``. The unit then waits for the next block-start
flag. Clearing ``ADAPT_EN`` abandons a capture in progress and frees its bank
without a flag. The start uses ``ADAPT_EN`` and ``FREEZE`` as they stand after
the ``clk`` edge before the one at which the DDC samples the block's first
vector. Clearing ``ADAPT_EN`` at ``clk`` edge W abandons the capture from the
vector that the DDC samples at W + 1. Setting ``FREEZE`` lets a capture in progress complete and
starts no other, so both banks can be read back unchanged.

A full bank is stale when its tag is no longer the current generation, which
is from the first swap after its capture began. A capture still in progress at
that swap completes as a stale bank. At the edge that ends a swap pulse, where
the generation increments, the capture unit frees every bank that is full and
available. Such a bank is exactly a full stale bank, because the engine takes
only a bank of the current generation, no swap fires during its passes, and a
bank that the engine reads is never available. A stale bank is therefore
freed at the second swap after its capture began, unless a capture has
overwritten it before. Freeing clears the full bit and leaves the tag and the
SRAM contents, as a release by the engine does. Until then ``BANK_STATUS``
shows a stale bank as full with its tag, so a snapshot kept under ``FREEZE``
reads back with its status while software stops adaptation.

3.3 Band filter
~~~~~~~~~~~~~~~

The engine filters with the fixed, symmetric 15-tap band-edge filter h[j],
j = -7 to 7, h[j] = h[-j]. It passes the signal-free band above 0.45 fs, where
only mismatch spurs fall, with a gain of about 1, and attenuates 0 to 0.35 fs
by at least 33 dB. Its coefficients are listed below.

=====  =====  =====  =====  =====  =====  =====  =====
h[0]   h[1]   h[2]   h[3]   h[4]   h[5]   h[6]   h[7]
=====  =====  =====  =====  =====  =====  =====  =====
166    -154   124    -83    43     -13    -3     8
=====  =====  =====  =====  =====  =====  =====  =====

The sum of abs(h[j]) is 1,022, which is below 2^10, so the filter's output scaled by
2^-10 stays within the input's range. The filter is applied as::

    filt(s)[n] = sat16( (sum_j h[j] * s[n + j] + 512) >> 10 )

with an arithmetic shift, so the result rounds half up and saturates to 16
bits. Because the sum of abs(h[j]) is below 2^10, the saturation can never act, and
the engine implements none. The engine computes the filter with constant
multipliers, one output a cycle.

3.4 Passes
~~~~~~~~~~

The engine processes one snapshot y[0..2047] in TAPS + 1 passes of 2,048
samples. The passes are listed below.

=========  ============================  ================  ===============================================
Pass       Reads                         Writes            Work
=========  ============================  ================  ===============================================
0          snapshot                      error buffer      e[n] = filt(y)[n] on the interior, 0 elsewhere
1          error buffer, snapshot        regressor buffer  r[m] = filt(e)[m], correlation for offset d_0
2 to TAPS  regressor buffer, snapshot                      correlation for offset d_(pass-1)
=========  ============================  ================  ===============================================

The interior is n = 8 to 2039 for TAPS of 2 or 3, and n = 9 to 2039 for
TAPS = 4. It is the set of samples whose filter window lies in the block and
whose regressor samples all lie in the block, so every term of the
correlation uses stored samples. Filtering across the ends of the block would
let in-band signal into e and bias the loop. In pass 1, e[n] outside 0 to 2047
reads as zero, and r[m] is computed and stored for every m from 0 to 2047.

The correlation for offset d_k adds y[m + d_k] * r[m] into the accumulator of
phase *m* mod 8 and offset *k*, for m = 0 to 2047, with y outside 0 to 2047
read as zero::

    acc[p][k] = sum over m with m mod 8 = p of y[m + d_k] * r[m]

This is the block gradient of the band-limited error energy with respect to
c[p][k], written in adjoint form, with the corrected stream standing in for
the input. Each accumulator sums 256 products of at most 2^30 in magnitude, so
40 bits cannot overflow. One 16 x 16 multiplier serves every correlation. The
accumulators are cleared when the engine takes a snapshot and hold their values
until it takes the next one.

3.5 Master update and start step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last pass every master is updated by its accumulator shifted right
arithmetically by ``STEP`` (0 to 63), with saturation to 24 bits::

    m'[p][k] = sat24( m[p][k] - (acc[p][k] >>> STEP) )

The update is then corrected so that the mean over the eight phases of each
offset stays where software put it::

    S[k]      = sum_p m'[p][k]
    m''[p][k] = sat24( m'[p][k] + ((R[k] - S[k]) >>> 3) )

The common part of the taps of one offset changes the gain and response of
every phase alike and corrects no mismatch, but the band-edge error energy
falls when the common gain at the band edge falls. Without the correction the
loop drives the centre taps of all phases down and the outer taps up together,
until they saturate near -0.25 and +0.25, and no mismatch correction is left.
The reference sums R[k] are taken in the start step, so they are the sums that
software loaded.

Setting ``ADAPT_EN`` while the engine is idle starts the start step. The engine
sums the eight masters of each offset into R[k] and then performs a shadow
load, so the swap that follows makes the active taps equal to the rounded
masters before any snapshot is used. It then waits for that swap.

3.6 Shadow load and generations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shadow load copies every master into the shadow bank in one cycle, rounded to
12 bits and then saturated::

    shadow[p][k] = sat12( (m[p][k] + 2048) >>> 12 )

and arms the swap in the same cycle. A load is started by a software commit
(``COMMIT``), by the start step, and by the engine after each update. A swap
cannot fire on a half-loaded bank, because the load takes one cycle and the
active registers take the bank as it was before that cycle.

The engine takes no snapshot from the start of a shadow load until the swap
that it arms has fired, and it takes only a full bank whose tag equals the
current generation. A snapshot taken under older taps is never used, so no
gradient is applied twice. While the engine waits, the capture unit may
overwrite a stale bank.

The generation is 8 bits wide, but no full bank stays until it comes round to
the bank's tag, because a stale bank is freed at the second swap after its
capture began (section 3.2). The engine therefore never takes a snapshot
corrected by taps other than the active ones, for any number of swaps.

The engine reads only ``u_snap0``, and it has no read path from ``u_snap1``.
It waits for a bank only after the swap armed by its last shadow load has
fired, and no swap can be armed while it waits, because the engine makes no
load in that state and a ``COMMIT`` is refused while it is busy. The first
capture that begins after that swap finds ``u_snap0`` empty or stale and takes
it as the lower available bank, and the engine takes ``u_snap0`` as soon as it
is full. ``u_snap1`` therefore never holds a full bank of the current
generation while the engine waits. This is proved formally over the capture
unit, the engine, the swap and generation logic and the control registers,
from reset, in functional mode and for any inputs (``make proof-snap1``).

``u_snap1`` is the second capture buffer. A capture goes to it only while the
engine reads ``u_snap0`` or while ``u_snap0`` already holds the current
generation, and that snapshot goes stale at the next swap. It is freed at the
swap after that, unless a new capture has begun in it by then. The register
port reads it (``BUF_DATA`` and ``BANK_STATUS``), which keeps the latest
snapshot readable under ``FREEZE``.

3.7 Sequence and block time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's states are listed below.

==========  ================================================================
State       Work
==========  ================================================================
idle        nothing; ``ADAPT_EN`` clear
start       reference sums R[k], then a shadow load
wait swap   waits until the armed swap has fired
wait bank   waits for a full bank of the current generation, always ``u_snap0``
passes      passes 0 to TAPS on ``u_snap0``, which is marked as being read
update      master update and mean correction, then a shadow load
==========  ================================================================

After the update's shadow load the engine releases ``u_snap0``, which clears
its full bit, and returns to wait swap. Clearing ``ADAPT_EN`` takes the
engine from wait swap or wait bank to idle at once, and from the passes or
update to idle after the update's shadow load. ``ADAPT_EN`` as it stands at the
update's shadow load decides. If it has been set again by then, the engine
returns to wait swap with the same reference sums and without a start step.
``ENGINE_BUSY`` is set in every state but idle.

The block time is counted from the first capture write of the block's snapshot
to the cycle in which its update arms the swap, and the engine reports the last
one in ``ADAPT_CYCLES``, which stops at 65,535. For TAPS = 3 it is the capture (256 cycles), four
passes of 2,048 cycles, the filter and SRAM pipeline fill of each pass, and the
update, about 8,600 cycles against the specification's bound of 9,000. Each
further tap adds one pass of 2,048 cycles. With no valid samples no capture
completes, so the engine finishes the block in hand and waits.

4. Registers, clock domains and crossings
-----------------------------------------

Every control and status register lives in the ``clk`` domain. The register
bridge carries each request from ``cfg_clk`` to ``clk`` with a level
handshake through two-flop synchronizers, and its response back the same way.
The address, write flag and data are captured when the request is accepted and
held until it completes, so the ``clk`` side samples them only while the
synchronized request is high (a qualified crossing). The ``clk`` side's
handshake state and read data are cleared by the request falling, not by the
``clk`` reset, so a reset cannot cut a transfer in half. After ``cfg_rst_n`` a
flush level makes one round trip through the ``clk`` side before the next
request (section 5).

``irq`` is a ``cfg_clk`` register fed by a two-flop synchronizer from the
masked status in the ``clk`` domain. The ``clk`` reset is synchronized into
``cfg_clk`` as well, so the bridge can hold off while the ``clk`` side is in
reset.

The crossings are listed below.

==========================  =========  =========  ========================================
Signal                      From       To         Scheme
==========================  =========  =========  ========================================
request level               cfg_clk    clk        two-flop synchronizer
held write flag, address,   cfg_clk    clk        qualified by the synchronized request
write data
acknowledge level           clk        cfg_clk    two-flop synchronizer
flush level                 cfg_clk    clk        two-flop synchronizer and one more flop
flush echo                  clk        cfg_clk    two-flop synchronizer
held read data              clk        cfg_clk    qualified by the synchronized acknowledge
interrupt level             clk        cfg_clk    two-flop synchronizer
rst_n                       port       clk        reset synchronizer
rst_n                       port       cfg_clk    reset synchronizer
cfg_rst_n                   port       cfg_clk    reset synchronizer
==========================  =========  =========  ========================================

5. Resets
---------

Both resets are active low and synchronous. Each is synchronized in its own
domain by two flops and then drives the synchronous reset of the flops that
need one. Every clock gate in front of flops that carry a reset is also
enabled by that reset. The array's data flops and the held address, data and
read data of the bridge carry no reset, because valid bits and the handshake
qualify them.

``rst_n`` alone clears the ``clk`` domain: the valid bits and block index of
the array, the active and shadow taps, the masters, the accumulators, the tap
generation, the capture and engine state, every control and status register,
and ``BUF_ADDR``. The SRAM contents are kept. While the ``clk`` domain is in
reset, the bridge's ``clk`` side performs no access, and its ``cfg_clk`` side
accepts no request and gives no ``reg_ack``. A request in flight is performed
exactly once, either before the reset or after it ends.

``cfg_rst_n`` alone clears the bridge's ``cfg_clk`` side and ``irq``. A request
in flight is performed once or not at all, and it gets no ``reg_ack``. The
reset drops the request level and raises a flush level, which the ``clk``
side returns only while its request synchronizer, copy flag and acknowledge
are all low. The flush level crosses through one flop more than the request
level, so when it returns the ``clk`` side has seen the request fall. The
bridge accepts a new request once the returned level has risen and fallen
again and the acknowledge is low, so the ``clk`` side never takes that request
for the one cut off. With ``clk`` at its rated period the round trip adds
three ``cfg_clk`` cycles to the wait after the synchronized reset releases.
``clk`` may run at any period from 889 ps up, or be stopped, while
``cfg_clk`` runs. Register requests then wait for it, and a request in flight
completes once it restarts.

The minimum lengths are listed below.

==============  ==================  =============================================================
Reset           Minimum length      Covers
==============  ==================  =============================================================
``rst_n``       16 ``clk`` cycles   three ``cfg_clk`` cycles (13.5 ``clk`` cycles), so that the
                                    bridge's own synchronizer sees it, the clock gates' latches,
                                    and one more cycle
``cfg_rst_n``   5 ``cfg_clk``       the synchronizer (2), the clock gates' latches (1), the reset
                cycles              itself (1) and one more cycle
==============  ==================  =============================================================

Asserted together, each reset must meet its own minimum. The outcome of every
request in flight is given in the timc interface specification, section 5.

6. Memories
-----------

The four memories are the platform's ``fakeram_256x128`` (16.72 x 84.0 um, all
signal pins on one long side on M4, typical-only Liberty, clock to output
218 ps). One 128-bit word holds one vector of eight 16-bit samples. They are
listed below.

================  ==============  ==================================  ==================================
Instance          Content         Written by                          Read by
================  ==============  ==================================  ==================================
u_snap0           snapshots of y  capture, one word a cycle           engine, one word in 8 cycles;
                                                                      register port
u_snap1           snapshots of y  capture, one word a cycle           register port
u_error           e               engine, pass 0                      engine, pass 1; register port
u_regressor       r               engine, pass 1                      engine, passes 2 to TAPS;
                                                                      register port
================  ==============  ==================================  ==================================

Every SRAM has registered inputs. Its read data is registered in the cycle
after the access and never later, because the macro's output is undefined in
any cycle without chip enable. Chip enable is held low while ``scan_en`` is
high. The capture unit and the engine have priority at each SRAM, and a
register port read waits for a free cycle. The platform's simulation model ORs
each write into the old word, so the project simulates the macro with its own
model of the same ports, which overwrites on write and keeps the platform
model's unknown read data without chip enable and its corruption of the array
on an unknown address or write enable.

7. Floorplan and clocking
-------------------------

7.1 Outline
~~~~~~~~~~~

The outline is a rectangle of about 2:1 (width to height) sized for 54%
starting utilization of the synthesized cells and the four SRAMs. The exact
size is set from the synthesized area by the floorplan script, and the last
run's figures are in the README.

7.2 Placement of units
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs stand upright, with their long sides north to south, in two pairs
flush with the south edge: error and regressor in the south-west corner and
the snapshot banks in the south-east corner, each pair flush with its side
edge. The macro's signal pins lie on one long side on M4, which routes east to
west, so they can be reached only from a side of the macro that runs north to
south. In each pair the two macros face each other across a vertical channel
22.32 um wide, the west macro mirrored so that its pins face east. Each macro
keeps a halo of 2.16 um (eight rows), so the channel's rows are 18 um long and
get well taps, which rows shorter than 14 um beside a macro do not. Each
channel holds its SRAMs' interface registers and their hold buffers. The
macros stand 2.16 um above the core's south edge, so that every SRAM pin falls
on an M4 track.

The pairs are 84 um tall, so the band above them is about 17 um. The array's
input registers sit in that band at the west pins and its output registers at
the east pins. The array occupies the band across the full width and the
upper part of the centre, as eight phase rows in the folded order 0, 7, 1, 6,
2, 5, 3, 4 from north to south. For TAPS up to 3 every neighbour, the wrap
from phase 7 to phase 0 included, is then at most two rows away, and for
TAPS = 4 at most four. The engine sits in the centre between the two pairs,
below the array, with the capture unit beside the snapshot pair. The register
bridge and register file sit in the north centre under their pins.

7.3 Pins
~~~~~~~~

``adc_data`` is on the west edge above the SRAM pair, in the folded row
order, with ``clk`` and ``rst_n`` in the middle of that span. ``ddc_data`` is
on the east edge above the other pair in the same order. The register port, ``irq``, ``cfg_clk`` and
``cfg_rst_n`` are on the north edge. The scan ports are on the south edge
between the SRAM pairs.

7.4 Power
~~~~~~~~~

The grid has M1 rails, straps on M5 and M6 over the core and over the SRAMs'
M4 supply pins, and the block's supply pins and straps on M8 and M9. Narrow
M7 straps (0.544 um, one pair every 10.8 um) join M6 to M8, so that every
connection from M5 up crosses one cut layer only. Signals route on M1 to M7,
where the straps take about a tenth of the tracks. Static IR drop is held
within 3% per rail, with each SRAM counted as 3 mW.

7.5 Clocks
~~~~~~~~~~

``clk`` enters at the west edge in the middle of the converter pins. Its tree
is balanced so that the input and output registers sit within 30 ps of the
mean clock arrival, and the SRAM clock pins hang on the register tree. After
the tree is built, an early group of port registers gets a buffer of its own,
a late group moves to a new buffer on an earlier net of its branch, and a
late clock gate moves up its own branch, until every port register lies
within 20 ps of the mean in the placement estimate. A port register is the
first register behind a port through combinational logic, so the valid bit's
input register, which sits behind its synchronous reset gate, is one of them.
The valid bit shares the data's input gate, so its clock comes from the same
leaves beside the converter pins. Before the tree is built, a converter port
register that the placer pulled more than 20 um from its pin is put back
beside the pin, and its fanout is buffered. The delay chains that balance the
ungated flops and SRAMs against the gates are built from BUFx4 inside the
chain, since they toggle in every cycle. The
converter leaves 284 ps (889 - 578 - 27) to the input registers and the DDC
leaves 462 ps (889 - 400 - 27) from the output registers, so 30 ps of skew
fits both. ``cfg_clk``
enters on the north edge and clocks only the bridge's ``cfg_clk`` side.

8. Test
-------

The design is full scan with eight chains. Chains 0 to 6 hold ``clk`` flops and
chain 7 holds ``cfg_clk`` flops, so no chain mixes clocks and no lockup latch is
needed. No chain ends on a synchronizer's first stage. Flops are swapped to
scan flops after the floorplan and stitched by location after global
placement. ``scan_en`` drives the test enable of every clock gate and holds the
SRAMs' chip enable low. The scan ports stand in the RTL, with ``scan_out`` tied
low until the chains are stitched. Shift runs at 100 MHz on both clocks.

9. Budgets
----------

9.1 Timing
~~~~~~~~~~

The converter's input delay of 578 ps leaves 311 ps of the 889 ps period, less
the setup uncertainty of 27 ps, so the input register is placed at the west
pins and has no logic in front of it. The output register drives the DDC
through its 400 ps of output delay, so it is placed at the east pins. The
register port has 2.0 ns each way of the 4.0 ns ``cfg_clk`` period, which the
bridge's registered inputs and outputs meet with a margin of over 1 ns.

9.2 Size and power
~~~~~~~~~~~~~~~~~~

The planned size is about 52,000 cells. The sign-off limit of 104,000 cells is
a ceiling at twice the planned size, set so because synthesis settings alone
move the count by half, and it is not the planned size. The README gives the
measured count against the planned 52,000. TAPS within 2 to 4 is set by the
first synthesis to come nearest that size, provided that partial-load power
stays at or below 85% of full load. The synthesized counts are listed below
(ORFS synthesis at the slow corner, four SRAMs included).

=====  ======  ===========  =====================  ======================
TAPS   Cells   Area (um2)   Block time (cycles)    Block time less 2,048
                                                   per tap above 3
=====  ======  ===========  =====================  ======================
3      40,761  10,975       8,546                  8,546
4      49,810  12,175       10,617                 8,569
=====  ======  ===========  =====================  ======================

TAPS = 4 comes nearest the planned size and keeps the block time within the
specification's bound of 9,000 cycles at three taps plus one pass for each
further tap. With four taps the offset -2 reaches four phase rows, so the
window paths of stage 3 are longer than at TAPS = 3, which placed timing
checks. The unit counts at TAPS = 3 were about 18,300 cells for the array,
21,700 for the adaptation unit and a few hundred for the register file and
bridge. The planned size of the plan's unit estimates (40,000 at TAPS = 3) is
confirmed, and the specification's 52,000 is met by the fourth tap rather
than by the estimate.

The array's stages are gated by their own valid bits, the tap registers by the
swap, the engine, correlator and capture by their sequencers, and the register
file by writes and status, and the input register by ``adc_valid``, so over
90% of flops sit behind clock gates. Idle power is the clock trunk up to
the gates, the few ungated flops, the converter's input buffers and their hold
delay, which follow the port's data, and leakage.
Partial load at or below 85% of full load needs the engine and capture to draw
at least 15% of full-load power. The estimate from the testbench's activity on
the synthesized netlist at TAPS = 3 was 6.77 mW partial against 10.23 mW full
at the typical corner (66%), and 0.54 mW idle (5%), so the engine draws about a
third of full load and the fourth tap leaves a wide margin. The figures of the
implemented design are in the README.
