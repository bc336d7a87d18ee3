Sayama-TXS interface
====================

Sayama-TXS counts the cells waiting in 1,024 virtual output queues (VOQs),
follows a slot table that grants each fabric plane one destination per slot,
picks the class of each cell by deficit round robin, fetches the cells from the
packet buffer, and sends each slot on its plane's 64-bit lane. This document
specifies what is seen at the ports and registers, cycle by cycle where it
matters, so that a testbench and a reference model can be written from it
alone.

``P`` is ``NUM_PLANES`` (8). A VOQ is numbered ``{destination[7:0],
class[1:0]}``, so VOQ (d, c) is ``4*d + c``. All times are counted in
``clk_core`` cycles unless stated otherwise.


Clocks and the frame
--------------------

``clk_core`` runs at 1.2 GHz. The block divides it by a two-bit counter that
has no reset and runs through every reset. ``clk_div2`` (600 MHz) and
``clk_div4`` (300 MHz) both rise on the core edge at which the counter becomes
0. The counter value is the *frame phase*, and four core cycles with phases 0
to 3 form one *frame*, which is also one ``clk_div4`` cycle. ``clk_div2``
rises at the start of phases 0 and 2.

``div_align`` is sampled on ``clk_core``. S is the core edge that samples a
rising edge of the strobe (``div_align`` low at the edge before, high at S).
A rising edge is taken when S lies in the load window, and it loads the
counter so that S+2 starts phase 0, that is, the divided clocks rise two core
edges after the edge that samples the strobe high. At S+1, where the load
acts, the core, div2 and div4 resets are all asserted, so every divided cycle
that the load shortens lies inside them.

For a reset input, F is the first ``clk_core`` edge after the input falls and
R the first after it rises. S lies in the window when it is at or after both
opening edges and at or before both closing edges:

.. list-table::
   :header-rows: 1

   * - Reset input
     - Window opens at
     - Window closes at
   * - rst_core_n
     - F+1
     - R+2
   * - rst_div2_n, rst_div4_n
     - F+7 of the input that falls later
     - R+3 of the input that rises earlier

``div_align`` must rise at least eight ``clk_core`` cycles after the last of
the three reset inputs falls, and all three must stay low until at least one
``clk_core`` cycle after it rises.

Outside the window a rising edge whose load would change the counter is
ignored and sets the sticky bit ``STATUS.align_mismatch``. While the core
reset is asserted such an edge sets nothing. A rising edge that agrees with
the counter changes nothing.

A testbench that needs to know the phase aligns the dividers with
``div_align`` during reset.

In scan shift (``test_mode`` = 1) every register is clocked by ``scan_clk``.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used only when test_mode is 1
   * - rst_core_n, rst_div2_n, rst_div4_n
     - in
     - 1 each
     - async
     - active-low resets of the core, div2 and div4 domains
   * - test_mode, scan_en
     - in
     - 1 each
     - static
     - scan controls, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16 each
     - scan_clk
     - scan chains (scan_out is 0 in the RTL)
   * - div_align
     - in
     - 1
     - clk_core
     - divider-align strobe
   * - enq_valid, enq_desc
     - in
     - 1, 48
     - clk_div2
     - enqueue descriptor
   * - enq_ready
     - out
     - 1
     - clk_div2
     - enqueue handshake
   * - pb_req_valid, pb_req_voq
     - out
     - P, 10P
     - clk_div2
     - cell request of each plane
   * - pb_cell_valid, pb_cell_data
     - in
     - P, 128P
     - clk_div2
     - returned cell beats of each plane
   * - lane_data, lane_ctrl
     - out
     - 64P, 2P
     - clk_core
     - fabric lane of each plane
   * - axil_awvalid, axil_awaddr, axil_wvalid, axil_wdata, axil_wstrb, axil_bready, axil_arvalid, axil_araddr, axil_rready
     - in
     - 1, 16, 1, 32, 4, 1, 1, 16, 1
     - clk_div2
     - AXI4-Lite slave inputs
   * - axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata, axil_rresp
     - out
     - 1, 1, 1, 2, 1, 1, 32, 2
     - clk_div2
     - AXI4-Lite slave outputs
   * - sched_out_valid, sched_out_data, sched_out_last, sched_out_swap_done
     - out
     - 1, 64, 1, 1
     - clk_div4
     - demand estimates and swap indication
   * - sched_in_valid, sched_in_data, sched_in_first
     - in
     - 1, 64, 1
     - clk_div4
     - slot-table load

