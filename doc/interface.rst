.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour at the boundaries
.. ---------------------------------------------------------------------------

==================================
Vellum-MFA interface specification
==================================

Vellum-MFA aligns eight 100G ODU4 line ports to the system frame and tags
every byte for the TDM slot switch. Each line port is one partition
(``mfa_port``). The top level (``vellum_mfa``) holds eight partitions, the APB3
slave, the system frame timing, configuration and alarm distribution, the MBIST
sequencer and test access. This document gives what is seen at the ports and
registers of both levels, fully enough to verify the design from it. Sizes are
given for ``TRIBUTARIES`` = 80. Clock cycles are ``core_clk`` cycles unless
stated otherwise.

1. Frame format
===============

1.1 Words and positions
-----------------------

An ODU4 frame of 4 rows by 3,824 columns arrives as 956 words of 16 bytes, 239
words a row. Byte lane ``i`` of a word is ``data[127-8*i -: 8]``, so lane 0
holds the first byte in transmission order. Word ``w`` of a frame (0 to 955)
lies in row ``r = w / 239`` (0 to 3). Lane ``i`` of word ``w`` holds column
``c = 16*(w mod 239) + i + 1`` (1 to 3,824) of row ``r``.

The overhead bytes that the design reads are listed in the following table.

========  ====  ====  ========================================================
Byte      Word  Lane  Use
========  ====  ====  ========================================================
MFAS      0     6     Multiframe alignment signal, counts 0 to 255
JC1       0     15    Justification control, C\ :sub:`m` bits 13 to 6
JC2       239   15    C\ :sub:`m` bits 5 to 0 in bits 7 to 2, II in bit 1, DI in bit 0
JC3       478   15    CRC-8 over JC1 and JC2
PSI       717   14    Payload structure identifier, byte number MFAS
OMFI      717   15    OPU multiframe identifier, counts 0 to 79
========  ====  ====  ========================================================

The CRC-8 uses the polynomial x\ :sup:`8` + x\ :sup:`3` + x\ :sup:`2` + 1,
starts at 0, has no final inversion, and runs over JC1 then JC2, most
significant bit first. The JC is good when the CRC equals JC3.

1.2 Byte classes and tributary slots
------------------------------------

Every byte lane carries a class, a tributary slot and a tributary.

=====  ===========  ============================================  ========================
Code   Class        Bytes                                         Slot and tributary
=====  ===========  ============================================  ========================
0      overhead     Columns 1 to 16                               0 and 127
1      payload      Columns 17 to 3,816                           From the position, map
2      stuff        Columns 3,817 to 3,824 (fixed stuff)          0 and 127
3      invalid      Every lane of an invalid word                 0 and 127
=====  ===========  ============================================  ========================

The 80 tributary slots interleave byte by byte over the payload of all four
rows. A payload byte in row ``r`` and column ``c`` is in slot
``(3800*r + c - 17) mod 80``. Its tributary is that of the slot in the active
map (section 4.6), or 127 when the slot is unassigned.

1.3 Multiframes
---------------

MFAS counts frames modulo 256. PSI byte ``n`` is carried in the frame whose
MFAS is ``n``. PSI bytes 2 to 81 are the multiplex structure identifiers (MSI)
of slots 0 to 79. An MSI byte holds the occupied flag in bit 7 and the
tributary number in bits 6 to 0.

OMFI counts frames modulo 80. The JC bytes of a frame belong to the tributary
slot whose number equals that frame's OMFI.

2. Partition ports
==================

The partition ``mfa_port`` has the ports in the following table. Widths follow
from the package ``mfa_pkg``: 16 lanes, 7-bit slots and tributaries, 2-bit
classes and 16 scan chains.

