=============
Design review
=============

The architecture was reviewed before any design work, from the statement of work and the architecture alone. Each
finding below is a concrete case, worked through step by step, in which the architecture as it then stood fails. The
architecture was then fixed, and the specification describes the fixed design. A bench run is a run of the top-level
testbench, selected by its ``+test`` argument. A run marked planned does not exist yet and must cover the finding before
sign-off.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a separate lane for every partition, the cut between the south and middle rows carries about 4,500 signals
       across a 70 um spine with about 4,500 vertical tracks. Beside the keep-out about 3,100 signals meet about 3,000
       tracks. Global routing overflows.
     - serious
     - Shared ray and transform-response buses, chained transform and hit arbiters with one lane per cut, no top
       registers beside the partitions, long buses on M7 over the partitions, an 80 um spine, the keep-out moved to the
       north channel, and partition pins kept 12 um from corners. The worst cut now carries about 2,360 signals against
       about 8,400 tracks.
     - Cut table in the specification, section Wiring at the cuts. Run T04 found that M7 over the partitions cannot
       carry a lane, since a wire there reaches the spine again only through a channel, so every lane crosses the
       keep-out row in the spine. With the spine's M5 and M7 straps halved and less held back on the vertical layers,
       the global route of the top on the interim partition abstract overflows 5 times (19,041 in T02). After the top's
       tree (T06) the route did not converge, because about 2,780 cells in the strips beside the keep-out took the
       lanes' tracks. With no row in the keep-out's height across the die (T07), the flow's global route after the
       tree has no overflow, and at the keep-out's cut 2,631 nets use 3,417 free spine tracks. On the rebuilt top (T15) the
       global route at the keep-out's cut carries 2,640 nets on 3,424 free spine tracks, and the detailed route ends
       with no violation.
   * - DR-2
     - A result with four hit children in cycle 0 and a result with two or more in cycle 1, both for one partition, push
       to each stack bank in cycle 4. A single-ported bank takes one write, so a frame is lost without setting the lost
       flag, and a closer hit can be missed.
     - serious
     - A four-frame write queue per bank, drained in cycles without a pop of that bank, with forwarding to pops. The
       partition takes a result only while the queues, with the frames reserved by results in flight, have room.
     - Bench runs ``stalls`` and ``bursts``, wide results held at the pipes and released together into one partition.
   * - DR-3
     - The trail rule cleared the deeper entries on every pop and erased the progress below the subtree that a restart
       resumes. In a 4-ary tree where every node hits all four children, with leaves at tree level 4 and no primitive
       hit, every restart repeats the same drops and the ray never ends.
     - serious
     - A pop raises the trail and clears the deeper entries only when its rank is greater than the recorded one. A pop
       of the recorded rank changes nothing.
     - Reference model. Bench run ``restart`` with that tree and a per-ray watchdog.
   * - DR-4
     - An instance entered with one or three TLAS frames left a BLAS ring of 7 or 5 positions. Across the wrap both
       pushes of one cycle then reach one bank, and addresses taken from the depth no longer point at the top frame.
     - serious
     - The BLAS ring always has an even length. Each level keeps a base position, and addresses come from positions,
       not from the depth. DR-16 later changed how odd counts are handled.
     - Bench run ``instances``, entering instances at TLAS depths 1 to 4 with BLAS overflow.
   * - DR-5
     - Children c0 and c1 share a 12-bit key, and c0 comes first by index. After c0's subtree, a hit in c1 lowers t_max
       below c0's exact entry distance, the pipe culls c0, and c1 becomes rank 0, which the trail skips after an
       overflow. A closer hit in c1's dropped subtree is missed.
     - serious
     - Each request carries a cull key, the key of t_max, and the pipe culls whole key values, which always form the
       tail of the order. Primitive tests keep the exact t_max.
     - Bench run ``closer_hits`` with tied keys, a closer hit and an overflow, with a pipe model that culls by key.
   * - DR-6
     - Primitive hits for two slots in consecutive cycles each need a read and a write of the world-ray store. One's
       write meets the other's read on the single port, and a closest-hit update is lost. A BLAS hit also needs the
       instance index, which only the active-ray row held.
     - serious
     - A queue of closest-hit updates on the store's one port arbiter, drained as a read then a write. A hit or
       instance-exit read of a slot waits for its pending update. The slot table keeps the current instance index.
     - Bench runs ``closer_hits`` and ``bursts``, closer hits on different slots released back to back into one
       partition.
   * - DR-7
     - With every slot busy, ``rst_n`` alone clears ``busy`` and ``wake``, the root and slot gates close, and most slots
       never see a clock edge during the reset. After the release stale slots issue and new rays land in occupied
       slots. At power-up the gated clocks stay unknown.
     - serious
     - The synchronized reset is ORed into the enable of every gate in front of flops with a reset, the synchronizers
       run on the ungated clock, and ``rst_n`` must stay low for at least 8 ``clk`` cycles.
     - Bench run ``reset_core`` with every slot busy. Four-state simulation from an unknown start (planned).
   * - DR-8
     - ``apb_presetn`` alone, or a TLAS root write in mid-traffic, changes the root in the clk domain. A ray that then
       restarts its TLAS walks another tree, or address 0.
     - serious
     - A written root is pending until no ray is in flight, and dispatch takes no new ray meanwhile. An APB reset
       crosses only a cleared enable mask.
     - Bench runs ``reset_apb`` and ``apb``.
   * - DR-9
     - After ``rst_n`` alone, a pipe returns an old response tagged with a partition and slot that a new ray now holds,
       and the new ray takes it as its own.
     - serious
     - The pipes and the transform unit are reset with ``rst_n`` by integration rule, and the testbench models them so.
       A response for a slot with no request of that kind outstanding is dropped and counted.
     - Bench runs ``reset_core`` and ``stray``.
   * - DR-10
     - The size bar was quoted as twice the estimate. The top's registers as first designed, with lane registers beside
       every partition, come to about 21,000 to 27,000 cells against 17,000.
     - minor
     - The locked ``cells`` setting is twice the estimate, and synthesis may hold 1.5 times the setting. The lane
       registers are gone.
     - Cell counts of the first mapping, in the specification, section Size.
   * - DR-11
     - The partition's units alone give about 4,000 um2 of cells before the scheduler and the sort. With 8 to 24% growth
       to routing, a core sized from the first synthesis lands at 56 to 60% utilization, and the spread of the growth
       moves it by 4 points.
     - serious
     - The outline is set from the first routed partition and frozen at RTL freeze. The first estimate is now
       18,180 um2.
     - Floorplan check script, which projects each stage to routing: run C02 holds 54.6% and run C05 54.4% after global
       routing, and the check on C05's detail-routed database passes at 54.4%. The clock report gives 54.49% on run
       C07's final database.
   * - DR-12
     - An SRAM read in cycle 6 needs its chip enable at the end of cycle 5, straight out of the 64-way pick, on a path
       that already fills the period.
     - minor
     - The chip enable is a register, loaded from an OR over the slots eligible to pop from that bank, which is formed
       beside the pick rather than from it.
     - Timing report of the SRAM enable paths in run C02: 801.9 to 870.5 ps of slack at SS when placed, 731.2 to
       753.6 ps after the clock tree; 753.1 to 814.8 ps after the clock tree in run C05; 719.9 to 745.7 ps on run
       C07's final database, after its ECO.
   * - DR-13
     - The 16 reserved bits of the ray word have no field in the request, the slot table or the world-ray row.
     - minor
     - The bits are reserved and ignored.
     - Bench run ``workload`` with random reserved bits and unchanged hit words.
   * - DR-14
     - 2987 visits per 1000 cycles is below three per cycle.
     - minor
     - No change. The bar is 2.8 G/s, which is 2987 visits per 1000 cycles at 937.5 MHz. The design aims at every pipe
       slot in steady state, and the testbench reports the measured figure.
     - Bench run ``workload``.
   * - DR-15
     - VDD and VSS bumps in a checkerboard leave no M9 strap under a column of pads that carries one rail. Each rail also
       gets one bump per 5,000 um2, twice the current per bump that the first IR estimate assumed.
     - minor
     - Bump columns alternate by rail. The top's IR share is checked early with the real bump geometry.
     - Top grid IR run with the generated bumps. In T01 VSS read 2.45% against the top's 1.6%, since its two bump
       columns reach the farthest cells over about 107 um of M8. With three of every four M8 straps on VSS and dense M7
       straps over the partitions, run T03 reads VDD 0.89% and VSS 1.44% on the placed top, with the interim partition
       abstract.