Plane ``p`` uses bits ``[p]`` of the one-bit-per-plane buses,
``pb_req_voq[10p+9:10p]``, ``pb_cell_data[128p+127:128p]``,
``lane_data[64p+63:64p]`` and ``lane_ctrl[2p+1:2p]``.


Enqueue
-------

A descriptor is accepted at a rising edge of ``clk_div2`` where ``enq_valid``
and ``enq_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - voq
     - VOQ that the packet joins
   * - [16:10]
     - cells
     - number of 128-byte cells, 1 to 127, and 0 for 128
   * - [47:17]
     - tag
     - packet tag of the ingress processor, kept only in LAST_DESC

The block accepts at most one descriptor per frame, so after an acceptance
``enq_ready`` is low in the next ``clk_div2`` cycle. ``enq_ready`` is low while
the core reset or the div2 reset is asserted, and after the core reset until
the bank sweep has written all 256 words of the four occupancy banks (256
core cycles). ``enq_ready`` does not depend on ``enq_valid``. The div2 domain sees the core
reset up to one ``clk_div2`` cycle after the core domain, and a descriptor
accepted in that cycle is lost with all other counts.

Each accepted descriptor adds ``cells`` to the occupancy and to the recent
arrivals of its VOQ. Where the VOQ is counted is free for the testbench to
ignore except for one bound: a descriptor accepted at a ``clk_div2`` edge
counts toward every pick whose window starts at or after the fourth
``clk_div2`` edge that follows it.


Occupancy words
---------------

Each VOQ has one 64-bit word, held in occupancy bank ``class`` at address
``destination``, or in the plane that owns the destination.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - occupancy
     - cells waiting; the packet buffer holds fewer than 2^24 cells a VOQ
   * - [39:24]
     - arrivals
     - cells arrived since the last estimator visit, decayed, saturating at 65,535
   * - [47:40]
     - deficit
     - DRR deficit in cells, at most the class quantum
   * - [63:48]
     - reserved
     - written as 0

After the core reset every word is 0.


Slot table
----------

Two tables of 256 entries are held, one active and one shadow. Entry ``k``
holds 16 bits for each plane, plane ``p`` in bits ``[16p+15:16p]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - destination
     - destination granted to the plane in slot k
   * - [8]
     - grant
     - 1 if the plane carries cells in slot k, 0 for an empty slot
   * - [15:9]
     - reserved
     - ignored

A frame of the schedule is ``FRAME.slots`` + 1 slots, numbered 0 upward.
``FRAME.slots`` is taken when the read-ahead selects the entry of slot s+1, in
cycle G-2 of slot s-1. After the entry of slot ``FRAME.slots``, or of any
higher number, the read-ahead selects entry 0. Bits of planes at and above P
are ignored.


Slots and lanes
---------------

The sequencer runs slots back to back from the end of the core reset. A slot
of ``G`` guard cycles and ``N`` cells lasts ``L = G + 2 + 16*N`` core cycles.
``CONFIG`` is taken at the first guard cycle of slot s and sets ``G`` and
``N`` of slot s+1, the slot staged during slot s. The first slot after the
core reset takes ``CONFIG`` as it stands at the end of the reset, with ``M``
equal to its own cell count, and has slot number 0 and sequence number 0.
``N`` is
``CONFIG.cells_per_slot``, where 0 and values above 8 count as 8. ``G`` is
the effective guard, the largest of ``CONFIG.guard_cycles``, 32 and
``2*PB_LATENCY + 50 - 16*M``, where ``M`` is the smaller of the two slots'
cell counts. The last term keeps the first cells in time where slots are short
and the packet buffer is slow.

Counting from the first guard cycle of a slot, each lane carries:

.. list-table::
   :header-rows: 1

   * - Cycles
     - lane_ctrl
     - lane_data
   * - 0 to G-1
     - 00 (idle)
     - 0
   * - G
     - 01 (header)
     - header word
   * - G+1 to G+16n
     - 10 (cell)
     - the n sent cells, 16 words each, in position order, with no gap
   * - G+16n+1
     - 11 (check)
     - CRC-32 in [31:0], 0 in [63:32]
   * - G+16n+2 to L-1
     - 00 (idle)
     - 0

``n`` is the number of positions that carry a cell in this plane's slot (0 to
N). All planes start their slots on the same core cycle. During a core reset
every lane is idle.

