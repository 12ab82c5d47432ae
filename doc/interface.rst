.. ============================================================================
.. interface.rst
.. Vihren-FA ports, timing and registers
.. ============================================================================

=====================================
Vihren-FA Interface
=====================================

1. Ports
========

1.1 Port list
-------------

The ports of ``vihren_fa`` are listed in the following table, grouped by
interface. Inputs of the host, encoder and APB interfaces are sampled at the
rising edge of their clock, and outputs change after it. ``ofec_ready`` and
``apb_pready`` also fall as soon as the reset of their domain is asserted.
``line_up`` must hold each level for at least 5 ns.

==================  =====  =====  =========  ====================================
Port                Dir    Width  Clock      Description
==================  =====  =====  =========  ====================================
clk_core            in     1      -          core clock, 1.0 GHz
clk_host            in     1      -          host clock, 806.25 MHz
clk_apb             in     1      -          register clock, 100 MHz
rst_core_n          in     1      -          core reset, active low
rst_host_n          in     1      -          host reset, active low
rst_apb_n           in     1      -          register reset, active low
host_valid          in     1      clk_host   entry valid
host_blk0           in     257    clk_host   first block of the entry
host_blk1           in     257    clk_host   second block of the entry
ofec_req            in     1      clk_core   encoder request
ofec_lane0          out    256    clk_core   lane 0 word
ofec_lane1          out    256    clk_core   lane 1 word
ofec_sob            out    1      clk_core   first lane word of a block
ofec_sor            out    1      clk_core   first step of a row
ofec_ready          out    1      clk_core   requests are accepted
line_up             in     1      async      line is up, level
apb_psel            in     1      clk_apb    APB3 select
apb_penable         in     1      clk_apb    APB3 enable
apb_pwrite          in     1      clk_apb    APB3 write
apb_paddr           in     12     clk_apb    APB3 byte address
apb_pwdata          in     32     clk_apb    APB3 write data
apb_prdata          out    32     clk_apb    APB3 read data
apb_pready          out    1      clk_apb    APB3 ready
apb_pslverr         out    1      clk_apb    APB3 error
apb_irq             out    1      clk_apb    interrupt, level, active high
scan_en             in     1      -          scan shift enable
scan_in             in     8      scan_clk   scan chain inputs
scan_out            out    8      scan_clk   scan chain outputs
==================  =====  =====  =========  ====================================

1.2 Host port
-------------

An entry is offered when ``host_valid`` is high at a rising edge of clk_host.
It is written to the FIFO, or dropped when the line is down, the write side is
flushed, or an overflow episode is under way. There is no back-pressure. The
host is expected to deliver 100 entries per 128 ns on average.

1.3 Encoder port
----------------

A request is accepted when ``ofec_req`` is high at a rising edge of clk_core
and ``ofec_ready`` was high in the cycle before that edge. An accepted request
sampled at edge n returns its step at edge n + 2, as in the following table.

============  ===============================================================
Port          Value after the returning edge
============  ===============================================================
ofec_lane0    lane word of the even block of the pair
ofec_lane1    lane word of the odd block of the pair
ofec_sob      1 on lane word 0 of the block pair, else 0
ofec_sor      1 on step 0 of a row, else 0
============  ===============================================================

After an edge that returns no step, ``ofec_sob`` and ``ofec_sor`` are 0 and the
lane ports hold, except that ``rst_core_n`` clears them to 0. An accepted
request that finds no step ready is an underrun.
It returns no step, ``ofec_ready`` falls at the next edge, a request accepted
at that edge also returns no step, and the datapath restarts at row 0.
Requests sampled with ``ofec_ready`` low are ignored.

1.4 APB port
------------

The APB3 slave has no wait states. ``apb_pready`` is 1 in every access phase
once the register file is out of reset, and 0 while it is in reset, so no
access completes then. Read data and ``apb_pslverr`` are registered at the edge
that ends the setup phase and driven from flops in the access phase, so a read
returns the register as it was just before that edge. A change made by the
same edge is not seen. A write takes effect at the edge that ends its access
phase. An access to an
address that is not in the register map, or that is not a multiple of 4,
completes with ``apb_pslverr`` high, returns 0 and writes nothing. A write to a
read-only register completes with ``apb_pslverr`` high and changes nothing.

1.5 Test port
-------------

``scan_en`` selects shift mode. There are eight scan chains, six in clk_core,
one in clk_host and one in clk_apb, from ``scan_in[k]`` to ``scan_out[k]``.
Chains are stitched after synthesis. The flops of a chain invert at each
stage, because the ASAP7 scan flop has only an inverted output.

2. Registers
============

2.1 Register map
----------------

The registers are listed in the following table. Addresses are byte
addresses. Unlisted bits read 0 and ignore writes.

