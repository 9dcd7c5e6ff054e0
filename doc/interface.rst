==============
timc interface
==============

Interface specification
=======================

1. Ports
--------

timc has the ports listed below. Every output is driven by a flop.

==============  =====  =====  =========  =====  ====================================================
Port            Dir    Width  Clock      Edge   Function
==============  =====  =====  =========  =====  ====================================================
clk             in     1                 west   sample clock, 1.125 GHz
rst_n           in     1                 west   sample-clock reset, active low
adc_valid       in     1      clk        west   converter vector valid
adc_data        in     112    clk        west   eight 14-bit samples, phase p in [14p+13:14p]
ddc_valid       out    1      clk        east   corrected vector valid
ddc_data        out    128    clk        east   eight 16-bit samples, phase p in [16p+15:16p]
cfg_clk         in     1                 north  configuration clock, 250 MHz
cfg_rst_n       in     1                 north  configuration reset, active low
reg_req         in     1      cfg_clk    north  register request
reg_we          in     1      cfg_clk    north  write (1) or read (0)
reg_addr        in     10     cfg_clk    north  word address
reg_wdata       in     32     cfg_clk    north  write data
reg_ack         out    1      cfg_clk    north  acknowledge, one cycle
reg_rdata       out    32     cfg_clk    north  read data, valid with reg_ack
irq             out    1      cfg_clk    north  interrupt, active high level
scan_en         in     1                 south  scan shift enable
scan_in         in     8                 south  scan chain inputs
scan_out        out    8                 south  scan chain outputs
==============  =====  =====  =========  =====  ====================================================

The port timing budgets are listed below, as fractions of the clock that times
each port.

====================  =============  ==============  ===============================
Ports                 Input delay    Output delay    Note
====================  =============  ==============  ===============================
adc_valid, adc_data   578 ps                         deserializer retiming stage
ddc_valid, ddc_data                  400 ps          DDC capture
reg_*                 2.0 ns         2.0 ns          of the 4.0 ns cfg_clk period
irq                                  2.0 ns
all, scan shift       4.0 ns         4.0 ns          both clocks at 10 ns
scan_en, scan shift   none                           at most 889 ps from the pin to its loads
====================  =============  ==============  ===============================

2. Converter and DDC
--------------------

The converter presents one vector in every ``clk`` cycle in which
``adc_valid`` is high. There is no back-pressure. The DDC samples
``ddc_valid`` and ``ddc_data`` on every rising edge of ``clk``. A vector
sampled at edge *E* appears at the DDC's edge *E* + 6, so the latency is 6
cycles, and ``ddc_valid`` follows ``adc_valid`` exactly 6 cycles later. While
``ddc_valid`` is low, ``ddc_data`` holds the last corrected vector.

``adc_valid`` is ignored from the third edge at which ``rst_n`` is sampled low
through the second edge at which it is sampled high again. The first vector
accepted after the reset is the one sampled at the third such edge. ``ddc_valid``
is low from the third edge after ``rst_n`` is sampled low, and ``ddc_data``
holds its value through the reset.

3. Register port
----------------

3.1 Handshake
~~~~~~~~~~~~~

A transfer is one request and one acknowledge on ``cfg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
all four unchanged until it samples ``reg_ack`` high. ``reg_ack`` is high for
exactly one cycle, and ``reg_rdata`` carries the read data in that cycle (it is
0 for a write). In the cycle after ``reg_ack`` the requester may drop
``reg_req`` or present its next request at once. The bridge ignores
``reg_req`` in the cycle in which ``reg_ack`` is high, so a request that is
still held then is not taken twice.

Cycle by cycle, counting ``cfg_clk`` edges from the edge C0 at which the bridge
accepts a request:

====================  ==============================================================
Edge                  Event
====================  ==============================================================
C0                    ``reg_req`` sampled high while the bridge is idle: the write
                      flag, address and data are captured and the request level is
                      raised towards ``clk``
C0 + 3 ``clk`` edges  the synchronized request is seen and copied, and the access is performed
                      in the ``clk`` domain (one cycle for a register, more for a
                      buffer read that waits for a free SRAM cycle)
after the access      the acknowledge level is raised towards ``cfg_clk``
C_A                   the second ``cfg_clk`` edge that sees the acknowledge level:
                      ``reg_ack`` and ``reg_rdata`` are driven for one cycle and the
                      request level falls
