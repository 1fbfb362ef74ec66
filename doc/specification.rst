=============================
Clapboard-SCB specification
=============================

Clapboard-SCB tracks framebuffer-fetch dependencies for one shader cluster of the GPU. Each of the four clusters has one instance, placed between the rasterizer, the warp scheduler and the tile buffer. The rasterizer sends 4x4 pixel blocks on four request lanes. The block gives each one an in-order tag, looks up the youngest pending writer of the same pixel block in a scoreboard, and either dispatches the block at once to the warp scheduler or parks it in a wait pool until that writer has retired. The shader array returns completion tags, and blocks are released in tag order to the tile buffer.

The block is one flat level, ``clapboard``, on ASAP7 at 900 MHz (1.111 ns) at SS 0.63 V 100 C, with 5% OCV and a 7% late aging derate on setup. It holds about 48,000 cells and eight ``fakeregfile_64x64`` macros. The ports, packet formats and the outcome of every collision are given in the Clapboard-SCB interface description. This document gives the structure behind them.

Terms
=====

Block
   A 4x4 pixel block named by its tile slot (0 to 15) and block index (0 to 63) in the 32x32 pixel slot.

Position
   The pair of slot and block index. There are 1,024 positions.

Tag
   An 8-bit number given to every block in request order. Inside the design a tag carries a ninth wrap bit, so that 256 tags can be in flight.

Retire pointer
   The 9-bit tag of the oldest block not yet retired. A tag retires at the clock edge that moves the retire pointer past it.

Pending
   A tag is pending for a block with tag ``t`` when it lies in the modular interval from the retire pointer up to, but not including, ``t``. For 8-bit tags ``w`` and ``t`` and retire pointer ``r`` the test is ``1 <= (t - w) mod 256 <= (t - r) mod 256``.

Issue group
   The blocks and configuration packets that leave the request register in one cycle.

Group of a tag
   ``tag[1:0]``. Dispatch lane ``g`` carries only tags of group ``g``.

Pipeline
========

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - I0
     - Ingress
     - Request register and skid buffer, four lanes each.
   * - I1
     - Ingress
     - Decode, plane enables, issue group, tags, slot barriers.
   * - I2
     - Scoreboard, retire
     - Descriptor write, lane-to-bank crossbar, record and valid-bit read.
   * - S
     - Scoreboard
     - One-cycle read-modify-write, hazard decision.
   * - D
     - Dispatch
     - Hazard-free blocks to their lane, others to the wait pool.
   * - O
     - Dispatch
     - Output register, held while ``dsp_ready`` is low.

A hazard-free block is on ``dsp_valid`` four edges after the edge that writes it into the request register. The latency limit of the specification is six edges. One edge can be lost to a dispatch reservation of the block's own beat and one to a reservation of the previous beat, so the bound holds with no spare stage.

Ingress
=======

Request register and skid buffer
--------------------------------

A beat is the set of request lanes accepted at one edge. The four ``req_ready`` bits are one registered signal. A beat is written into the request register when that register is empty or is emptied in the same cycle, and into the skid buffer otherwise. The request register drains in one or more issue groups. At the edge at which it drains, the skid buffer moves into it.

``req_ready`` is a credit. It is high in a cycle exactly when all of the following hold after the preceding edge:

* the skid buffer is empty;
* the tag credit is at least four;
* the pool credit is at least four.

The tag credit starts at 256. It falls by the number of block packets in each accepted beat and rises by the number of tags retired. The pool credit starts at ``WAIT_DEPTH``. It falls by the number of block packets in each accepted beat and rises by one for every load of a dispatch output register, counted one cycle late (see Wait pool). Configuration packets take no credit. Because both credits cover every block between the request register and stage D, I1 never waits for a tag and stage D never finds the pool full.

Decode
------

Lanes are taken in lane order, and invalid lanes are skipped. The packet type is ``req_data[1:0]``. The formats are given in the interface description.

A plane-enable packet replaces the 6-bit plane-enable register. A block's enabled read and write planes are its planes ANDed with the register as it stands after every older lane of its own group. Reset sets the register to all ones.