====================  ====  =====  ======  =====================================================
Port                  Dir   Width  Edge    Function
====================  ====  =====  ======  =====================================================
``core_clk``          in    1      north   Core clock, 1.125 GHz
``core_rst_n``        in    1      north   Synchronous reset, active low
``line_data``         in    128    west    Line word
``line_valid``        in    1      west    ``line_data`` holds a word
``line_sof``          in    1      west    The word is word 0 of a frame
``tdm_data``          out   128    east    Aligned word
``tdm_valid``         out   1      east    The outputs hold a word
``tdm_sof``           out   1      east    The word is word 0 of a system frame
``tdm_slot``          out   112    east    Slot of lane ``i`` in bits ``7*i+6:7*i``
``tdm_trib``          out   112    east    Tributary of lane ``i`` in bits ``7*i+6:7*i``
``tdm_class``         out   32     east    Class of lane ``i`` in bits ``2*i+1:2*i``
``tdm_jc_valid``      out   1      east    Justification sideband holds a value
``tdm_jc_slot``       out   7      east    Slot of the justification value
``tdm_jc_trib``       out   7      east    Tributary of that slot in the active map
``tdm_jc_cm``         out   14     east    Accepted C\ :sub:`m` of the slot
``tdm_jc_err``        out   1      east    The frame's JC failed its CRC
``sys_fp``            in    1      north   System frame pulse
``sys_mfp``           in    1      north   System multiframe pulse, with ``sys_fp``
``sys_swap``          in    1      north   Map swap, with ``sys_mfp``
``cfg_req``           in    1      north   Configuration request, one cycle
``cfg_write``         in    1      north   The request is a write
``cfg_addr``          in    10     north   Register word address
``cfg_wdata``         in    32     north   Write data
``cfg_rdata``         out   32     north   Read data, with ``cfg_ack``
``cfg_ack``           out   1      north   The request is done, one cycle
``alm_summary``       out   1      north   Any enabled alarm is set
``port_en``           in    1      north   Port enable
``mbist_start``       in    1      north   Starts MBIST, one cycle
``mbist_done``        out   1      north   MBIST has finished since the last start
``mbist_fail``        out   1      north   MBIST found a fault
``test_mode``         in    1      north   Test mode, 0 in operation
``scan_en``           in    1      north   Scan shift enable, 0 in operation
``scan_in``           in    16     north   Scan chain inputs
``scan_out``          out   16     north   Scan chain outputs
====================  ====  =====  ======  =====================================================

Every ``tdm_*`` output is 0 in a cycle in which ``tdm_valid`` is 0. The
justification sideband is 0 in every cycle in which ``tdm_jc_valid`` is 0.

3. Line side
============

3.1 Input words
---------------

A word is taken in every cycle in which ``line_valid`` is 1. There is no
backpressure. ``line_sof`` is read only together with ``line_valid``. Words
that arrive while the data path is in reset (core reset, port disabled, MBIST
running, section 6) are discarded.

The line's valid pattern must stay within 16 words of its mean rate over any
window: in any window the number of valid words differs from the window's
length times the mean rate by at most 16. The OTU4 pattern of 239 words followed
by a 16-cycle gap meets this bound. Within the bound, read and write never meet
(section 4.4).

3.2 Frame lock
--------------

The frame tracker counts valid words from ``line_sof``. The position of the
next word is expected to wrap to 0 after 956 words.

* A ``line_sof`` at the expected wrap is good. It sets frame lock and clears
  the count of missing starts.
* A ``line_sof`` at any other position is misplaced. The position restarts at
  0, frame lock is cleared, and the frame being written is marked bad.
* A word at the expected wrap without ``line_sof`` is a missing start. While
  frame lock is set and fewer than three starts in a row are missing, the word
  is taken as word 0. The third missing start in a row clears frame lock.

The first ``line_sof`` after a reset of the data path is good: it sets frame
lock, and its frame is written. The misplaced word and the rest of its frame
are not written, because frame lock is then clear. Loss of frame lock sets
alarm ``LOF`` (on the fall of the lock). A lock cleared by a reset of the data
path sets no alarm.

3.3 Multiframe lock
-------------------

While frame lock is set, MFAS is read from word 0. MFAS lock is set after two
frames in a row whose MFAS is one more (modulo 256) than the frame before, and
cleared after three frames in a row in which it is not, or when frame lock is
cleared. A loss of frame lock also clears the MFAS and OMFI history, so the
next frame is taken as a first frame. Loss of MFAS lock sets alarm ``LOM``.

OMFI is read from word 717 and locked in the same way, modulo 80. While OMFI
lock is set, the tracker predicts each frame's OMFI at word 0 as the last captured
OMFI plus 1, modulo 80. The captured OMFI is checked against the prediction. A
mismatch sets alarm ``OMFI_MISMATCH`` and counts toward the loss of OMFI lock.
Loss of OMFI lock sets alarm ``LOMFI``. A captured OMFI of 80 or more is never
in sequence. ``LOM`` and ``LOMFI`` are set on the fall of their lock.

3.4 Frame-start table
---------------------

Each frame start written while frame lock is set (section 3.2) takes an entry
in a three-entry table. An entry holds the buffer address of word 0, the MFAS,
the predicted OMFI and its valid flag, and the frame's decoded justification
(section 3.6). The oldest unread entry is replaced when a fourth frame starts.
The entry being read holds no place in the table, so up to three frames wait
unread behind it. That entry keeps its bad mark, its cut position and its
justification until its read ends.
A frame cut short by a misplaced ``line_sof`` is marked bad in its entry.

