--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -452,8 +452,10 @@
 
 AXI4-Lite, 32-bit data, byte addresses, one access at a time. A read and a
 write that wait together are served one after the other, in either order. Unmapped or
-unaligned addresses get SLVERR and read 0. Writes to read-only registers are
-ignored and get OKAY. ``wstrb`` selects the bytes that a write changes.
+unaligned addresses get SLVERR and read 0. A write to ``REFUSED_LOADS`` or
+``LOST_CELLS`` clears that counter (see Counter clears). Writes to the other
+read-only registers are ignored. Both get OKAY. ``wstrb`` selects the bytes
+that a write changes.
 
 .. list-table::
    :header-rows: 1
@@ -465,7 +467,7 @@
    * - 0x00
      - ID
      - RO
-     - 0x54585301
+     - 0x54585302
    * - 0x04
      - CONFIG
      - RW
@@ -484,11 +486,11 @@
      - [0] sweep_done, [1] table_valid, [2] swap_pending, [3] active_table, [8] align_mismatch (W1C)
    * - 0x14
      - REFUSED_LOADS
-     - RO
+     - RO, WC
      - [15:0] refused table loads, saturating
    * - 0x18
      - LOST_CELLS
-     - RO
+     - RO, WC
      - [15:0] cells lost to a div2 reset, saturating
    * - 0x1C
      - SLOT_COUNT
@@ -515,6 +517,66 @@
 the write's response is valid. ``QUANTUM`` and ``FRAME.decay_shift`` are used
 as they stand at each pick and visit.
 
+This document describes revision B of the 1.3 GHz grade, whose ``ID`` is
+0x54585302. Release 1.1 (1.2 GHz) and revision A of the 1.3 GHz grade read
+``ID`` as 0x54585301, have no counter clears, and ignore writes to every
+read-only register.
+
+Counter clears
+~~~~~~~~~~~~~~
+
+A write to ``REFUSED_LOADS`` (WC in the table) or ``LOST_CELLS`` clears that
+counter, whatever its data and ``wstrb``. With T the ``clk_div2`` edge where
+the write's response becomes valid, the clear takes effect at one edge of
+the counter's own clock:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Counter
+     - Clock
+     - Clearing edge
+   * - REFUSED_LOADS
+     - ``clk_div4``
+     - the first ``clk_div4`` edge at or after T: T itself if T starts
+       phase 0, T + 2 core cycles if T starts phase 2
+   * - LOST_CELLS
+     - ``clk_core``
+     - T + 2 core cycles, the next ``clk_div2`` edge
+
+At the clearing edge the counter takes the events of that edge alone:
+``REFUSED_LOADS`` becomes 1 if a load is refused at that edge and 0
+otherwise, and ``LOST_CELLS`` becomes the number of cells counted at that
+edge, 0 to 8 (at most one for each plane). Events counted at earlier edges
+are dropped with the old value, and events at later edges are counted as
+usual, so saturation at 0xFFFF is unchanged and a saturated counter clears
+like any other.
+
+A cell lost to a div2 reset is counted at a core edge of its own (see
+Resets). A refused load is counted at the ``clk_div4`` edge where its
+``sched_in_first`` word is taken.
+
+The slave handles one access at a time, so a read that follows the write has
+its response formed at least eight core cycles after T, after the clearing
+edge, and returns the count since the clear. ``LOST_CELLS`` is read from a
+copy that follows the counter one core cycle later.
+
+Clears of the two counters are independent, and a second write to a counter
+starts a second clear at its own T, however soon it follows the first.
+
+A clear whose clearing edge falls while the counter's domain is in reset
+(the div4 or the core reset for ``REFUSED_LOADS``, the core reset for
+``LOST_CELLS``) has no effect: the reset holds the counter at 0. The div2
+reset does not clear the counters, and the core reset does not abandon a
+clear. A write whose response would become valid at the ``clk_div2`` edge
+where the div2 reset first clears the slave (the edge after the one where
+the ready outputs go low) gets no response, but its clear takes place, with
+that edge as T. A write accepted earlier has its response, which the div2
+reset may drop, and clears as usual. A write accepted at the edge where the
+div2 reset takes hold therefore clears ``LOST_CELLS`` at the edge where the
+first cells lost to that reset are counted, which are counted after the
+clear with every later one.
+
 STATUS and the read-only registers from 0x14 to 0x28 are read from other
 domains. A read returns a value that the register held in the four core cycles
 before the edge where its response is formed. An accepted read of one of them,
@@ -595,7 +657,12 @@
        takes hold, and ``pb_req_valid`` is otherwise low. Cells requested but
        not fully returned are lost, including those of such late requests:
        their positions send zeros with an inverted check word, and
-       ``LOST_CELLS`` counts them. Slots keep running.
+       ``LOST_CELLS`` counts them. Slots keep running. Each plane loses at
+       most one cell at each core edge, and its lost cells are counted at
+       consecutive core edges from the fourth after the ``clk_div2`` edge
+       where the reset takes hold (the second ``clk_div2`` edge after
+       ``rst_div2_n`` falls, after which the ready outputs are low), one
+       edge for each cell.
    * - rst_div4_n
      - Clears the estimator, the epoch and any table load in progress. The
        schedule port outputs are low. A swap already pending stays pending.