=======  ================  ======  ===========  ==============================
Offset   Name              Access  Reset        Description
=======  ================  ======  ===========  ==============================
0x000    ID                RO      0x5646_0001  block identifier
0x004    CTRL              RW      0x0000_0000  bit 0 ENABLE
0x008    STATUS            RO      -            state, section 2.2
0x00C    START_LEVEL       RW      0x0000_0018  bits 5:0, FIFO start level
0x010    FIFO_LEVEL        RO      0x0000_0000  bits 6:0, level snapshot
0x014    IRQ_STATUS        W1C     0x0000_0000  section 2.3
0x018    IRQ_ENABLE        RW      0x0000_0000  same bits as IRQ_STATUS
0x020    OH0               RW      0x0000_0000  overhead word 0
0x024    OH1               RW      0x0000_0000  overhead word 1
0x028    OH2               RW      0x0000_0000  overhead word 2
0x02C    OH3               RW      0x0000_0000  overhead word 3
0x030    OVERFLOW_COUNT    RC      0x0000_0000  bits 15:0, overflow episodes
0x034    UNDERFLOW_COUNT   RC      0x0000_0000  bits 15:0, underflow episodes
0x038    UNDERRUN_COUNT    RC      0x0000_0000  bits 15:0, underruns
=======  ================  ======  ===========  ==============================

RC registers are cleared by a write of any value. Counters saturate at
0xFFFF.

Events and status bits reach clk_apb through two-flop synchronisers. Counting
from the clk_core or clk_host edge at which the source changes (for
``line_up``, from the pin change), the k-th rising edge of clk_apb after it is
called P(k) in this document. For an overflow, that is the second clk_host
edge after the edge that samples the dropped entry. A STATUS bit changes at
P(2), and an event sets its IRQ_STATUS bit and counts at P(3). Each is one
edge later when the first synchroniser flop misses the change. An underrun and
a line-down event occur at the clk_core edge at which ``ofec_ready`` falls.

Each event kind crosses in a four-phase handshake of its own. Events that
occur while the handshake of their kind is open are counted in their own clock
and cross together with the next request, so each one counts, at P(10) at the
latest. The count that crosses saturates at 0xFFFF, as the counters do.

2.2 STATUS
----------

The STATUS bits are listed in the following table. Each is synchronised into
clk_apb and changes at P(2) after its source (section 2.1).

=====  ==================  ===================================================
Bit    Name                Description
=====  ==================  ===================================================
0      LINE_UP             ``line_up`` pin, synchronised
1      READY               ``ofec_ready``
2      HOST_CLOCK          clk_host is present and ``rst_host_n`` is
                           released (section 3.10 of the specification)
3      UNDERFLOW_ACTIVE    an underflow episode is under way
4      OVERFLOW_ACTIVE     an overflow episode is under way
=====  ==================  ===================================================

Apart from a restart, a flush or a reset, UNDERFLOW_ACTIVE clears only at a
word that the writer issues, and OVERFLOW_ACTIVE only at an entry that the
host offers (sections 3.7 and 3.8 of the specification). With the encoder
stalled, or the host idle, a flag therefore reads 1 with the FIFO at
START_LEVEL for as long as the stall lasts.

2.3 IRQ_STATUS
--------------

The IRQ_STATUS bits are listed in the following table. A bit is set by its
event and cleared by writing 1 to it. ``apb_irq`` is high while any bit of
IRQ_STATUS AND IRQ_ENABLE is set, and follows that value one clk_apb cycle
later.

=====  ==========  ============================================================
Bit    Name        Event
=====  ==========  ============================================================
0      OVERFLOW    an overflow episode starts
1      UNDERFLOW   an underflow episode starts
2      UNDERRUN    an underrun
3      LINE_DOWN   the line goes down while ``ofec_ready`` is high
=====  ==========  ============================================================

2.4 Configuration transfer
--------------------------

CTRL.ENABLE reaches clk_core and clk_host through synchronisers. START_LEVEL
and OH0 to OH3 are copied into clk_core as one word, and START_LEVEL into
clk_host, by handshakes that repeat without pause (every 4 clk_apb cycles
with the nominal clocks). Each copy carries the register values of the
clk_apb edge at which it starts, not counting a write made by that edge,
and is held still until it is acknowledged.
A write therefore reaches the destination within 8 cycles of the slower of
clk_apb and the destination clock, whether or not a copy is in flight. A
write made while the destination is in reset arrives within that bound after
the reset ends. A multiframe word takes the OH values held at the start of
its row, so a row never carries a mix of old and new words. A START_LEVEL
write above 24 stores 24, and a write of 0 stores 1. Above 24 the FIFO can
overflow at the nominal rates (specification section 3.9).

2.5 Level snapshot
------------------