A cell's 16 words are its eight 128-bit beats as returned by the packet
buffer, each beat as two words, bits [63:0] first. A slot with no cells
(n = 0) has destination 0 and position map 0 in its header.

Header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - slot number in the table
   * - [15:8]
     - destination (0 in an empty slot)
   * - [19:16]
     - plane number
   * - [23:20]
     - n, the number of cells sent
   * - [31:24]
     - position map: bit k is 1 if position k carries a cell
   * - [47:32]
     - class of position k in bits [2k+33:2k+32], 0 where the position is empty
   * - [63:48]
     - slot sequence number, counting slots from the end of the core reset, modulo 2^16

The check word carries the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7,
reflected, initial value 0xFFFFFFFF, final inversion) over the bytes of the
header and of the n cells' words, each word taken least significant byte
first. Where a cell was lost (see Resets), its 16 words are sent as 0 and the
check word carries the bitwise inverse of that CRC in [31:0], so the receiver
discards the slot.

A slot is empty (n = 0) while the active table is not valid, where the entry's
grant bit is 0, and where no granted VOQ has a cell at any pick.


Picks and cell requests
-----------------------

During slot s each plane stages the cells of slot s+1. Position k of plane p
for slot s+1 is picked in the two-cycle pick window that starts at cycle
``G + 16*k + 2*p`` of slot s (``G`` of slot s), for k below ``M``, the
smaller of the cell counts of slots s and s+1. Windows therefore fall in order
of position, then plane, and the last ends two cycles before the next guard.
Once a pick of a plane finds no cell, or is not made, the plane's later
positions of that slot stay empty, so the cells sent always fill positions 0
to n-1.

A destination granted to several planes in one slot is *owned* by the lowest
of them. The owner's words serve every pick for that destination, so the picks
of co-granted planes see one set of counts, in window order.

A pick looks at the four VOQs of the destination:

1. If some class has occupancy > 0 and deficit > 0, the lowest such class is
   picked.
2. Otherwise, if some class has occupancy > 0, a new round starts: every class
   with occupancy > 0 adds its quantum (``QUANTUM``, where 0 counts as 1) to
   its deficit, and the lowest class with occupancy > 0 is picked.
3. Otherwise the position stays empty.

A pick takes one from the picked class's occupancy and deficit. A class whose
occupancy reaches 0 has its deficit set to 0. Picks stop in a div2 reset
(see Resets).

A picked position sends one request on its plane's ``pb_req_valid`` and
``pb_req_voq``, at one of the first two ``clk_div2`` edges after its pick
window ends. Requests of one plane are at least eight ``clk_div2`` cycles
apart, and requests for the same VOQ from co-granted planes leave in window
order, never in the same cycle.

The packet buffer returns each requested cell as eight consecutive beats with
``pb_cell_valid`` high, starting a fixed number of ``clk_div2`` cycles after
the request, from 2 up to ``PB_LATENCY`` (``CONFIG.pb_latency``, 2 to 16;
values outside are taken as the nearest bound), in request order, and the
head cell of the VOQ each time. The reset value of ``CONFIG.pb_latency``
serves every such packet buffer.

Beats that arrive with no request waiting are ignored. A request is waiting
from the ``clk_div2`` cycle in which ``pb_req_valid`` presents it until its
cell's eighth beat, so a beat sampled at the ``clk_div2`` edge where a request
is launched is not one of its cell's.


Ownership and forwarding
------------------------

Between its fetch (or handover) in the guard of slot s and its write-back (or
handover) in the guard of slot s+1, the owner of the destination of slot s+1
holds the destination's four words, and the banks are not written at that
address. Updates are forwarded to it:

* an accepted descriptor is looked up at phase 0 of the frame after its
  acceptance, and is applied to the owner's words by phase 2 of that frame;
* from the first cycle of the guard of slot s, a destination granted for slot
  s+1 and not held by any plane collects its updates in the new owner's
  increment registers, which are added to the words at the fetch;
* a destination that is held in slot s and granted again in slot s+1 is
  handed over from the old owner to the new one at the old owner's write-back
  slot, without a bank access; updates go to the old owner until the frame of
  the handover and to the new owner after it.

Each guard reserves its first eight phase-2 cycles (fetch slots) and its first
eight phase-3 cycles (write-back slots) for the planes: plane p writes back or
hands over in the p-th write-back slot and fetches in the p-th fetch slot,
counting from 0. The estimator uses every other phase-2 and phase-3 pair.

