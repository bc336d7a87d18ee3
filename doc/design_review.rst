Sayama-TXS design review
========================

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could
show. R1 to R13 came from that review, R14 to R17 from a second reading of
the plan. R18 is a defect of release 1.0, and R19 and R20 came from the same
kind of review of its change, ECO 1. G1 to G4 came from a review of the
1.3 GHz grade against the budgets, and G5 and G6 were found while laying the
grade out. E1 and E2 came from a review of the plan of ECO 2, revision B of
the grade, and E3 to E8 were found while making it. M1 to M3 are faults of both
products that tests written from the interface document and a reading of the
reset and clock logic found, and M4 to M6 are checks that were weaker than
the requirements. Each row names the test or run that covers it; a row whose
test has not passed yet says so under Status.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight cells a slot, a 32-cycle guard and a packet-buffer latency of 16:
       the eighth cell of the next slot can only be requested after its
       position is read, and a CRC in the header would be final about 17
       cycles after the header is due.
     - high
     - CRC-32 moved to a trailer word over header and cells; each position is
       requested well ahead of the read of the cell it replaces.
     - bench row R1 (covers run) at PB_LATENCY 16 and 2 with the check word
       verified
   * - R2
     - An enqueue accepted in the frame of a write-back reached the plane
       after the write-back snapshot and was lost.
     - high
     - Forwarding tied to the frame: lookup at phase 0, applied by phase 2,
       snapshot at the end of phase 2, release at phase 3.
     - bank pipeline model; bench row R2 with an enqueue in every phase of a
       write-back frame
   * - R3
     - An enqueue to the next slot's destination at the start of the guard was
       counted only at the fetch, about 30 core cycles later, against a bound
       of four clk_div2 cycles.
     - high
     - The new owner collects updates from the first guard cycle in increment
       registers that are added at the fetch.
     - bench row R3 with a port-level assertion of the four-cycle bound;
       ownership model
   * - R4
     - A destination granted to two planes in one slot left the second plane
       empty, capping a hot destination at one plane's rate.
     - high
     - The lowest co-granted plane owns the words and serves the picks of the
       others; only the owner fetches and writes back.
     - ownership model with a co-grant; bench cogrant run with one destination
       on all eight planes
   * - R5
     - Core registers at a 380 ps mean and divided registers at 450 ps put the
       crossing registers 70 ps apart, over the 60 ps target.
     - high
     - Crossing core registers and macros on a late branch near 400 to 415 ps,
       divided registers 420 to 470 ps, derived in the clock plan.
     - ``make clock-report``: insertion, skew and crossing skew on the
       routed layout at every corner and mode, judged by the clock plan
   * - R6
     - The throughput figure counted header and cell words, which an empty or
       corrupt slot also fills, so it could not fail.
     - high
     - plane_gbps counts only scoreboard-matched cell bits over the cell-word
       time.
     - bench workload run; a mutant that drops a cell lowers the figure
   * - R7
     - The shipped macro models OR the write data into the array, so 3 then 4
       reads back 7.
     - high
     - Own models of the three macros with the LEF's pins and replacing writes.
     - macro model test (write 3, write 4, read 4); every bench run
   * - R8
     - With M6 and M8 both horizontal and no M7 straps, the top straps could
       not reach the lower grid, and reserved M7 over the staging columns fed
       12 mW sideways on M6.
     - high
     - M7 straps in the block's two thirds, reserved bands between them and
       off the staging macros, IR estimate in the plan.
     - sign-off grid and ir checks fed at the bump sites of the integration
       notes; ``make check-floorplan`` for the reserved share
   * - R9
     - Table loads one epoch apart overwrote the shadow table while its swap
       was pending, and a load near slot 255 wrote the table being read.
     - medium
     - A load is refused and counted while a swap is pending; swap-done on the
       output; only the shadow table is ever written.
     - bench row R9: two loads within one frame, a swap on the last slot
   * - R10
     - A synchronous reset of the divider stopped the divided clocks, so a
       div2 handshake froze with enq_ready high and lost descriptors.
     - high
     - The divider has no functional reset; div2 outputs are held low under a
       synchronized core reset too.
     - bench resets run: each reset alone in mid-traffic, all at minimum length
   * - R11
     - After a reset an enqueue read an unwritten bank word and the sequencer a
       never-loaded table.
     - high
     - A zero sweep of the banks before enq_ready rises; a table-valid bit and
       empty slots until the first swap.
     - four-state simulation script; access in the first cycle after each reset
   * - R12
     - div_align sampled at phase 2 in mid-traffic shortened a clk_div4 cycle
       and dropped a bank write.
     - high
     - div_align acts only while all three resets are asserted; otherwise a
       mismatch sets a sticky status bit.
     - bench align run: in reset and out of phase in mid-traffic
   * - R13
     - A guard starting on phase 3 left seven phase-3 cycles for eight
       write-backs, and a 300-cycle guard with one cell a slot let the
       estimator visit only 207 of 256 destinations.
     - medium
     - The first eight phase-2 and phase-3 cycles of every guard are reserved;
       the estimator uses all others, long guards included.
     - bench row R13: guards on each phase; estimator run with a long-guard
       epoch of 1,024 estimates
   * - R14
     - Two planes granted one destination: with one cell waiting at the first
       pick and two arriving later, or with all three waiting, the lanes carry
       the same slot numbers, counts and classes, so the receiver cannot put
       the cells back in order.
     - high
     - Picks for co-granted planes fall in order of position, then plane, in
       windows two cycles apart, so requests for one VOQ never share a cycle;
       a plane's cells fill positions from 0 without gaps; the header carries
       the position map and the class of each position.
     - bench cogrant run, both orders, reordered as a receiver would
   * - R15
     - With a 32-cycle guard and a packet-buffer latency of 16, the first pick
       of the next slot fell before five of the eight fetches, so those planes
       picked from stale words.
     - high
     - Picks start after the guard, when every fetch and handover is done;
       the effective guard grows with the latency where slots are short.
     - bench rows R1 and R3; configuration test at one cell a slot and
       PB_LATENCY 16
   * - R16
     - The asynchronous assertion of a synchronizer output reached registers
       as data at any point of the cycle, so part of a domain could see the
       reset one edge later than the rest, and a descriptor could be captured
       with enq_ready seen low.
     - high
     - Two plain flip-flops follow each synchronizer on the same clock, and
       every synchronous reset and port gating of the domain comes from the
       last one.
     - sign-off crossings check (reset scheme); bench resets run asserting each
       reset in each core cycle of a frame
   * - R17
     - A core reset alone forced rvalid and bvalid low before their handshake,
       so an accepted AXI4-Lite access lost its response and the master hung.
     - high
     - During a core reset only the ready outputs are held low; owed responses
       stay valid until taken, and accesses that need the core domain end with
       SLVERR.
     - bench resets run: AXI read and write held across a core reset
   * - R18
     - LAST_DESC_LO and LAST_DESC_HI were two reads of the live last_desc
       register. Under enqueue traffic a pair of reads spans many frames, so
       the two halves came from different descriptors and the packet tag,
       which is kept only there, could not be read (374 of 390 pairs torn on
       release 1.0).
     - medium
     - ECO 1: a LAST_DESC_LO read answered with OKAY stores bits 47:32 of the
       same descriptor in a holding register, which LAST_DESC_HI returns.
     - bench desc_pair run: 390 pairs at the full acceptance rate, each reset
       alone and together, and a read in the first cycle after each reset;
       it fails on release 1.0
   * - R19
     - The first text of the change put the forming of a read response one
       clk_div2 edge late. Where a descriptor is accepted on the edge where
       rvalid is set, which is about half of the LAST_DESC_LO reads at the
       full acceptance rate, a testbench written from that text expects the
       newer descriptor and fails. The text also left out a div2 reset
       between the two reads and the reset value of LAST_DESC_LO.
     - high
     - The interface text names the first edge after the address handshake,
       and covers the div2 reset between the reads and a read with no
       descriptor accepted since the div2 reset.
     - bench desc_pair run, which takes the forming edge from the ports and
       counts the reads formed on an acceptance edge (191)
   * - R20
     - The sixteen holding registers join the scan chain that passes the
       slave, which grows from 506 to 522 flip-flops, 14 more than the
       longest chain of release 1.0, so each pattern takes 14 more shift
       cycles.
     - low
     - None: moving them into the two shortest chains would need scan wires
       across the block. The chain description of the hand-off views is
       traced from the ECO layout.
     - make check-chains and make views (shift of every chain at its new
       length)
   * - G1
     - In functional mode the scan outputs were to be timed against clk_core
       at the lanes' budget. Their chains end on clk_div4 flops, about 69 ps
       after the core mean, so release 1.1's worst such path (+12.9 ps at
       833.3 ps with 375 ps outside) comes to -20.5 ps at the grade's
       769.2 ps and 346.2 ps.
     - medium
     - Each scan output is timed against its chain's last flop's clock
       (clk_div4) at that clock's budget of 1,523.1 ps, and each scan input
       against its first flop's clock (clk_core) at 346.2 ps.
     - the grade's functional constraints and the sign-off command's sdc,
       constrained and slack checks (signoff-7); the model check of the
       grade's views (scan outputs' setup at SS +1,001.2 ps)
   * - G2
     - 3% of 3,076.8 ps is 92.304 ps and 750 x 12/13 is 692.31 ps; rounded
       down to 92.3 and 692.3 ps they let a constraint just under the rule
       pass.
     - low
     - Every uncertainty and external delay of the grade is rounded up to the
       next 0.1 ps (92.4 and 692.4 ps).
     - the sign-off command's sdc check against the grade's limits
       (signoff-7)
   * - G3
     - With the crossing branch of clk_core at 400 to 415 ps and divided
       registers up to 470 ps, a clk_div2 register at 470 ps and a core
       register at 400 ps are 70 ps apart, over the 60 ps crossing target.
     - low
     - The core registers of the crossings sit at 410 to 415 ps.
     - make GRADE=1300 clock-report on the grade's routed layout, every
       corner and mode (signoff-7: crossing skew at most 46.4 ps; the
       branch's mean 415.1 ps, 0.1 ps over the window)
   * - G4
     - The outline holds 62% of release 1.0's netlist, and a faster netlist
       is larger, so the floorplan check's 62% either fails or is redefined
       for the grade.
     - low
     - The grade keeps the outline and holds its own starting utilization to
       at most 65%.
     - make GRADE=1300 check-floorplan (63.0% at the floorplan)
   * - G5
     - In shift mode the divided trees take scan_clk without the divider
       ahead of them and are clocked 28 to 55 ps earlier than in functional
       mode, so shift hold repair pads every path from a divided register
       into the core domain. On the grade's first layout 64 to 158 ps of
       such buffers sat on the decay-shift paths into the bank write data,
       which missed setup by up to 69.4 ps.
     - high
     - Three buffers on scan_clk ahead of each divided mux give shift mode
       the functional skews (grade only; releases 1.0 and 1.1 are
       unchanged).
     - route-1300c, and the routed-layout gate of route-1300f in signoff-7
       (setup +17.6 ps)
   * - G6
     - The crossing skew figure of the clock report counts registers only.
       The banks' clock pins sit at about 365 ps at SS while clk_div2
       launches into their write data at about 450 ps, 85 ps apart.
     - low
     - None in this release. Setup and hold of these paths are timed with
       the real arrivals by the gate and the sign-off command, and they
       meet; the skew target is not met at these macro pins.
     - listed only; no check holds the macros to the crossing target
   * - E1
     - ``LOST_CELLS`` reads 5 under traffic and a write to it is accepted at
       the clk_div2 edge where the div2 reset takes hold, after which each
       plane with a cell in flight loses one cell a core cycle. A clear that
       must read 0 would drop those cells or clear with the div2 reset, and
       an event at the clearing edge was to count 1 though up to eight planes
       lose a cell there.
     - high
     - The abandoned write clears at its stated edge (T + 2 after the edge
       where its response would have been valid), and the counter takes the
       cells counted at the clearing edge with their own number.
     - lost run of the revision's testbench patch: writes aimed at the hold
       edge and 2, 4 and 6 cycles before it clear at the edge where 8 cells
       (one a plane) are counted and read 25 with every cell counted after
       the clear; the run fails on a copy of the RTL that loads 1 there
   * - E2
     - The clear into ``lost_total`` (early core branch, about 366 to 379 ps)
       from the clk_div2 slave (about 450 ps) is a crossing 70 to 90 ps wide,
       over the 60 ps target.
     - medium
     - The clear is taken into clk_core by a spare flip-flop on a leaf of the
       core crossing branch, which the clock report lists as a crossing
       register.
     - clock report of the revision's layout at every corner and mode
       (crossing skew at most 45.4 ps), routed-layout gate and the sign-off
       command's slack check
   * - E3
     - 69 of the grade's 368 clock leaves have wire on M7, held in the
       revision, among them the leaves of most spare flip-flops near the
       slave and the counters; a spare flip-flop moved off such a leaf, or a
       sink added to it, changes M7. The only such spare near the slave with
       a clean leaf serves the REFUSED_LOADS hold register.
     - medium
     - The stage takes only spare flip-flops and leaves without wire on the
       held layers where a leaf changes, and fails on any changed net with
       such wire. The LOST_CELLS clear crosses through two core registers
       (one keeps its leaf) instead of a clk_div2 register far from a clean
       clk_div2 leaf, which moved the clk_div2 window to 479.4 ps.
     - the stage's check, the routing check (no shape on V6 and above
       changed) and the frozen check of the sign-off command
   * - E4
     - A gate on a counter's scan input or reset net loads a net of the base
       design, and the spares beside ``lost_total`` run out, so that most
       scan input gates lie 25 to 65 um from their registers. Spare cells of
       one drive unit at that distance, and gates that took scan_en from
       their register's scan enable net (up to seven far loads on one net of
       scan_en's tree), put 37 pins over the 200 ps slew limit at SS (worst
       233 ps) in a sign-off run; one trunk of scan_en for all gates took
       eleven repeaters and still reached 812 ps.
     - medium
     - REFUSED_LOADS clears through its reset nets (few gates); the scan
       input gates take the nearest spares in the order of the previous
       register's slack, and each takes scan_en from the net of scan_en's
       tree with a load nearest to it, one gate a net, among the nets under
       180 ps in revision A. Slew is repaired after routing on the extracted
       wires, in three passes with a target of 185 ps: a repeater from a
       spare buffer or an inverter pair takes the far loads of a net that a
       spare drives, or the revision's loads of a base net.
     - routed-layout gate and the sign-off command's electrical check on the
       revision's layout (0 pins over, worst 182.8 ps at SS)
   * - E5
     - The slave takes one access at a time, so a read that follows the write
       has its response formed at least eight core cycles after T; no read
       can be formed at or before a clearing edge, and the rule for such a
       read cannot be tested.
     - low
     - The interface text states only the rule for reads that follow the
       write.
     - refusals and lost runs of the revision's testbench patch (every read
       after a clear)
   * - E6
     - Some reset cases of the clears cannot be seen at the ports: the core
       reset not abandoning a clear (the counter reads 0 either way), and a
       LOST_CELLS clear landing as the core reset ends (the ready outputs stay
       low until the div2 domain leaves that reset).
     - low
     - None; the text states the behaviour, and the equivalence proof holds
       the gates to the RTL.
     - listed only; the routed netlist's equivalence with the patched RTL
   * - E7
     - The slave decodes the two clears from the index's low three bits and
       relies on the mapped-address term to keep out indices 13 and 14, which
       share them; no test wrote those indices, so a decode that fired on a
       held index 14 survived a mutant draw (seed 2).
     - low
     - The lost run writes indices 13 and 14 with both counters non-zero and
       expects SLVERR and both counts kept.
     - lost run of the revision's testbench patch; the sign-off command's
       mutant draw with seed 2 (run eco2-fn-seed2) now catches the mutant
   * - E8
     - Revision B's routed netlist keeps revision A's logic wherever the
       patch leaves it alone, but a fresh synthesis of the patched RTL maps
       that logic anew: the sign-off command's equivalence check then
       compares two forms of each plane's CRC, and left the next state of
       ``g_plane[6].u_plane.u_transmit.crc[20]`` undecided within its
       conflict limit. The item was first listed as a fault of the check.
     - medium
     - Synthesis writes its operator choices, and revision B's synthesis
       builds the patched RTL following revision A's (211 of 232 operators
       built as in revision A); the pending row is withdrawn.
     - the sign-off command's equiv check on revision B (trial run
       eco2-equiv-like, then the clean run signoff-10 and the release run
       release-f)
   * - M1
     - One plane, one cell waiting, any ``CONFIG.pb_latency``: at the
       ``clk_div2`` edge that launches the cell's request the plane samples a
       stray beat, which it takes as the cell's first because it counts the
       request as outstanding from the core cycle after the pick. The lane
       sends the stray beat as words 0 and 1 and drops the cell's last beat,
       under a check word that matches.
     - high
     - A request counts as waiting from the ``clk_div2`` cycle in which
       ``pb_req_valid`` presents it.
     - config run of the testbench (beats on every plane while no request
       waits), which fails on the earlier RTL
   * - M2
     - A pick whose window starts 4, 2 or 0 core cycles before the edge where
       the div2 reset takes hold is made, but the reset clears its request
       before it leaves; the position is sent as lost, the packet buffer keeps
       the cell, and the VOQ's next request fetches it in place of the newest.
     - high
     - Picks stop from the second core edge after ``rst_div2_n`` falls, and
       the div2 reset leaves the request registers alone, so a pick made
       before that still sends its request and its cell is lost as a
       requested one.
     - lost and resets runs of the testbench, which fail on the earlier RTL
   * - M3
     - The divider-align window was formed from the asynchronous clears of
       the align synchronizers, with no retiming; a divided reset pin
       falling in the setup window of the load edge could leave the counter
       in neither phase, and the window opened before the divided resets were
       asserted (a strobe two core cycles after the pins fall gave one
       ``clk_div4`` cycle of 1,664 ps outside ``rst_div4``).
     - medium
     - Each align synchronizer is followed by two plain ``clk_core``
       flip-flops, and the window opens six core cycles after both retimed
       pins are low; the interface states the window and the order a top
       must keep.
     - align-window test of the clocking unit alone, which fails on the
       earlier RTL
   * - M4
     - The testbench accepted a picked position without a request near every
       div2 reset and moved its own packet buffer past the cell, so the lost
       and resets runs passed over M2.
     - high
     - The testbench's rule is restored: a position without a request fails,
       and only a cell whose requested beats can meet a div2 reset may be lost.
     - every testbench run, on the RTL and the netlists
   * - M5
     - The SRAM macros have a typical view only, and were timed at SS and FF
       on it with a 10% derate that nothing derives; the kit's buffer slows
       1.44 times from TT to SS, and a read path of +20.7 ps fails at 1.19.
     - medium
     - Every timing figure that includes a macro path is marked as an
       estimate. The macro paths are timed again at SS and FF with the kit's
       own corner ratios on their delays and checks, and the margin is stated.
     - macro-corners check on each product's routed layout (see Status)
   * - M6
     - The mutant draw kept the whole clocking unit out, for a reason that
       concerns its two clock-source registers alone, so no mutant of the
       reset synchronizers, the align window or ``align_mismatch`` was drawn.
     - low
     - The two clock sources stand in a module of their own, the only one
       kept out of the draw.
     - the sign-off command's mutant draw (three of its mutants now lie in
       the clocking unit, and are caught)

Status
------

The covering tests are listed above; which of them pass on the current
design, and with which figures, is recorded in the runs table.
