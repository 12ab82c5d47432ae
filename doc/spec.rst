.. ============================================================================
.. spec.rst
.. Vihren-FA transmit frame adapter specification
.. ============================================================================

==========================================
Vihren-FA Transmit Frame Adapter
==========================================

1. Overview
===========

Vihren-FA is the 400ZR+ transmit frame adapter of the coherent DSP. It takes
transcoded 400GbE blocks of 257 bits from the host PCS, packs them into 512-bit
frame words, adds the alignment word, the multiframe word with BIP-8 and
overhead, reserves pilot and training slots, scrambles, and hands each of the
two oFEC encoder lanes 256 block-aligned bits per request. The block is one
flat ASAP7 level, ``vihren_fa``, clocked at 1.0 GHz, with 12 SRAM macros in an
L-shaped outline.

The block carries 401.5625 Gb/s of payload in a 432 Gb/s frame. The encoder
requests one frame word at 27 of every 32 core cycles.

Ports and registers are specified in the interface document (``interface.rst``).
This document gives the frame format, the operation of each unit, clocks,
resets, floorplan and budgets.

2. Frame Format
===============

2.1 Words, rows and multiframes
-------------------------------

A frame word is 512 bits, numbered 0 (first on the line) to 511. A row is 108
words, which is 18 oFEC blocks of 6 words each. A multiframe is 64 rows,
numbered 0 to 63. At 27 words in 32 core cycles a row takes 128 cycles and a
multiframe 8,192 cycles.

The word slots of a row are listed in the following table.

=====================  ==========================================  ==========
Word                   Content                                     Scrambled
=====================  ==========================================  ==========
0                      alignment word                              no
1                      multiframe word                             yes
18, 36, 54, 72, 90     pilot reservation, all zero                 no
107, rows 0 to 38      training reservation, all zero              no
every other word       payload                                     yes
=====================  ==========================================  ==========

Rows 0 to 38 carry 100 payload words and rows 39 to 63 carry 101. A
multiframe carries 6,425 payload words, which is 3,289,600 bits or exactly
12,800 blocks of 257 bits.

2.2 Alignment word
------------------

The alignment word consists of eight 64-bit pieces. Piece k (bits 64k to
64k+63, k = 0 to 7) is the value ``64'hF6F6_F628_2828_2800 + k``, with bit 0 of
the value at bit 64k of the word.

2.3 Multiframe word
-------------------

The multiframe word of row r carries the fields below. Bits not listed are 0.

==============  ============  =================================================
Bits            Field         Content
==============  ============  =================================================
7:0             MFAS          row number r
15:8            BIP8          BIP-8 of the previous row (section 2.5)
47:16           OH0           register OH0
79:48           OH1           register OH1
111:80          OH2           register OH2
143:112         OH3           register OH3
==============  ============  =================================================

2.4 Payload
-----------

A FIFO entry is two 257-bit blocks, ``host_blk0`` then ``host_blk1``, 514 bits
with blk0 in bits 0 to 256. Bit 0 of a block is its transcoding header bit.
Entries are packed without gaps into the payload words of successive rows, low
bits first, so that bit b of the payload stream is bit (b mod 512) of payload
word floor(b / 512). Block 0 of a multiframe starts at bit 0 of the first
payload word of row 0 (word 2). Because 6,425 words equal 25 cycles of 257
words for 256 entries, the packing phase returns to 0 at every multiframe
boundary.

The gearbox keeps its phase across FIFO flushes, overflow drops and error
entries. Only a core reset, a line-down event or an underrun restart clears it
(section 3.6).

An error entry replaces a FIFO entry when the FIFO underflows. It is two
copies of the error block ``ERROR_BLOCK``, whose bit 0 (header) is 0, bits 4:1
are 0, and every byte of bits 256:5, counted from bit 5, is ``8'h1E`` (bits
256:253 hold the low four bits of the last byte).

2.5 BIP-8
---------

BIP-8 bit i (i = 0 to 7) of a row is the even parity of every bit at a
position p with p mod 8 = i, over the multiframe word and the payload words of
that row, before scrambling. The value is carried in the multiframe word of the
next row. After a core reset, a line-down event or an underrun restart, row 0
carries a BIP8 field of 0.

2.6 Scrambler
-------------

The scrambler is additive and frame-synchronous. The key stream is the
sequence s(n) of the polynomial x^16 + x^12 + x^3 + x + 1, with

.. code-block:: text

   s(n) = 1                                             n = 0 to 15
   s(n) = s(n-16) ^ s(n-15) ^ s(n-13) ^ s(n-4)          n >= 16

The sequence restarts at n = 0 at word 0 of every row. Bit b of word w of a
row meets key bit s(512 w + b). Scrambled words are XORed with their key bits.
Unscrambled words still advance the key stream by 512 bits.

2.7 Lane mapping
----------------

