======================================
Clapboard-SCB interface description
======================================

This document gives what is seen at the ports of Clapboard-SCB: the ports, the packet formats, the handshakes, the order and timing of results, and the outcome wherever two requests meet on one position, word, bank, tag or slot. Every port is synchronous to the rising edge of ``clk``. The internal structure is given in the Clapboard-SCB specification.

Ports
=====

Lane ``i`` of a bus occupies bits ``[W*i +: W]``. On the request and release buses lane 0 is the oldest within a cycle. Dispatch lanes carry no age order.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - SW
     - Clock, 1.111 ns in operation, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low
   * - ``req_valid``
     - in
     - 4
     - north
     - Request lane valid
   * - ``req_data``
     - in
     - 4 x 72
     - north
     - Request packet
   * - ``req_ready``
     - out
     - 4
     - north
     - Request credit, four equal bits
   * - ``dsp_valid``
     - out
     - 4
     - north
     - Dispatch lane valid
   * - ``dsp_data``
     - out
     - 4 x 48
     - north
     - Dispatched block
   * - ``dsp_ready``
     - in
     - 4
     - north
     - Warp scheduler takes the dispatch lane
   * - ``cpl_valid``
     - in
     - 4
     - east
     - Completion lane valid
   * - ``cpl_tag``
     - in
     - 4 x 8
     - east
     - Completed tag
   * - ``rel_valid``
     - out
     - 4
     - east
     - Release lane valid
   * - ``rel_data``
     - out
     - 4 x 32
     - east
     - Released block
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs

Every output is driven from a register. The pins are in the neighbour's order: on the north edge from west to east, request lanes 0 to 3 and then dispatch lanes 0 to 3; on the east edge from north to south, completion lanes 0 to 3 and then release lanes 0 to 3; within a lane, valid, data from bit 0 up, then ready.

Formats
=======

Request packet
--------------

Bits 1:0 of a request lane give the packet type. The fields of each type are placed so that every input bit is decoded by some type. Bits that a type does not list are ignored for that type.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Fields
   * - 0
     - Block
     - slot, block index, coverage, group, planes
   * - 1
     - Plane enable
     - plane-enable mask
   * - 2
     - Tile-slot flush
     - slot
   * - 3
     - Subpass barrier
     - slot

.. list-table:: Request fields
   :header-rows: 1

   * - Bits
     - Field
     - Packet types
   * - 1:0
     - Packet type
     - all
   * - 5:2
     - Tile slot
     - 0
   * - 11:6
     - Block index ``{by, bx}``
     - 0
   * - 27:12
     - Coverage
     - 0
   * - 51:28
     - Thread-group ID
     - 0
   * - 57:52
     - Read planes
     - 0
   * - 63:58
     - Write planes
     - 0
   * - 67:64
     - Tile slot
     - 2, 3
   * - 71:66
     - Plane-enable mask
     - 1

The block index is ``{by[2:0], bx[2:0]}``, the row of the 4x4 block in the upper three bits and the column in the lower three. Plane bit 0 to 3 are color or pixel-local storage 0 to 3, bit 4 is depth and bit 5 is stencil. Coverage bit ``4*y + x`` is pixel ``(x, y)`` of the block.

Dispatch and release lanes
--------------------------