Issue group
-----------

The issue group of a cycle is the longest run of unissued lanes of the request register, in lane order, such that:

* no block's scoreboard bank is used by an older block of the group that lies in a different word;
* no block's tag lies in a group for which a dispatch reservation is made in this cycle.

Blocks of one word share one read and one write, so they never conflict. Configuration packets use no bank and never end a group. A bank conflict that ends a group is a bank conflict in the sense of the latency bound.

Tags
----

Blocks of the group take consecutive tags from the allocation pointer in lane order, so the four tags of a full group fall in four different descriptor banks and four different dispatch lanes. The allocation pointer is 9 bits wide and reset to zero, so the first block after reset gets tag 0.

Slot barriers
-------------

Each slot keeps its youngest tag and its barrier tag, each with a valid bit that reset clears.

* A block of slot ``s`` makes its tag the youngest tag of ``s``.
* A subpass barrier or a flush of slot ``s`` copies the youngest tag, with its valid bit, into the barrier tag of ``s``.
* A block captures the barrier tag and valid bit of its slot at I1.

These updates take effect in lane order inside the group, so a block sees a barrier in an older lane of its own group, and a barrier sees a block in an older lane of its own group.

When a tag retires, every youngest tag and every barrier tag equal to it loses its valid bit. A tag that retires at the edge ending an I1 cycle is not copied as valid into a barrier in that cycle. Without this rule a youngest tag of an idle slot would be reused after the tags wrap and would make a later barrier wait on an unrelated block.

A flush is ordered exactly as a barrier. It does not clear valid bits, because the release of each older writer clears its own valid bit (see Scoreboard), and a clear at the flush would let an older writer's release remove the valid bit of a newer one.

Scoreboard
==========

Records and banking
-------------------

Each position has a 16-bit record: writer tag in bits 7:0, writer planes in bits 13:8, and bits 15:14 written as zero. A 64-bit word holds the four records of an 8x8 pixel area. With block index ``{by[2:0], bx[2:0]}`` (row in the upper bits), the word is ``wx = bx[2:1]``, ``wy = by[2:1]``, and:

.. list-table:: Record address
   :header-rows: 1

   * - Item
     - Value
   * - Bank
     - ``{by[1], bx[1]}``
   * - Word address
     - ``{slot, by[2], bx[2]}``
   * - Record in the word
     - ``{by[0], bx[0]}``, bits ``16*q +: 16``

The four scoreboard banks are ``fakeregfile_64x64`` macros. Each bank serves one word per cycle, read at the end of I2 and written at the end of S.

Valid bits and owner flags
--------------------------

A valid bit for each of the 1,024 positions is held in flip-flops, beside a 256-bit owner flag. A set owner flag says that its tag is still the recorded writer of its position. The rules are:

* A lookup that writes its position sets the valid bit and its own owner flag, and clears the owner flag of the record's writer if the record was valid. Only the youngest writer of a position within a group does this.
* One cycle after a tag retires, when its descriptor has been read, its owner flag is tested, and if it is set the valid bit of the position named in the descriptor is cleared. The flag is tested then and not at the retire edge, because a writer that replaces the tag at the retire edge clears the flag at that edge, and a test at the retire edge would then remove the new writer's valid bit.
* A set from stage S wins over a release clear of the same position at the same edge.
* Every block writes its own owner flag in stage S, set if it is the youngest writer of its position in the group and cleared otherwise. A reused tag's flag is therefore cleared before its new block can be replaced or retire, which is as early as anything reads it.
* Reset clears every valid bit and owner flag.

A valid record therefore always names a tag that has not retired, or one that retired in the last two cycles, which the pending test catches. Stale tags never alias new ones, and the macros need no clearing.

Read-modify-write
-----------------

In I2 the crossbar sends each word of the group to its bank, and the word's four valid bits are read with the release clears of the same edge applied. At the end of I2 each bank's macro is read.