Each row is sent as 108 steps. Step t (0 to 107) gives one 256-bit lane word to
each lane. The step belongs to block pair q = floor(t / 12) and carries lane
word i = t mod 12 of block 2q on lane 0 and of block 2q + 1 on lane 1.

Lane word i of block m is half (i mod 2) of row word 6m + floor(i / 2), after
that word is rotated left by floor(i / 2) pieces of ``PIECE_BITS`` bits. Rotate
left by n means that bit k of the result is bit (k - n) mod 512 of the word.
Half 0 is bits 255:0 and half 1 is bits 511:256. Bit 0 of a lane word appears
on bit 0 of its lane port.

``PIECE_BITS`` is 128, chosen at trial synthesis from the widths of 32 to 128
that the plan allows because it comes nearest the planned size. The receiver
must be configured to the same value.

``ofec_sob`` marks lane word 0 of each block pair and ``ofec_sor`` marks step
0 of each row.

3. Operation
============

3.1 Data flow
-------------

The data path is a chain of units, listed in the following table in data order.

===================  ================  =======================================
Unit                 Module            Function
===================  ================  =======================================
host write side      vfa_fifo_wr       input register, drop, write pointer
FIFO read side       vfa_fifo_rd       read pointer, level, header flops
gearbox              vfa_gearbox       514-bit entries to 512-bit words
framer               vfa_framer        slot map, alignment and multiframe
                                       words, BIP-8
scrambler            vfa_scrambler     key stream one cycle ahead, XOR
corner turn          vfa_turn          write rotator, two banks, handshake
lane distributor     vfa_lane          prefetch queue, requests, lane outputs
register file        vfa_apb           APB3 slave, configuration, counters
===================  ================  =======================================

The writer is the FIFO read side, gearbox, framer, scrambler and corner-turn
write. It issues at most one row word a cycle. The reader is the corner-turn
read and the lane distributor. It issues at most one step a cycle into the
prefetch queue, and the encoder's requests drain the queue.

3.2 Writer lead
---------------

The lead is the number of row words issued by the writer minus the number of
steps issued by the reader, counted from the last restart. The writer issues a
word only while the lead is below ``LEAD_MAX`` = 116 (108 + 8) and the bank
that the word belongs to is free. The lead is counted where the writer issues
the word, ahead of its 7-cycle pipeline, so the writer never overshoots it.

3.3 Corner-turn banks
---------------------

Row r is written to bank r mod 2, word w at address w. Each bank is two
256x256 macros, A and B. The two banks work as a ping-pong buffer with a
handshake both ways.

* A bank is read only when all 108 words of its row are written (full flag).
* A bank is written only when the reader has issued the last read of the
  bank's previous row (free flag).
* A macro is never read and written in the same cycle. An assertion in
  vfa_turn checks this in every simulation.

At step t the lanes read words of different blocks of the same bank. Words of
odd blocks are stored with their halves exchanged, that is, rotated by a
further 256 bits, so that lane 0 and lane 1 always read different macros at one
step. This placement is internal and is not seen at the ports.

3.4 Start-up and ready
----------------------

The datapath runs when the line is up, which is ``line_up`` high (synchronised)
and CTRL.ENABLE set. While the line is down, the FIFO is flushed, the host port
drops every entry without counting it, the writer and reader are held at row 0,
and ``ofec_ready`` is low.

When the line comes up, the writer waits until the FIFO holds START_LEVEL + 8
entries (``FIRST_WORD_MARGIN``), then writes row 0 onwards. The 8 entries
above START_LEVEL shorten the wait of the first reads for ``ofec_ready``
(section 3.11). Before ``ofec_ready`` rises, the writer waits on an empty FIFO
instead of inserting error entries. ``ofec_ready`` rises when row 0 is
written, the lead is ``LEAD_MAX`` and the FIFO again holds START_LEVEL
entries. Here and in section 3.7 the level is taken after the reads already
issued, which the level flags of the read side reach only a cycle later.

3.5 Requests
------------

``ofec_req`` is sampled at every rising edge of clk_core. A request is accepted
when ``ofec_ready`` is high in the cycle before the sampling edge. A request
sampled with ``ofec_ready`` low is ignored, with no word, count or restart.

An accepted request sampled at edge n returns its step at edge n + 2. The lane
ports, ``ofec_sob`` and ``ofec_sor`` are registered. After an edge that returns
no step, ``ofec_sob`` and ``ofec_sor`` are 0 and the lane ports hold their
values, except that rst_core_n clears them to 0. The encoder requests at most
27 times in any 32 cycles.

3.6 Underrun and restart
------------------------

An accepted request that finds the prefetch queue empty is an underrun. It is
counted in UNDERRUN_COUNT, sets IRQ_STATUS.UNDERRUN, and ``ofec_ready`` falls at
the next edge. The underrun request and a request accepted at the next edge
return no step. The datapath then restarts: the writer, gearbox, framer,
scrambler, banks and queue are cleared to row 0, and the start-up of section
3.4 is repeated. The FIFO is not flushed by a restart.

