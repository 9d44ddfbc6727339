=========================
Bunting-RTU specification
=========================

Bunting-RTU is the traversal sequencer of a GPU ray-tracing core. It holds up to 288 rays and walks each one through a
top-level acceleration structure (TLAS), into at most one level of instances, and through their bottom-level structures
(BLAS). It computes no geometry. Node tests go to three external intersection pipes, and instance transforms go to an
external transform unit. The block runs at 937.5 MHz in ASAP7. The GPU has 48 copies, one per shader multiprocessor, so
the block's idle power counts 48 times over.

What you see at the ports and registers is given in the interface document. This document describes the design behind
them.


Design
======

The block is six identical hardened traversal partitions around a top-level spine that runs north to south.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Partition
     - ``traversal_partition``
     - ``u_partition_0`` to ``u_partition_5``
     - ``signoff/traversal_partition.toml``
   * - Top
     - ``bunting_rtu``
     - the block
     - ``signoff/bunting_rtu.toml``

Partitions 0 to 2 stand west of the spine from south to north, and partitions 3 to 5 stand east of it from south to
north. The east copies are the same layout placed mirrored about the vertical axis (orientation MY), so every partition's
ports face the spine. The top instantiates the partitions without a parameter override.

Partition units
---------------

Each partition holds ``SLOTS`` ray slots with their state in flops, and the following units. ``SLOTS`` is 48, which
gives the block 288 slots (see `Size`_).

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Slot table
     - Holds each slot's state in flops behind two clock gates per slot (see `Slot state`_).
   * - Scheduler
     - Picks one ready slot per cycle by round robin, in one cycle from the ready flops.
   * - Result unit
     - Runs every event that changes a slot (see `Event pipeline`_). It sorts an internal node's hit children by entry
       key and child index, and updates the closest hit on a primitive hit.
   * - Stack controller
     - Pushes and pops 64-bit frames in two banks through a four-frame write queue per bank.
   * - Descent unit
     - On an instance leaf, keeps the TLAS frames and requests the transform. When the BLAS is finished, restores the
       world ray and the TLAS state. Reads the hit word of a finished ray and sends it to the top.
   * - Ray store
     - Two ``sram_64x256`` wrappers around ``fakeram7_64x256``: the world-ray store (world ray and closest hit) and the
       active-ray store (the ray of the current level).
   * - Stack banks
     - Two ``sram_256x64`` wrappers around ``fakeram_256x64``, interleaved by stack position.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Ray dispatch and slot allocation
     - Keeps a free-slot map per partition, picks an enabled partition with a free slot (most free slots first, then
       the lowest partition number), takes its lowest free slot, and sends the ray on one bus shared by all
       partitions.
   * - Crossbar
     - Matches up to three partitions that hold a node request with up to three pipes with room each cycle, in a
       priority order that rotates every cycle. Any partition can reach any pipe.
   * - Return path
     - Holds up to eight results for each pipe, which can leave in any order. Every cycle it matches the pipes to the
       partitions, at most one result per partition, and routes each result by its tag over the pipe's own result
       lane.
   * - Transform arbiter
     - A chain of round-robin arbiters along the spine with one 288-bit lane at any cut. The response goes back on one
       shared bus with a valid for each partition.
   * - Hit return
     - A chain of arbiters like the transform arbiter's, with one lane at any cut. It frees the slot when the hit
       leaves at ``hit_out``.
   * - APB registers
     - Control, partition enable mask, TLAS root, status and counters, in the ``apb_pclk`` domain.
   * - Crossings
     - Reset synchronizers, the configuration crossing to ``clk`` and the counter samples back to ``apb_pclk``.

The top writes the partition number into bit positions [8:6] of every node request and transform request tag, and routes
results and responses back by it. Spare bits are not carried along the spine. The top drives them 0 on the buses to the
partitions (ray bits [255:240], transform response bits [255:249]) and at its outputs (node request bits [287:278],
transform request bits [287:265], hit bits [127:104]).


Ray walk
========

A ray has at most one request outstanding, either a node request or a transform request, so its sequence of visits does
not depend on timing. The rules below therefore give one visit sequence and one result for each ray, whatever the pipes'
latency and the other rays' traffic. The reference model and the RTL implement exactly these rules.

Each level (TLAS and BLAS) has its own stack ring, lost flag, restart trail and last popped frame. Tree levels count from
the root of a level, which is at tree level 0.

Walking a level
---------------

1. A new ray starts in the TLAS with an empty ring, its lost flag clear, its trail zero and no last popped frame. It
   issues the TLAS root, the address on the partition's ``tlas_root`` input.
2. Every node request carries the node address, the origin and direction from the active-ray row, the current t_max, the
   cull key (see `Culling`_) and the level bit.
3. An internal result at tree level d gives a hit mask and an entry key for each of four children. The hit children are
   sorted by key and then by child index, and a child's rank is its position in that order (0 to 3). Children whose rank
   is below the trail at tree level d + 1 are skipped. The rest are pushed farthest first, so the nearest child is on top.
   Each frame holds the child's address (child base plus child index), its entry key, tree level d + 1 and its rank.
4. When nothing is outstanding and the ring is not empty, the slot pops its top frame. If the frame's key is greater than
   the key of the current t_max, the frame is discarded without a request. Otherwise its node is issued.
5. A primitive hit sets t_max to t and records the primitive id and the instance index. The instance index is 16'hFFFF
   for a primitive found in the TLAS. The pipe reports a hit only for t below t_max, and the partition trusts the
   result's kind without comparing t again. A primitive miss changes nothing. The slot then pops again.
6. When the TLAS ring is empty, nothing is outstanding and the TLAS lost flag is clear, the ray is finished. The hit word
   is read from the world-ray row and sent to the top with status hit if a primitive hit was recorded, or miss otherwise.
   The partition frees the slot when the word leaves it.

Entering and leaving an instance
--------------------------------

An instance leaf in the TLAS enters the instance:

1. The TLAS keeps its newest frames, at most four. Older frames are dropped and the TLAS lost flag is set.
2. The BLAS ring is laid out in the positions that the kept frames leave free (see `Stack`_).
3. The slot sends a transform request with the instance address, the world ray and t_max as it is at the entry.
4. The transform response writes the object origin, object direction, BLAS root and instance index into the active-ray
   row. The slot switches to the BLAS with an empty ring, its lost flag clear, its trail zero and no last popped frame,
   and issues the BLAS root.

When the BLAS ring is empty, nothing is outstanding and the BLAS lost flag is clear, the slot leaves the instance. The
world ray is copied back into the active-ray row, and the level returns to the TLAS with its ring, lost flag, trail and
last popped frame as the entry left them. The TLAS then goes on as after any result. It pops if its ring holds frames,
restarts if the ring is empty with the lost flag set, and otherwise finishes the ray.

The entry may leave the TLAS ring empty with its lost flag set. The TLAS restart then waits until the slot leaves the
instance, and its trail advance passes the instance leaf, so the ray does not enter that instance again.

Stack
-----

Each slot owns eight stack positions, 0 to 7. Position p lives in bank p[0] at bank address {slot, p[2:1]}, so
consecutive positions alternate banks and the two pushes of one cycle always go to different banks.

Each level uses a ring of positions described by a base, a length, a head (the position of the top frame) and a count.
The TLAS ring always has base 0 and length 8. A new ray's TLAS head is position 0, so its first push goes to position 1.
At instance entry, with k TLAS frames kept and the TLAS head at h, the BLAS ring is laid out as follows (positions
modulo 8). It starts empty with its head at base + length - 1, so its first push goes to its base.

.. list-table::
   :header-rows: 1

   * - TLAS frames at entry
     - Frames kept (k)
     - TLAS lost flag
     - BLAS base
     - BLAS length
   * - 0
     - 0
     - unchanged
     - h + 1
     - 8
   * - 1
     - 1
     - unchanged
     - h + 2
     - 6
   * - 2
     - 2
     - unchanged
     - h + 1
     - 6
   * - 3
     - 3
     - unchanged
     - h + 2
     - 4
   * - 4
     - 4
     - unchanged
     - h + 1
     - 4
   * - 5 to 8
     - 4
     - set
     - h + 1
     - 4

The BLAS ring is always even, so its positions alternate banks across its wrap as well. An odd ring would put the last
and first positions in one bank, and the two pushes of a cycle could then meet on one single-ported bank. With an odd
number of TLAS frames kept, the position after the TLAS head stays unused. The TLAS keeps at most four frames, so the
BLAS ring has at least four positions and one internal result's four children always fit.

Odd counts are kept rather than dropped to an even number because a drop sets the TLAS lost flag. A ray that enters an
instance with one TLAS frame left would drop it, restart the TLAS after the instance, find the same instance leaf with
one frame left, and repeat this forever.

Overflow and restart
--------------------

A push onto a full ring overwrites the level's oldest frame and sets the level's lost flag. The oldest frames belong to
the shallowest, farthest subtrees, so the walk goes on with the nearest work.

When a level's ring runs empty with its lost flag set, the level restarts from its root (the TLAS root, or the BLAS root
from the active-ray row). A restart must skip the subtrees that are finished and keep the progress below the one in
progress. The restart trail does this. It holds, for each tree level 1 to 12, the rank of the child whose subtree is in
progress, in two bits. It changes at three points:

* A pop whose rank is greater than the trail at its tree level raises the trail there to that rank and clears the
  deeper entries. A pop of the rank already recorded changes nothing, so a replay keeps the entries below it.
* A push skips the children whose rank is below the trail at their tree level, because their subtrees are finished.
* A restart first advances the trail at the last popped frame (tree level L, rank r). The entry at L becomes r + 1 and
  the deeper entries are cleared. If r is 3, the entry at L becomes 0 and the entry at L - 1 is advanced in the same way
  from its recorded value. A carry out of tree level 1 means that the level is finished. The slot then exits the
  instance or finishes the ray at once, as for an empty ring with the lost flag clear, without issuing the root.
  Otherwise the lost flag is cleared, the last popped frame is forgotten and the root is issued again.

After every pop the trail entry at the popped frame's tree level equals the frame's rank, because pushes skip the ranks
below the trail. The slot therefore stores only the tree level of the last popped frame and takes its rank from the
trail.

The advance is needed because a ring can only run empty after a pop that pushed nothing, so the subtree of the last
popped frame is finished when the restart begins. Without the advance, the replay would walk that subtree again after
every restart. If it is an instance leaf, the ray enters the instance again, the entry drops TLAS frames and sets the
lost flag again, and the ray never finishes. With the advance, every restart moves the trail forward in depth-first
order, so every ray ends.

Culling
-------

The key of a non-negative float t is key(t) = t[30:19], its exponent and the top four mantissa bits, which is monotonic
in t. Every node request carries the cull key, key(t_max) for the current t_max. The pipe reports a child as hit only if
its box is hit and its entry key is at most the cull key. Primitive tests use the exact t_max. All compares of t are
unsigned compares of the bit patterns.

Culling removes whole key values, which always form the tail of the (key, child index) order, so the ranks of the
remaining children stay as they were when a closer hit lowers t_max. The trail refers to ranks and stays valid. Culling
by the exact t_max would break this when two children share a key. The first could be culled while the second stays,
the second would then move to rank 0, and a restart would skip it and miss a closer hit in its subtree.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Internal result at tree level 12 with a non-empty hit mask
     - The ray ends with status error.
   * - Instance leaf in a BLAS
     - The ray ends with status error.
   * - Node result or transform response for a slot with no request of that kind outstanding, or for a slot number of
       ``SLOTS`` or more
     - The partition drops it and pulses ``stray_response``, and the top counts it. No ray changes.
   * - Node result or transform response whose tag names partition 6 or 7, or a partition that holds no ray
     - The top drops it and counts it in the same counter.

A ray that ends with status error returns its hit word at once, with the fields given in the interface document.