These rules are invisible at the ports except through the counts: every
accepted cell is picked exactly once, in arrival order within its VOQ.


Demand estimator and schedule port
----------------------------------

An epoch is 4,096 ``clk_div4`` cycles, counted from the end of the later of
the core and div4 resets. In each epoch the estimator visits destinations 0 to
255 in order, one per visit. A visit reads the four words of a destination
(from the banks or from the owning plane), sends their ``arrivals`` fields,
and writes back ``arrivals - (arrivals >> FRAME.decay_shift)`` (0 where
``decay_shift`` is 0). A visit reads the counts as they stand at phase 2 of
its frame, after every update looked up at phase 0 of that frame.

Each visit gives one word on the output, ``sched_out_valid`` high for one
``clk_div4`` cycle with ``sched_out_data`` holding the estimate of class c in
bits ``[16c+15:16c]``. A visit's word is driven from the ``clk_div4`` edge
that ends the visit's frame, so the controller takes it at the next
``clk_div4`` edge. Word d of an epoch belongs to destination d, and
``sched_out_last`` marks word 255. Words of one epoch may be separated by idle
cycles. ``sched_out_swap_done`` is high for the ``clk_div4`` cycle that starts
at the first ``clk_div4`` edge at or after cycle G+1 of the slot in whose
cycle G-2 the read-ahead selected entry 0 of the new table. All outputs are
low while the div4 reset or the core reset is asserted.

A table load is 512 words on the input, in ``clk_div4`` cycles where
``sched_in_valid`` is high. ``sched_in_first`` marks word 0. Word 2k carries
entry k's planes 0 to 3 and word 2k+1 its planes 4 to 7. A word before the
first ``sched_in_first`` is ignored, and a new ``sched_in_first`` restarts the
load. After word 511 a swap is pending. Later words are ignored until the next
``sched_in_first``. While a swap is pending, a load that starts is refused:
its words are ignored and ``REFUSED_LOADS`` counts one. Words are ignored
while the div4 reset or the core reset is asserted, and either reset abandons
a load in progress.

A pending swap takes effect when the sequencer next reads entry 0 for the
read-ahead, so the first slot of the new table is the first slot 0 whose entry
is read after the swap is pending. A swap that becomes pending too late for
that read waits for the next pass. It is in time when the ``clk_div4`` edge
that takes word 511 starts cycle G-3, or an earlier cycle, of the slot in
whose cycle G-2 the read-ahead selects entry 0. The first swap after the core
reset sets ``STATUS.table_valid``. The core reset clears the pending swap.


Registers
---------

AXI4-Lite, 32-bit data, byte addresses, one access at a time. A read and a
write that wait together are served one after the other, in either order. Unmapped or
unaligned addresses get SLVERR and read 0. Writes to read-only registers are
ignored and get OKAY. ``wstrb`` selects the bytes that a write changes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ID
     - RO
     - 0x54585301
   * - 0x04
     - CONFIG
     - RW
     - [9:0] guard_cycles (32), [19:16] cells_per_slot (8), [28:24] pb_latency (16)
   * - 0x08
     - FRAME
     - RW
     - [7:0] slots, frame length minus one (255), [11:8] decay_shift (4)
   * - 0x0C
     - QUANTUM
     - RW
     - quantum of class c in [8c+7:8c] (1 each)
   * - 0x10
     - STATUS
     - RO, W1C
     - [0] sweep_done, [1] table_valid, [2] swap_pending, [3] active_table, [8] align_mismatch (W1C)
   * - 0x14
     - REFUSED_LOADS
     - RO
     - [15:0] refused table loads, saturating
   * - 0x18
     - LOST_CELLS
     - RO
     - [15:0] cells lost to a div2 reset, saturating
   * - 0x1C
     - SLOT_COUNT
     - RO
     - [15:0] slot sequence number of the slot on the lanes
   * - 0x20
     - LAST_DESC_LO
     - RO
     - bits [31:0] of the last accepted descriptor (0)
   * - 0x24
     - LAST_DESC_HI
     - RO
     - [15:0] bits [47:32] of the descriptor that the last LAST_DESC_LO read
       answered with OKAY returned (0)
   * - 0x28
     - EPOCH_COUNT
     - RO
     - [15:0] epochs completed, wrapping; counts when an epoch's 4,096
       clk_div4 cycles end, well after its word 255