3.7 FIFO underflow
------------------

A payload word is due when the writer may issue it. If the FIFO is empty at
that moment, ``ofec_ready`` is high and the lead is below ``LEAD_DEADLINE`` =
115 (108 words plus the 7-cycle writer pipeline), the gearbox takes an error
entry in place of a FIFO entry. This starts an underflow episode, which is
counted once in UNDERFLOW_COUNT and sets IRQ_STATUS.UNDERFLOW. During the
episode every entry taken is an error entry. The episode ends at the first
word that the writer issues with the FIFO level at START_LEVEL or above, or
at a restart, a line-down or a core reset. The line stays framed throughout.

3.8 FIFO overflow
-----------------

When the host offers an entry while the FIFO is full, the write side drops it
and starts an overflow episode, counted once in OVERFLOW_COUNT and setting
IRQ_STATUS.OVERFLOW. During the episode the write side drops every entry until
the level, as seen on the write side, is back at START_LEVEL. The first entry
offered after that is written and ends the episode, as does a flush. Entries
are dropped whole. Because host and frame payload rates are exactly equal, a
level offset would otherwise never decay.

3.9 FIFO level and swing
------------------------

The FIFO holds 64 entries. The host delivers 100 entries per 128-cycle row on
average, and ``ofec_ready`` rises with START_LEVEL entries in the FIFO. From
then on the level rises above START_LEVEL by the terms in the following table.

=====================  =======  ==============================================
Term                   Entries  Cause
=====================  =======  ==============================================
multiframe rise        15.6     Rows 0 to 38 take 99.6 entries and rows 39 to
                                63 take 100.6, so the level rises over rows 0
                                to 38 and falls back over the rest.
row-end stall          9        The writer reaches word 0 of row r + 2 while
                                the reader is on steps 100 to 107 of row r,
                                and the free flag of section 3.3 holds it
                                until the last read of row r. The lead falls
                                from 116 to about 107 and recovers over about
                                50 cycles.
swing within a row     2.5      Entries arrive evenly, while words are taken
                                108 in 128 cycles around the overhead slots.
synchroniser delay     5        The write side sees each read through the
                                Gray read pointer, its two-flop synchroniser
                                and the level register.
total                  32
=====================  =======  ==============================================

The START_LEVEL sweep (scripts/sweep_start_level.sh, table in
runs/start_level_sweep.txt) runs the latency bench of section 3.11 for two
multiframes at the nominal rates with both request patterns. For START_LEVEL
20 to 24 the write side peaked at START_LEVEL + 31 with the burst pattern and
START_LEVEL + 34 with the spread one, which adds up to 2 entries to the table.
START_LEVEL is 24 after reset and at most 24 (``START_LEVEL_MAX``). At 24 the
write side peaked at 54 to 60 entries over 16 host phases of the start, so it
stays at least 3 entries below 63. At START_LEVEL 1 the read side kept at
least 2 entries after ``ofec_ready`` rose, so no stored START_LEVEL
underflows at the nominal rates.

3.10 Host clock loss
--------------------

A clock-present monitor in clk_core sees a clk_host toggle through a
synchroniser. When no toggle is seen for 16 core cycles, the read side is held
flushed, so a stale write pointer is never used. The toggle is held during a
host reset, so a host reset longer than 16 core cycles also reads as a loss.
When clk_host returns, the read side leaves the flush through the flush
handshake of section 5.2, and the host port takes entries as after a host
reset.

3.11 Latency
------------

The latency of an entry is the number of clk_core cycles from the edge at
which its FIFO macro read is clocked to the edge after which its first bit is
on a lane port, less the encoder stall cycles between the two. It is at most
176 cycles for every entry read from the FIFO. A cycle is an encoder stall
when ``ofec_ready`` is high and the encoder does not request, although fewer
than 27 requests fall in the 31 cycles before. The wait for ``ofec_ready`` at
start-up and after a restart is not a stall.

In steady traffic the bound is derived in the following table.

==================================================  ======
Part                                                Cycles
==================================================  ======
writer pipeline (FIFO read to macro write)          7
writer lead, at most 116 words at 32/27 cycles      138
block-aligned read order, at most 6 words late      7
macro read, lane register, queue, request           9
total                                               161
==================================================  ======

At start-up the longest wait falls on the first payload words of row 1. The
writer reads them last, just before the lead reaches 116, and their steps
follow the 108 steps of row 0. Because the writer starts with START_LEVEL + 8
entries (section 3.4), the host must deliver about 10 entries fewer between
those reads and the rise of ``ofec_ready``, which saves about 10 cycles. The
parts are listed in the following table, with the wait for ``ofec_ready``
as measured at START_LEVEL 24.