3.5 Slot checker
----------------

While frame and MFAS lock are set and the frame's MFAS is 2 to 81, the MSI
byte of slot ``MFAS - 2`` is taken from word 717. The slot checker keeps, for
each slot, an accepted MSI, a candidate and a count, in a 128x64 SRAM. An
entry whose valid flag (in flops, cleared by reset) is clear reads as all
zeros.

* An MSI equal to the candidate increments the count, up to 3. A different
  MSI becomes the candidate with a count of 1.
* When the count is at or above MSI_ACCEPT (3 after reset) the candidate
  becomes the accepted MSI. With the reset value an MSI is accepted after three
  PSI multiframes (768 frames) in a row.

Each time a slot's MSI is processed, its accepted MSI is compared with the
slot's entry in the active map. An MSI whose word 717 is at the west port in
cycle ``m`` is compared with the map of a swap whose ``sys_fp`` is at the port
in cycle ``m + 1`` or earlier, and not with that of a later swap. The slot
mismatches when the occupied flags differ, or when both are set and the
tributaries differ. A slot's mismatch flag rises with alarm ``MSI_MISMATCH``.

Map entries and MSIs that name a tributary of ``TRIBUTARIES`` or more make
their slot mismatch, and TRIB_STATUS of such tributaries reads 0. Only an entry
or MSI with its occupied flag set names a tributary. A tributary mismatches
when any slot that the active map gives it, or that an accepted MSI gives it,
mismatches. The tributary flags (``TRIB_STATUS``) are refreshed from the slot
flags and the active map within 128 cycles of any change.

3.6 Overhead decoder
--------------------

While frame and OMFI lock are set, the JC bytes of each frame are decoded for
slot ``s``, the frame's predicted OMFI. The decoder keeps for each slot the
accepted C\ :sub:`m`, an accepted flag, a count of good JCs in a row and a
saturating count of CRC errors, in a 128x64 SRAM with valid flags in flops as
in section 3.5.

* A good JC increments the good count, up to 2. When the count is 2 the JC's
  C\ :sub:`m` becomes the accepted value and the accepted flag is set.
* A JC that fails its CRC clears the good count, increments the error count,
  and leaves the accepted value as it was.

After reset, a slot accepts its first value on the second good JC in a row.
The table entry of the frame receives the slot, the accepted C\ :sub:`m` after
the update, and whether the CRC failed. A frame's JC is decoded when OMFI lock
was set at its word 0, once its word 478 has been written. A failed CRC sets
alarm ``JC_CRC`` a few cycles after word 478.

4. Frame buffer and read side
=============================

4.1 Buffer
----------

The frame buffer is a circular buffer of 1,024 words in four banks of 256
words, interleaved by the two low address bits. Word ``a`` lies in bank
``a mod 4`` at row ``a / 4``. Every word taken while frame lock is set is
written at the next write address. Words taken without frame lock are not
written.

4.2 Bank conflicts
------------------

Reads have priority over writes. A write whose bank is read in the same cycle
is placed in that bank's one-word holding register and written at the first
cycle in which the bank is not read, which is the next cycle, or the one after
it after a jump of the read address. The next write to that bank comes at least
four words later, so a holding register is never needed twice at once. A read
never returns a word that is still in a holding register, because such a read
counts as read meeting write (section 4.4).

4.3 Read cadence
----------------

The read side reads one frame of 956 words for each system frame pulse. Word 0
is read in the cycle after ``sys_fp`` is registered. Each later cycle adds
``RATE.FRACTION`` to a 16-bit accumulator that starts at 0 at the pulse, and
reads the next word on each carry out. With ``RATE.FULL`` set a word is read in
every cycle. Word ``k`` is therefore read ``ceil(65536*k/FRACTION)`` cycles
after word 0, or ``k`` cycles with ``FULL``. After word 955 the read side waits
for the next pulse.

For the 1,313- and 1,314-cycle frames of the ODU4 rate, word 955 must be read
by cycle 1,312 after the pulse, so ``FRACTION`` must be at least
65536 * 955 / 1,312 = 47,703.4. The reset value is 47,704 (0.727905 words per
cycle). A pulse that comes before word 955 has been read ends the frame and
sets alarm ``CADENCE_SHORT``.

4.4 Frame choice and slips
--------------------------