A node request is outstanding from the cycle it enters the ``node_req`` edge register until its result is taken. A
transform request is outstanding from the cycle it enters the ``transform_req`` edge register until its response has
been checked. A node stray and a transform stray in the same cycle give two ``stray_response`` pulses in consecutive
cycles.


Partition pipeline
==================

Every next node goes through the stack. An internal result pushes its hit children and the issue pops the top frame,
so the stack read is part of every turnaround. The turnaround runs from a result in the ``node_rsp`` edge register to the
next request in the ``node_req`` edge register. The specification's limit is eight cycles without contention. The
design takes six after any result, internal or primitive, because every event passes the same three-stage pipeline.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Result in the ``node_rsp`` edge register. Event selected, slot-table event read.
   * - 1
     - Children ranked by key, issued pop and trail rule applied, new slot fields formed.
   * - 2
     - Ring positions, frames and next action. Slot fields, pushes and ready flag written at the end of the cycle.
   * - 3
     - Scheduler pick. Stack bank and active-ray store addresses and enables registered.
   * - 4
     - Stack bank and active-ray store read, slot-table issue read.
   * - 5
     - Popped or forwarded frame, cull check, request assembly.
   * - 6
     - Request in the ``node_req`` edge register.

A result that waits for the event pipeline, an SRAM port, a write queue or a ``node_req`` credit counts as contention.
Seven to nine cycles were measured under contention.

At the block's ports the top adds five ``clk`` edges to this path. Two carry a result from the pipe port's queue entry
through the result lane into the ``node_rsp`` edge register. Three carry the request from the ``node_req`` edge register
through the top's receive queue and the pipe request register to the transfer. The bound at the ports is therefore
8 + 5 = 13 ``clk`` edges from a result accepted at ``pipeK_rsp`` to the request for its nearest child accepted at a pipe
request port, and the testbench checks it without contention.

Event pipeline
--------------

Every change to a slot passes the result unit's three-stage event pipeline: node results, discarded pops, instance
exits, transform responses and new rays. One event enters per cycle, with discards first, then instance exits,
transform responses, new rays and node results last. The issue path only reads the slot and records the popped frame's
tree level and rank. A pop's change to the ring (head and count), its trail rule and the last popped level are applied
when its result or its discard comes back through the event pipeline.

A node result is taken from the ``node_rsp`` receive entries only when the queues behind it have room:

* internal result: for each stack bank, the write queue's occupancy plus the frames that the results in the event
  pipeline have reserved is at most 2. A result reserves one frame per bank for one or two hit children and two for
  three or four.
* primitive hit: the closest-hit queue's occupancy plus the hits in the event pipeline is at most 3.
* instance leaf: the transform request queue's occupancy plus the entries in the event pipeline is at most 1.

The ``node_rsp`` credit returns when a result is taken or dropped as stray, so a result that waits for room holds its
receive entry.

Issue
-----

The scheduler picks among the ready slots whose resources are free in the next cycle. A root or a pop needs a
``node_req`` credit and a free active-ray store port, and a pop also needs its bank (see `SRAM ports`_). An exit, a
finish or an error needs the descent unit, which has at most one of them in flight. A pick reserves a ``node_req``
credit, and a discarded pop returns it at once because it sends no request.

SRAM ports
----------

Every SRAM is single-ported, so each has one arbiter and no unit assumes a free port.

* Stack banks. Each bank has a four-frame write queue. A pop takes the bank's port in the cycle after its pick, and in
  any other cycle the oldest queued frame is written. A pop of an address held in the queue gets the newest queued frame
  for that address. The scheduler holds pops of a bank whose queue holds three or more frames, so the queue drains.
* World-ray store. One port serves, in this priority: the write of a closest-hit update, a new ray's write, the read of
  a closest-hit update, the world-ray read for a transform request, and a hit or exit read. Closest-hit updates (slot,
  primitive id, instance index) wait in a four-entry queue. Each is drained as a read and, two cycles later, a write of
  the merged row. A hit read or an exit read of a slot waits while that slot has an update queued.
* Active-ray store. A write (new ray, transform response, instance exit) is scheduled one cycle ahead and takes the port
  from the issue read in that cycle.
* SRAM chip enables are registers. A stack bank's enable is loaded from an OR over the slots that are eligible to pop
  from that bank, formed beside the pick rather than from it, so the enable never waits for the 48-way pick.


Internal formats
================

The words at the ports are defined in the interface document, section Word formats. The internal words follow. Bit 0
is the least significant bit.

Stack frame
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - Node address
   * - [43:32]
     - Entry key
   * - [47:44]
     - Tree level (1 to 12)
   * - [49:48]
     - Rank
   * - [63:50]
     - Zero

World-ray row
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - World origin x [31:0], y [63:32], z [95:64]
   * - [191:96]
     - World direction x [127:96], y [159:128], z [191:160]
   * - [207:192]
     - Ray id
   * - [239:208]
     - Closest-hit primitive id
   * - [255:240]
     - Closest-hit instance index

A new ray's row starts with primitive id 32'hFFFF_FFFF and instance index 16'hFFFF, the values that a miss returns.
The closest hit distance is the slot's t_max and lives in the slot table. The ray's reserved bits are not stored.

Active-ray row
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - Origin of the current level, x [31:0], y [63:32], z [95:64]
   * - [191:96]
     - Direction of the current level, x [127:96], y [159:128], z [191:160]
   * - [223:192]
     - BLAS root
   * - [239:224]
     - Instance index
   * - [255:240]
     - Zero

In the TLAS the active-ray row holds the world ray, with the BLAS root and instance index zero. The slot table keeps the
current instance index for closest-hit updates, so the issue path reads only bits [223:0].

Slot state
----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Next action (wait, issue the root, pop, leave the instance, finish, error)
     - 3
   * - Level (TLAS or BLAS)
     - 1
   * - t_max
     - 32
   * - Current instance index
     - 16
   * - Hit recorded
     - 1
   * - TLAS ring head and count
     - 7
   * - BLAS ring base, length, head and count
     - 12
   * - Lost flag, for each level
     - 2
   * - Restart trail, for each level (12 entries of 2 bits)
     - 48
   * - Tree level of the last popped frame, for each level (0 for none)
     - 8
   * - Issued frame (tree level and rank)
     - 6