==================================================  ======
Part                                                Cycles
==================================================  ======
wait for ``ofec_ready`` after the read              25
first request accepted and its step                 2
row 0, 108 steps at 32/27 cycles                    128
macro read, lane register, queue, request           9
total                                               164
==================================================  ======

The latency monitor (scripts/check_latency.sh) runs the RTL for two
multiframes from start-up, at a burst of 27 requests in 32 cycles and at 27
requests spread evenly. It measures every FIFO read, 12,907 and 12,904 of
them, at most 164 and 162 cycles, both at start-up. The spread pattern
leaves 5 of its first 32 cycles without a request, which count as stalls.
Without them its worst read waits 167 cycles.

4. Clocks and Modes
===================

4.1 Clocks
----------

The block has three functional clocks, which are asynchronous to each other.
They are listed in the following table.

==========  ==========  ==========  ============================  ======
Clock       Port        Period      Entry                         Mode
==========  ==========  ==========  ============================  ======
clk_core    clk_core    1.000 ns    inner corner of the notch     func
clk_host    clk_host    1.2403 ns   left edge                     func
clk_apb     clk_apb     10 ns       bottom edge                   func
scan_clk    all three   10 ns       as above                      shift
==========  ==========  ==========  ============================  ======

4.2 Modes
---------

In func mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1, every scan flop
shifts, and every clock gate is forced on through its test enable. The tester
drives one scan clock into all three clock ports, so the same trees carry it.

4.3 Clock gates
---------------

clk_core has four regional gates and clk_host one. Each is an instance of
vfa_clock_gate, listed in the following table.

==========  ========  ===================================================
Instance    Clock     Region
==========  ========  ===================================================
u_cg_read   clk_core  FIFO read side and gearbox
u_cg_frame  clk_core  framer and scrambler
u_cg_turn   clk_core  corner turn, write rotator and macro-pin registers
u_cg_lane   clk_core  lane distributor
u_cg_host   clk_host  host write side
==========  ========  ===================================================

A gate is open in a cycle when its region advances in that cycle or a clear is
pending (a synchronised reset, a FIFO flush, a line-down clear or an underrun
restart). Every flop behind a gate has a synchronous clear, so a gate must be
open for a clear to act. Each enable is computed one cycle ahead into an enable
flop that resets to open and is placed beside its gate, so the path to the
gate's enable pin is one wire.

The enable flops, the port input registers (``host_valid``, ``host_blk0``,
``host_blk1``, ``ofec_req``), the ``ofec_ready`` flop, the synchronisers and
the reset synchronisers are ungated. They hang on ungated branches balanced to
the leaf latency of the gated regions. The enables of u_cg_host and u_cg_lane
come from the registered ``host_valid`` and ``ofec_req``.

5. Resets
=========

5.1 Reset inputs
----------------

Each reset input is active low, asserted asynchronously at its pin and
released through a two-flop reset synchroniser in its own clock. Every other
flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The minimum length of each reset is given in the following table. It
covers the reset synchroniser, the enable flops that open the gates and one
edge for the gated flops. The core and host domains also read register-file
state through synchronisers, which is undefined until clk_apb has run with
rst_apb_n asserted, so their resets must cover three clk_apb cycles. The
flush handshakes of section 5.2 complete after the reset is released, and the
ports hold off transfers until they do.

===========  ===================  ============================================
Reset        Minimum length       Clears
===========  ===================  ============================================
rst_core_n   30 ns (4 clk_core    read side, writer, banks, reader,
             and 3 clk_apb        ``ofec_ready``, flushes the FIFO on both
             cycles)              sides
rst_host_n   30 ns (4 clk_host    write side, flushes the FIFO on both sides
             and 3 clk_apb
             cycles)
rst_apb_n    40 ns (4 clk_apb     every register, so CTRL.ENABLE clears and
             cycles)              the datapath stops
===========  ===================  ============================================

At power-up the three resets are asserted together. A reset that is shorter
than its minimum, or a core or host reset that ends while clk_apb is stopped,
can leave the domain acting on undefined register-file state.

5.2 Reset of one domain
-----------------------

A reset of either FIFO side flushes both sides through a handshake. Each side
stays flushed until a synchronised acknowledge shows that the other side has
cleared its pointer. While the write side is flushed, the host port drops every
entry without counting it.

A reset of rst_host_n alone keeps the core datapath framed. The read side sees
an empty FIFO, so the gearbox sends error entries as in section 3.7, and the
gearbox keeps its phase.

A reset of rst_core_n alone restarts the core datapath at row 0 with
``ofec_ready`` low, and flushes the write side.

