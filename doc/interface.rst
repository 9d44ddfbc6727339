=====================
Bunting-RTU interface
=====================

Bunting-RTU takes rays from a shader multiprocessor and returns one hit word for each. It sends node tests to three
intersection pipes and instance transforms to one transform unit, and you control it through an APB slave. This
document gives what you see at the ports and registers, fully enough to verify the block from. The rules by which a ray
chooses its next node are in the specification, section Ray walk.


Top ports
=========

Every port is registered at the block edge. The budget is the delay outside the block, against the port's clock. In the
pipe port names, K is 0, 1 or 2.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Main clock, 937.5 MHz (1066.67 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - Reset of the clk domain, active low, asserted asynchronously
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - ``apb_pclk``
     -
     - Reset of the APB domain, active low, asserted asynchronously
   * - ``ray_in_valid``
     - in
     - 1
     - ``clk``
     - 530 ps
     - A ray is offered
   * - ``ray_in_ready``
     - out
     - 1
     - ``clk``
     - 530 ps
     - The block takes the ray offered in this cycle
   * - ``ray_in_data``
     - in
     - 256
     - ``clk``
     - 530 ps
     - Ray word
   * - ``hit_out_valid``
     - out
     - 1
     - ``clk``
     - 530 ps
     - A hit word is offered
   * - ``hit_out_ready``
     - in
     - 1
     - ``clk``
     - 530 ps
     - The shader multiprocessor takes the hit word
   * - ``hit_out_data``
     - out
     - 128
     - ``clk``
     - 530 ps
     - Hit word
   * - ``pipeK_req_valid``
     - out
     - 1
     - ``clk``
     - 425 ps
     - A node request is offered to pipe K
   * - ``pipeK_req_ready``
     - in
     - 1
     - ``clk``
     - 425 ps
     - Pipe K takes the request
   * - ``pipeK_req_data``
     - out
     - 288
     - ``clk``
     - 425 ps
     - Node request
   * - ``pipeK_rsp_valid``
     - in
     - 1
     - ``clk``
     - 425 ps
     - Pipe K offers a node result
   * - ``pipeK_rsp_ready``
     - out
     - 1
     - ``clk``
     - 425 ps
     - The block takes the result
   * - ``pipeK_rsp_data``
     - in
     - 96
     - ``clk``
     - 425 ps
     - Node result
   * - ``transform_req_valid``
     - out
     - 1
     - ``clk``
     - 425 ps
     - A transform request is offered
   * - ``transform_req_ready``
     - in
     - 1
     - ``clk``
     - 425 ps
     - The transform unit takes the request
   * - ``transform_req_data``
     - out
     - 288
     - ``clk``
     - 425 ps
     - Transform request
   * - ``transform_rsp_valid``
     - in
     - 1
     - ``clk``
     - 425 ps
     - The transform unit offers a response
   * - ``transform_rsp_ready``
     - out
     - 1
     - ``clk``
     - 425 ps
     - The block takes the response
   * - ``transform_rsp_data``
     - in
     - 256
     - ``clk``
     - 425 ps
     - Transform response
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - 5 ns
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - 5 ns
     - APB enable, high in the access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - 5 ns
     - Write when high, read when low
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - 5 ns
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - 5 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - 5 ns
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - 5 ns
     - The access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - 5 ns
     - The access failed
   * - ``scan_en``
     - in
     - 1
     - both
     - 5 ns in ``shift``
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 29
     - both
     - 5 ns in ``shift``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 29
     - both
     - 5 ns in ``shift``
     - Scan chain outputs

Transfers
---------

Every data link is valid and ready, and a word transfers at a rising ``clk`` edge where both are high.

* The block's outputs (``hit_out``, ``pipeK_req``, ``transform_req``) come from an output register. Once valid is high,
  valid and data stay unchanged until the word transfers or ``rst_n`` is asserted.
* The block's inputs (``ray_in``, ``pipeK_rsp``, ``transform_rsp``) have a registered ready. ``ray_in`` and
  ``transform_rsp`` have a two-entry skid buffer, and each ``pipeK_rsp`` has a result queue of eight entries. Ready does
  not depend on the valid of the same cycle. You must hold valid and data unchanged until the word transfers.
* No combinational path runs from one port to another.

The ``ray_in`` skid buffer can take two rays in a row, but the block dispatches at most one ray every two ``clk``
cycles, so ``ray_in`` sustains at most one ray every two cycles.


Word formats
============

Bit 0 is the least significant bit. Floats are IEEE single precision. Distances (t, t_max) are non-negative, and the
block compares them as unsigned bit patterns.

Ray word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - Origin x [31:0], y [63:32], z [95:64]
   * - [191:96]
     - Direction x [127:96], y [159:128], z [191:160]
   * - [223:192]
     - t_max
   * - [239:224]
     - Ray id
   * - [255:240]
     - Reserved, ignored, never reaches an output

The block does not interpret the ray id. Give the rays in flight distinct ids if you match hits to rays by id.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - Ray id
   * - [23:16]
     - Status: 8'h01 hit, 8'h00 miss, 8'h02 error
   * - [55:24]
     - t
   * - [87:56]
     - Primitive id
   * - [103:88]
     - Instance index
   * - [127:104]
     - Zero

.. list-table::
   :header-rows: 1

   * - Status
     - t
     - Primitive id
     - Instance index
   * - Hit
     - Closest hit distance
     - Primitive of the closest hit
     - Instance of the closest hit, 16'hFFFF for a primitive in the TLAS
   * - Miss
     - The ray's t_max
     - 32'hFFFF_FFFF
     - 16'hFFFF
   * - Error
     - 0
     - 32'hFFFF_FFFF
     - 16'hFFFF

Node request
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - Tag: partition [8:6], slot [5:0]
   * - [40:9]
     - Node address
   * - [136:41]
     - Origin x [72:41], y [104:73], z [136:105]
   * - [232:137]
     - Direction x [168:137], y [200:169], z [232:201]
   * - [264:233]
     - t_max
   * - [276:265]
     - Cull key
   * - [277]
     - Level: 0 TLAS, 1 BLAS
   * - [287:278]
     - Zero

In the TLAS the origin and direction are the world ray's. In a BLAS they are the object ray's from the transform
response.

Node result
-----------

.. list-table::
   :header-rows: 1

   * - Kind [10:9]
     - Bits
     - Field
   * - every kind
     - [8:0]
     - Tag of the request
   * - 0, internal
     - [14:11]
     - Hit mask, bit i for child i
   * - 0, internal
     - [62:15]
     - Entry keys: key0 [26:15], key1 [38:27], key2 [50:39], key3 [62:51]
   * - 0, internal
     - [94:63]
     - Child base address
   * - 1, primitive hit
     - [42:11]
     - t
   * - 1, primitive hit
     - [74:43]
     - Primitive id
   * - 2, primitive miss
     -
     - no further field
   * - 3, instance leaf
     - [42:11]
     - Instance address

Unused bits are zero, and the block ignores them. Child i of an internal node has the address child base + i.

Transform request
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - Tag: partition [8:6], slot [5:0]
   * - [40:9]
     - Instance address
   * - [136:41]
     - World origin x [72:41], y [104:73], z [136:105]
   * - [232:137]
     - World direction x [168:137], y [200:169], z [232:201]
   * - [264:233]
     - Current t_max
   * - [287:265]
     - Zero

Transform response
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - Tag of the request
   * - [104:9]
     - Object origin x [40:9], y [72:41], z [104:73]
   * - [200:105]
     - Object direction x [136:105], y [168:137], z [200:169]
   * - [232:201]
     - BLAS root address
   * - [248:233]
     - Instance index (16'hFFFF is reserved)
   * - [255:249]
     - Ignored


Pipes and transform unit
========================

The block relies on the following behaviour of the pipes and the transform unit. A testbench must model them this way.

* Each request gets exactly one response, with the request's tag unchanged. Each pipe returns its results on its own
  response port.
* Latency and stalls are free, and responses may come back in any order across tags.
* The key of a distance t is key(t) = t[30:19]. A child is reported hit only if its box is hit and its entry key is at
  most the request's cull key. The entry key is key() of the child's entry distance.
* A primitive is reported hit only if its distance t is below the request's t_max, compared exactly. Otherwise it is
  reported as a primitive miss.
* The pipes and the transform unit are reset with ``rst_n``, so no response from before a reset of the clk domain
  arrives after it.


Results
=======

For every ray that the block accepts, it returns exactly one hit word, unless ``rst_n`` drops the ray. Hit words leave
in any order.

Each ray has at most one request (node or transform) outstanding. Its sequence of node requests, the requests' fields
and its hit word follow from the specification's Ray walk section and depend on no timing, so a reference model gives
them exactly. The partition and slot in the tag are the only fields that depend on timing. The following also hold:

.. list-table::
   :header-rows: 1

   * - Property
     - Rule
   * - First request of a ray
     - The TLAS root at tree level 0, level bit 0
   * - Cull key
     - key() of the t_max carried in the same request
   * - Partition of a ray
     - tag[8:6] of each of its requests, the same for the ray's whole walk, and a partition enabled when the ray was
       dispatched
   * - Node visits
     - ``NODE_VISITS`` counts transfers at the three pipe request ports
   * - Throughput
     - At least 2987 node request transfers per 1000 ``clk`` cycles in the sustained workload
   * - Turnaround
     - From a node result with hit children accepted at ``pipeK_rsp`` to the ray's next request, for one of those
       children, accepted at a pipe request port: at most 13 ``clk`` edges while no other ray shares the partition and
       no pipe refuses a request
   * - Stray response
     - A node result or transform response whose tag has no request of that kind outstanding is taken, dropped and
       counted in ``STRAY_RESPONSES``. This includes a tag that names partition 6 or 7, a slot number of ``SLOTS`` or
       more, or a partition that is disabled or holds no ray. No hit word changes. A response is judged when its
       partition takes it, so one that waits in the block until its slot has issued a new request of that kind is
       taken as that request's result.


APB registers
=============

A transfer is a setup phase (``apb_psel`` high, ``apb_penable`` low) followed by an access phase (both high).
``apb_pready`` is high in every access phase, so every access takes two cycles, except during ``apb_presetn`` and in the
first ``apb_pclk`` cycle after its synchronizer releases (see `Resets`_). ``apb_prdata`` and ``apb_pslverr`` are
registered in the setup phase, or in an access phase that waits, and you should check them only when ``apb_pready`` is
high. A write returns ``apb_prdata`` 0. A write takes effect at the edge that ends the access phase. A write sets every
bit of the register, because the bus has no byte strobes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ENABLE``
     - read and write
     - 0x0000_003F
     - [5:0] partition enable mask, bit p for partition p. [31:6] read 0, ignored on write.
   * - 0x004
     - ``TLAS_ROOT``
     - read and write
     - 0x0000_0000
     - [31:0] address of the TLAS root node
   * - 0x008
     - ``STATUS``
     - read only
     - see below
     - [0] core in reset. [1] root not yet applied. [2] writes waiting to be sent, a transfer in progress, or the core
       waiting for its configuration. [31:3] read 0.
   * - 0x010
     - ``RAYS_ACCEPTED``
     - read only
     - 0
     - Transfers at ``ray_in``
   * - 0x014
     - ``HITS_RETURNED``
     - read only
     - 0
     - Transfers at ``hit_out``
   * - 0x018
     - ``NODE_VISITS``
     - read only
     - 0
     - Transfers at the three pipe request ports
   * - 0x01C
     - ``STRAY_RESPONSES``
     - read only
     - 0
     - Node results and transform responses dropped as stray (see `Results`_)

The decode compares all 12 bits of ``apb_paddr``. Every other address is unmapped, including any address with
``apb_paddr[1:0]`` not zero. A read of an unmapped address returns 0 with ``apb_pslverr`` high. A write to a read-only
or unmapped address sets ``apb_pslverr`` and has no effect. Every other access has ``apb_pslverr`` low.

Configuration
-------------

A write to ``ENABLE`` or ``TLAS_ROOT`` changes the register at once and starts a transfer to the clk domain. The
transfer carries the enable mask, and the root only if ``TLAS_ROOT`` was written. ``STATUS[2]`` is high from the edge
that ends the write's access phase until the transfer has closed, at most 10 ``apb_pclk`` cycles later. A write during a
transfer starts another one when the first ends, with the latest values, so the last value written always arrives. The
first transfer after an APB reset is the exception described in `Resets`_.

A new enable mask applies to rays that are dispatched after it arrives. A ray accepted after ``STATUS[2]`` reads 0 goes
to a partition enabled in the new mask. Rays already in a partition that is now disabled finish and return their hit
words. With no partition enabled, the block accepts no rays.

A new TLAS root is pending in the clk domain from its arrival until every dispatched ray has returned its hit word at
``hit_out``. While the root is pending, ``ray_in_ready`` is low and no ray is dispatched, so a ray that was accepted but
still waits for a free slot walks the new root. ``STATUS[1]`` is high from the edge that ends the write's access phase
until the root is in use. So a ray accepted after ``STATUS[1]`` reads 0 walks the new root, and a ray accepted between
the write and that read may walk either root. A ray accepted before the write walks the old root, unless it still waits
for a free slot when the new root arrives.

Counters
--------

The four counters are 32 bits wide, count in the clk domain and wrap. ``rst_n`` clears them, and ``apb_presetn`` does
not. A read returns a sample in which all four counters were taken at one ``clk`` edge, at most 64 ``clk`` cycles plus 6
``apb_pclk`` cycles before the read's setup phase. ``NODE_VISITS`` can rise by up to 3 per cycle.

Two exceptions apply. During ``rst_n`` and until the first sample after it arrives, a read returns the last sample taken
before the reset. The first sample after the reset starts from zero. After ``apb_presetn`` a read returns 0 until the
first sample taken after ``apb_presetn`` fell arrives, at most 64 ``clk`` cycles plus 6 ``apb_pclk`` cycles after
``apb_presetn`` rises.


Resets
======

Both resets are active low and asserted asynchronously. Keep ``rst_n`` low for at least 8 ``clk`` cycles and
``apb_presetn`` low for at least 4 ``apb_pclk`` cycles, with the clocks running. Each domain releases its reset through a
two-flop synchronizer, which releases at the second edge of its clock after the reset port rises. The registers behind
it leave reset at the third edge.

Every valid and ready output of the clk domain falls as soon as ``rst_n`` is asserted. ``apb_pready`` is low while
``apb_presetn`` is low and in the first ``apb_pclk`` cycle after the synchronizer releases. No transfer completes at a
port while the logic behind it is in reset, nor at the first three edges of the port's clock after its reset rises.
``STATUS[0]`` is ``rst_n`` after two synchronizers, so a low pulse on ``rst_n`` shorter than one ``apb_pclk`` period may
not show.

.. list-table::
   :header-rows: 1

   * - Ports
     - During ``rst_n`` and its synchronizer
     - After ``rst_n``
     - During ``apb_presetn`` and its synchronizer
     - After ``apb_presetn``
   * - ``ray_in_ready``
     - 0
     - 0 until the enable mask and root have been resent from the APB registers, at most 16 ``apb_pclk`` cycles after
       ``rst_n`` rises
     - Unchanged, because nothing crosses while the APB domain is in reset
     - Falls within 10 ``apb_pclk`` cycles of ``apb_presetn`` rising, when the cleared enable mask arrives, and stays 0
       until a later write of ``ENABLE`` or ``TLAS_ROOT`` sends the ``ENABLE`` register. If the core is waiting for
       its configuration, the register values arrive instead.
   * - ``hit_out_valid``, ``pipeK_req_valid``, ``transform_req_valid``
     - 0
     - 0 until a new ray produces traffic
     - Unchanged. The rays in flight finish.
     - Unchanged
   * - ``pipeK_rsp_ready``, ``transform_rsp_ready``
     - 0
     - High from the third ``clk`` edge after ``rst_n`` rises
     - Unchanged
     - Unchanged
   * - APB
     - Accesses complete normally. ``STATUS[0]`` reads 1.
     - ``STATUS[0]`` falls within 3 ``apb_pclk`` cycles. ``STATUS[2]`` reads 1 from at most 3 ``apb_pclk`` cycles
       after ``rst_n`` falls until the resent configuration is in use.
     - ``apb_pready`` is 0 in an access phase, and no register changes.
     - ``apb_pready`` is 0 in the first cycle after the synchronizer releases. Registers and counter samples at their
       reset values. ``STATUS[2]`` reads 1 until the cleared enable mask has crossed.

``rst_n`` alone drops every ray in flight, including rays accepted but not yet dispatched, and returns no hit word for
them. The APB registers keep their values. A configuration transfer that started before or during ``rst_n`` is abandoned
and never delivers its values. The APB domain then starts a fresh transfer from its current registers, and
``ray_in_ready`` stays low until that transfer has arrived. ``apb_presetn`` alone leaves the rays in flight to finish on
their own root and return their hit words. The first configuration transfer after it carries a cleared enable mask and
no root, unless ``ENABLE`` was written before that transfer started, which is as soon as the previous handshake has
closed. A later write follows in the next transfer. The clk-domain root therefore does not change. If the core is still
waiting for its configuration after ``rst_n``, the transfer carries the register values instead. A ray that was accepted
but not yet dispatched waits until a partition is enabled again. After both resets together, the block sends the reset
values of ``ENABLE`` and ``TLAS_ROOT`` to the clk domain, so write ``TLAS_ROOT`` before you send rays.

Access in the first cycle after a reset
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - A ray offered in the first ``clk`` cycle after ``rst_n`` rises
     - Waits until ``ray_in_ready`` rises, then walks the resent root
   * - A pipe result or transform response offered in the first ``clk`` cycle after ``rst_n`` rises
     - Waits until the ready rises, is then taken, dropped as stray and counted, because no slot has a request
       outstanding
   * - ``hit_out_ready`` high in the first ``clk`` cycle after ``rst_n`` rises
     - No effect. No hit word is offered.
   * - An APB access in the first ``apb_pclk`` cycle after ``apb_presetn`` rises
     - ``apb_pready`` stays 0 until one cycle after the synchronizer releases, then the access completes with its normal
       effect. A read returns the reset value.
   * - An APB access in the first ``apb_pclk`` cycle after ``rst_n`` rises
     - Completes normally. ``STATUS[2]`` reads 1 from at most 3 ``apb_pclk`` cycles after ``rst_n`` falls until the
       resent configuration is in use.
   * - A write to ``ENABLE`` or ``TLAS_ROOT`` while ``rst_n`` is low
     - The register changes, and the value is sent with the configuration after the reset


Conflicts
=========

Where requests meet on one address or resource, the outcome is as follows. Where the table says that the order is free,
a testbench must accept any order.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Results from two or three pipes for one partition in one cycle
     - The partition takes one result per cycle. The others wait in their pipes' queues, and the order is free. Results
       for other partitions can leave a pipe's queue ahead of them. A pipe's ``pipeK_rsp_ready`` falls while its queue
       of eight entries is full. No result is lost.
   * - Pushes and a pop on one stack bank in one cycle
     - The pop reads the bank and the pushes wait in the bank's write queue. A pop of an address held in the queue gets
       the queued frame. Only the turnaround can change.
   * - A closest-hit update and a hit read of the same slot in the world-ray store
     - The read waits until the update is written, so the hit word carries the closest hit.
   * - A transform response write and an issue read of the active-ray store in one cycle
     - The write goes first and the issue waits one cycle.
   * - A new ray into a slot freed in the same cycle
     - Cannot happen. The top marks a slot free one cycle after its hit word transfers at ``hit_out``.
   * - An APB write of ``TLAS_ROOT`` while rays are in flight
     - The root is pending and applied when no ray is in flight. Dispatch takes no new ray from the root's arrival in
       the clk domain until then. See `Configuration`_.
   * - Two writes of ``TLAS_ROOT`` while a root is pending
     - The last value written is applied.
   * - An APB write of ``ENABLE`` while rays are in flight
     - New rays follow the new mask once it arrives. Rays in a disabled partition finish.
   * - An APB read of a counter while it changes
     - A whole, consistent sample within the bound given in `Counters`_.
   * - An APB write while a configuration transfer is busy
     - The register changes at once, and a second transfer carries the latest values.
   * - An access in the first cycle after a reset
     - See `Access in the first cycle after a reset`_.
   * - Several enabled partitions with a free slot
     - The ray goes to the one with the most free slots, then the lowest number. The choice is not part of the
       checked behaviour.
   * - More than three partitions with a node request, or fewer free pipes than requests
     - The crossbar serves the partitions in a priority order that rotates by one every cycle. Which partition waits
       and which pipe takes a request are free.
   * - Transform requests or hits from several partitions in one cycle
     - They are taken one at a time, round robin, and each chain moves at most two words every three cycles. The
       order is free.
   * - A response whose tag names a partition above 5, a slot with no request of that kind outstanding, a slot
       number of ``SLOTS`` or more, or a partition that is disabled or holds no ray
     - Taken, dropped and counted in ``STRAY_RESPONSES``, judged when its partition takes it (see `Results`_).


Partition ports
===============

Every partition port is on ``clk`` and registered inside the partition. The top registers each one again at the far end
of the spine. Each signal port has an outside delay of 800 ps, which leaves 234.67 ps inside the partition. Credit and
accept links are described in the specification, section Internal links.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Link
     - Description
   * - ``node_req_valid``
     - out
     - 1
     - Credit, 4
     - One-cycle pulse per node request
   * - ``node_req_data``
     - out
     - 288
     - Credit, 4
     - Node request, with tag[8:6] driven 0
   * - ``node_req_credit``
     - in
     - 1
     - Credit, 4
     - One-cycle pulse per entry freed in the top
   * - ``node_rsp_valid``
     - in
     - 1
     - Credit, 4
     - One-cycle pulse per node result
   * - ``node_rsp_data``
     - in
     - 96
     - Credit, 4
     - Node result. The partition ignores tag[8:6].
   * - ``node_rsp_credit``
     - out
     - 1
     - Credit, 4
     - One-cycle pulse per result taken or dropped as stray. A result is taken only when the queues behind it have
       room.
   * - ``transform_req_valid``
     - out
     - 1
     - Accept
     - Held until the accept pulse
   * - ``transform_req_data``
     - out
     - 288
     - Accept
     - Transform request, with tag[8:6] driven 0
   * - ``transform_req_accept``
     - in
     - 1
     - Accept
     - One-cycle pulse when the top takes the request
   * - ``transform_rsp_valid``
     - in
     - 1
     - Credit, 2
     - One-cycle pulse per transform response
   * - ``transform_rsp_data``
     - in
     - 256
     - Credit, 2
     - Transform response. The partition ignores tag[8:6].
   * - ``transform_rsp_credit``
     - out
     - 1
     - Credit, 2
     - One-cycle pulse per entry freed
   * - ``ray_valid``
     - in
     - 1
     - Credit, 2
     - One-cycle pulse per new ray
   * - ``ray_data``
     - in
     - 256
     - Credit, 2
     - Ray word
   * - ``ray_slot``
     - in
     - 6
     - Credit, 2
     - Free slot that the ray takes
   * - ``ray_credit``
     - out
     - 1
     - Credit, 2
     - One-cycle pulse per entry freed
   * - ``hit_valid``
     - out
     - 1
     - Accept
     - Held until the accept pulse
   * - ``hit_data``
     - out
     - 128
     - Accept
     - Hit word
   * - ``hit_slot``
     - out
     - 6
     - Accept
     - Slot of the finished ray, freed when the accept arrives
   * - ``hit_accept``
     - in
     - 1
     - Accept
     - One-cycle pulse when the top takes the hit
   * - ``tlas_root``
     - in
     - 32
     - Level
     - TLAS root address. The top changes it only while no partition holds a ray, and the partition registers it
       only while ``busy`` is low.
   * - ``busy``
     - out
     - 1
     - Level
     - High while any slot is occupied, any link word, queue entry or pipeline stage is held, or any ``node_req``
       credit is still with the top
   * - ``wake``
     - in
     - 1
     - Level
     - High while the partition holds a ray, and from at least one cycle before any ray, node result or transform
       response that the top sends to it
   * - ``stray_response``
     - out
     - 1
     - Pulse
     - One-cycle pulse per dropped response
   * - ``clk``
     - in
     - 1
     -
     - Main clock, ungated
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronized reset from the top, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     -
     - Chain inputs, block chains p * 4 to p * 4 + 3 for partition p
   * - ``scan_out``
     - out
     - 4
     -
     - Chain outputs

On an accept link the top sends the accept pulse in cycle a and reads the partition's valid again in cycle a + 3, so
the partition must show valid low or its next word from cycle a + 3. On a credit link the sender's counter resets to
the link's credit count. The partition's reset ends 3 ``clk`` edges after its ``rst_n`` rises, and it ignores link
words until then.


Scan
====

In ``shift`` mode, ``scan_en`` is 1, both clocks run at 10 ns and both resets are held high. There are 29 chains.
Chains 0 to 23 are partition p's chain k at index p * 4 + k, chains 24 to 27 hold the top's clk domain and chain 28 the
APB domain. Every scan flop has only an inverting output, so a chain of N flops returns its input after N shift cycles,
inverted when N is odd.