FIFO_LEVEL is the number of entries held, as seen on the read side. It is a
snapshot taken by a handshake with clk_core that repeats continuously, so a
read returns a value not older than 1 us while neither rst_core_n nor
rst_apb_n is low. While rst_core_n is low no snapshot is taken. A read then
returns 0 when rst_core_n has been low since the power-up, and otherwise the
last snapshot before the reset or 0, by the phase of the handshake.

3. Concurrent Requests
======================

3.1 Rules
---------

Where two requests can meet on one register, port or resource, the outcome is
fixed as in the tables below, and none of the orders is left free. Edges are
rising edges. P(k) counts clk_apb edges after an event as in section 2.1, F is
the clk_core edge at which ``ofec_ready`` falls, and H(k) is the k-th clk_host
edge after a reset input or ``line_up`` rises, or after the clk_apb edge that
writes CTRL.ENABLE to 1. The H(k) figures assume that clk_host runs without
pause. After a pause only the unbroken run holds. An entry is said to be
sampled at the clk_host edge at which ``host_valid`` is high. Bench runs are
named by their plusargs. The cases of ``test=same_cycle`` place each request
at the edges named in its row.

3.2 Register file
-----------------

The cases of the register file are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Bench case
   * - Write to a counter whose access phase ends at the edge at which its
       event counts (P(3))
     - The counter reads 1 afterwards (cleared, then counted). A write ending
       at P(2) leaves 0 until P(3) and 1 after it. A write ending at P(4)
       leaves 0.
     - ``test=same_cycle``, UNDERRUN_COUNT with writes ending at P(2), P(3)
       and P(4)
   * - W1C write to an IRQ_STATUS bit ending at the edge at which its event
       sets it (P(3))
     - The bit stays set. A write ending at P(2) clears it until P(3). A write
       ending at P(4) clears it.
     - ``test=same_cycle``, UNDERRUN at P(2), P(3) and P(4), LINE_DOWN at P(3)
       and P(4)
   * - Read whose setup phase ends at the edge at which the register changes
     - The old value is returned. A setup phase ending one edge later returns
       the new value.
     - ``test=same_cycle``, UNDERRUN_COUNT and IRQ_STATUS at P(3) and P(4),
       STATUS.READY at P(2) and P(3)
   * - FIFO_LEVEL read while ``rst_core_n`` is low
     - 0 when ``rst_core_n`` has been low since the power-up, and 0 after it
       ends until an entry is written. After a reset in traffic, the last
       snapshot before the reset or 0 (section 2.5).
     - ``test=registers``, power-up with ``rst_core_n`` ended last, 20 reads
       in the reset and 20 after it; every FIFO_LEVEL read of every run is
       checked against the 64 entries of the FIFO. The reset in traffic is
       not read.
   * - Event on a counter that holds 0xFFFF
     - The counter stays at 0xFFFF. The IRQ_STATUS bit is set.
     - none; 65,535 events do not fit a bench run
   * - Write to START_LEVEL or OH0 to OH3 while a copy to clk_core or
       clk_host is in flight
     - The copy in flight keeps its values. The next copy carries the new
       value, within the bound of section 2.4. A value that is overwritten
       before a copy starts never reaches the destination. Rows carry the old
       or new value of each OH word, and the last written value once it has
       arrived.
     - ``test=same_cycle``, two writes to each OH register 2 or 3 cycles
       apart, at each of the 4 phases of the copy, rows after the line comes
       back; ``test=registers``, OH words written during traffic. START_LEVEL
       is not checked at the exact cycle.
   * - Event whose handshake is open when ``rst_apb_n`` falls, or that occurs
       while it is low
     - Each such event sets its bit and counts once after the reset ends. A
       reset of the event's own domain before ``rst_apb_n`` ends cancels it
       (``rst_host_n`` for OVERFLOW, ``rst_core_n`` for the others). The
       line-down caused by the reset itself sets LINE_DOWN when
       ``ofec_ready`` was high.
     - ``test=same_cycle``, IRQ_STATUS reads 0x8 after a register reset in
       traffic
   * - APB access during ``rst_apb_n``, and in the first cycle after it
     - ``apb_pready`` is 0, so the access waits. It completes after the reset
       ends, on the reset values.
     - ``test=registers``, write held by the reset; ``test=resets``, read in
       the first cycle after the reset

3.3 Encoder port
----------------

