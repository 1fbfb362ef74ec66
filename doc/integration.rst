=====================================
Clapboard-SCB integration notes
=====================================

Clapboard-SCB (module ``clapboard``) is a hard block of 182.250 by 121.500 um on ASAP7, closed flat at 900 MHz, and the GPU holds four copies of it, one for each shader cluster. Each copy is placed between the rasterizer, the warp scheduler and the tile buffer of its cluster. Its behaviour at the ports is given in the Clapboard-SCB interface description and its structure in the Clapboard-SCB specification. This document gives what the chip team needs to place, connect, time and test the copies.

Views
=====

``make views`` writes the views under ``build/views/`` from the final database and from the parasitics that sign-off extracted. ``make views-test`` reads each one back in the tools named below and prints one PASS or FAIL line for each view.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
     - Read back in
   * - ``clapboard.gds``
     - Layout of the block, the final GDS of the flow
     - KLayout
   * - ``clapboard.lef``
     - Abstract: outline, pins on their layers, supply pins, obstructions
     - OpenROAD
   * - ``clapboard.v``
     - Final netlist without taps, fill and decap cells
     - OpenROAD
   * - ``clapboard_pwr.v``
     - Final netlist with supply connections, every cell included
     - OpenROAD
   * - ``clapboard_SS_aged.lib``, ``_SS``, ``_TT``, ``_FF``
     - Timing model of the block in mode ``func`` at each corner
     - OpenSTA, Yosys
   * - ``clapboard_SS_aged.spef``, ``_SS``, ``_TT``, ``_FF``
     - Sign-off's extracted parasitics for each corner, against ``clapboard.v``
     - OpenSTA
   * - ``clapboard_func.sdc``, ``_capture``, ``_shift``
     - Constraints of the block in each mode, as the timer resolves them on the routed block at SS
     - OpenSTA

The kit has one set of extraction rules, so the four parasitics files are the same extraction under the names of the corners. The register file ``fakeregfile_64x64`` has no layout in the kit, and the GDS holds it as an empty cell. Its layout must be merged at the top, and until then the top's DRC and LVS do not cover the eight macros.

Outline and pins
================

The block is 182.250 by 121.500 um (22,143.4 um2). Signals use M1 to M7, and M8 and M9 carry only power. The abstract obstructs every layer from M1 to M9 over the whole outline, so the top routes no wire across the block.

The pins are in the order of the neighbour that each interface faces, evenly spread between the end points below and snapped to the routing tracks. Within a lane the order is valid, data from bit 0 up, then ready.

.. list-table:: Pin order
   :header-rows: 1

   * - Edge
     - Layer
     - From, to (um)
     - Pins in order
     - Count
     - Faces
   * - North
     - M5
     - x 3.98 to 87.14
     - request lanes 0 to 3: ``req_valid[i]``, ``req_data[72i]`` to ``req_data[72i+71]``, ``req_ready[i]``
     - 296
     - rasterizer
   * - North
     - M5
     - x 95.14 to 178.25
     - dispatch lanes 0 to 3: ``dsp_valid[g]``, ``dsp_data[48g]`` to ``dsp_data[48g+47]``, ``dsp_ready[g]``
     - 200
     - warp scheduler
   * - East
     - M4
     - y 117.52 down to 64.76
     - completion lanes 0 to 3: ``cpl_valid[i]``, ``cpl_tag[8i]`` to ``cpl_tag[8i+7]``
     - 36
     - shader array
   * - East
     - M4
     - y 56.75 down to 3.99
     - release lanes 0 to 3: ``rel_valid[i]``, ``rel_data[32i]`` to ``rel_data[32i+31]``
     - 132
     - tile buffer
   * - South
     - M5
     - x 12.01 to 87.14
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - 33
     - scan ports of the top
   * - West
     - M4
     - y 109.50
     - ``rst_n``
     - 1
     - reset of the top
   * - West
     - M6
     - y 3.98
     - ``clk``
     - 1
     - clock tree of the top