A reset of rst_apb_n alone clears CTRL.ENABLE, so the line goes down as in
section 3.4, and the counters, overhead words and START_LEVEL return to their
reset values. ``apb_pready`` is low while the register file is in reset.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 2H by H rectangle with its upper-right H by H/2 quarter cut
out for the oFEC encoder. H is 177.12 um, set by 48% utilisation of
standard cells and macros over the L-shaped core, about 9,550 um2 of cells
and 13,045 um2 of macros over 47,057 um2. The inner corner of the notch is at
(177.12, 88.56). The die is 354.24 by 177.12 um less the notch, and the core
lies 1.08 um inside every edge of the die.

The RTL was frozen at commit 62dcdf6, and this outline with it. Release 1.1
changed the RTL for its four repairs, inside this outline, and release 1.2
for the end of an underflow episode (section 3.7).

6.2 Regions
-----------

The floor follows the data flow from west to east. The regions are listed in
the following table.

=====================  ======================================================
Region                 Place
=====================  ======================================================
host register, FIFO    x 0 to 40, two columns of four 64x64 macros
gearbox, framer,       x 40 to 67, and the rest of the square west of the
scrambler              east turn column
corner turn            2 x 2 macros around a 24 um central channel, columns
                       at x 67.1 and 124.4
lane 0 outputs         x 160 to 177, y 88 to 177
lane 1 outputs         top 46 um of the lower leg, x 160 to 270
register file          east end of the lower leg, x 280 to 354, y 0 to 41
=====================  ======================================================

Macros keep their pins on a vertical edge (R0, MY, MX or R180), because the
pins are on M4 along one long edge. The lower row of turn macros is flipped
upside down, so that the read pins of both banks lie near the notch's
height. Signals route on M1 to M7, and M8 and M9 carry power.

The write-data registers and the lane register are placed in the turn
channel beside the macro pins that they serve, so the rotator and the lane
multiplexers stay in the channel and only the 514 lane bits cross the east
column of turn macros. The rest of the lower leg is closed to the global
placer, which would otherwise spread the writer pipeline into it.

7. Budgets
==========

Port budgets count from the mean clock arrival at the port registers. They are
given in the following table.

==============================  =========  ==========
Ports                           Input      Output
==============================  =========  ==========
host_valid, host_blk0/1         560 ps
ofec_req                        400 ps
ofec lane outputs, sob, sor,               350 ps
ready
apb_*                           5 ns       5 ns
==============================  =========  ==========

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Clock uncertainty is 30 ps for clk_core setup, 40 ps for clk_host setup and
10 ps for hold. Insertion delay is at most 350 ps and skew at most 80 ps on
clk_core and clk_host in both modes. The clk_core trunk from the port to the
clock pins of the four regional gates is at most 170 ps with a spread of at
most 20 ps. At least 90% of the clk_core flops sit behind a regional gate.
SLVT cells are at most 35% of all cells. The static IR drop is at most 3% per
rail with 8 mW for each 256x256 macro and 2 mW for each 64x64 macro.

The macros have typical-only timing views, whose 50 ps hold holds at every
corner. Every macro input pin therefore keeps at least 45 ps of hold slack at
FF in func mode on top of the 10 ps hold uncertainty. The margin is met by
hold buffers on the macro inputs rather than by a clock lead, because a 45 ps
lead of the macro clocks at FF takes about 65 ps at SS out of the 350 ps
insertion budget, which the region trees need. Pins tied to a constant have
no hold check.

8. Power Grid
=============

8.1 Structure
-------------

VDD and VSS run on followpin rails in M1 and M2, on M5 straps over the rows
and over the macros' M4 supply pins, and on a mesh of 2 um straps in M8 and
M9 that carries the bump current across the block. M6 and M7 carry no
straps. They hold only the pads of the via stacks from M5 to M8. Each rail is
fed at supply bumps on a 40 um grid, and the VSS grid is shifted 20 um up
and 20 um east of the VDD grid. Sign-off treats each bump as one feed point on
the M9 strap below its centre. The static drop limit is 3% of 0.7 V (21 mV)
per rail. The grid is sized for 2% (14 mV) to leave margin.

8.2 Supply Current
------------------

The current per rail follows from the workload power of run R13 (159.97 mW
at 0.7 V, typical corner). Sign-off adds the macro power of the limits (8 mW
for each 256x256 macro and 2 mW for each 64x64 macro) to the macros' own
Liberty power. The loads are given in the following table.

==========================  =====  ==========  ===========  ============  ================
Load                        Count  Power each  From limits  Current each  Current density
==========================  =====  ==========  ===========  ============  ================
fakeregfile_64x64 (FIFO)    8      7.0 mW      2.0 mW       10.0 mA       43 uA/um2
fakeram7_256x256 (turn)     4      10.9 mW     8.0 mW       15.5 mA       5.6 uA/um2
standard cells              -      60.7 mW     -            86.7 mA       2.6 uA/um2 mean,
                                   in all                   in all        7.2 at peak
total                       -      160.0 mW    -            228.5 mA      -
==========================  =====  ==========  ===========  ============  ================

The peak cell density is that of the densest 10 um square.