In stage S the macro data arrives. Where the previous group wrote the same bank and word, its written records replace the macro data and its valid-bit sets are ORed in. Each block then resolves its position:

* The effective writer is the youngest older block of the group that writes the position, or else the record's writer if the record is valid.
* The effective planes are the OR of the enabled write planes of every older block of the group that writes the position, joined with the record's planes if the record's writer is pending.
* The effective writer is pending if it is a block of the group, or if it is the record's writer and passes the pending test against the current retire pointer.

The barrier captured at I1 is pending if its valid bit is set and it passes the pending test. A block waits when its effective writer is pending and the effective planes overlap its enabled read or write planes, or when its barrier is pending. Its wait tag is the younger of the two candidates that apply. Because tags retire in order, waiting on the younger also covers the older.

A block with enabled write planes stores its own tag with its enabled write planes joined to the effective planes, if its effective writer is pending. The blocks of one word share one masked write, in which each record is written by the youngest writer of its position in the group. All of this is computed in parallel for the four lanes.

Wait pool
=========

The wait pool has ``WAIT_DEPTH`` entries of flip-flops (48 to 96 are accepted, a multiple of four). The depth is 48, the value within that range nearest the planned 48,000 cells at the first synthesis (see Sizes and margins). An entry holds the tag with its wrap bit, thread-group ID, coverage, and the wait tag with its wrap bit and a wait flag. Up to four blocks from stage D enter free entries in each cycle, from any lane.

An entry is ready when its wait flag is clear or its wait tag has retired. With 9-bit tags the test is the sign of ``wait_tag - retire_pointer``. Each entry registers its ready bit, which delays a wake-up by one cycle and never makes one early.

An age matrix orders the entries. An entry that enters is younger than every entry present. Blocks reach stage D in tag order, so age order is tag order. Entries that enter together hold consecutive tags, which lie in different groups, so their order among themselves is never used. For each dispatch lane ``g``, the oldest-ready select picks the oldest ready entry whose tag is in group ``g``.

A freed entry can take a new block from the second cycle after it is freed. The pool credit returns one cycle after the dispatch load for that reason.

Each entry's payload is on a gated clock. The gate opens whenever the entry is picked, from a register that the allocator sets a cycle ahead, and not only when a block is written, because whether a rank holds a block is known late in stage D and would otherwise have to reach every clone of the gate (see Clocking). A pick of an absent rank loads zeros into an entry that stays free, which is harmless because only a valid entry is ever read.

Dispatch
========

Dispatch merge
--------------

Each dispatch lane ``g`` has an output register that is loaded when it is empty or when its block is taken (``dsp_valid[g]`` and ``dsp_ready[g]``). When it can be loaded, it takes, in order of priority:

1. the hazard-free block of group ``g`` in stage D;
2. the oldest ready pool entry of group ``g``.

A block in stage D that waits enters the pool. A hazard-free block of stage D whose output register cannot be loaded enters the pool as a ready entry, so back-pressure never stalls stage S.

Dispatch reservation
--------------------

Lane bandwidth equals issue bandwidth, so under full traffic a ready entry would never find a free lane. Each group ``g`` therefore has a refusal count from 0 to 8:

* It rises by one in each cycle in which the pool holds a ready entry of group ``g`` and the output register of lane ``g`` is loaded from stage D.
* It returns to zero when an entry of group ``g`` is dispatched from the pool, and when a reservation of group ``g`` is made.

While a count stands at 8, I1 makes a reservation: the issue group ends before its first block of a reserved group, which leaves that lane free at stage D three cycles later. A reservation is also made when the issue group holds no block of the reserved group for another reason. No reservation is made in the cycle after one was made. Every group whose count stands at 8 in a reservation cycle is served by it. A reservation is spent even when ``dsp_ready`` of lane ``g`` is low as its slot reaches the lane.

The refusal count keeps reservations away from steady traffic in which parked blocks already leave their lanes free. Under such traffic (lane 0 always parked, the other lanes hazard-free), no reservation is made and throughput stays at four lookups per clock.

Retire
======