At each pulse the read side takes the oldest unread entry of the frame-start
table, bad or not. The fill is the number of words written since that entry's
word 0, word 0 included. It counts on past 1,024, where the entry's first
words have been written over, and stops at 2,047. When ``sys_fp`` is at the
partition port in cycle ``n``, a line word counts as written if it was at the
west port in cycle ``n - 3`` or earlier, and an entry exists if its
``line_sof`` was at the west port in cycle ``n - 2`` or earlier. STATUS gives this fill, or 0 when
there is no entry. On a delete it gives the fill of the dropped entry.

==========================  =========================================================
Fill at the pulse           Action
==========================  =========================================================
No entry                    Insert: one frame of invalid words is read, nothing consumed
Less than 24                Insert, and alarm ``SLIP_INSERT``
24 to 1,000                 The entry's frame is read
More than 1,000             Delete: the entry is dropped and the next one is read
                            without a new fill check (insert if there is none),
                            and alarm ``SLIP_DELETE``
==========================  =========================================================

The guards of 24 words leave 20 words of hysteresis between the two slip
thresholds, which are 956 words apart. For a line within the deviation bound,
a fill of 23 becomes at most 23 + 956 + 16 = 995 after an insert, below the
delete threshold, and a fill of 1,001 becomes at least 1,001 - 956 - 16 = 29
after a delete, above the insert threshold.

An insert for want of an entry sets no alarm and is not counted in SLIPS.
READ_FRAME is 0 during an inserted frame.

While a frame is read, a word counts as written in cycle ``m`` if it was at the
west port in cycle ``m - 4`` or earlier, and as read once it has left stage 2.
The read meets the write when a word reaches stage 2 of the read pipeline
before it counts as written, or while it is still in its bank's holding
register. The write meets the read when the fill, written minus read words,
reaches 1,024 before the frame's last word has been read. Either marks every
remaining word of the frame invalid and sets alarm ``UNDERRUN`` or
``OVERRUN``. A frame whose entry is marked bad is read as invalid words from
the word at which it was cut short. Words past the cut raise no ``UNDERRUN`` or
``OVERRUN``.

4.5 East port
-------------

Each word read leaves on the east port with ``tdm_valid`` set, and word 0 of a
frame with ``tdm_sof`` set. Inserted and invalid words carry ``tdm_data`` of 0
and class 3 in every lane.

The latency is fixed. When ``sys_fp`` is 1 at the partition port in cycle
``n``, ``tdm_sof`` and ``tdm_valid`` are 1 at the east port in cycle ``n + 6``.
Every partition has the same latency, so all eight ports deliver word 0 of a
system frame in the same cycle.

The justification sideband of a frame leaves with its word 717, for every fill,
when the frame's entry has a decoded JC, even if that word is invalid. It carries the slot, the slot's
tributary in the active map, the accepted C\ :sub:`m` and the CRC error flag.

4.6 Slot maps and swaps
-----------------------

The slot maps are an active and a standby map of 80 entries in flops. An entry
holds the occupied flag in bit 7 and the tributary in bits 6 to 0, the same
format as an MSI. Configuration writes go to the standby map. When ``sys_mfp``
and ``sys_swap`` are both 1 with ``sys_fp``, the standby map is copied to the
active map, and the frame that starts at that pulse and every later frame are
tagged with the new map, including their justification sideband. With the
pulse at the port in cycle ``n``, a standby write whose ``cfg_req`` is in cycle
``n + 1`` or earlier is copied, and one in cycle ``n + 2`` or later is not. Both maps are cleared by reset,
so every slot is unassigned.

5. Partition registers
======================

The configuration bus carries one request at a time. ``cfg_req`` is 1 for one
cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. ``cfg_ack`` is 1 for
one cycle, at most 16 cycles later, with ``cfg_rdata`` for a read (0 for a
write, and 0 outside the acknowledge cycle). A request in cycle ``t`` is
acknowledged in cycle ``t + 3``, or ``t + 5`` to ``t + 8`` for a SLOT_STATE or
JC_STATE read. A write takes effect from cycle ``t + 2``. A new request may be given in the cycle after ``cfg_ack``. Unmapped
addresses read 0 and ignore writes. The configuration bus, the registers, the
maps, the alarms and MBIST work whether the port is enabled or not.

The registers are listed in the following table. Addresses are word addresses
on ``cfg_addr``. RW1C bits are cleared by writing 1. Bits that the table does
not list read 0.

==============  ============  ======  =======  ==================================================
Address         Name          Access  Reset    Fields
==============  ============  ======  =======  ==================================================
0x000           PORT_ID       RO      see      [31:16] 0x4D46, [7:0] ``TRIBUTARIES``
0x001           RATE          RW      0x0BA58  [15:0] FRACTION, [16] FULL; used from the next pulse
0x002           STATUS        RO      0        [0] frame lock, [1] MFAS lock, [2] OMFI lock,
                                               [3] data path running, [4] MBIST running,
                                               [26:16] fill at the last pulse