The eight FIFO macros draw 80 mA, over a third of the rail current, inside
x 10.8 to 38.3 um and y 30 to 149 um. The drop is therefore largest there.
The 37 VDD bumps carry 6.2 mA and the 26 VSS bumps 8.8 mA on average.

8.3 Drop Budget
---------------

The 14 mV of each rail are shared out between the levels of the grid as the
following table shows. The measured values are the drop along the path of
steepest descent from the worst node of each rail to its bump. They were read
from the solver's node voltages and segment currents on the development
database of the final grid (section 8.7).

=======================================  ======  ==============  ==============
Level                                    Budget  Worst VDD node  Worst VSS node
=======================================  ======  ==============  ==============
bump into M9 and M8, V8                  10.5    8.3             12.9
M8 to M5 stacks (V5 to V7)               1.0     0.8             0.6
M5 straps                                0.5     1.0             0.2
M2 to M5 stacks (V2 to V4)               0.5     0.6             0.3
M1 and M2 rails                          1.5     4.0             1.6
total (mV)                               14.0    14.7            15.6
=======================================  ======  ==============  ==============

Both worst nodes are clock buffers of clk_host in the host input strip
west of the FIFO macros, clkbuf_3_5__f_clk_host_free for VDD (3.6 um from
the nearest VDD strap) and clkbuf_3_1__f_clk_host_free for VSS (21 um west
of the nearest VSS bump column). The mesh takes more than its share there,
because each bump is a single feed point on one 2 um M9 strap and the FIFO
macros load the same bumps. A bump modelled over its pad area, rather than
as one point, would spread this current over several straps, but the bump
size is not specified. East of the FIFO
region (x over 67 um) the drop stays below 10 mV on both rails.

8.4 Stripes
-----------

The stripes of the grid are listed in the following table. Offsets are from
the core edge (core grid) or from the macro's lower left corner (macro grids)
to the centre of the first strap, which is VSS.

============  ===========  =====  =========  ======  ======  ==========================
Layer         Grid         Width  Pitch per  VDD to  Offset  Purpose
                                  net        VSS
============  ===========  =====  =========  ======  ======  ==========================
M1, M2        core         0.018  0.54       0.27    0       followpin rails
M5            core         0.216  5.4        2.7     1.6     rails to M8
M5            FIFO macros  0.408  1.2        0.6     0.28    M4 pins to M8
M5            turn macros  0.408  9.6        0.6     6.725   M4 pins to M8
M8            core         2.0    8.0        4.0     1.0     mesh, x direction
M9            core         2.0    8.0        4.0     1.0     mesh, y direction, bumps
============  ===========  =====  =========  ======  ======  ==========================

All widths and pitches are in um. The values are set as follows.

* M9 and M8 are 2 um wide, the widest that the ASAP7 DRC deck allows (rules
  M8.W.5 and M9.W.5), with 2 um between nets, above the 1 um that rules
  M8.S.8 and M9.S.8 require beside wide metal. Each net covers a quarter of
  each layer, which gives 1.6 ohm per square per net at 0.401 ohm per square.
  A pitch of 8 um divides the 40 um bump pitch, and the 20 um shift of the VSS
  grid is an odd multiple of 4 um, so every bump lands on a crossing of an M8
  and an M9 strap of its own net.
* pdngen accepts M5 widths of 0.024 um plus a multiple of 0.096 um. A
  0.12 um strap leaves room for one column of cuts in V5 to V7, and
  0.216 um for three. A strap that collects the rows of its 5.4 um pitch
  (p) at the peak density j of 7.2 uA/um2 and is fed every 8 um (L) drops
  j p L^2 rho / (8 W) = 7.2e-6 x 5.4 x 64 x 0.463 / (8 x 0.216) = 0.67 mV
  at its width W of 0.216 um.
* The 5.4 um pitch gives every row segment longer than 5.4 um a strap of
  each net. The offset of 1.6 um puts VDD straps at x 21.58 and 26.98 um,
  at both edges of the 6.5 um channel between the FIFO macros, and VSS at
  24.28 um.
* The solver draws each macro's current at the centre of each M4 supply pin,
  and the pin itself (0.096 um wide) has 5.1 ohm per um. One VDD and VSS pair
  therefore stands 0.3 um either side of the centre line of every macro. The
  FIFO macros, at 43 uA/um2, get straps of alternating net every 0.6 um
  across the whole pin length. The turn macros, at 5.6 uA/um2, get three
  pairs 9.6 um apart.
* The macro grids keep a halo of 2.16 um in x, as the rows do, and 2.4 um
  in y. With 2.16 um, core straps left 0.1 um stubs of M5 in the 0.24 um
  between the two rows of turn macros.

8.5 Vias
--------

The via arrays are given in the following table.