The signal pins are 0.4 um deep from the block's edge. The supply pins ``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, over the whole height of the block. ``VSS`` straps start at x = 3.36 um and ``VDD`` straps at x = 6.56 um, each every 10.8 um, 17 of ``VSS`` and 16 of ``VDD``. The top's M9 mesh must land on them.

Port timing
===========

Every output is driven from a register. An output more than 60 um from its driver passes through a repeater halfway along its wire, which in the final run are 15 of the ``scan_out`` ports, 13 of the ``dsp_data`` bits and ``rel_valid[3]``. Port delays count from the clock edge at the register whose clock arrival is nearest the mean clock arrival of the block's registers, which the SDC names by ``-reference_pin``. They do not count from the edge at ``clk``. The minimum delay is 0 ps on every port. Inputs are driven by ``BUFx2_ASAP7_75t_R``, outputs carry 5 fF, and the clock uncertainty is 33 ps for setup and 8 ps for hold.

.. list-table:: Port budgets (external delay, ps)
   :header-rows: 1

   * - Ports
     - Direction
     - ``func``, ``capture`` (``core_clk``, 1,111 ps)
     - ``shift`` (``scan_clk``, 10,000 ps)
   * - ``req_valid``, ``req_data``
     - in
     - 400
     - 3,000
   * - ``req_ready``
     - out
     - 450
     - 3,000
   * - ``dsp_ready``
     - in
     - 400
     - 3,000
   * - ``dsp_valid``, ``dsp_data``
     - out
     - 450
     - 3,000
   * - ``cpl_valid``, ``cpl_tag``
     - in
     - 600
     - 3,000
   * - ``rel_valid``, ``rel_data``
     - out
     - 500
     - 3,000
   * - ``rst_n``
     - in
     - 400
     - 3,000
   * - ``scan_en``, ``scan_in``
     - in
     - 400
     - 3,000
   * - ``scan_out``
     - out
     - 450
     - 3,000

The budget is the neighbour's share of the cycle, and the block's paths to and from its port registers get the rest. In the modes ``func`` and ``capture`` ``scan_en`` is held at 0, and in ``shift`` at 1.

.. list-table:: Registers at the ports
   :header-rows: 1

   * - Ports
     - Register
   * - ``req_valid``, ``req_data``
     - Request register and skid buffer, four lanes each (stage I0)
   * - ``req_ready``
     - One credit register for the four bits, loaded from ``rst_n`` directly
   * - ``dsp_valid``, ``dsp_data``
     - Output register of each dispatch lane (stage O)
   * - ``dsp_ready``
     - None at the port. It steers the load of its lane's output register in the same cycle.
   * - ``cpl_valid``, ``cpl_tag``
     - Completion lane registers
   * - ``rel_valid``, ``rel_data``
     - Release register
   * - ``rst_n``
     - Reset register, and the ``req_ready`` register
   * - ``scan_in[k]``
     - ``SI`` of the first flop of chain ``k``
   * - ``scan_out[k]``
     - A buffer from ``QN`` of the last flop of chain ``k`` (and a repeater, except on ``scan_out[4]``)

Sign-off holds the clock arrival at every register on a port path within 5% of the period or 30 ps of the mean arrival, at every corner. The measured port skew is given under Sign-off status.

Clock
=====

``clk`` is the root pin, on M6 at the south end of the west edge. The block has one clock, timed as ``core_clk`` (1,111 ps) in ``func`` and ``capture`` and as ``scan_clk`` (10,000 ps) in ``shift``. A root buffer beside the pin drives a trunk of two repeaters; the second stands at the middle of the nodes' span and drives four centre buffers, each standing in the middle of its own quarter and driving four of the sixteen node buffers. Early nodes may have up to three pad buffers ahead of them, which balance the nodes' arrivals (the final run needed none; its early nodes are smaller cells instead), and group buffers and leaf buffers follow. The buffers on the trunk rule's nets stand at least 0.81 um clear of the M6 power straps. The clock gates are cloned beside their flops, every flop has seven cells above it besides the pads, and each register file's clock pin has a leaf buffer of its own. The cells above the leaves are SLVT, and the leaves and clock gates LVT.