A slot holds 136 bits, so the slot table is most of the partition's flops. Each slot has two clock gates, one for the
130 bits that the event pipeline writes and one for the 6-bit issued frame that the issue path writes. Both are enabled
one cycle ahead from registers.


Top
===

Ray dispatch
------------

Dispatch keeps a free-slot map and a ray credit count for each partition. In every cycle without a send it registers its
choice: the enabled partition with a ray credit and the most free slots, ties to the lowest partition number, and that
partition's lowest free slot. A send uses the registered choice, so dispatch sends at most one ray every two cycles. The
ray goes out on the bus shared by all partitions, with a valid for each. The top marks a slot free one cycle after its
hit word transfers at ``hit_out``, so a new ray never lands in a slot that is being freed.

The input skid buffer takes rays while some enabled partition has a free slot, the core has its configuration and no
root is pending. A ray in the skid buffer is not yet in flight, because it holds no slot.

The TLAS root that the partitions see changes only while no partition holds a ray. When a new root arrives from the APB
domain it waits as pending, and dispatch sends no ray, until every slot map is free. The root is then applied, and rays
that waited in the skid buffer walk the new root. Every ray therefore walks one tree.

Crossbar and return path
------------------------

The crossbar sits at the north end of the spine beside the pipe ports. Each partition's node requests land in a
four-entry receive queue there. The partitions' priority order rotates by one every cycle and never depends on the
cycle's match, which already fills the period. The n-th requesting partition in that order goes to the n-th pipe with
room, counted by pipe index. Each pipe has a two-entry output queue whose head is the pipe request register.

Each pipe result enters that pipe's result queue of eight entries at its port, and ``pipeK_rsp_ready`` falls while
the queue is full. The results in a queue can leave in any order. A partition takes at most one result per cycle, and
only with a ``node_rsp`` credit. Every cycle the three pipes are matched to partitions in turn, starting from a first
pipe that rotates every cycle. Each pipe picks, round robin, one of the partitions that it holds a result for and that
no earlier pipe has taken in this cycle, and sends its oldest result for that partition on its own result lane. The
match starts from registered counts of each pipe's results for each partition, checked against the partitions'
credits, because deriving them from the queue entries would add five gate levels in front of the match. Each
partition takes its data from the lane that a registered select names.

A first-in first-out queue for each pipe would block at its head behind another pipe's result for the same partition,
even while the results behind it name partitions that could take them. Such queues held the workload run to about
2.43 visits per cycle, which is why results leave each queue in any order.

A node result or transform response whose tag names partition 6 or 7, or a partition that holds no ray, is dropped at
the top and counted as a stray response. Each pipe's queue drops at most one such result per cycle.

Transform and hit lanes
-----------------------

The transform requests and the hits of the six partitions share one lane each along the spine. Each lane is a chain of
round-robin arbiters that ends in a landing register and the output register at the south end. A word is granted only
while those two registers will hold at most two words, so a chain moves at most two words every three cycles. The
transform response goes back on one shared bus with a valid for each partition.

Configuration crossing
----------------------

The enable mask and the TLAS root cross from ``apb_pclk`` to ``clk`` as one message, with a four-phase request and
acknowledge handshake. The message stays stable in the APB domain while the request is high. It always carries the
enable mask. It carries the root, with a flag, only when a root was written since the previous message or the core has
no configuration. The clk domain uses the mask at once and holds a flagged root as pending (see `Ray dispatch`_). A
write starts a message once the previous handshake has closed, and writes made meanwhile go in the next message with
the latest values.

The clk domain keeps a configuration-valid flag, which ``rst_n`` clears. While it is clear, the core has no
configuration and asks for a full resend. The APB domain then sends the current register values with the root flag set,
and the input skid buffer takes no ray. The resent values are the registers' values after the reset has ended, so a
write made while ``rst_n`` is low is not lost.

A request raised before or during ``rst_n`` carries a message that was loaded earlier and can miss such a write. From
``rst_n`` the clk domain therefore refuses every request until the APB domain has dropped its request and answered
on a second line that crosses beside the request. The APB domain then starts a fresh transfer loaded from its
current registers, so a stale message is never delivered. ``ray_in_ready`` stays low until that transfer has arrived.

After ``apb_presetn`` the APB domain sends one message with a cleared mask and no root, unless ``ENABLE`` was written
before that transfer started, which is as soon as the previous handshake has closed, or the core is waiting for its
configuration. In those cases the register values go. A later write follows in the next transfer. At power-on the core
therefore gets the registers' reset values, mask 0x3F and root 0. Each side of the handshake is reset by its own
domain, and the handshake recovers from a reset of either domain alone.

Status and counters
-------------------

``STATUS[0]`` is ``rst_n`` after the top's synchronizer, brought to ``apb_pclk`` through a two-flop synchronizer, so a
reset pulse shorter than one ``apb_pclk`` period may not show. ``STATUS[1]`` is high from a ``TLAS_ROOT`` write, or from
a resend that carries the root, until that root is applied in the clk domain. ``STATUS[2]`` is high while writes wait to
be sent, a message is in flight or the core waits for its configuration. After ``rst_n`` it reads 1 from at most 3
``apb_pclk`` cycles after ``rst_n`` falls until the resent configuration is in use.

The counters count in the clk domain, and ``rst_n`` clears them. ``NODE_VISITS`` counts transfers at the pipe request
ports, and ``STRAY_RESPONSES`` counts the partitions' ``stray_response`` pulses and the words that the top drops because
their tag names partition 6 or 7 or a partition that holds no ray. All four are sampled at one clock edge every 64
``clk`` cycles once the previous sample has crossed, and the sample crosses to the APB domain with the same kind of
handshake. The APB copies read 0 after ``apb_presetn`` until the first sample taken after ``apb_presetn`` fell arrives.
A request that is still up when the APB domain leaves reset is acknowledged without loading its sample, because its
snapshot can be older than the reset.


Internal links
==============