==============  =======================  ============  =============================
Connection      Cuts at each crossing     Cut pitch     Reason
==============  =======================  ============  =============================
M1 to M2        along the rail           stock         -
M2 to M5        V2 1 x 6, V3 1 x 4,      stock         -
                V4 one 0.216 um bar
M4 to M5        1 x 7 on every pin        stock         -
(macros)        crossing
M5 to M8        4 rows x 3 (core) or     0.078 x 0.08  M6 pads 0.294 um tall,
                4 rows x 5 (macros) in                 M7 pads 0.188 and 0.344 um
                each of V5, V6, V7                     wide
M8 to M9        17 x 18                  0.114         V8 spacing, as in R13
==============  =======================  ============  =============================

The pads of the M5 to M8 stacks set the limits. M6 runs horizontally, so a
pad as tall as a 2 um M8 strap breaks the 0.64 um maximum of rule M6.W.2,
which caused the 161 markers of run R13 under its 0.8 um straps. The stacks
are therefore held to four rows of cuts (add_pdn_connect -max_rows 4), which
keeps the M8 straps 2 um wide. Rules M6.W.3 and M7.W.3 forbid pad widths that
are a multiple of 64 nm, so the cut pitch across the strap is 0.078 um (0.192 um
at 0.08 um would be one). It also keeps V6 and V7 46 nm apart, against
45 nm. The solver counts the 0.216 um V4 bar as a single cut of 11.8 ohm,
although the kit's cut class rates it as eight, so the M2 to M5 figure is
pessimistic. pdngen leaves out the V4 cuts on the topmost VSS pin of six
FIFO macros (warning PDN-0195). The other 18 VSS pins of each of these
macros are connected.

8.6 Routing Cost
----------------

The grid takes M5 tracks directly and M6 and M7 tracks only at the stack
pads. The cost was measured on the database of the final grid over the
L-shaped core, with each supply shape grown by half a wire width and the
minimum spacing of its layer. It is given in the following table, against
the grid of run R13.

=====  ==================  ===========  ===========  ================  ==========
Layer  Track length taken  Over rows    Over macros  Tracks crossed    R13 grid,
                                                     by a grid shape   length and
                                                                       tracks
=====  ==================  ===========  ===========  ================  ==========
M5     12.2%               9.7%         18.5%        13.4%             5.6%, 5.8%
M6     0.6%                0.5%         0.9%         10.2%             0.2%, 8.9%
M7     0.6%                0.5%         0.9%         12.9%             0.2%, 3.6%
=====  ==================  ===========  ===========  ================  ==========

An M6 track that meets a pad is crossed by one at every M5 strap under the
same M8 strap, so it serves only short wires. This is 10.2% of the M6
tracks, about what the R13 grid took with 0.8 um pads every 10 um. The M7
tracks over each M5 strap are broken every 8 um, which costs 12.9% of the M7
tracks for long vertical wires.

8.7 Results
-----------

The grid was built on a copy of the R13 routed database, with the supply
wires of R13 removed, and judged by the sign-off ir check with the bumps of
section 8.1 and the workload power of run R13. A second copy, on the R13
placed database, was streamed to GDS with the flow's merge script and judged
by the sign-off drc check. The results are given in the following table
against the grid of run R13.

======================  =====================  =====================  =====
Item                    R13 grid               Final grid             Limit
======================  =====================  =====================  =====
static drop, VDD        11.5% (80.6 mV)        2.10% (14.7 mV)        3%
static drop, VSS        17.3% (121 mV)         2.23% (15.6 mV)        3%
DRC, M6.W.2 and M6.W.3  161 markers            0                      0
DRC, other rules        none beyond stock      none beyond stock      0
======================  =====================  =====================  =====

Both rails are within the limit but above the 2% that the grid was sized
for. The margin to the limit is 0.90% on VDD and 0.77% on VSS. The deck
ran on 130 of the die's 648 windows, as sign-off samples them, so the other
windows were not checked. The GDS holds no fill cells and no signal routing, so spacing from
the grid to signal wires was not checked. The flow has not been run through
routing with this grid, so its effect on congestion is known only from the
track figures of section 8.6. The drop rests on the macros' typical-only
views and the power of the limits, so it is an estimate.

9. Power
========

9.1 Workload Power
------------------

Power is judged at TT on the workload run of the testbench, on the final
netlist with its extracted parasitics. Release 1.0 drew 163.5 mW, of which
the macros took 99.4 mW (51.4 mW from their views and the 8 mW and 2 mW per
macro of section 7) and the standard cells 64.1 mW. The standard-cell part
is split as the following table shows.

==================================  =======  ========  ==========================
Group                               Cells    Power     Note
==================================  =======  ========  ==========================
clock buffers (BUFx16f, SLVT)       1,452    19.8 mW   about 8 flops per buffer
clock pads and gates                625      2.0 mW
scan flops                          11,594   18.0 mW   15.9 mW internal
hold buffers                        10,560   2.1 mW
other buffers and inverters         11,379   12.0 mW
logic                               43,546   10.2 mW
==================================  =======  ========  ==========================