.. list-table:: Dispatch lane (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Tag
   * - 31:8
     - Thread-group ID
   * - 47:32
     - Coverage

.. list-table:: Release lane (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Tile slot
   * - 9:4
     - Block index
   * - 25:10
     - Coverage
   * - 31:26
     - Enabled write planes

Requests
========

A lane is taken at an edge at which both ``req_valid[i]`` and ``req_ready[i]`` are high. The four ``req_ready`` bits are always equal. Any set of lanes can be valid in a cycle, and the valid lanes of one edge form a beat, ordered by lane. ``req_ready`` rises only when the block can hold a whole beat of four blocks, so the rasterizer can present a beat without looking at its contents.

Tags are given to block packets in request order, starting at 0 after reset and wrapping after 255. Configuration packets take no tag. At most 256 blocks are in flight, each from the edge that takes it to the edge after which its release is presented.

Plane enables
-------------

The plane-enable register is all ones after reset. A plane-enable packet replaces it. A block's enabled read and write planes are its planes ANDed with the register as it stands after every older packet. Only enabled planes take part in hazards, and the release lane carries the enabled write planes.

Hazards
=======

Block ``B`` depends on an older block ``A`` when either holds:

* ``A`` and ``B`` are at the same position, and the enabled write planes of ``A`` overlap the enabled read or write planes of ``B``;
* ``A`` and ``B`` are in the same slot, and a flush or subpass barrier of that slot lies between them in request order.

``B`` is never presented on ``dsp_valid`` before the cycle after the first cycle in which the release of every block it depends on is presented on ``rel_valid``. Blocks are released in tag order, so ``B`` waits for the youngest block it depends on and for every older one with it.

The block may make ``B`` wait longer than this rule needs. It can wait for the youngest older writer of its position whose write planes, joined with those of each older writer of the position that was pending at the lookup of the next younger writer, overlap the planes of ``B``. It never waits when no older block that writes its position and no older block of its slot before a barrier or flush is still unreleased.

Hazard-free blocks and the latency bound
----------------------------------------

A block is hazard-free when, at the edge it is taken, every older block that writes its position (with any enabled write plane) has been released, and every block of its slot that precedes the latest barrier or flush of the slot before it has been released. Released here means that its release was presented on ``rel_valid`` before that edge.

A hazard-free block is presented on ``dsp_valid`` at most six edges after the edge at which it is taken, when all of the following hold:

* neither its beat nor the beat ahead of it, if that beat was still issuing when it was taken, was split by a bank conflict (see Bank conflicts);
* ``dsp_ready`` of its dispatch lane was high in every cycle from the edge at which it was taken to its dispatch.

The latency is four edges when no dispatch reservation delays the block. A block that parks has no latency bound.

Throughput
----------

With conflict-free, hazard-free beats of four blocks at every edge and ``dsp_ready`` high, the block takes four blocks at every edge and dispatches four blocks per clock, as long as the shader array completes them within about 50 cycles, so that fewer than 256 tags are in flight.

Bank conflicts
--------------

The scoreboard has four banks, each of which serves one 8x8 pixel word per cycle. The word of a block is its slot with ``by[2:1]`` and ``bx[2:1]``, and its bank is ``{by[1], bx[1]}``. The blocks of a beat issue in groups in lane order. A group ends before a block whose bank is used by an older block of the group that lies in a different word. Blocks of one word, in the same or different positions, share one access and never conflict. Configuration packets never end a group. A beat is split by a bank conflict when it issues in more than one group because of this rule. A split costs one cycle per extra group, and later beats wait behind it.

Dispatch
========

Dispatch lane ``g`` carries only blocks whose tag has ``tag[1:0] = g``. ``dsp_valid[g]`` and ``dsp_data[g]`` hold until the edge at which ``dsp_ready[g]`` is high. Every block is dispatched exactly once. Dispatch lanes carry no age order, and blocks of one lane may leave out of tag order when some of them wait.

Completions
===========

A completion lane is taken at every edge at which ``cpl_valid[i]`` is high; there is no ready. A completion counts only for a tag that has been dispatched and not yet released, and only when it is presented after reset has ended. A completion presented in the cycle that ends with the dispatch handshake of its tag counts. The outcomes are:

.. list-table:: Completion outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Tag dispatched, not completed, not released
     - Counts
   * - Tag not yet dispatched (early or stray)
     - Ignored
   * - Tag already completed and not yet released (duplicate)
     - Ignored
   * - Tag already released (late duplicate)
     - Ignored
   * - Same tag on two lanes at one edge
     - Counts once
   * - Presented while reset is active
     - Ignored

Release
=======

Blocks are released in tag order, lane 0 first, up to four per clock, once each block and every older block have completed. A released block's tag can be given out again. The release of a block is presented on ``rel_valid`` three edges after the edge that takes its completion, later only while an older block is unreleased or four releases fill the cycle. There is no ready, and the tile buffer needs no tag, because the order is fixed. Lanes of one cycle are filled from lane 0 without gaps. While ``rel_valid[i]`` is low, ``rel_data[i]`` holds the last block released on lane ``i`` (undefined from the second edge at which ``rst_n`` is low until the first release after the reset), so idle lanes do not toggle.

Collisions
==========

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Two blocks of one group at the same position
     - The younger sees the older as a pending writer, with the planes of every older writer of the position in the group joined.
   * - Blocks of one group in the same word
     - One access, no conflict, results as if issued one by one.
   * - Blocks of one group in one bank, different words
     - Bank conflict, the group ends before the younger.
   * - Configuration packets beside blocks in one beat
     - Take effect in lane order, no extra cycle.
   * - Barrier or flush and a block of its slot in a group
     - A younger block waits for every block of the slot older than the barrier, an older block does not.
   * - Flush
     - Ordered exactly as a barrier, and nothing else changes.
   * - Writer retires at the edge that starts the later block's lookup, so its release is presented from the third edge after the later block is taken when no split or reservation delays that block
     - The later block does not wait for it.
   * - Writer replaced in the cycle its retirement clears
     - The newer writer's record stands.
   * - Completion and dispatch of one tag in one cycle
     - The completion counts (see Completions).
   * - Reuse of a tag after 256 allocations
     - The new block never waits for the old block of that tag.

Reset
=====

``rst_n`` is sampled at every edge and is synchronous. The block is reset while ``rst_n`` is low and for the edge after, which is the reset's own register stage.

.. list-table:: Port behaviour around reset
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``req_ready``
     - Low in every cycle after an edge at which ``rst_n`` is low
   * - ``dsp_valid``, ``rel_valid``
     - Low from the second edge at which ``rst_n`` is low until the block has work after reset
   * - ``cpl_valid``
     - Ignored from the cycle after the first edge at which ``rst_n`` is low to the first edge at which it is high
   * - First transfer after reset
     - Taken at the second edge at which ``rst_n`` is high

A reset discards every block that has not been released. The first block after reset gets tag 0.

``rst_n`` must stay low for at least 260 edges. This covers the reset register and the shader array's longest completion time ``T_cpl`` of 256 cycles, so that every completion for a tag dispatched before the reset arrives while it is still active and is ignored. A shorter reset is outside this description.

Scan
====

In scan shift ``scan_en`` is high and ``clk`` runs at 100 MHz. Each ``scan_in[k]`` feeds one of sixteen chains of balanced length, and ``scan_out[k]`` is its end. The scan flops have only an inverted output, so a chain inverts each bit an odd or even number of times according to its length. In the RTL, ``scan_out`` is tied low and ``scan_in`` drives nothing until the chains are stitched. ``scan_en`` is low in every other mode. In shift the functional inputs are ignored and the outputs carry scan data, so a reset must follow before functional use.
