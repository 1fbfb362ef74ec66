=============================
Clapboard-SCB release 1.1
=============================

Release 1.1 of Clapboard-SCB is the block as run N built it: one uninterrupted ``make signoff`` followed by ``make views`` and ``make views-test``, at commit 5638bc5, in a clean checkout with an empty build folder and an empty home folder. The block is not signed off. Sign-off's verdict on run N is ``SIGNOFF OPEN``, with 26 checks passed and slack and electrical open, each a miss on its row of ``signoff/pending``, so ``signoff run --release`` was not run. Release 1.0 was run I, at f5f4baf, whose verdict was ``SIGNOFF FAIL``.

Views
=====

``make views`` wrote every view from run N's final database and sign-off's extracted parasitics in 557 s, and ``make views-test`` read each one back: 15 passed and none failed. The whole run, views included, took 17,486 s. The views are not committed, and ``make signoff views`` at 5638bc5 rebuilds them. The flow at later commits differs (see the README), so it rebuilds a different block.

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

* Setup misses by 30.2 ps at SS_aged in ``func`` and ``capture``, on 26 endpoints (448.6 ps in all). Every failing path starts at register file bank 0's ``rdata_out[35]`` and ends at bank 2's or bank 3's write data or a bypass record flop. Bank 0's read clock hangs under the clock tree's farthest node. SS, TT and FF are met (+39.9, +214.6 and +303.6 ps).
* 285 pins are over the 100 ps slew limit at SS, up to 0.196 ns, on nets driven mostly by placement-repair buffers whose routes in the wait pool run about twice their pins' span. Capacitance and fanout are met.
* The own clock slew check reads 68.2 ps at the input of the node farthest from the centre buffers, against 60 ps.
* The own clock-layer check finds wire off M6 and M7 away from pin access on 92 of the 103 clock nets above the leaves.
* The ECO stage repairs setup by threshold-voltage swaps alone. Hold and slew repair after routing need an incremental route, which ran out of memory in every test.

Everything else that the sign-off and the own checks judge passed in run N, including routing (no router marker), DRC, LVS, parasitics, static IR drop (1.71%), hold (+5.7 ps at FF), insertion delay (283.7 ps) and skew (49.7 ps), the scan chains and the four-state check.