C_A + 1               ``reg_ack`` falls
later                 the ``clk`` side sees the request fall and drops the
                      acknowledge level; the bridge is idle again at the second
                      ``cfg_clk`` edge that sees it low
====================  ==============================================================

With a register access at the rated clocks, C_A is C0 + 3 or C0 + 4, and a
request that waits is accepted at C_A + 4. A request that arrives while the bridge is not idle waits,
held by the requester, until the bridge accepts it. Requests are performed in
the order in which they are accepted, and each exactly once.

A register read returns the value that the register holds after the third
``clk`` edge after C0, and a register write takes effect at the fourth. A
``BANK_STATUS`` read therefore shows a stale bank free when that third edge is
the swap edge that frees it, and full when it is the edge before. These counts
hold when the first flop of the request synchronizer takes the new level at
the first ``clk`` edge after C0, as it does in a simulation with fixed clock
phases. In silicon it can take it one edge later, so a requester that does not
know the phase of ``clk`` can place an access only to within one ``clk``
cycle.

3.2 Address map
~~~~~~~~~~~~~~~

Addresses are word addresses. The registers are listed below. Index i of a
per-tap register is 4p + k, for phase p and tap k. An index with k of TAPS or
more, an address that is not listed, and a write to a read-only register are
acknowledged and have no effect, and such a read returns 0.

==============  ==============  ======  ===================================================
Address         Name            Access  Content
==============  ==============  ======  ===================================================
0x000           ID              RO      0x74696D63
0x001           TAPS            RO      [2:0] taps per phase
0x002           CTRL            RW      [0] ADAPT_EN, [1] FREEZE
0x003           STEP            RW      [5:0] right shift of the accumulator in the update
0x004           STATUS          RO/W1C  see below
0x005           IRQ_MASK        RW      [11:8] interrupt enable of STATUS[11:8]
0x006           GENERATION      RO      [7:0] active tap generation
0x007           ADAPT_CYCLES    RO      [15:0] clk cycles from the edge at which the DDC
                                        samples the snapshot's first vector to the edge
                                        of its update's shadow load, stopping at 65,535
0x008           COMMAND         WO      [0] COMMIT: shadow load from the masters, arm swap
0x009           BUF_ADDR        RW      [9:8] buffer (0 u_snap0, 1 u_snap1, 2 u_error,
                                        3 u_regressor), [7:0] word
0x00A           BANK_STATUS     RO      see below
0x010 to 0x013  BUF_DATA0..3    RO      lane pair of the word at BUF_ADDR: BUF_DATAi holds
                                        sample 2i in [15:0] and 2i+1 in [31:16]
0x040 to 0x05F  MASTER[i]       RW      [23:0] master tap, read sign-extended to 32 bits
0x060 to 0x07F  SHADOW[i]       RO      [11:0] shadow tap, read sign-extended
0x080 to 0x09F  ACC_LO[i]       RO      accumulator [31:0]
0x0A0 to 0x0BF  ACC_HI[i]       RO      accumulator [39:32], read sign-extended
==============  ==============  ======  ===================================================

STATUS holds the bits listed below. Writing 1 to a sticky bit clears it, and
writing 0 leaves it. Unused bits of every register, and COMMAND, read as 0. A
STATUS write and a COMMAND write act at the same clk edge after the request
is seen, and BLOCK_DONE is set within three clk edges of the update's shadow
load.

=====  ===============  ======  ==========================================================
Bit    Name             Kind    Set when
=====  ===============  ======  ==========================================================
0      ENGINE_BUSY      live    the engine is in any state but idle
1      SWAP_ARMED       live    a swap is armed and has not fired
8      BLOCK_DONE       sticky  the engine's update armed a swap
9      SWAP_DONE        sticky  a swap fired
10     WRITE_REFUSED    sticky  a MASTER write or a COMMIT was refused
11     CAPTURE_ABORT    sticky  a capture was aborted by a cycle without valid
=====  ===============  ======  ==========================================================

BANK_STATUS holds, for bank b (0 or 1) at bit offset 8b: [0] full, [1]
filling, [2] read by the engine; and in [23:16] the tag of bank 0 and in
[31:24] the tag of bank 1. Bit 10, read by the engine for bank 1, is always 0,
because the engine reads only ``u_snap0`` (section 3.6 of the timc
specification). A tag is the generation at which the bank's last
capture began, and it holds until the next capture begins. A bank whose full
bit is set and whose tag differs from GENERATION is stale. It reads as full
with its tag until the next swap, and its full bit clears at the ``clk`` edge
at which GENERATION increments, while its tag and data stay. The full bit
also clears when a capture into the bank begins and when the engine releases
the bank after its update.