The cases of the encoder port are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Bench case
   * - Request sampled at F, when ``ofec_ready`` falls after an underrun
     - Accepted, because ready was high before F. It returns no step and is
       not counted. The underrun request, sampled at F-1, returns no step. A
       request sampled at F-2 returns its step at F.
     - ``test=underrun``, requests at every edge through each fall, each step
       checked by the monitor
   * - Request sampled at F-2, F-1 or F, when ``ofec_ready`` falls because the
       line goes down
     - None of them returns a step, so the step in flight is dropped. The lane
       ports hold and ``ofec_sob`` and ``ofec_sor`` stay 0. A request sampled
       at F-3 returns its step at F-1. Nothing is counted.
     - ``test=same_cycle``, requests at every edge from F-3 to F+2, ports
       checked from F to F+3
   * - Request sampled at the edge at which ``ofec_ready`` rises
     - Ignored, because ready was low before that edge.
     - ``test=underrun``, requests at every edge through each rise
   * - Request accepted at either of the last two clk_core edges before
       ``rst_core_n`` falls
     - No step is returned, because the lane ports are cleared in reset.
     - ``test=same_cycle``, eight requests in a row with ``rst_core_n``
       falling 200, 450 and 700 ps before one edge, ports checked 0 from
       that edge
   * - Request during ``rst_core_n``, and in the first cycle after it
     - Ignored. ``ofec_ready`` falls when ``rst_core_n`` is asserted, not at
       the next clk_core edge, so a request sampled at the first edge after
       ``rst_core_n`` falls is ignored too. ``ofec_ready`` stays 0 until the
       start-up after the reset.
     - ``test=reset_sweep``, random requests in reset; ``test=resets`` and
       ``test=same_cycle``, request in the first cycle after the reset;
       ``test=same_cycle``, ``ofec_ready`` 0 from 50 ps after
       ``rst_core_n`` falls
   * - Line goes down while ``ofec_ready`` is already low after an underrun
     - No LINE_DOWN event. The restart waits for the line.
     - ``test=line``

3.4 Host port and FIFO
----------------------

The cases of the host port and the FIFO are listed in the following table. An
entry that is dropped or discarded is never delivered and never counted,
except where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Bench case
   * - Entry sampled while ``rst_host_n`` is low, or at H(1) to H(15) after it
       rises
     - Dropped at H(1) to H(8). From H(16) every entry is written. In between,
       the first entry written starts an unbroken run. Entries sampled before
       ``rst_host_n`` falls are delivered if the core has read them, and
       otherwise discarded by the flush. The core underflows until the level
       reaches START_LEVEL.
     - ``test=same_cycle``, at four phases of the release; first entry written
       at H(10) or H(11). ``test=resets``, entry at H(1)
   * - Entry sampled while ``rst_core_n`` is low, or at H(1) to H(23) after it
       rises
     - Written and then discarded by the flush that follows the release, up
       to H(8). From H(24) every entry is delivered after ``ofec_ready`` rises.
       In between, the first entry kept starts an unbroken run. If the FIFO
       fills before the flush, one overflow episode is counted. A reset longer
       than 83 ns (64 entries at the host rate) in traffic always counts one.
     - ``test=same_cycle``, at three phases with 30 ns resets, first entry
       kept at H(13) to H(15), and one 200 ns reset that counts one episode
   * - Entry sampled while ``rst_apb_n`` is low
     - Dropped or discarded, because CTRL.ENABLE clears and the line goes
       down. Entries sampled up to H(1) after CTRL.ENABLE is written to 1 are
       dropped, and from H(16) every entry is written.
     - ``test=same_cycle``, first entry written at H(2); ``test=resets``
   * - Entry sampled during a flush for a line-down (``line_up`` low or
       CTRL.ENABLE clear)
     - Dropped. Entries sampled up to H(1) after ``line_up`` rises are
       dropped, and from H(16) every entry is written.
     - ``test=same_cycle``, first entry written at H(2); ``test=line``
   * - Entry sampled after clk_host returns from a loss (HOST_CLOCK 0)
     - As in the row of ``rst_host_n``, with H(k) counted from the first
       clk_host edge after clk_host returns. An entry sampled at H(1) is
       written and then discarded by the flush. Where the loss began during
       the flush handshake of a reset or a line-down, only the unbroken run
       holds.
     - ``test=host_clock`` checks that delivery resumes, but not the edges
       H(k)
   * - Reset or line-down during the flush handshake of an earlier one
     - Entries are dropped until the later handshake ends. Where the core
       restarts, it restarts once.
     - ``test=reset_sweep``, second reset and line-down swept over the
       handshake
   * - Entry offered while the write side sees the FIFO full, in the cycle in
       which the read side frees an entry
     - Dropped, and an overflow episode starts, because the write side sees a
       read only through the pointer synchroniser.
     - ``test=stalls`` checks the start and end of the episode, but not this
       exact cycle
   * - Payload word due while the read side sees the FIFO empty, in the cycle
       in which the write side writes an entry
     - An error entry is sent and an underflow episode starts, because the
       read side sees a write only through the pointer synchroniser.
     - ``test=host_loss`` checks the episode, but not this exact cycle