The macro views charge 1.345 pJ on each clock edge whatever the enables are,
so a 256x256 macro draws 2.7 mW and a 64x64 macro 4.9 mW (read and write
clocks) even when idle. Their leakage is 0.13 mW each.

The clock tree dominates. Its leaf clusters were made small (10 flops within
20 um) because the hold repair ran out of buffers with the default ones, and
the tree builder took BUFx16f for every level. Two thirds of the hold buffers
sat on scan paths, where QN drives the next SI directly and the chain crossed
from leaf to leaf at almost every flop.

9.2 Register Activity
---------------------

On the workload of release 1.0, 77.3% of all flop-cycles held their value.
The regional gates are open in 91% (frame) to 100% of the cycles, so they
save little on the workload. The lane queue (``u_lane.entry_q``, 4,112
flops) held its value in 94.7% of its cycles, because each of its eight
entries is written once in eight pushes, and it carried 46% of all held
flop-cycles. The corner-turn write data (1,024 flops) holds in 79.0% and the
gearbox residue and word (1,024 flops) in 62% to 80%. With the column gates
of section 9.3 the lane region would clock 981.5 flops a cycle instead of
4,659.1, and each column gate would be open in 10.55% of the cycles. The
figures are those of the workload activity record, sections 3 to 6.

9.3 Measures
------------

The measures of this section are planned for a later release and are not in
the design. Their RTL and clock stage were tried at commit ``bc6328b``, where
the lane queue's column gates moved the lane multiplexers east of the turn
macros and the global route did not converge. Each measure is listed with the
group that it acts on and its expected saving at TT in the following table.
The savings are estimates and are judged after the clock stage, where the
tree, the hold buffers and the register clocks are final.

====  ==========================================  ===================  ===========
No.   Measure                                     Acts on              Saving
====  ==========================================  ===================  ===========
P1    Leaf clusters of up to 20 flops within      clock buffers        10 to 12 mW
      40 um, BUFx6f leaf buffers and BUFx12f      (19.8 mW)
      upper levels
P2    Scan chains stitched again after the tree,  hold buffers on      0.5 to 1 mW
      each clock's flops grouped by leaf net, so  scan paths
      that chain neighbours share a leaf
P3    One clock gate per 32-bit column of each    scan flops (18.0     6 to 8 mW
      lane queue entry, below the lane gate,      mW) and lane leaf
      enabled by the push that writes the entry   buffers
P4    Downsizing of cells with setup slack after  other buffers and    0.5 to 1 mW
      the route-stage repair                      logic (22.2 mW)
====  ==========================================  ===================  ===========

P1 alone is expected to take the clock buffers from 19.8 to about 8 mW:
each leaf buffer switches about a third of a BUFx16f's internal energy
(0.62 against 1.72 fJ an edge at TT) and presents half its input
capacitance, and twice the flops share one. Larger clusters also cut the
levels of the lane tree from seven to five, which shortens the insertion.

P3 stops the clock of seven in eight queue entries in every push. The 4,112
queue flops draw about 6.4 mW of the 18.0 mW, almost all of it from the
clock pin, and their leaf buffers about 2.5 mW. With pushes in 27 of 32
cycles, each column is clocked in about one cycle in nine, which leaves
about 1 mW of the 8.9 mW. Each column gate is a vfa_clock_gate whose test
enable is scan_en, so every queue flop still shifts in shift mode, and it
sits below u_cg_lane, so the queue still counts as gated by the lane region.
The gates also take away the queue's load multiplexers, 9,213 cells at
synthesis. One gate per entry was tried first: each then drove a tree over
the whole lane region, which added two to three levels and took the
clock-stage insertion estimate back to 326 ps. A column's 32 flops span up
to 61 um, so each column gate drives a tree of its own; driven by the gate
alone they saw up to 144 ps of clock-pin slew at TT. The entry is written in
exactly the cycle that opens its gates, so the function does not change.

Two further measures were judged and not planned. Clock gates on the
macros would save about half of the 10.8 mW that the turn macros' views
charge, but that is macro power, outside the standard-cell target. The
corner-turn write data (1,024 flops, about 1.6 mW) is the next register
candidate.

9.4 Targets
-----------

The release that carries these measures is held to the following targets.
The standard cells must draw at most 48.0 mW on the workload at TT, 25% less
than release 1.0, so the total with the macros as now is at most 147.4 mW.
clk_core must keep its insertion within 340 ps at SS and its skew within 70 ps
at SS, TT and FF in both modes, on the extracted final layout and without a
threshold swap of its pads in the ECO stage. Worst setup slack must be at
least +15 ps and worst hold slack at least +5 ps over modes and corners, and
the worst slew at most 300 ps. Every target of sections 7 and 8 stands.