0x003           ALARM         RW1C    0        [0] LOF, [1] LOM, [2] LOMFI, [3] SLIP_INSERT,
                                               [4] SLIP_DELETE, [5] UNDERRUN, [6] OVERRUN,
                                               [7] MSI_MISMATCH, [8] JC_CRC, [9] CADENCE_SHORT,
                                               [10] OMFI_MISMATCH
0x004           ALARM_MASK    RW      0        Bits as ALARM; 1 enables the bit into ``alm_summary``
0x005           SLIPS         RO      0        [15:0] inserts, [31:16] deletes, saturating
0x006           READ_FRAME    RO      0        Frame being read: [7:0] MFAS, [15] OMFI valid,
                                               [14:8] OMFI, of no meaning while [15] is 0
0x007           MSI_ACCEPT    RW      3        [1:0] PSI multiframes in a row that accept an
                                               MSI, 1 to 3 (0 acts as 1)
0x008           MBIST         RO      0        [5:0] fault in bank 0 to 3, slot state SRAM,
                                               JC history SRAM; [8] done
0x080 + s       STANDBY       RW      0        Standby map entry of slot s (0 to 79)
0x100 + s       ACTIVE        RO      0        Active map entry of slot s
0x180 + s       SLOT_STATE    RO      0        [7:0] accepted MSI, [8] slot mismatch
0x200 + s       JC_STATE      RO      0        [13:0] accepted C\ :sub:`m`, [14] accepted,
                                               [23:16] CRC errors
0x280 + t       TRIB_STATUS   RW1C    0        Tributary t (0 to 79): [0] mismatch (RO),
                                               [1] JC CRC error seen
==============  ============  ======  =======  ==================================================

``alm_summary`` is 1 while any bit of ALARM AND ALARM_MASK is 1, and changes in
the same cycle as ALARM. ALARM bits are set by events and stay set until
cleared. Each ALARM bit is set within 20 cycles of the line word at the west
port, the ``sys_fp`` at the port or the word at stage 2 of the read that raises
it. ``MSI_MISMATCH`` is set when a slot's mismatch flag rises. A TRIB_STATUS
JC bit is set when a sideband with ``tdm_jc_err`` leaves for that tributary.
STATUS fill and READ_FRAME keep their values while the data path is in reset.

Software and the core meet on the registers that the core updates. With
``cfg_req`` in cycle ``t``, the outcome is as follows.

* A read returns the registers as they stand in cycle ``t + 1``. It sees every
  update made before that cycle and none made in it or later, and a counter is
  never read half updated.
* A clear of an ALARM bit or a TRIB_STATUS JC bit takes effect in cycle
  ``t + 2``. When an event would set the same bit in that cycle, the event
  wins: the bit stays set and ``alm_summary`` does not fall for it.
* STATUS, SLIPS and READ_FRAME are read-only, so a write to them is ignored
  and never disturbs a count.
* A RATE write with ``cfg_req`` in cycle ``n - 1`` or earlier is used for the
  frame of a pulse whose ``sys_fp`` is at the port in cycle ``n``. One in
  cycle ``n`` or later is used from the next pulse.
* An MSI_ACCEPT write is used from the next MSI that the slot checker
  processes. Against an MSI processed in the same cycle the order is free.

SLOT_STATE and JC_STATE are read from the SRAMs. The once-a-frame update of a
slot has priority, so a read may wait a few cycles, within the 16-cycle bound.
A read during MBIST returns 0. A read that is waiting when MBIST starts is
still acknowledged, with the entry or with 0 (the order is free).

6. Port enable, MBIST and reset
===============================

6.1 Port enable
---------------

``port_en`` is 0 after reset, so every port is disabled. While a port is
disabled the port gate stops the clock of its data path (line side, frame
buffer, read pipeline, slot tagger, east port registers), ``tdm_valid`` is 0
and line input is discarded. The configuration interface, maps, alarms and
MBIST keep running, and the slot checker's and overhead decoder's state is
kept.