Every clock net above the leaves is routed on M6 and M7, apart from vias to pins. The root, trunk, centre and node nets have a non-default rule of 160 nm width and 72 nm spacing on M6 and M7, and the group nets the default rule. Leaf nets run on the lower layers. In the final run 88 of the 100 nets from the port to the groups have wire below M6 more than 0.5 um from their pins, nearly all of it the router's access to the pins of leaf buffers and clock gates.

The other clusters are matched to an insertion delay of 350 ps, so the top's tree must make up the difference in the table below at the ``clk`` pin of each copy. The timing models give the block's own insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``. Insertion delay is taken at the latest sink and skew between the late latencies of all sinks, the macros' clock pins included.

.. list-table:: Clock tree
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Against 350 ps (ps)
     - Skew (ps)
   * - SS_aged
     - 301.3
     - 48.7
     - 53.1
   * - SS
     - 285.6
     - 64.4
     - 51.1
   * - TT
     - 225.4
     - 124.6
     - 43.3
   * - FF
     - 194.1
     - 155.9
     - 39.5

Reset
=====

``rst_n`` is synchronous and active low. It must stay low for at least 260 edges of ``clk``. That covers the last dispatch handshake after ``rst_n`` is sampled low (1 cycle), the shader array's longest completion time ``T_cpl`` of 256 cycles and the reset register with margin (3 cycles), so that every completion of a tag dispatched before the reset arrives while the reset is active and is ignored. The top must guarantee the 256 cycles of ``T_cpl`` for its shader array. A shorter reset is outside the interface description.

.. list-table:: Ports around reset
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
     - Taken at the second edge at which ``rst_n`` is high, with tag 0 for the first block
   * - ``scan_out`` in ``func``
     - Known from the first cycle after reset, because each chain ends on a flop that reset clears

A reset discards every block that has not been released. Data registers and the register files are not reset.

Scan
====

Every flop is an ``SDFHx*`` scan flop, and the flops form sixteen chains from ``scan_in[k]`` to ``scan_out[k]``. In shift ``scan_en`` is high and ``clk`` runs at 100 MHz (``scan_clk``). Capture runs at speed on ``core_clk`` with ``scan_en`` low. ``scan_en`` also drives the ``SE`` input of every clock gate, so the gated flops shift too. ``scan_en`` must be low in every mode but shift.

``SDFH`` has only the inverted output ``QN``, so a chain inverts a bit at every stage. A bit leaves a chain of odd length inverted and one of even length as it went in.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Flops
     - At ``scan_out``
   * - 0, 4, 8
     - 534
     - as shifted in
   * - 1, 2, 3, 5, 6, 7, 9 to 15
     - 535
     - inverted

The chains hold 8,557 flops in all. The flow writes the lengths beside the placed database, and the project's scan shift check shifts every chain in the final netlist.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, on the M9 straps given under Outline and pins. Inside, a mesh on M8 and M9 feeds sparse straps on M7 to M5 and the cells' rails on M1 and M2, and each register file has a mesh of its own on M5 to M7. Each register file counts as 1.2 mW in the drop analysis. The static drop below is the block's own, fed at its M9 straps, and the drop of the top's grid adds to it. The specification allows 2.5% on each rail for the block.

.. list-table:: Power
   :header-rows: 1

   * - Figure
     - Value
   * - Static drop, ``VDD``
     - 1.53% (10.7 mV at 0.7 V)
   * - Static drop, ``VSS``
     - 1.35% (9.5 mV)
   * - Power on the workload, whole block
     - 76.3 mW
   * - Power on the workload, register files
     - 49.5 mW

Timing models
=============

