Sayama-TXS microarchitecture
============================

This document gives the units of ``sayama_txs`` and the signals between them,
with the core cycle in which each is valid. What the ports show is specified
in the interface document; this one fixes how the units share the work.
``P`` is ``NUM_PLANES``. A destination's four words travel as one 192-bit
vector, class c in bits ``[48c+47:48c]`` with the bank word's fields
(occupancy [23:0], arrivals [39:24], deficit [47:40]). Frame phase 0 is the
first core cycle after the divided clocks rise.


Clocking and resets (``txs_clocking``)
--------------------------------------

The two-bit counter on ``clk_core`` is ``frame_phase``. ``div2_clk`` and
``div4_clk`` are derived from it by two registers in ``txs_clock_source`` and
rise at the core edge that starts phase 0 (``div2_clk`` also at phase 2). A
``txs_clock_mux`` at each of the three roots selects ``scan_clk`` when
``test_mode`` is 1.

Each reset pin goes through ``txs_sync`` (two flip-flops with asynchronous
clear) and two plain flip-flops on its own clock. The outputs are active high:

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - rst_core, rst_div2, rst_div4
     - own domain
     - the domain's synchronous reset
   * - rst_core_div2, rst_core_div4
     - div2, div4
     - rst_core registered into the divided domain
   * - rst_div2_core
     - core
     - rst_div2 registered into the core domain
   * - div2_reset_seen
     - core
     - ``rst_div2_n`` seen in the core domain, from the second core edge
       after it falls until ``rst_div2_core`` ends; picks stop on it
   * - align_mismatch
     - core
     - sticky; cleared by ``align_clear`` from the register slave

The align window sees ``rst_div2_n`` and ``rst_div4_n`` through core-clock
``txs_sync`` instances of their own, each followed by two plain flip-flops,
and opens six core cycles after both are low, by when both divided resets
hold; it needs no divided clock, so the first alignment of a four-state start
works. ``div2_reset_seen`` is the last of the two plain flip-flops after the
div2 pin, or ``rst_div2_core``.


Every register of the core domain that a register of a divided domain reads
changes only at core edges that start phase 1 or 3, where no divided clock
rises; such signals are copies loaded at those edges. At a shared edge the
balanced tree makes every register take the old value of every other, but a
simulation of a netlist without delays has no such order, and this rule makes
the two agree. The divided-to-core direction needs no rule.


Register slave (``txs_axil``, div2)
-----------------------------------

Holds the RW registers and drives ``cfg_*`` from flip-flops. Reads the status
inputs directly (they are registers in related domains). Gives SLVERR for
core-domain reads while ``rst_core_div2`` is high. ``align_clear`` is a one
div2 cycle pulse for a write of 1 to ``STATUS[8]``. From release 1.1 (ECO 1)
a ``LAST_DESC_LO`` read answered with OKAY loads ``last_desc[47:32]`` into
``held_desc_high`` at the edge where its response is formed, and
``LAST_DESC_HI`` reads ``held_desc_high``; the div2 reset clears it.


Enqueue and bank frame (``txs_enqueue``)
----------------------------------------

Holds the intake (div2), the four ``txs_sram_256x64`` banks and the frame
(core). Every bank access is at a fixed phase:

.. list-table::
   :header-rows: 1

   * - Phase
     - Access
   * - 0
     - read of the descriptor's class bank at ``upd_dest``; lookup
   * - 1
     - write of the incremented word, unless a plane claimed the update
   * - 2
     - fetch read at ``mnt_rd_dest`` if ``mnt_rd_en``, else visit read at
       ``est_dest`` if ``est_req`` and neither ``mnt_rsv_rd`` nor
       ``mnt_rsv_wr_next``; all four banks at one address
   * - 3
     - write-back at ``mnt_wr_dest`` of ``mnt_bus_words`` if ``mnt_wr_en``, else
       the decayed visit words unless a plane claimed the visit

After ``rst_core`` it first writes 0 to all 256 addresses of every bank and then
raises ``sweep_done``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Valid
     - Meaning
   * - upd_valid, upd_dest, upd_class, upd_cells
     - phase 0
     - the update of the descriptor taken in the previous frame; cells 1 to 128
   * - upd_claim[p]
     - phase 0
     - combinational from plane p: it holds or collects the destination
   * - vis_valid, vis_dest
     - phase 2
     - an estimator visit is made this frame
   * - vis_claim[p]
     - phase 2
     - combinational from plane p: it holds the destination
   * - plane_arrivals[p]
     - phase 3
     - the four arrivals of plane p's claimed set, before its decay
   * - vis_done, vis_arrivals
     - phases 3 and 0
     - to the estimator, taken at the div4 edge: the visit was made, with the
       four estimates
   * - mnt_bus_words
     - phase 3
     - ``plane_words`` of plane ``mnt_bus_sel``: write-back data and handover
   * - mnt_rd_words
     - phase 3
     - the bank words read at phase 2

The update is applied to a bank only if no ``upd_claim`` was high. A claiming
plane applies it by the end of phase 1.


Sequencer (``txs_sequencer``, core)
-----------------------------------

Holds the two ``txs_sram_256x128`` slot tables, the slot timing, the read-ahead
and the ownership schedule. The read-ahead reads the entry of slot s+1 during
slot s-1. At the first guard cycle of slot s it presents the staged slot's
grants and each plane's part in the guard.

