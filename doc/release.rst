=============================
Clapboard-SCB release 1.2
=============================

Release 1.2 of Clapboard-SCB is the block as run O built it: one uninterrupted ``make signoff`` followed by ``make views`` and ``make views-test``, at commit 94fbaec, in a clean checkout with an empty build folder and an empty home folder. The block is not signed off. Sign-off's verdict on run O is ``SIGNOFF FAIL``, with 26 checks passed, electrical open on its row of ``signoff/pending``, and slack failed only because that list still held run N's setup row while every timing item passed ("nothing fails under the pending row clapboard:slack: remove the row"). At 5aa7164, with that row and the met clock slew row removed, ``signoff run`` on run O's unchanged build gave ``SIGNOFF OPEN``, 28 passed, with electrical open on its pending row and slack and the record check passed. That second sign-off judged the same layout and views at a later commit; it is not a second full run. ``signoff run --release`` was not run, since electrical is open. Release 1.1 was run N, at 5638bc5 (``SIGNOFF OPEN``, setup -30.2 ps at SS_aged), and release 1.0 run I, at f5f4baf (``SIGNOFF FAIL``).

Views
=====

``make views`` wrote every view from run O's final database and sign-off's extracted parasitics in 619 s, and ``make views-test`` read each one back: 15 passed and none failed. The whole run, views included, took 17,083 s. The views are not committed, and ``make signoff views`` at 94fbaec rebuilds them. The RTL, constraints, flow and scripts have not changed since 94fbaec.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``clapboard.gds``
   * - Abstract
     - ``clapboard.lef``, with ``VDD`` and ``VSS`` on M9
   * - Netlist
     - ``clapboard.v``, and ``clapboard_pwr.v`` with supply connections
   * - Timing models, mode ``func``
     - ``clapboard_SS_aged.lib``, ``clapboard_SS.lib``, ``clapboard_TT.lib``, ``clapboard_FF.lib``
   * - Parasitics
     - ``clapboard_SS_aged.spef``, ``clapboard_SS.spef``, ``clapboard_TT.spef``, ``clapboard_FF.spef``
   * - Constraints
     - ``clapboard_func.sdc``, ``clapboard_capture.sdc``, ``clapboard_shift.sdc``

The Clapboard-SCB integration notes describe how to use them, and which figures rest on the register file's typical-only model.

Open items
==========

Each item is listed in ``signoff/pending`` with its figure and cause.

* 33 pins are over the 100 ps slew limit at SS and SS_aged, up to 0.126 ns (8 at TT, 5 at FF): seven ``scan_out`` ports, at the end of wires from their chains' last flops, two ``dsp_data`` ports and 24 data pins. Capacitance and fanout are met.
* The own clock-layer check finds wire off M6 and M7 more than 0.5 um from a pin on 90 of the 99 clock nets from the port to the groups, nearly all of it the router's access to the pins of leaf buffers and clock gates.
* The ECO stage repairs setup by threshold-voltage swaps alone. Hold and slew repair after routing need an incremental route, which ran out of memory in every test.

Everything else that the sign-off and the own checks judge passed in run O, including setup in every mode and corner (+9.0 ps at SS_aged, +63.2 ps at SS), hold (+8.1 ps at FF), routing (no router marker), DRC, LVS, parasitics, static IR drop (1.52%), clock slew (52.5 ps), insertion delay (297.2 ps) and skew (47.4 ps), the scan chains and the four-state check.