When ``port_en`` falls, the data path is held in reset for 8 cycles with its
clock running, so every ``tdm_*`` output becomes 0, and then the clock stops.
With ``port_en`` changing in cycle ``p``, the data path is in reset from cycle
``p + 2``, ``tdm_valid`` is 0 from ``p + 3``, and the clock stops at
``p + 10``. When ``port_en`` rises, the clock starts with the data path in
reset, and the reset is released at the first ``sys_fp`` in cycle ``p + 1`` or
later, whose frame is the first that the port reads. With the releasing
``sys_fp`` at the port in cycle ``n``, here or after MBIST, line words are
taken from cycle ``n + 2``. From then on the port's output is in step with
every other enabled port. Its first frames are inserted until the line side
has written enough (section 4.4).

6.2 MBIST
---------

``mbist_start`` starts a March C- test of the six SRAMs through their wrappers.
While it runs, the data path is held in reset with its clock running, and
``mbist_done`` is 0. At the end ``mbist_done`` is 1 and ``mbist_fail`` gives
the result, both until the next start. SRAM contents are lost, and the valid
flags and slot mismatch flags of sections 3.5 and 3.6 are cleared. MBIST
starts 2 cycles after ``mbist_start`` and runs for 2,561 cycles (2,560
operations and one to finish). With ``mbist_start`` at the port in cycle ``t``,
``mbist_done`` is 1 from cycle ``t + 2,563``, and the data path of an enabled
port leaves reset at the first ``sys_fp`` at the port in cycle ``t + 2,562`` or
later. A start while MBIST runs is ignored.

MBIST takes the data path from whatever it is doing. A frame being read is cut
off, and no word leaves the east port until the data path leaves reset.
``port_en`` does not stop MBIST. A port disabled while MBIST runs finishes the
test, gives its result, and then stops its clock as in section 6.1 without
leaving reset. A port enabled while MBIST runs leaves reset at the first
``sys_fp`` after the test, in the same cycle as every other enabled port.

6.3 Core reset
--------------

``core_rst_n`` is synchronous and must be held low for at least 16 cycles,
with ``core_clk`` running.
Every register of the partition takes its reset value, every clock gate of a
register group is open, and the port is disabled. SRAM contents are kept, but every valid flag is
cleared, so they read as reset.

7. Top-level ports
==================

The top carries each port's line and TDM buses as packed vectors, port ``p`` in
slice ``p`` of each (``line_data[128*p+127:128*p]``, ``tdm_valid[p]`` and so
on), on its west and east edges beside the partition. Its other ports are on
the south edge.

====================  ====  =====  =====================================================
Port                  Dir   Width  Function
====================  ====  =====  =====================================================
``core_clk``          in    1      Core clock, 1.125 GHz
``core_rst_n``        in    1      Core domain reset, active low, asynchronous assert
``pclk``              in    1      APB clock, 100 MHz, asynchronous to ``core_clk``
``presetn``           in    1      APB domain reset, active low, asynchronous assert
``line_*``            in           Eight partitions' west ports
``tdm_*``             out          Eight partitions' east ports
``sys_fp``            in    1      Chip system frame reference
``sys_mfp``           in    1      Chip system multiframe reference, with ``sys_fp``
``apb_*``             both         APB3 slave, on ``pclk``
``irq``               out   1      Interrupt, active high, on ``core_clk``
``test_mode``         in    1      Test mode
``scan_en``           in    1      Scan shift enable
``scan_in``           in    137    Chains 16\ *p* to 16\ *p*\ +15 of port *p*, 128 to 135
                                   the top's ``core_clk`` chains, 136 its ``pclk`` chain
``scan_out``          out   137    As ``scan_in``
====================  ====  =====  =====================================================

8. System timing
================

The top registers ``sys_fp`` and ``sys_mfp`` and regenerates them with a
flywheel. A reference pulse that comes between FP_WINDOW.MIN and
FP_WINDOW.MAX cycles after the last output pulse is passed on. One that comes
earlier is dropped and sets alarm ``FP_MISPLACED``. When none has come by
FP_WINDOW.MAX cycles, the flywheel makes the pulse itself and sets
``FP_MISSING``. Before the first reference after reset no pulse is made.

Every 80th output pulse is a multiframe pulse. A reference ``sys_mfp`` aligns
that count. One that comes at another count sets ``MFP_MISPLACED`` and
realigns the count, and its own pulse is a multiframe pulse. A count of 80
without one sets ``MFP_MISSING``.

The distance to a reference is counted from the last output pulse. The first
reference after reset is always passed, and SYS_STATUS[0] then stays set until
a core reset. A reference later than FP_WINDOW.MAX counts as early against the
flywheel's own pulse, so it is dropped and sets ``FP_MISPLACED``. The flywheel
never takes up a new phase of the reference by itself. To follow a reference
that has moved, software sets FP_WINDOW.MIN to 1 for two frames and then
restores it. The first ``sys_mfp`` that comes with a passed ``sys_fp`` aligns
the multiframe count. Before that no multiframe pulse is made, no multiframe
alarm is raised, and SYS_STATUS[1] is 0. A ``sys_mfp`` without a passed
``sys_fp`` is ignored.