The bookkeeping changes at the ``clk`` edges listed below, where D and F are
the edges at which the DDC samples a capture's first and last vector.

====================================================  ==========================================
Change                                                Edge
====================================================  ==========================================
filling set, tag written                              D
filling cleared, full set                             F
read bit set (the engine's take, while it waits for   F + 1
a bank)
``ENGINE_BUSY`` set                                   one edge after the CTRL write that sets
                                                      ``ADAPT_EN``
start step's shadow load                              8 x TAPS + 5 edges after that write
update's shadow load, which clears full and read      ADAPT_CYCLES - 256 cycles after the take
SWAP_DONE set                                         the swap edge, with GENERATION
CAPTURE_ABORT set                                     one edge after the DDC samples
                                                      ``ddc_valid`` low inside a capture
WRITE_REFUSED set                                     the edge at which the refused write would
                                                      act
====================================================  ==========================================

``irq`` is high while any STATUS bit in [11:8] is set whose IRQ_MASK bit is
set. It changes at the third ``cfg_clk`` edge after the ``clk`` edge that
follows a change of the masked status. At ``rst_n`` the ``clk`` register
clears with the status, so ``irq`` falls at the third ``cfg_clk`` edge after
the ``clk`` edge at which the reset acts.

3.3 Master writes and commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to MASTER[i] and a COMMIT are accepted only while ``ADAPT_EN`` is clear
and ``ENGINE_BUSY`` is clear. A write to an index with k of TAPS or more has no
effect and is not counted as refused. Otherwise they have no effect and set
WRITE_REFUSED, and the transfer is acknowledged as usual. A tap value *c* is
written as *c* times 2^12. A COMMIT loads the shadow bank from the masters in
one cycle and arms the swap, which fires at the end of the block in progress
(section 2.3 of the timc specification).

3.4 Buffer reads
~~~~~~~~~~~~~~~~

A read of BUF_DATAi reads the word at BUF_ADDR from the selected SRAM and
returns one 32-bit lane pair of it. The read waits for a cycle in which
neither the capture unit nor the engine uses that SRAM. The wait is at most
256 cycles during a capture, and 512 when a capture made stale by a swap is
followed at once by the next capture into the same bank. Outside captures the
engine uses one SRAM on at most two consecutive cycles (the last error write
of pass 0 and the first error read of pass 1), so the read reaches its SRAM
cycle at most 3 cycles after its request.

``u_error`` and ``u_regressor`` hold e[n] and r[n] in lane n mod 8 of word
n / 8, as a snapshot holds y[n].

4. Interrupt
------------

``irq`` is a ``cfg_clk`` register. It is low from the third ``cfg_clk`` edge
at which ``cfg_rst_n`` is sampled low until the synchronized reset releases
(section 6), and while the masked status is clear.

5. Collisions and ordering
--------------------------

The outcome of every case in which requests meet on one address or resource is
listed below.

==================================================  ==========================================================
Case                                                Outcome
==================================================  ==========================================================
MASTER write or COMMIT while ADAPT_EN is set or     refused, WRITE_REFUSED set, no register changes
the engine is busy
COMMIT in the cycle in which a swap fires           the active taps take the shadow bank as it was before the
                                                    commit; the swap stays armed and fires at the end of the
                                                    next block with the committed taps
COMMIT while a swap is armed and not yet fired      the shadow bank is reloaded; one swap fires with the
                                                    newest taps
engine update at a block boundary                   as for COMMIT: a load at the edge of a swap re-arms the
                                                    swap for the next block
swap requested during a shadow load                 not possible to tear: the load takes one cycle and the
                                                    swap takes the bank as it was before that cycle
MASTER read while the engine updates it             returns the value before or after the update; the order
                                                    is free
STEP write while the engine updates the masters     the update uses STEP as it stood when its subtract sweep
                                                    began, and the new value applies from the next update
