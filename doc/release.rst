=============================
Clapboard-SCB release 1.3
=============================

Release 1.3 of Clapboard-SCB is the block as run P built it: one uninterrupted ``make signoff`` followed by ``make views`` and ``make views-test``, at commit 6aa805a, in a clean checkout with an empty build folder and an empty home folder. The block is not signed off. Sign-off's verdict on run P is ``SIGNOFF OPEN``, with 27 checks passed and electrical open on its row of ``signoff/pending``. ``signoff run --release`` was not run, since electrical is open. Release 1.2 was run O, at 94fbaec (``SIGNOFF FAIL`` on a stale pending row, ``SIGNOFF OPEN`` when judged again with it removed), release 1.1 run N, at 5638bc5 (``SIGNOFF OPEN``, setup -30.2 ps at SS_aged), and release 1.0 run I, at f5f4baf (``SIGNOFF FAIL``).

Views
=====

``make views`` wrote every view from run P's final database and sign-off's extracted parasitics in 441 s, and ``make views-test`` read each one back: 15 passed and none failed. The whole run, views included, took 18,480 s. The views are not committed, and ``make signoff views`` at 6aa805a rebuilds them. The RTL and constraints have not changed since 6aa805a. The flow has: run Q, at 2d8d72d, built the block with three changes aimed at the slew misses and missed the limit on 19 other pins (the run record, "Run Q"), and run R, at 8849f37, added a final slew repair and the clock trunk guides at the end of global routing, which left 3 pins over the limit, but its detailed route kept 4 markers, 3 of them shorts, and failed routing and LVS ("Run R"). So this release stays run P.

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

Each item was listed in ``signoff/pending`` at 7a479b2 with its figure and cause from run P. The rows now on the main line are restated from run R.

* 8 pins on 4 nets are over the 100 ps slew limit at SS and SS_aged, up to 0.1035 ns, and none at TT or FF. Every driver of those nets is SLVT, and a larger driver needs an incremental route. Capacitance and fanout are met.
* The own clock-layer check finds wire off M6 and M7 more than 0.5 um from a pin on 88 of the 100 clock nets from the port to the groups, nearly all of it the router's access to the pins of leaf buffers and clock gates.
* The ECO stage repairs setup and slew by threshold-voltage swaps alone. Hold repair and larger drivers after routing need an incremental route, which ran out of memory in every test.

Everything else that the sign-off and the own checks judge passed in run P, including setup in every mode and corner (+6.4 ps at SS_aged, +67.2 ps at SS), hold (+8.2 ps at FF), routing (no router marker), DRC, LVS, parasitics, static IR drop (1.53%), clock slew (51.7 ps), insertion delay (301.3 ps) and skew (53.1 ps), the scan chains and the four-state check.

Changes since release 1.2
=========================

* Every output port more than 60 um from its driver has a repeater halfway along its wire (29 ports in run P: 15 ``scan_out``, 13 ``dsp_data`` and ``rel_valid[3]``).
* The ECO stage swaps the drivers of nets over the slew limit to SLVT where that lowers the slew and costs no setup or hold slack (5 swaps in run P).