.. list-table::
   :header-rows: 1

   * - Signal
     - Valid
     - Meaning
   * - guard_start
     - cycle 0 of a slot
     - planes take ``stg_*``, ``own_src`` and ``own_rel``
   * - slot_switch
     - cycle G-1
     - the strobe register: lanes load the header at the end of this cycle;
       each plane's next set becomes its current set
   * - stg_slot_index, stg_slot_seq
     - from guard_start
     - table slot number and sequence number of the staged slot
   * - stg_grant[p], stg_dest[p]
     - from guard_start
     - plane p's grant in the staged slot
   * - own_src[p]
     - from guard_start
     - how plane p gets the staged destination's words if it owns it:
       NONE (not owner), FETCH, HANDOVER, KEEP (it holds them already)
   * - own_rel[p]
     - from guard_start
     - what plane p does with the words it holds: NONE, WRITEBACK, HANDOVER, KEEP
   * - ld_bank[p]
     - a reserved phase 3
     - plane p loads its next set from ``mnt_rd_words`` plus its increments
   * - ld_bus[p]
     - a reserved phase 3
     - plane p loads its next set from ``mnt_bus_words``
   * - release_words[p]
     - a reserved phase 3
     - plane p's current set is on the bus this cycle and is released after it
   * - pick_valid, pick_pos, pick_plane
     - first cycle of a pick window
     - window of position ``pick_pos`` for plane ``pick_plane``
   * - pick_grant, pick_owner
     - with pick_valid
     - the plane's grant and the index of the plane that serves its picks
   * - mnt_rd_en, mnt_rd_dest, mnt_rsv_rd
     - phase 2
     - fetch read; this phase 2 is a reserved fetch slot
   * - mnt_rsv_wr_next
     - phase 2
     - the next cycle is a reserved write-back slot
   * - mnt_wr_en, mnt_wr_dest, mnt_bus_sel
     - phase 3
     - bank write-back; the plane whose words are on the bus

Plane p's fetch slot is the p-th reserved phase 2 of the guard, and its
write-back slot the p-th reserved phase 3. A plane whose ``own_rel`` is
HANDOVER drives the bus in its write-back slot, and the new owner has
``ld_bus`` in that cycle. A plane whose ``own_src`` is FETCH gets
``mnt_rd_en`` in its fetch slot and ``ld_bank`` in the cycle after.

The load can therefore come after ``slot_switch``: with a 32-cycle guard that
starts on phase 3, plane 7 reads in cycle 31 and loads in cycle 32, the
header cycle. A set that waits for its fetch keeps collecting increments
across ``slot_switch`` and takes the load whenever ``ld_bank`` comes. The
first pick that needs it is in the plane's own window, at cycle G + 14 or
later. The bank pipeline model found this case.

Tables: ``tbl_wr_*`` and ``tbl_load_done`` come from div4 registers that hold
for one frame; the sequencer writes the shadow table and sets
``swap_pending`` at phase 1 of that frame. ``tbl_swap_toggle`` changes at each
swap. ``cell_lost`` pulses are counted into ``lost_cells``.


Plane engine (``txs_plane``, core and div2)
-------------------------------------------

Each plane has two sets of words, *current* and *next*, each with a
destination tag. It claims an update whose destination matches its current
set before release, its next set once loaded, or its next set while
``own_src`` is FETCH and the load has not happened (the increments). It claims
a visit only for a set that holds words, never for one that collects
increments; the reserved slots keep visits away from every collecting set.
``words`` is the current set; ``arrivals`` the claimed set's arrivals.

In the pick window of plane j, the plane with index ``pick_owner`` serves the
pick from its current set: it drives ``srv_found`` and ``srv_class`` in the
second cycle of the window, and updates its words at the end of the first.
All other planes drive 0, and the top ORs them into ``pick_found`` and
``pick_class``. Plane j takes the result at the end of the second cycle and
sends the request at the next ``div2_clk`` edge. The div2 reset does not
clear the request registers, so a pick made before ``div2_reset_seen`` still
sends its request. A request counts as outstanding from the ``div2_clk``
cycle in which ``pb_req_valid`` presents it, and beats are taken only while a
request is outstanding. The server keeps one stop flag for each plane it
serves, the same as plane j keeps for itself.

The staging ring is one ``txs_sram_128x64``; position k occupies words
``16k`` to ``16k+15``. Beats are captured on ``div2_clk`` behind a
``txs_clock_gate`` enabled by ``pb_cell_valid`` and written as two words on
the next two core cycles. The transmit path reads the ring one word a cycle,
accumulates the CRC-32 and drives the lane register through the 2:1 select of
``slot_switch``.


Estimator and schedule port (``txs_estimator``, div4)
-----------------------------------------------------

Holds the epoch counter, the visit pointer, the output stream and the
assembly of table entries. ``est_req`` and ``est_dest`` hold until a
``vis_done`` is taken at a div4 edge. Two input words make one
``tbl_wr_data`` entry. A load that starts while ``swap_pending`` is high is
refused and counted. A change of ``tbl_swap_toggle`` gives one cycle of
``sched_out_swap_done``.