Completions
-----------

Completion lanes are registered, then set bits in a 256-bit completion map. Each tag also has a dispatched bit, set at the dispatch handshake. A completion sets the completion bit of its tag only if the tag's dispatched bit is set, so a completion of a tag that has not been dispatched, or has retired, is ignored. A second completion of a tag changes nothing. A completion presented while reset is active is ignored. When a tag retires at the edge at which a duplicate completion of it would be applied, the retirement wins and both bits are cleared, because otherwise the completion bit would stand for the tag's next block, which would then retire without having run.

Release
-------

In each cycle the retire pointer advances over the run of consecutive completed tags that starts at it, up to four. At that edge the completion and dispatched bits of those tags are cleared, their descriptors are read, one tag from each bank, and the tag credit rises by their number. At the edge after the retire edge the descriptors are loaded into the release register in tag order, lane 0 first, and ``rel_valid`` is high for them from that edge. The tile buffer accepts every release.

Descriptors
-----------

At the end of I2 each block's descriptor is written to the descriptor bank ``tag[1:0]`` at word ``tag[7:2]``. The word holds slot in bits 3:0, block index in bits 9:4, coverage in bits 25:10 and enabled write planes in bits 31:26, which is exactly the release lane. Bits 63:32 are not written. The thread-group ID is carried in the pipeline and the wait pool, because release does not need it.

A tag's descriptor is read at the edge it retires, and the earliest new block with the same tag is written at least three edges later, so the read never sees the next block's descriptor.

Reset
=====

``rst_n`` is registered once, and the registered value is the synchronous reset of every control register: valid bits, owner flags, completion and dispatched bits, pointers, credits, the wait pool's valid bits and age matrix, plane enables, slot tags, pipeline valid bits and output valid bits. Data registers and macros are not reset.

``req_ready`` is loaded from ``rst_n`` directly, one register stage ahead of the rest, so it is low in every cycle whose closing edge resets the logic behind it. ``dsp_valid`` and ``rel_valid`` are low from the second edge at which ``rst_n`` is low until after reset. A reset discards every block that has not been released.

The shader array can return completions for tags dispatched before a reset of this block alone, and those must not complete the new tags of the same number. The integration parameter ``T_cpl`` is the longest time from a dispatch handshake to its completion. Its value for this cluster is 256 cycles.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Item
     - Cycles
   * - Last dispatch handshake after ``rst_n`` is sampled low
     - 1
   * - Longest completion time ``T_cpl``
     - 256
   * - Reset register and margin
     - 3
   * - Minimum number of edges with ``rst_n`` low
     - 260

After reset the block accepts a beat at the first edge after ``req_ready`` rises, which is the second edge at which ``rst_n`` is sampled high.

Memories
========

.. list-table:: Macros
   :header-rows: 1

   * - Macros
     - Use
     - Banking
     - Ports
   * - 4 x ``fakeregfile_64x64``
     - Descriptors
     - ``tag[1:0]``
     - read by release, written at I2
   * - 4 x ``fakeregfile_64x64``
     - Scoreboard
     - ``{by[1], bx[1]}``
     - read at I2, written at S, masked