The pulses reach all eight partitions through pipelines of equal depth. When
``sys_fp`` is 1 at the top's port in cycle ``n`` and is passed on, ``sys_fp``
is 1 at every partition in cycle ``n + 4``, and ``tdm_sof`` is 1 at the top's
east port in cycle ``n + 10``. When SWAP_REQ is set, ``sys_swap`` is sent
with the next multiframe pulse to every partition, and SWAP_REQ then clears,
so all eight ports swap maps at the same pulse. A SWAP_REQ write of 1 in the
cycle in which a swap is sent stays pending for the next multiframe, and no
swap is sent before the multiframe count is aligned. A swap requested before
then is sent with the aligning multiframe pulse.

9. Top registers
================

APB addresses are byte addresses on ``apb_paddr``, and every register is 32
bits wide. Addresses 0x0000 to 0x0FFF hold the top's registers, listed in the
following table. Addresses ``0x1000*(p+1)`` to ``0x1000*(p+1) + 0xFFF`` reach
partition ``p``'s register ``(apb_paddr[11:2])``. Bits that the table does not
list read 0.

==========  ============  ======  =========  ================================================
Address     Name          Access  Reset      Fields
==========  ============  ======  =========  ================================================
0x0000      TOP_ID        RO      see        0x564D4641
0x0004      PORT_EN       RW      0          [7:0] enable of port p
0x0008      SWAP_REQ      RW      0          [0] write 1 to request a map swap; reads 1
                                             until the swap has been sent
0x000C      FP_WINDOW     RW      see        [10:0] MIN (1,313), [26:16] MAX (1,314)
0x0010      SYS_STATUS    RO      0          [0] flywheel running, [1] multiframe aligned
0x0014      SYS_ALARM     RW1C    0          [0] FP_MISSING, [1] FP_MISPLACED,
                                             [2] MFP_MISSING, [3] MFP_MISPLACED
0x0018      IRQ_STATUS    RO      0          [7:0] ``alm_summary`` of port p, [8] any
                                             SYS_ALARM bit
0x001C      IRQ_MASK      RW      0          Bits as IRQ_STATUS
0x0020      MBIST_CTRL    WO      0          [0] write 1 to start MBIST in every port
0x0024      MBIST_STATUS  RO      0          [7:0] done of port p, [15:8] fault of port p
==========  ============  ======  =========  ================================================

``irq`` is 1 while any bit of IRQ_STATUS AND IRQ_MASK is 1. It follows a
partition's ``alm_summary`` 4 cycles later and a SYS_ALARM bit 1 cycle later.
PORT_EN and MBIST_CTRL reach the partitions 3 cycles after the write, and a
partition's MBIST result reaches MBIST_STATUS 3 cycles after it changes.
``apb_paddr[1:0]`` is ignored. Unmapped top addresses, including
``apb_paddr[15:12]`` of 9 to 15, read 0 and ignore writes, without an error.
Writes to read-only registers are ignored, and MBIST_CTRL reads 0.

SYS_ALARM bits are set by events and stay set until cleared. As in section 5,
an event that would set a bit in the cycle in which a clear of that bit takes
effect wins, so the bit stays set and ``irq`` does not fall for it.

Seen from the APB, a write takes effect in the core domain, and in the
partitions, after its setup phase begins and before its ``apb_pready``. Take a
system frame pulse whose ``sys_fp`` is at the top's pin in cycle ``n``. A
write whose ``apb_pready`` comes before cycle ``n`` acts before that pulse,
and a write whose setup phase begins after cycle ``n`` acts after it. For a
transfer that spans cycle ``n`` the order is free. This settles a standby map
write against a swap (the swap copies the entry, or the entry waits in the
standby map for the next swap), a RATE write against a pulse and a SWAP_REQ
write against a multiframe pulse.

10. APB and the two reset domains
=================================

10.1 Transfers
--------------

The APB3 slave takes one transfer at a time. Its register state is in the
``core_clk`` domain, reached through a request and acknowledge handshake with
two-stage synchronizers each way. ``apb_pready`` is a one-cycle pulse with
``apb_prdata`` and ``apb_pslverr``, when the core side has finished, within 12
``pclk`` cycles of the access phase (11 by analysis, with partitions that
acknowledge within 16 cycles). ``apb_pslverr`` is 0
unless section 10.2 applies.