Every partition input and output is registered inside the partition, and the top registers it again at the far end of
the spine. A boundary path is therefore one flop, one wire and one flop, and a spine path (about 400 um on M7) takes one
cycle. Because ready would be registered at both ends, a ready round trip takes four cycles, and a two-entry receiver
would lose words. The links therefore use credits or accepts.

Credit links
------------

.. list-table::
   :header-rows: 1

   * - Link
     - Direction
     - Credits
   * - ``node_req``
     - Partition to top
     - 4
   * - ``node_rsp``
     - Top to partition
     - 4
   * - ``ray``
     - Top to partition
     - 2
   * - ``transform_rsp``
     - Top to partition
     - 2

The sender's credit counter resets to the number in the table. The sender sends a word (valid high for exactly one
cycle, data in its edge register) only while it holds a credit, and decrements the counter. The receiver holds that many
words, counting its edge register as one, and pulses credit for one cycle per freed entry. Words are never dropped or
duplicated. On ``node_req`` the partition reserves the credit at the pick, and a discarded pop returns it. On
``node_rsp`` the partition frees an entry when it takes the result or drops it as stray.

The credit round trip is four cycles. In turn, the word reaches the far edge register, the entry is freed, the credit
is registered, and the credit reaches the sender's edge register. Four credits therefore carry one word per cycle. Two
credits give one word per two cycles, which is enough for rays and transform responses.

The ``node_req`` credit is reserved at the pick, three cycles before the request reaches the edge register. To shorten
its round trip, the partition spends a returning credit in the cycle that it arrives in the partition's edge register,
one cycle before the counter holds it. A credit reserved by a pick in cycle 3 of the turnaround (see `Partition
pipeline`_) follows its request into the ``node_req`` edge register in cycle 6 and the top's receive queue in cycle 7.
It is registered in the top in cycle 8 and spent again by a pick in cycle 9. A partition therefore issues at most four
node requests in any six cycles, more than the half request per cycle that each of the six partitions needs for three
visits per cycle.

Accept links
------------

The transform request and hit links use accepts, because their chained arbiters take one word per cut per cycle. The
partition holds valid and data in its edge register until a one-cycle accept pulse comes back. The top takes each word
exactly once. It grants the word in cycle g, which loads it into the landing register, and sends the accept pulse in
cycle a = g + 1. It masks that partition until cycle a + 3 and reads its valid again then, so the partition must show
valid low or its next word from cycle a + 3. The partition registers the pulse in cycle a + 1 and shows valid low from
cycle a + 2. A partition is granted at most once every four cycles, which is enough for transforms and hits.

Partition clock enable
----------------------

Each partition drives ``busy``, high while any slot is occupied, any link word, queue entry or pipeline stage is held,
or any ``node_req`` credit is still with the top. The top drives ``wake`` from a register for each partition. It sets
``wake`` while the partition holds a ray, when a ray is sent to it, and while the partition is enabled and a ray waits
in the input skid buffer or ``ray_in_valid`` is high. The top also asserts ``wake`` at least one cycle before any node
result or transform response that it sends to the partition. A stray for a partition that holds no ray is dropped at the
top (see `Crossbar and return path`_), so it never reaches a partition whose clock may be gated. Credit and accept
pulses reach a partition only while its ``busy`` is high.

The partition registers ``wake``, and its root clock gate is enabled by ``busy``, the registered ``wake`` or the reset.
It registers ``tlas_root`` only while ``busy`` is low, so the root that it uses stays fixed while it holds any ray.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 1066.67 ps (937.5 MHz)
     - 10 ns
     - Everything except the APB slave and its registers
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB slave and register file

The main clock is half the 1.875 GHz command clock of the chip's 15 Gb/s GDDR6, so the shader and memory clocks stay
ratio-locked. The timing modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is held at 1 by case analysis and
both clocks are timed at 10 ns. The constraints are written in ps and fF, and design.json in ns.

Resets
------

``rst_n`` resets the clk domain and ``apb_presetn`` the APB domain. Both are active low, asserted asynchronously and
released through a ``reset_sync`` two-flop synchronizer on the ungated clock of their own domain. Every other flop uses
a synchronous reset from the synchronized reset, because no ASAP7 scan flop has an asynchronous reset. Data registers
that a valid bit qualifies carry no reset. While a reset or its synchronizer is active, no port of that domain accepts a
transfer. Every valid and ready output of the top is ANDed with the synchronized reset, so it falls at once when
``rst_n`` is asserted. ``apb_pready`` is low during ``apb_presetn`` and for the first ``apb_pclk`` cycle after its
synchronizer releases, so the read data of an access that waited through the reset is registered outside it.

The top synchronizes ``rst_n`` once and drives every partition's ``rst_n`` port from that synchronized reset. The
partition synchronizes it again and registers the result, so its reset ends 3 ``clk`` edges after its ``rst_n`` port
rises, 5 edges after the block's ``rst_n`` rises. No word from the top reaches a partition before then.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum width
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The synchronized reset must open every clock gate through the registered gate enables, and every flop must then
       see an edge with the reset asserted. Eight cycles cover this with margin.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - The reset opens the APB domain's clock gates through their enables, and every flop must then see an edge with
       the reset asserted. The APB domain has no registered gate enable, so four cycles leave margin.

Both clocks must run while their reset is asserted.

``rst_n`` alone drops every ray in flight and returns no hit word for them. The intersection pipes and the transform unit
are reset with ``rst_n`` by integration rule, so no response crosses a reset of the clk domain. The APB registers keep
their values, and the enable mask and TLAS root are sent again from the registers. The block accepts no ray until they
have arrived, because otherwise the clk domain would run with a configuration that no longer matches the registers.