Second review
=============

The changes that followed the first review were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - A ray enters an instance with one TLAS frame left. To keep the count even, the entry drops that frame and sets
       the TLAS lost flag. After the instance the TLAS restarts, replays the path to the same instance leaf, again finds
       one frame left, and the ray restarts forever.
     - serious
     - The TLAS keeps odd counts and leaves the position after its head unused, so the BLAS ring still has an even
       length (8, 6, 6, 4 or 4 positions for 0 to 4 frames kept). The trail also advances at a restart (DR-19).
     - Bench runs ``instances`` and ``restart``.
   * - DR-17
     - On a spine link with ready registered at both ends, the ready round trip is four cycles. The sender goes on
       sending while a falling ready travels back, so a two-entry receiver overflows and transfers are lost.
     - serious
     - Credit links with four credits for node requests and results, matching the four-cycle round trip, and two for
       rays and transform responses. Accept links for the chained transform and hit arbiters.
     - Bench run ``stalls``.
   * - DR-18
     - After ``rst_n`` alone, the clk domain's enable mask and TLAS root return to their reset values while the APB
       registers keep theirs, so the core runs with a configuration that no longer matches the registers.
     - serious
     - After every reset of the clk domain, the enable mask and TLAS root are sent again from the APB registers, and
       ``ray_in_ready`` stays low until they arrive.
     - Bench run ``reset_core``.

Found while writing the reference model
=======================================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - A restart without advancing the trail replays the subtree of the last popped frame, because the trail still holds
       its rank. That subtree is already finished, so it is walked again after every restart. If it is an instance
       leaf, each entry drops TLAS frames and sets the lost flag again, and the ray loops forever.
     - serious
     - At a restart the trail advances past the last popped frame, with a carry to the tree level above after rank 3.
       A carry out of tree level 1 finishes the level.
     - Reference model. Bench runs ``restart`` and ``instances``.