Each Liberty view models the block in mode ``func`` at one corner and was written in an OpenROAD session of its own with that corner's parasitics. With several corners loaded, the fast model takes the slow corner's clock-to-output. The models hold setup and hold checks on every input but ``clk`` and ``scan_en``, clock-to-output arcs on every output with tables over the load, and the clock tree's insertion delay on ``clk``. ``scan_en`` has no arc, since ``func`` holds it at 0. The models list ``VDD`` and ``VSS`` as pins without arcs.

The models were written from an SDC without ``set_driving_cell``, because ``write_timing_model`` counts the driving cell into every arc. They hold no port delay and no output load, and OpenSTA also leaves every timing derate out of the model. The top applies its own on-chip variation to the arcs.

The aging derate of ``SS_aged`` reaches its model through copies of the SS Liberty whose cell delays are scaled by 1.07. That ages the clock tree inside the block as much as the data paths, whereas the block's own sign-off applies aging to late delays alone. The ``SS_aged`` model is therefore optimistic on setup by up to 7% of the clock insertion delay, which the Clapboard-SCB design review (first review, finding 9) puts at 11 to 13 ps per path. On hold it is optimistic by 7% of each hold path's data delay against the block's own hold check at ``SS_aged``, which is stricter than the specification needs.

The models carry no transition limit. The block's SDC limits transitions to 100 ps on data and 60 ps on ``clk``, and the top must hold both at the block's pins.

The SDC of each mode is written by the timer after reading the project's SDC on the routed block with the SS corner loaded. It therefore carries the derates of SS (5% on cells and nets, and 10% each way on the register files). At ``SS_aged`` the late cell derate is 1.1235 and the late derate on the register files 1.177. Times are in ps and capacitances in fF, the units of the kit's Liberty.

Estimates
=========

The register file has only a typical Liberty view. The flow and sign-off read it at every corner with a derate of 10% each way, and every figure that rests on it is an estimate:

* setup and hold of the paths into and out of the register files, which include the tightest cycle (stage S);
* the clock tree's insertion delay and skew, since each register file's clock pin is a sink with the typical model's 25 fF;
* the power of the register files and so the block's power on the workload;
* the static drop, which counts each register file as 1.2 mW.

Kit additions
=============

The flow reads copies of the kit's Liberty that a build-time script writes (``make kit``). The copies cap every transition limit at 100 ps for data and 60 ps for clocks, and never raise a limit of the kit. The script also gives the aging derate (1.07 late on cell delays, 1.1235 in all with on-chip variation at ``SS_aged``) and names M6 and M7 as the layers of the clock nets above the leaves. For the chip team this means that the block was repaired against tighter transition limits than the kit's own, that the ``SS_aged`` corner is the kit's SS Liberty with the aging derate and not a Liberty of its own, and that the views were written from the kit's own Liberty as sign-off reads it (scaled for ``SS_aged`` as given under Timing models) and not from the capped copies.

Sign-off status
===============

The block counts as signed off only on a ``SIGNOFF PASS`` of the project's sign-off on the final database. The final run's verdict is ``SIGNOFF OPEN`` (27 checks passed), with electrical (slew on 8 pins at SS and SS_aged, up to 0.1035 ns, none at TT or FF) open on the project's pending list.

The final run is run P, at commit 6aa805a. Its port skew, the worst over all corners, is 23.9 ps (SS_aged).

.. list-table:: Results of the final run
   :header-rows: 1

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - SS_aged
     - +6.4
     - +28.6
   * - SS
     - +67.2
     - +29.4
   * - TT
     - +237.0
     - +17.2
   * - FF
     - +326.9
     - +8.2

Sign-off judges the flat block in the modes ``func``, ``capture`` and ``shift`` at the four corners. It does not judge the views. They are read back by ``make views-test`` only, and the timing models are not compared with flat timing of the block. The register files are judged by their typical view with a derate, and their layout is not in the GDS. Insertion delay and skew at the macros' clock pins, the scan chains and the state of the outputs after reset are measured by the project's own checks, which are not part of sign-off.