``apb_presetn`` alone returns the APB registers and counter samples to their reset values. While the APB domain is in
reset nothing crosses, and the clk domain keeps its mask and root. Once the APB domain leaves reset, its first message
carries a cleared enable mask and no root, unless ``ENABLE`` was written before that message started or the core is
waiting for its configuration. Dispatch stops, and the rays in flight finish on the root they started with and return
their hit words. The clk-domain root stays, because the reset value of ``TLAS_ROOT`` is not a tree. Dispatch resumes
when a write of ``ENABLE`` or ``TLAS_ROOT`` sends the ``ENABLE`` register.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` or a stronger drive behind the ``clock_gate`` wrapper, with SE tied to ``scan_en``.
The gating levels are:

* a root gate in each partition, enabled by ``busy``, the registered ``wake`` or the reset
* two gates per slot, enabled one cycle ahead from registers of the pipelines that write the slot
* one gate per wide data register (link entries, pipeline stages, request assembly, lanes and buses)
* SRAM chip enables, low except on an access

In the clk domain every enable comes from a register, because the enable paths would otherwise land on paths that
already fill the period. The input entries at the block's ports are a deliberate exception. Their gate enables take the
port valid through one or two gates, because an entry must be clocked in the cycle that its word arrives. The valid
arrives 425 or 530 ps into the cycle, which leaves at least 504 ps for those gates and the ICG's setup. An output
register takes the incoming ready in the same way (see `Timing`_). The APB domain's gates decode the APB inputs
directly, because its 10 ns period leaves 5 ns inside.

The synchronized reset is ORed into the enable of every gate in front of flops that have a reset, and the reset
synchronizers run on the ungated clock, so every such flop sees clock edges while the reset is asserted. Gates in front
of registers without a reset have no reset term.

Scan
----

Every flop is scanned except the reset synchronizers. ASAP7 scan flops (``SDFH*``) have only a QN output, so the chains
invert at every stage, and a chain of odd length returns its input inverted. Chains stay within one clock domain, and no
chain ends on a synchronizer's first stage. Each partition chain begins and ends on the flops nearest its own scan pins
on the east edge, so that the partition's clock-to-``scan_out`` arc carries no long wire into the top's budget.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
   * - 0 to 23
     - Partition p, chain k is p * 4 + k
     - ``scan_in`` and ``scan_out``, wired straight through the top
   * - 24 to 27
     - Top, ``clk``
     - ``scan_in[27:24]``, ``scan_out[27:24]``
   * - 28
     - Top, ``apb_pclk``
     - ``scan_in[28]``, ``scan_out[28]``

The chains shift at 100 MHz. Hold both resets high while you shift.


Performance and power
=====================

Throughput
----------

The block sustains three node visits per cycle, one for each pipe, with at most one issue per partition per cycle. The
specification's bar is 2.8 G/s, which is 2.8 / 0.9375 = 2.987 visits per cycle, or 2987 visits per 1000 cycles. The
testbench's workload run measures 2999 visits per 1000 cycles. Its partial run, with rays in two of the six partitions,
measures 1233.

A ray issues again only after its result has come back, so sustaining three visits per cycle needs at least 3 x R rays in
flight, where R is the round trip in cycles (turnaround, the top's request and return paths and the pipe latency). A
round trip of 40 cycles needs 120 rays. The block's 288 slots (``SLOTS`` = 48) cover a round trip up to 96 cycles.

Power targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Idle power, the standard-cell power with no rays in flight and APB running
     - At most 15% of full load
     - Project script on the routed netlists, with the testbench's idle run
   * - Partial-load power, with rays in two of six partitions
     - At most 60% of full load
     - Project script, with the testbench's partial run
   * - SLVT cells
     - At most 32% of cells at each level
     - Project script

At idle every partition's root gate is closed and every SRAM enable is low, so what remains is the clock trunk up to the
gates, the top's ungated control, the APB domain and leakage. Partial load is the tighter target. Two partitions can
issue at most two visits per cycle, two thirds of full load's work. The 60% holds because the four idle partitions' root
gates remove their clock and slot-table power, which does not scale with the issue rate. Synthesis maps to RVT cells,
and timing repair uses LVT and SLVT only where a path needs them.


Budgets
=======

Timing
------

Setup closes at SS, 0.63 V, 100 C with 5% OCV on cells and nets. Hold closes at SS and FF. The clock uncertainty is 32 ps
for setup and 8 ps for hold. Every top port is registered at the block edge, including every ready, so no combinational
path runs from one port to another. The time left inside the block is the period less the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside
   * - Ray and hit ports
     - 530 ps
     - 1066.67 - 530 - 32 = 504 ps
   * - Pipe and transform ports
     - 425 ps
     - 1066.67 - 425 - 32 = 609 ps
   * - APB ports (on ``apb_pclk``)
     - 5 ns
     - 10000 - 5000 - 32 = 4968 ps
   * - Partition ports
     - 800 ps
     - 1066.67 - 800 - 32 = 234.67 ps
   * - Every port in ``shift``
     - 5 ns
     - 4968 ps

Inside a partition, a port path is one edge register placed at the pin, so 234.67 ps covers the clock-to-output or
the setup and the short wire. The top then has 800 ps for the spine path between a partition's edge register and its
own register at the far end. The inside figures include the input buffer, the wire and the setup of the edge register.
An output register may take the incoming ready as its load enable, within the same inside figure.

For hold, a partition's data input takes at least 20 ps outside, in both modes: every such input comes from a register
through its clock-to-output and at least one buffered wire of the spine. Its outputs and the top's own ports take no
minimum outside delay. The top times the hold of each partition input against the partition's timing model, so it
must deliver those 20 ps, which its spine wires give with room.

Each data input of a partition takes an edge of at most 80 ps, at every corner. The partition's timing model gives
each input one setup and one hold figure; its setup figures are found at an 80 ps edge and its hold figures at a
sharp one, so both are safe for any edge within the limit, and the model carries the limit on each input pin, where
the top's repair and sign-off read it. The same holds for the top's own views.

The SRAM macros come with a typical view only (TT, 0.7 V, 25 C). Their SS and FF views are that view scaled by the
kit's own flop, ``DFFHQNx1_ASAP7_75t_R``, whose clock-to-output at a sharp clock and light load is 1.52 times its
typical figure at SS and 0.71 times at FF (the larger of rise and fall at SS, the smaller at FF). Every delay of a
macro scales by that factor and its output transition by the flop's, 1.63 and 0.69. Its setup and hold checks scale by
1.52 at SS and keep their typical 50 ps at FF, so no check gets easier. A clock-to-output of 218 ps is then 331 ps at
SS and 155 ps at FF. On top of the scaling the macros carry a 10% derate, early and late, in place of the 5% of other
cells. The scaling is an estimate, so every slack of a path that starts or ends at a macro, and every figure built on
the partition's timing, rests on estimated SRAM views. ``scripts/sram_corner_lib.py`` writes the views from the kit's
files, and ``make sram-paths`` reports the slack of each macro's read and write paths.

Clock domain crossings are bounded by a maximum delay of one ``clk`` period with no hold check. Each such exception
carries its reason in the constraints.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Locked ``cells`` setting
     - Synthesis may hold
   * - Partition
     - 24,000 cells
     - 48,000
     - 72,000
   * - Top
     - 17,000 cells
     - 34,000
     - 51,000
   * - Block
     - 6 x 24,000 + 17,000 = 161,000 cells and 24 SRAM macros
     -
     -

``SLOTS`` moves the partition's size most. Each slot adds 136 state flops and its share of the slot table's write and
read multiplexers. ``SLOTS`` is 48, the accepted setting nearest the cell estimate. It leaves 288 rays, which still
cover the throughput (see `Throughput`_). The first mapping gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Cells at the first mapping
     - Estimate
   * - Partition
     - ``SLOTS`` = 64
     - 34,082
     - 24,000
   * - Partition
     - ``SLOTS`` = 48
     - 29,155
     - 24,000
   * - Top
     -
     - 27,908
     - 17,000

Both levels exceed their estimates and stay within their locked ``cells`` settings. The top's six four-entry node
request receive queues alone hold 6 x 4 x 275 = 6,600 flops.


Floorplan
=========

The partition outline is frozen at RTL freeze from the partition of run C02, and the die, keep-out and bumps are
derived from it by the flow's scripts. The first estimate of the plan gave a core of 110 x 165 um, which is kept below
for its derivation.

Partition outline
-----------------

The outline is a 1.5:1 rectangle at 54% utilization, counted as cells, taps and macros over the core area, within one
point.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Frozen (run C02)
   * - Standard cells
     - about 5,300 um2 (4,600 um2 at synthesis plus 8 to 24%)
     - 7,695 um2 after global routing repair (5,648 um2 at synthesis)
   * - Taps
     - not counted
     - 82 um2
   * - Macros, 2 x 33.25 x 46.8 um and 2 x 16.72 x 42.0 um
     - 4,517 um2
     - 4,517 um2
   * - Core
     - 18,180 um2, 110 x 165 um
     - 22,506 um2, 122.58 x 183.60 um
   * - Utilization
     - 54%
     - 54.6%

The synthesized cells grew by 36% to global routing: scan flops, placement repair, the clock tree with 120 gates, and
2,531 hold buffers. Detailed routing and fill add no cells, so the partition of run C02 sets the outline. The core is
227 groups of ten sites wide and 340 double rows high (1.498:1), and the die adds four rows on each side, so the
partition's abstract is 124.74 x 185.76 um.

Macro placement
---------------

In the partition's own frame the spine is to the east.

.. list-table::
   :header-rows: 1

   * - Macro
     - Position
     - Orientation
   * - Ray stores
     - Stacked at the middle of the west edge, x 0 to 33.25 um, y 35.7 to 129.3 um
     - MY, pins facing east
   * - Stack bank 0
     - South edge, centred on x = 55 um
     - MY, pins facing east
   * - Stack bank 1
     - North edge, centred on x = 55 um
     - MY, pins facing east

The macros' pins lie on their west edge in R0, so MY turns them to face the logic. The ray stores' 256-bit ports face
the request assembly and the ray and transform edge registers. The stack banks keep the centre free for the slot table
and the scheduler, and each bank's 64-bit port faces it.

Partition pins
--------------

All pins are on the east edge, on M4 and M6 at two tracks' spacing, and none lies within 12 um of a corner. That leaves
141 um, or about 2,570 pin sites. Mirroring the east partitions about the vertical axis keeps north as north.

.. list-table::
   :header-rows: 1

   * - Section of the edge
     - Ports
     - Pins
     - Sites
   * - North half
     - Node request and node result
     - 388
     - about 1,280
   * - Middle
     - Clock, reset, scan, ``tlas_root``, ``busy``, ``wake``, ``stray_response``
     - 46
     - shared with both halves
   * - South half
     - Transform request and response, new ray, hit
     - 948
     - about 1,280

Die and spine
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Spine
     - 80.028 um wide, full die height
   * - Channels between partition rows
     - 9.888 um
   * - Die
     - 124.74 + 80.028 + 124.74 = 329.508 um by 3 x 185.76 + 2 x 9.888 = 577.056 um, rounded up to the row grid
       as 577.26 um
   * - Rows
     - South y 0 to 185.76 um, middle y 195.648 to 381.408 um, north y 391.296 to 577.056 um

The spine and the channels are the nearest multiples of the top's track pitches (0.192 um) that keep the partitions'
M4 and M6 pins on the top's tracks. The first estimate, from a 110 x 165 um partition, was a 300 x 515 um die.

The top routes signals on M1 to M7 and owns M7 over the partition columns. The crossbar, return queues and pipe edge
registers sit at the north end of the spine. The result return's arbiter reads every partition's credits, so the
placer left alone pulls it toward the middle row, away from the queues and lanes that it selects. Global placement
therefore holds the result return (its registers and every cell that feeds only them) in a fence across the spine from
just north of the keep-out's row, 48 um high, and lifts the fence before repair. The transform, ray, hit and APB
registers sit at the south end. Pipe ports
take the north edge above the spine, with 1,164 pins. Transform, ray, hit, APB, clock, reset and scan ports take the south
edge, with 1,080 pins. On M5 and M7 at two tracks' spacing the spine offers about 1,450 sites at each edge, and ports
may spread onto M7 above the partitions' edges.

Wiring at the cuts
------------------

The node request lanes run north from each partition to the crossbar, and the result lanes, transform and hit lanes and
the shared buses run the length of the spine. The lanes carry only the bits that hold information, so spare bits and
the tag's partition field are left out. The table counts the signals that cross each cut between partition rows. "South"
and "north" count the partitions on that side of the cut (two and four at the south to middle cut, four and two at the
middle to north cut).

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - South to middle cut
     - Middle to north cut
   * - Node request lanes
     - 275 data, valid and credit per partition south
     - 2 x 277 = 554
     - 4 x 277 = 1,108
   * - Result lanes
     - 3 x 92 data, three lane selects and a credit per partition south
     - 276 + 8 = 284
     - 276 + 16 = 292
   * - Transform request lane
     - 262 data, valid, grant and accept per partition north
     - 262 + 12 = 274
     - 262 + 6 = 268
   * - Hit lane
     - 110 data (hit word and slot), valid, grant and accept per partition north
     - 110 + 12 = 122
     - 110 + 6 = 116
   * - Ray bus
     - 240 data, 6 slot, valid and credit per partition north
     - 246 + 8 = 254
     - 246 + 4 = 250
   * - Transform response bus
     - 249 data, valid and credit per partition north
     - 249 + 8 = 257
     - 249 + 4 = 253
   * - Configuration and status
     - ``tlas_root``, with ``wake``, ``busy`` and ``stray_response`` per partition north
     - 32 + 12 = 44
     - 32 + 6 = 38
   * - Test and reset
     - 8 scan signals per partition north, ``scan_en``, ``rst_n``
     - 32 + 2 = 34
     - 16 + 2 = 18
   * - Total
     -
     - 1,823
     - 2,343

The vertical routing layers give the following tracks at a cut. M3 has a 36 nm pitch, M5 48 nm and M7 64 nm.

.. list-table::
   :header-rows: 1

   * - Layer
     - Spine (80 um)
     - Spine beside the keep-out (50 um below M7)
   * - M3
     - 2,222
     - 1,388
   * - M5
     - 1,666
     - 1,041
   * - M7
     - 1,250
     - 1,250
   * - M7 over both partition columns (220 um, less about 4% for straps)
     - 3,300
     - 3,300
   * - Total
     - about 8,400
     - about 7,000

The worst cut, between the middle and north rows, uses about 28% of its tracks, or 34% at the keep-out.

M7 over the partition columns turned out not to serve the lanes (run T04). A wire there can reach the spine again only
through a channel, because the partitions block every layer below M7 and M8 carries no signal, so every lane crosses
the keep-out row in the spine. The partitions' M7 therefore carries dense supply straps instead, and the spine's own
straps on M5 and M7 are kept sparse.

Keep-out
--------

The shader array's process monitor takes a 30 x 30 um area in the spine, centred on the spine's centre line and on the
channel between the middle and north rows (x 149.754 to 179.754 um, y 371.352 to 401.352 um), which is 97.7 um north of
the die centre.
It holds a placement blockage, routing blockages on M1 to M6, no power grid below M7 and no bump. Before detailed
routing, each routing blockage on M4 to M6 grows on every side by the difference between its layer's wide-metal and
minimum spacing (40 or 48 nm) and takes the layer's minimum width for the spacing rules, so that wires keep the
wide-metal spacing from the area's edge; then each blockage's edges across its layer's tracks move out to where the
first track outside keeps the layer's spacing, since the area's edges fall between tracks. No edge moves by more than
90 nm. The node lanes from the
four southern partitions pass it on M7 or in the 25 um of spine on each side. No row crosses the keep-out's height,
from 1.5 um below it to 1.5 um above it, across the die, so that the lanes have those strips to themselves. The
partitions' clock branches pass the keep-out on M7 along the spine's centre line.

Bumps
-----

Bumps sit on a 50 um grid with one bump at the die centre (164.754, 288.63 um), with 16 x 16 um pads on M9. A bump is
left out if its pad touches the keep-out or lies within 8 um of the die edge. That leaves five columns (x = 64.754 to
264.754 um) by eleven rows (y = 38.63 to 538.63 um), less the bump at (164.754, 388.63 um) that the keep-out removes,
which gives 54 bumps. Columns alternate between VDD and VSS so that each M9 strap under a column carries one rail. VDD
takes the columns at x = 64.754, 164.754 and 264.754 um (32 bumps) and VSS those at x = 114.754 and 214.754 um
(22 bumps). The far cells of the outer columns lie about 107 um from a VSS pad and 57 um from a VDD pad, so three of
every four M8 straps carry VSS. ``scripts/bumps.tcl`` generates the bumps from the outline, and sign-off takes them as
the power sources.

Power grid and IR drop
----------------------

Inside a partition the rails run on M1 and M2 along the rows, with straps on M5 and M6 and the supply pins on M6. The
M5 straps are placed so that their last pair lies just inside the east edge, beside the clock input's root buffers. The
top carries power on M8 (horizontal, three of every four straps on VSS) and M9 (vertical, one rail under each bump
column). Over each partition, M7 straps every 0.9 um reach its M6 pins through a macro grid. Over the spine, M7 has a
strap every 5.4 um and M5 a pair every 4.32 um, which leaves most of their tracks to the north-south buses.

The specification's limit is 3% static drop per rail at 1.25 times full-load power. Static drop scales with current, so
the full-load workload may drop 3% / 1.25 = 2.4%. A partition's cells see the top's drop at the partition's pins plus the
partition's own drop, so the budget is split.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget at full load
     - Reason
   * - Partition
     - 0.8%
     - Fed from M7 over its whole area, so its grid carries current over short distances.
   * - Top
     - 1.6%
     - Carries the whole die's current from the bumps, and around the keep-out where a bump is missing.

The worst draw is the full-load run with every SRAM enabled every cycle: 1.5 mW per ``fakeram7_64x256`` and 0.8 mW per
``fakeram_256x64``, and a twentieth of that with the enable low. These macro figures are estimates. The top's share is
checked early by a grid run with the real bump geometry.
