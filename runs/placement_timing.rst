====================================
Placement timing of the wait pool
====================================

Placement runs are judged at ``SS_aged`` (the SS Liberty with the 5% OCV and the 7% aging derate on late cell delays), with scan flops in place and ideal clocks, from the flow's own report after detailed placement (``make place``). The target for the trial netlist is a worst slack within about 5% of the period, no worse than -56 ps.

Run A, 64 entries
=================

The first placement, with 64 pool entries, met the target with a worst slack of -3.0 ps on six paths from a pool entry's tag to ``dsp_data``.

Run B, 48 entries
=================

With the pool at 48 entries (see the trial synthesis record) the same path class missed by 230 ps:

.. code-block:: text

   setup wns -229.8 ps, tns -808.0 ps, 7 violating endpoints
   -229.8  u_dispatch.u_wait_pool.gen_entry[0].u_entry.tag[1]$_DFF_P_/QN -> u_dispatch.dsp_data[30]$_DFFE_PP_/D

The path left the entry's group bits through a buffer pair, an XNOR and four levels of OR to the oldest-ready decision, and then through a chain of AND and OR cells with 17 to 22 fF of wire each to the output register. A four-state simulation of the synthesized netlist at the same time showed ``req_ready`` and ``dsp_valid`` unknown after reset, traced to the same logic: the ready flag of each group was written as a vector indexed by the entry's tag bits, which synthesis turned into a decoder on every entry's unreset tag, in front of the request gating.

The fix gates each group's term by the entry's request before the group decode (``group_ready[g] |= request[e] & (group[e] == g)``), which removes both the unknown and the decoder from the path.

Run C, group-ready gating
=========================

.. code-block:: text

   setup wns 33.5 ps, tns 0.0 ps, 0 violating endpoints
   hold wns -11.4 ps
   utilization 58.0% (cells and macros)

Run D, registered select
========================

Before run C had finished, the oldest-ready select was made registered, chosen one cycle ahead, to separate the age matrix from the payload multiplexer. That moved the late ``dsp_ready`` input (400 ps into the cycle) onto the age matrix, because the entry that leaves in the current cycle must be kept out of the next choice:

.. code-block:: text

   setup wns -23.2 ps, tns -1211.8 ps, 108 violating endpoints
   -23.2  dsp_ready[2] -> u_dispatch.u_wait_pool.oldest[136]$_SDFF_PP0_/D

Run C was better and the registered select also delays every wake-up by a cycle, so the combinational select of run C was restored.

Run E, landing candidate
========================

Run E is run C's RTL (assertions aside) with two flow fixes. The scan-enable buffers had nets of their own names, which made the written netlist illegal Verilog, and the floorplan check's supply item found 32,052 supply pins of run D's repair buffers on no net, because the resize step adds cells after the grid's connections were applied. The placement hook now applies them again.

.. code-block:: text

   setup wns 0.9 ps, tns 0.0 ps, 0 violating endpoints and 0 scan inputs
   hold wns 1.5 ps
   utilization 58.4% (cells and macros), 58.8% with taps
   0.9  req_data[216] -> u_ingress.tag_credit[5]$_SDFF_PP0_/D
   2.0  u_dispatch.u_wait_pool.gen_entry[37].u_entry.tag[0]$_DFF_P_/QN -> u_dispatch.dsp_data[12]$_DFFE_PP_/D

The floorplan computed a core of 177.930 by 117.180 um (die 182.250 by 121.500 um) at 54.0%, and the floorplan check passed all twelve items, supplies included. The SLVT share is 1.09% (796 of 72,998 standard cells). The four-state simulation of run E's synthesized netlist passed, with no control output unknown in the 223 cycles after reset.

The slack is nearly zero on two unrelated classes: the request inputs, which arrive 400 ps into the cycle, into the tag credit, and the pool's payload multiplexer into ``dsp_data``. Both will lose margin to the clock tree and to wires, and are the first paths to watch at global route.

.. list-table:: Placement runs at SS_aged
   :header-rows: 1

   * - Run
     - Change
     - Cells after synthesis
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - A
     - 64 entries
     - 82,264
     - -3.0
     - -7.2
     - -11.7
     - 60.3%
   * - B
     - 48 entries
     - 67,700
     - -229.8
     - -808.0
     - -11.0
     - 59.3%
   * - C
     - group-ready gating
     - 66,118
     - +33.5
     - 0.0
     - -11.4
     - 58.0%
   * - D
     - registered select
     - 67,385
     - -23.2
     - -1211.8
     - -13.1
     - 58.2%
   * - E
     - combinational select, supplies
     - 66,568
     - +0.9
     - 0.0
     - +1.5
     - 58.4%

Hold is not repaired before the clock tree, so the hold figures are only recorded. Global routing was not run, so no overflow figure exists yet.