Bits outside the listed fields read 0, and writes to them are ignored.

Register writes take effect in the core domain by the second core cycle after
the write's response is valid. ``QUANTUM`` and ``FRAME.decay_shift`` are used
as they stand at each pick and visit.

STATUS and the read-only registers from 0x14 to 0x28 are read from other
domains. A read returns a value that the register held in the four core cycles
before the edge where its response is formed. An accepted read of one of them,
or a write of 1 to ``align_mismatch``, whose response is formed while the core
reset is asserted gets SLVERR and reads 0. Since the ready outputs are low
during the core reset, this happens only to an access accepted in the last
cycles before the reset reaches the div2 domain, and either response is
correct there.

The counters, LAST_DESC, SLOT_COUNT and ``active_table`` read 0 after the
reset of the domain that holds them: LAST_DESC the div2 reset, REFUSED_LOADS
and EPOCH_COUNT the div4 or the core reset, the others the core reset.

The response to a read is formed at the ``clk_div2`` edge where ``rvalid``
rises, the first edge after the edge of the read's address handshake, and
``rdata`` holds its value until the response is taken.

The last descriptor is read as a pair, ``LAST_DESC_LO`` first and
``LAST_DESC_HI`` after it. A ``LAST_DESC_LO`` read that is answered with OKAY
returns bits [31:0] of the descriptor accepted last before the edge where its
response is formed, or 0 if none was accepted since the div2 reset. At that
edge the slave stores bits [47:32] of the same descriptor in a holding
register. A ``LAST_DESC_HI`` read returns the holding register and leaves it
unchanged. The two halves therefore belong to one accepted descriptor however
many descriptors are accepted between the two reads, unless a div2 reset falls
between them. Other registers may be read in between, and a repeated
``LAST_DESC_HI`` read returns the same bits.

A descriptor accepted at the edge where a ``LAST_DESC_LO`` response is formed
is not part of that pair. Both halves then belong to the descriptor accepted
before it, and the new descriptor can only be returned by a later
``LAST_DESC_LO`` read.

The div2 reset clears the holding register, so a ``LAST_DESC_HI`` read with
no ``LAST_DESC_LO`` read since the div2 reset returns 0. This includes the
first read after power-up, which needs the div2 reset. The core reset leaves
the holding register unchanged. A ``LAST_DESC_LO`` read answered with SLVERR
while the core reset is asserted does not load it, so after the core reset
``LAST_DESC_HI`` returns the bits that the last OKAY ``LAST_DESC_LO`` read
stored.

``awready``, ``wready`` and ``arready`` are low while the core or the div2
reset is asserted. An accepted write is answered with ``bvalid``, an accepted
read with ``rvalid``, and each stays high until taken, also through a core
reset. The div2 reset clears the whole slave, including pending responses, and
returns the RW registers to their reset values.


Resets
------

Each reset input is synchronized inside the block by two flip-flops with
asynchronous clear, followed by two flip-flops without, on the domain's own
clock. Every register that the domain's reset clears is reset synchronously
from the last of them, so the domain enters and leaves reset on one edge. Each
reset input must stay low for at least 8 ``clk_div4`` cycles (32 core
cycles).

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_core_n
     - Clears the sequencer, the planes, the tables' valid and pending state, the
       counters of the core domain and ``STATUS.align_mismatch``. All
       counts are lost: the banks are swept to 0 after the reset. Lanes are idle.
       ``enq_ready``, ``pb_req_valid``, the AXI ready outputs and the schedule
       port outputs are low. Registers of the div2 domain keep their values,
       and AXI responses already owed are still given.
   * - rst_div2_n
     - Clears the enqueue intake, the packet-buffer interface and the AXI slave
       with its registers. ``enq_ready`` and the AXI outputs are low. No pick
       is made from the second core edge after ``rst_div2_n`` falls until the
       reset ends. A pick made before that still sends its request, at the
       latest at the second ``clk_div2`` edge after the edge where the reset
       takes hold, and ``pb_req_valid`` is otherwise low. Cells requested but
       not fully returned are lost, including those of such late requests:
       their positions send zeros with an inverted check word, and
       ``LOST_CELLS`` counts them. Slots keep running.
   * - rst_div4_n
     - Clears the estimator, the epoch and any table load in progress. The
       schedule port outputs are low. A swap already pending stays pending.