ACC_LO and ACC_HI read while the engine is in its   may come from different sums; read accumulators only while
passes                                              ENGINE_BUSY is clear or the engine waits for a swap
BUF_DATA read of a word that the capture unit or    returns the word before or after the write; the order is
the engine writes in the same period                free, and the read never returns a mix of the two
CTRL write clearing ADAPT_EN during a capture       the capture is abandoned and its bank freed
CTRL write clearing ADAPT_EN during the passes      the engine finishes the block, updates the masters, loads
                                                    the shadow bank and goes idle
swap in the cycle in which a capture starts         cannot occur, because the swap pulse is high while the
                                                    last vector of a block is in the window, and the output
                                                    then holds a vector of the same block, never its first
swap in the cycle of an engine release              cannot occur, because no swap is armed from the engine's
                                                    take of a bank until the update's shadow load, which
                                                    releases the bank in the same cycle
swap during a capture                               the bank completes with the tag of the generation before
                                                    the swap, so it is stale at once, and it is freed at the
                                                    next swap unless a capture overwrites it first
swap while a bank is stale                          the full bit clears at the edge at which GENERATION
                                                    increments, and the tag and data stay
FREEZE read-back of a bank as it goes stale         BANK_STATUS shows the bank full with its tag, and
                                                    BUF_DATA returns its data unchanged, until the next swap
FREEZE read-back of a stale bank as it is freed     BUF_DATA returns the same data before and after, because
                                                    freeing changes no SRAM word and FREEZE starts no
                                                    capture. BANK_STATUS shows the bank full or not full
                                                    with the same tag, and the order is free
STATUS write of 1 in the cycle a sticky bit is set  the bit stays set
register request during ``rst_n``                   not performed during the reset; performed once after it,
                                                    with reg_ack only after the bridge sees the reset end
request in flight when ``rst_n`` asserts            performed exactly once, before or after the reset; its
                                                    reg_ack comes within two ``cfg_clk`` edges after
                                                    ``rst_n`` falls, for an access performed before the
                                                    reset, or else after the bridge sees the reset end,
                                                    with the read data of the access as performed
request in flight when ``cfg_rst_n`` asserts        performed once or not at all, with the captured address
                                                    and data only; no reg_ack
request in flight when both resets assert           performed once or not at all; no reg_ack
first request after ``cfg_rst_n`` ends              accepted at the first edge at which the bridge is idle
                                                    (after the synchronized reset releases and the flush
                                                    level has come back from the ``clk`` side and fallen
                                                    again, timc specification, section 5), and
                                                    performed normally
first request after ``rst_n`` ends                  performed on the freshly reset registers
==================================================  ==========================================================

6. Resets at the ports
----------------------

The bridge accepts no request and gives no ``reg_ack`` from the third
``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low until the synchronized
reset releases, two edges after ``cfg_rst_n`` is sampled high again. This is the
latency of its reset synchronizer. It also accepts none and gives no
``reg_ack`` while its own synchronized copy of ``rst_n`` is low. A ``reg_ack``
can therefore still come up to two ``cfg_clk`` edges after ``rst_n`` falls, for
an access that was performed before the reset.

After ``cfg_rst_n`` a flush level makes one round trip through the ``clk`` side
before the bridge accepts a request (timc specification, section 5). At the
rated clocks this adds three ``cfg_clk`` cycles.

At power-up both resets must be asserted together, because the ``clk`` side of
the bridge is cleared partly by ``rst_n`` and partly by the request level,
which ``cfg_rst_n`` clears.

If ``cfg_rst_n`` cuts off a buffer read that is still waiting for its SRAM, the
read completes in the ``clk`` domain, and its late acknowledge is discarded.
The bridge issues no new access until it has, so a request accepted after the
reset waits for that acknowledge, and its C_A can come later than C0 + 4
(section 3.1). Its latency after the late acknowledge is not fixed. The minimum reset lengths are
16 ``clk`` cycles for ``rst_n`` and 5 ``cfg_clk`` cycles for ``cfg_rst_n``. After
``rst_n`` every register reads its reset value, which is 0 for every register
but ID and TAPS.

7. Integration views
--------------------

``make views`` writes the hand-off views of the routed block (GDS, LEF,
Liberty and SPEF at SS and FF, netlist, functional and scan-shift SDC, scan
chain order) into
the build folder's ``views/`` folder, and ``make check-views`` compares them
with the routed block. Their content, what they leave out and how a parent
uses them are given in the timc integration notes, section 2.