Every macro sits in the wrapper ``clapboard_sram_64x64``. The macro has a synchronous read (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and a bit-masked synchronous write (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``). A read at the edge of a write to the same word returns the old word, which the design never uses because stage S bypasses that case. The macro has only a typical Liberty view, so its timing carries a 10% derate and every figure that rests on it is an estimate. Its pins are on the left edge on M4, its clock-to-output is 218 ps, and its setup and hold are 50 ps.

Sizes and margins
=================

Stage S is the tightest cycle:

.. list-table:: Stage S budget at SS with aging
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - 33
   * - Macro read, 218 ps with 10% typical-only and 7% aging
     - 257
   * - Macro write setup
     - 50
   * - Left for bypass, pending test, plane check, merge, wires
     - 771

That is about 18 LVT gate levels at SS with aging, so logic is mapped to LVT first, with SLVT only where repair needs it, and at most 28% of cells SLVT.

.. list-table:: Cell budget (estimates before the first synthesis)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Ingress and configuration
     - 4,000
     - 900
   * - Tag allocator and descriptor crossbar
     - 2,500
     - 400
   * - Scoreboard crossbar, RMW, slot state, valid, owner
     - 13,000
     - 2,500
   * - Wait pool, 64 entries
     - 20,000
     - 3,800
   * - Dispatch merge and output
     - 2,500
     - 450
   * - Retire and release
     - 3,000
     - 800
   * - Reset, clock gates, scan
     - 3,000
     - 100
   * - Total
     - 48,000
     - 8,950

Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is tall, at 54% starting utilization. The plan's 6,300 um2 of cells and 1,870 um2 of macros gave a core of about 150 by 100 um. The frozen RTL synthesizes to 9,378.9 um2 of cells (flops counted as scan flops) and 1,872.6 um2 of macros, so the core is 177.930 by 117.180 um (20,849.8 um2) and the die, with 2.16 um margins, 182.250 by 121.500 um (22,143.4 um2). The outline is fixed from the RTL freeze.

Data enters at the north-west and leaves at the north-east and the east. Ingress and I1 sit under the request pins. The four scoreboard banks stand in a row below them in the west half, with their pin edges facing the bank logic. The wait pool lies between the scoreboard and the dispatch pins in the north-east. Retire sits under the completion pins on the east edge, and the four descriptor banks stand along the south edge in the east half, with their pin edges towards the release logic. Scan, reset and the clock pin use the south and west edges.

Signals route on M1 to M7. M8 and M9 carry only power.

Clocking
========

There is one clock, ``clk``, with its pin at the south-west corner. It is timed as ``core_clk`` (1.111 ns) in the functional and capture modes and as ``scan_clk`` (10 ns) in the shift mode. There are no asynchronous crossings.

The tree is built by the project's own script on the placed design. A root buffer beside the pin drives a trunk of two repeaters; the second stands at the centre point, the middle of the nodes' span, and drives four centre buffers, each in the middle of its own four nodes' span. Each centre buffer drives its four node buffers, and each node serves one sixteenth of the group buffers, made by halving them four times in equal counts, because the wait pool crowds the north-east; the four nodes of a centre are one quarter of that halving. Each node stands at the centroid of its groups and drives four or five of them, and each group drives up to 16 leaves. A leaf buffer drives at most 20 sinks within 16 um (half perimeter), and each macro clock pin, at 25 fF, has a leaf of its own, so the macros' clock pins are on the register tree.

The nodes are then balanced. Their shares differ in area and in distance from the centre, so they reach their groups at different times: in run J, with one centre buffer and eight nodes, the extracted arrivals at the group inputs spread over 40 ps at SS, and the worst setup path launched under a late node and was captured under the earliest. After the tree, each node's latest arrival at its groups is estimated, and each early node is given three quarters of its lag behind the latest node as delay: up to three pad buffers in series ahead of it (``BUFx2``, LVT or SLVT, about 20 ps each), then the slowest smaller node cell (``BUFx8`` to ``BUFx16f``, SLVT) that stays within the target and keeps the slew at its groups under 45 ps. Three quarters, because the estimate differed from the extraction by 6 to 27 ps node by node in run J, though its total spread (43 ps) was close.

The flops of one pool entry lie over most of the north-east quadrant, because the placer keeps each payload bit of every entry near its rank bus and its output select. Each entry's clock gate is therefore cloned once for each cluster of at most 12 of its flops within 30 um, and each clone drives its cluster in place of a leaf buffer, so the 48 gates become about 830 clones. The gate's enable is a registered pick (see Wait pool), which reaches every clone of its gate as a signal, buffered by the design repair after the tree. Each clone is sized up from ``ICGx1`` until its output slew, estimated on M3 where leaf nets run, is under 45 ps at SS before routing.

Every flop thus has seven cells above it: the root, two repeaters, a centre, a node, a group and a leaf or clone, and the early nodes' pads. The second repeater came after run L, whose four centre buffers stood together at the centre point: the west quarter's far node, 105 um from them, saw 73.7 ps of slew at SS against the 60 ps limit (68.2 ps in run N), and the worst setup path launched under that node. With each centre buffer in its own quarter, the placement estimate on run L's placement put the worst slew on the tree at 49.6 ps (70.5 ps with the old top, by the same estimate), and the nodes' arrivals before balancing within 19 ps of each other (30 ps with the old top), for about 20 ps more insertion delay. The ladder that the plan budgets has six cells including the port's driver, and each added level costs about 40 ps at SS with aging, so the cells above the leaves are SLVT. At SS with aging, estimated after the tree on run G's placement, the levels took about 40, 43, 50, 45 to 80, 40 to 50 and 30 to 40 ps, which put the latest clock pin at about 320 ps against the 350 ps limit. The pads go only on the early nodes, so they leave the latest pin where it was. Runs M and N (release 1.1) were built with the old top, one repeater and the centre buffers together at the centre point. The new top's route converged slowly in the wait pool's densest spot until the scan enable tree was rebuilt by location (see Scan).

Every clock net above the leaves runs on M6 and M7, apart from vias to pins, and leaf nets run on lower layers. The root, trunk, centre and node nets have a non-default rule of 160 nm width and 72 nm spacing on M6 and M7. That width is the first wide entry of the layers' width table, and an odd multiple of the minimum, as the deck's width rule (M6.W.3) requires, and the spacing is the table's spacing for wide wires. At minimum width the one centre net of runs G and I (287 um to eight nodes) gave 107 ps of slew at the far node and 23 ps between the nodes' inputs in run I; at 160 nm it still gave 87.7 ps at SS in run J, at 61 fF, which is why run K splits it among four centre buffers. Each buffer on these nets (root, trunk repeaters, centre buffers and nodes) is placed at least 0.81 um, three rows, clear of the M6 power straps, since their pins are reached from M6: in a route of the tree with a centre buffer per quarter, trunk repeater 1 stood 42 nm from a VDD strap, and the via to its input, 16 nm from the strap, left the one spacing marker that outlived the router's 30 rounds. The pads' short nets carry no rule. The group nets are routed at default width and spacing, because with a rule on all nets above the leaves the global router gave it up one net per round of congestion iterations and did not finish.

.. list-table:: Clock tree at SS with aging and OCV
   :header-rows: 1

   * - Item
     - Value
   * - Cells from the port to a flop
     - 7, and up to 3 pads on early nodes
   * - Insertion delay limit
     - 350 ps
   * - Skew limit
     - 80 ps
   * - Clock slew limit at every pin of the tree
     - 60 ps

The leaf buffers and clock gates are LVT, and the cells above them SLVT. Clock gates sit in the wrapper ``clapboard_clock_gate``, with ``SE`` driven by ``scan_en``, and each clone keeps both inputs of its gate.

Power
=====

M1 and M2 carry the rails. Sparse straps on M5 to M7 leave signal tracks free, and a mesh on M8 and M9 carries only power, with the block's supply pins on M9. Each macro has a local mesh from M8 down to its M4 supply rails. Each macro counts as 1.2 mW for IR analysis, and the static drop must stay at or below 2.5% on each rail.

.. list-table:: Power grid
   :header-rows: 1

   * - Grid
     - Layer
     - Width (um)
     - Pitch (um)
   * - core
     - M1, M2 rails
     - 0.018
     - 0.54
   * - core
     - M5
     - 0.12
     - 10.8
   * - core
     - M6
     - 0.288
     - 10.8
   * - core
     - M7
     - 0.544
     - 21.6
   * - core
     - M8, M9
     - 1.6
     - 10.8
   * - each macro
     - M5, four pairs
     - 0.12
     - 1.2
   * - each macro
     - M6
     - 0.288
     - 5.4
   * - each macro
     - M7, one pair
     - 0.544
     - 4.0

The grid is sized from its current. Sign-off analyses the drop at the typical corner's 0.7 V, where 2.5% is 17.5 mV, and counts each register file bank at its Liberty power on the workload plus the 1.2 mW allowance, about 6.2 mW or 9 mA in run G. The standard cells draw about 37 mA over 19,000 um2, or 2 uA per um2. The grid is sized for about 12.6 mV (1.8%), to leave room for changes in placement and activity. With the sparse straps alone, a bank's current ran along one M7 strap beside the bank and two M6 straps across it, and these runs and the few vias where they cross gave 35 of the 53 mV at the worst bank in run G. Each bank therefore has its own mesh, with one M7 pair, M6 pairs at 5.4 um and four M5 pairs at 1.2 um, which gives every net 5 V6, 20 V5 and 72 V4 crossings over the bank. The mesh stays about 2 um clear of both bank edges, so the pins on the pin edge keep their access from M4 and M5. M8 and M9 are at a 10.8 um pitch, so a supply pin lies within 5.4 um of every point and each bank's M7 strap crosses two or three M8 straps. For 9 mA the estimate is about 1 mV in V8 and M8, 5 mV in V7 and M7, 2 mV in V6 and M6 and 3 mV in V5, M5 and V4, or 11 mV in all. The core straps on M5 to M7 keep their pitch, because the drop in the standard cell area came from the banks' current on shared straps and not from the cells' own current. The core straps stop at each bank's halo, which leaves M5 to M7 over the core about 5%, 6% and 6% blocked.

Scan
====

Every flop is replaced by its ``SDFHx*`` scan twin after the floorplan, with ``SI`` tied to its own ``D`` until the chains exist. After global placement the flops are split into four strips of equal count by x, and each strip into four groups by y. Each group is one chain, in bands of eight rows that run west to east and back. The last flop of each chain belongs to a register that reset clears (a valid bit, flag, pointer or credit) and is the one nearest to the chain's last stage, taken from another chain in exchange for a flop if need be, so that ``scan_out`` is known in functional mode after reset. The reset register and the ``req_ready`` register sample ``rst_n`` itself and never end a chain, because the first stage of a synchronizer may feed only its next stage. The sixteen chains hold 534 or 535 flops each, from ``scan_in[k]`` to ``scan_out[k]``, which a buffer drives. The chains invert, since the scan flop has only QN. The flow writes the chain lengths beside the placed database for the scan shift check.

``scan_en`` reaches the flops' and the clock gates' ``SE`` pins through a buffer tree. Before placement the tree groups its loads by name, 20 to a buffer, so that the placer never sees one net of about 8,600 pins. After global placement it is rebuilt by location: leaf buffers (``BUFx4``) drive at most 20 pins within 30 um (half perimeter), and the levels above drive at most 20 buffers each, split by location. It is rebuilt the same way once the clock gates are cloned, since each clone keeps its gate's ``SE``. A pool entry's flops lie over most of the north-east quadrant, so a group by name spanned the pool: in run M the tree held 1,746 buffers after the tree step, 1,291 of them added by the repairs, and 54 of the repair buffers in the pool's densest spot hung under it. Rebuilt by location on that database, the tree has 495 buffers before repair.

Shift runs at 100 MHz on ``scan_clk``. Capture runs at speed on ``core_clk`` with ``scan_en`` low. In the flow ``scan_en`` is left free after the clock tree, so that hold repair covers the shift paths too.

Kit additions
=============

A build-time script reads the installed ASAP7 kit and writes the additions under the build folder, never loosening a limit of the kit. The aging derate is a late cell-delay derate of 1.07 on top of the 5% OCV (1.1235 in all) at the corner ``SS_aged``, whose Liberty is the kit's SS. A scaled Liberty would also slow the early capture clock and give setup a credit that a late derate does not. Hold is judged at ``SS_aged`` too, with the aging on the late capture clock, which is stricter than the specification's requirement. The script also caps transition limits at 100 ps for data and 60 ps for clocks, and names M6 and M7 as the layers of the clock nets above the leaf level, which the global router keeps them to.