10.2 Core reset alone
---------------------

``core_rst_n`` at the top must be held low for at least 16 ``core_clk``
cycles and ``presetn`` for at least 2 ``pclk`` cycles, each with its clock
running.

While ``core_rst_n`` is asserted, the core domain and every partition are in
reset, line input is discarded and ``tdm_valid`` is 0. The APB domain keeps
running. An APB transfer that is in progress when the core reset asserts, or
that starts before the APB side has seen the end of that reset, completes with
``apb_pslverr`` set and has no effect. The core side raises a reset flag that
the APB side must acknowledge before the flag clears, and after reset the core
side takes no request until it has seen the request line low. A write that is
answered with an error therefore never takes effect. The core domain enters
reset 2 cycles after its synchronizer asserts. The top logic leaves it at the
fourth rising edge of ``core_clk`` after ``core_rst_n`` rises, and every
partition leaves it two cycles later, all eight in the same cycle. A transfer is judged at
the first edge of its access phase. One whose setup phase begins at the sixth
rising edge of ``pclk`` after ``core_rst_n`` rises, or later, completes
normally. A transfer that the core side had finished before the reset may still
end without an error, and the reset then clears its effect.

10.3 APB reset alone
--------------------

While ``presetn`` is asserted, the APB slave is in reset and ``apb_pready`` is
0. From the second rising edge of ``pclk`` in the reset, ``apb_prdata`` and
``apb_pslverr`` are 0 as well. The core domain keeps its configuration and its
traffic. A transfer cut off
by the APB reset may or may not take effect (the order is free), but the core
side returns to idle, and the first transfer after ``presetn`` rises completes
normally.

After both resets, a transfer whose setup phase begins at the sixth rising
edge of ``pclk`` after ``core_rst_n`` rises and at the seventh after
``presetn`` rises, or later, completes normally. An earlier one may end with
``apb_pslverr``, and then has no effect.

11. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
register or resource, and the testbench run that checks it.

========================================  ==========================================  ======================
Case                                      Outcome                                     Run
========================================  ==========================================  ======================
Write and read in one bank                Read first, write held (section 4.2)        workload, peak
Read meets write                          Rest of the frame invalid, ``UNDERRUN``     slip
Write meets read                          Rest of the frame invalid, ``OVERRUN``      slip
Slip at a pulse                           Section 4.4                                 slip, late_pulse
Register read and core-side update        The read gives cycle ``t + 1`` (section 5)  workload, apart only
ALARM clear and alarm event, one cycle    The bit stays set (section 5)               meet
TRIB_STATUS clear and set, one cycle      The bit stays set (section 5)               jc_swap, apart only
SYS_ALARM clear and event, one cycle      The bit stays set (section 9)               meet
Write to a status register or counter     Ignored                                     peak, meet
RATE write and pulse                      Sections 5 and 9                            meet
MSI_ACCEPT write and MSI                  Order free (section 5)                      Not checked
MSI and map swap                          Section 3.5                                 Not checked
Standby write and map swap                Sections 4.6 and 9, the write never lost    meet
SRAM register read and frame update       The update first, the read within 16        lof_lom, jc_swap
                                          cycles
SRAM register read and MBIST start        Entry or 0 (section 5). Cannot meet from    Not checked
                                          the APB, since MBIST starts before the
                                          MBIST_CTRL write ends.
APB transfer and core reset               Error, no effect (section 10.2)             core_reset
APB reset during a transfer               Effect free, no hang (section 10.3)         apb_reset
MBIST start against traffic               Data path in reset until the pulse after    mbist, meet
                                          MBIST (section 6.2)
MBIST start while MBIST runs              Ignored                                     meet
Port disabled while MBIST runs            MBIST completes, the port stays in reset    meet
Port enabled while MBIST runs             Leaves reset at the first pulse after       meet
                                          MBIST, with the other ports
SWAP_REQ write and multiframe pulse       Sections 8 and 9                            meet, apart only
SWAP_REQ write of 0 while pending         No effect                                   meet
Port disable and enable                   Section 6.1                                 port_enable
Configuration of a disabled port          Works as for an enabled port (section 5)    port_enable
========================================  ==========================================  ======================

12. Test
========

In operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 the
tester supplies every clock at 100 MHz. Scan chains hold at most 400 flops,
and each chain is clocked by one clock. With ``scan_en`` at 1 every clock gate
is open and the chains shift. In capture (``scan_en`` at 0) the clock gates
follow their functional enables. After shifting, the chain output of a flop is its
inverse, because the kit's scan flop has only an inverted output.
