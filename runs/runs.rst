======
Runs
======

Runs A to E were made with ``make place`` (or the stages up to it) from the commit named, at 8 threads, and timed at ``SS_aged`` after detailed placement with ideal clocks. Runs F to M went on to the clock tree and routing, G, I, J, L and M through ``make signoff``; K was stopped in detailed routing, and L was judged with 94 markers left after its 30 rounds. Their timing is given at the last stage that they reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Core (um)
     - Record
   * - A
     - 64 pool entries, before 3d78338
     - detailed placement
     - -3.0
     - -7.2
     - -11.7
     - not run
     - not run
     - 13,036.7
     - 193.8 x 127.7
     - Placement timing of the wait pool
   * - B
     - 3d78338, 48 entries
     - detailed placement
     - -229.8
     - -808.0
     - -11.0
     - not run
     - not run
     - 10,485.6
     - 177.9 x 117.2
     - Placement timing of the wait pool
   * - C
     - 13816dc, group-ready gating
     - detailed placement
     - +33.5
     - 0.0
     - -11.4
     - not run
     - not run
     - 10,059.1
     - 176.7 x 116.4
     - Placement timing of the wait pool
   * - D
     - 263ce48, registered select
     - detailed placement
     - -23.2
     - -1,211.8
     - -13.1
     - not run
     - not run
     - 10,320.5
     - 178.4 x 117.5
     - Placement timing of the wait pool
   * - E
     - 932107b, combinational select, supplies connected after repair
     - detailed placement
     - +0.9
     - 0.0
     - +1.5
     - not run
     - not run
     - 10,300.0
     - 177.9 x 117.2
     - Placement timing of the wait pool
   * - F
     - db36c6a to 6e5add4, stitched scan chains, first clock trees
     - global route, stopped
     - +4.9 after the tree
     - -719 after the tree
     - -8.2 after the tree (a scan input)
     - not converged
     - not run
     - not measured
     - 177.9 x 117.2
     - Clock tree trials
   * - G
     - 464e4b7 to 6caf6ca, cloned clock gates
     - make signoff
     - -305.1 (SS_aged, extracted)
     - -68,956
     - +2.3 (FF)
     - 98 after global route
     - 294 router, 32 deck
     - 10,864.1
     - 177.9 x 117.2
     - Run G: first whole sign-off
   * - H
     - b58afc3, gates open on a registered pick; tree, grid and stitching of bf13fe6
     - global route
     - +5.1 after global route (``SS_aged``, estimated)
     - 0.0
     - +4.7 after global route
     - 0
     - not run
     - 10,191.2 placed
     - 177.9 x 117.2
     - Run H
   * - I
     - f5f4baf, the closing run
     - make signoff, make views
     - -72.5 (SS_aged, extracted)
     - -7,849
     - +5.9 (FF)
     - 0
     - 0 router, 0 deck
     - 10,809.6
     - 177.9 x 117.2
     - Run I: closing run
   * - J
     - a0358e2 to global route, 7512f81 from detailed route
     - make signoff, make views
     - -25.0 (SS_aged, extracted)
     - -289
     - -4.6 (FF)
     - 0
     - 8 router, 0 deck
     - 11,215
     - 177.9 x 117.2
     - Run J
   * - K
     - 0bcc6b1, stopped in detailed routing
     - make signoff, stopped at round 14 of detailed routing
     - +8.0 after global route (``SS_aged``, estimated)
     - 0.0
     - +11.7 after global route (estimated)
     - 0
     - 600 router markers after round 13
     - 12,090 at global route
     - 177.9 x 117.2
     - Run K
   * - L
     - 221231d
     - make signoff
     - -7.2 (``SS_aged``, extracted)
     - -22.5
     - +10.0 (FF)
     - 0
     - 94 router markers after 30 rounds
     - 11,877 at global route
     - 177.9 x 117.2
     - Run L
   * - M
     - 2032b98
     - make signoff
     - -17.3 (``SS_aged``, extracted, with 478 nets unwired by the ECO stage)
     - -77.4
     - +5.4 (FF)
     - 0
     - 0 router markers after 22 rounds
     - 11,629.5 final
     - 177.9 x 117.2
     - Run M

Run F
=====

Run F placed with the scan chains stitched after global placement: -1.3 ps of setup at ``SS_aged`` with ideal clocks, 58.4% utilization. Its first clock tree was repaired at the tree step to +4.9 ps setup, with 353 hold buffers and one scan input still 8 ps short of hold. Its global route then ran for 50 minutes without converging, dropping the clock rule from one pool clock net per round of 30 congestion iterations. The clock trials that followed are recorded in Clock tree trials.

Run G
=====

Run G was made in a clean clone. The tree with cloned gates repaired to +5.0 ps setup and +10.0 ps hold (2,144 hold buffers) at the tree step, in 52 minutes. Global routing kept 98 overflow, 93 of it on M7 at one quarter node of the clock tree (``clock_h2_1_net``), and with the clock rule on the driver and group nets the router again dropped it one net per round. The driver and group nets were then routed at default width and spacing, and the flow's steps after global routing that stop on any overflow were skipped: the repair after global routing, the empty incremental route around power recovery, and antenna repair, which the kit does not need. Detailed routing went from 62,014 markers to 302 in five rounds at 14 threads (37 minutes). The sign-off is in Run G: first whole sign-off.

Run H
=====

Run H checked the closing changes as far as global routing, at 8 threads in a clone of bf13fe6 with the stage stamps of a later flow file. The pool entries' gates open on a registered pick, so that stage D's late present decision no longer reaches the gates' enables, and the chains end on reset-cleared flops. The tree has six cells above every flop, clones of at most 12 flops and design repair after cloning, and each register file bank has its own grid mesh.

Synthesis gave 65,986 cells (57,077 without buffers and ties) and 8,557 flops, 48 more than run G for the pick registers. Placement ended at -6.3 ps of setup with ideal clocks, on the payload paths into ``dsp_data``, at 57.9% utilization. The tree step made 808 clones in 75 groups under eight nodes. Design repair after cloning buffered 108 nets (281 buffers) that had been over the slew limit, the worst setup before timing repair was -77.5 ps into ``dsp_data`` (run G: -81.3 ps), and repair reached +5.0 ps of setup and +10.0 ps of hold with 1,913 hold buffers. The step took 20 minutes (run G: 52).

Global routing ended with no overflow (run G: 98). With the routes' parasitics, setup read -140 ps into ``dsp_data`` and the register files' write data after design repair, and the repair after global routing, run again in this run, took it to +5.1 ps with 866 threshold swaps and 303 upsized cells, and hold to +4.7 ps. The step took 38 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G
     - Run H
   * - Cells above every flop
     - 8
     - 6
   * - Clones of the 48 gates
     - 873
     - 808
   * - Worst setup before repair at the tree step (ps)
     - -81.3
     - -77.5
   * - Tree step (minutes)
     - 52
     - 20
   * - Overflow after global routing
     - 98
     - 0
   * - Setup after global routing (ps)
     - not repaired
     - +5.1

Run I
=====

Run I is one uninterrupted ``make signoff THREADS=14 NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit f5f4baf in a clean clone with an empty build folder and an empty home folder, followed by ``make views`` and ``make views-test``. ``make signoff`` took 10,085 s. Up to global routing it repeated run H's figures exactly. Global routing took 45 minutes and detailed routing 50, in 17 rounds from 66,074 markers to none. Its sign-off is recorded in Run I: closing run, and its figures are in ``runs/signoff.csv``.

Sign-off passed routing, DRC, LVS and IR drop, and failed only slack and electrical. Two causes remain, and both were found in this run's reports:

* The tree's eight node nets are unequal. The node that drives the pool's launching flops (``clock_node_1``, 44 fF) takes 78 ps, against 40 ps for the node of the ``dsp_data`` flops, so the paths from the pool entries into ``dsp_data`` lose about 38 ps to skew. With the aging derate they miss by up to 72.5 ps at ``SS_aged`` and by 1.6 ps at SS. The centre net itself, 287 um on M6 and M7 at the rule's minimum width, gives 106.8 ps of slew at the far node's input (the own clock slew check).
* The placed database's SDC holds ``scan_en`` at 0. The tree step reads the SDC again with ``scan_en`` free, but a case analysis already set is not lifted by that, so no repair saw the scan enable nets. Cloning had added the clones' ``SE`` pins to those nets, and 13,313 pins have up to 0.92 ns of slew.

.. list-table:: Run G against run I
   :header-rows: 1

   * - Class
     - Run G
     - Run I
   * - Setup at SS_aged, SS (ps)
     - -305.1, -237.3
     - -72.5, -1.6
   * - Hold, worst (ps)
     - +2.3
     - +5.9
   * - Pins over the slew limit at SS
     - 14,052 (clone enables and scan enables)
     - 13,313 (scan enables)
   * - Capacitance and fanout misses
     - 42, 2
     - 0, 0
   * - Clock slew at every pin of the tree (ps)
     - 64.3
     - 106.8 at one node's input
   * - Insertion delay, skew at SS_aged (ps)
     - 347.7, 50.9
     - 320.3, 75.5
   * - Clock nets above the leaves with wire below M6
     - 169 of 198
     - 79 of 88
   * - Static IR drop, VDD
     - 7.65%
     - 1.52%
   * - Overflow after global routing
     - 98
     - 0
   * - Router markers, deck markers, LVS
     - 294, 32, 42 shorts
     - 0, 0, clean
   * - ``scan_out`` unknown after reset
     - 223 cycles
     - never
   * - Sign-off verdict
     - FAIL (OPEN with the pending list of the time)
     - FAIL (slack, electrical)

Not run in this run: the ECO stage, which is outside the chain to the final database (see Clapboard-SCB ECO stage below), and the per-corner clock tree report, which was added after f5f4baf and was run afterwards on this run's database.

Run J
=====

Run J tried the fixes for run I's misses in one ``make signoff THREADS=12 NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit a0358e2, in a clean clone with an empty build folder and an empty home folder:

* The tree step lifts the ``scan_en`` case analysis before its repairs (320d70d).
* The centre buffer stands in the middle of the nodes' span, and the nets from the root to the nodes carry a 160 nm rule on M6 and M7 (see Clocking in the specification).
* The repairs after the tree and after global routing estimate with 1.2 times the platform's wire capacitance (``RC_CAPACITANCE_SCALE``). On run I's global-route database, the path into ``dsp_data[8]`` read +7.8 ps with the platform's values and -77.5 ps with 1.25 times the capacitance, against -72.5 ps extracted. Its data path was 985 ps estimated and 1,064 ps extracted, and its nets' capacitance about a fifth higher.

Up to placement the run repeated run I. The tree step took 36 minutes, of which timing repair took 34: from -148.9 ps at ``SS_aged`` to +5.0 ps, with 1,888 hold buffers. Global routing ended with no overflow, and its repair took setup from -168.4 to +5.0 ps and hold to +10.0 ps in 16.5 minutes. Detailed routing reached 8 markers, at two spots on M2 in the north-east (EOL spacing and keep-out), by round 25 and kept them to round 50. Round 51 ran for 30 minutes without finishing, and the run was stopped there at 22:06 UTC, 3 hours 19 minutes after it began.

The stage's round limit was then set to 30 in ``flow/detail_route.mk`` (7512f81), whose stamp only the detailed route's result carries, and ``make signoff THREADS=14 NUM_CORES=14 SIGNOFF_ARGS=--record`` was run again in the same clone and build folder. Every stage up to global routing was reused from its content stamp, and the detailed route repeated the first run's rounds exactly at 14 threads (68,817 markers after round 0, 8 after round 30, 55 minutes). That second ``make signoff`` took 5,207 s, and ``make views`` (487 s) and ``make views-test`` (15 of 15 read back) followed it. Run J is therefore not one uninterrupted run at one commit.

Sign-off gave ``SIGNOFF FAIL``: 25 passed, routing failed, and slack and electrical were open against the pending list of the time. With the pending list renewed from this run and its record file, ``signoff run`` alone judged the same database again at 10 threads: ``SIGNOFF OPEN``, 26 passed, with routing, slack and electrical open and the record check passing (16 of 16).

.. list-table:: Run I against run J
   :header-rows: 1

   * - Class
     - Run I
     - Run J
   * - Setup at SS_aged, SS (ps)
     - -72.5 (265 endpoints), -1.6
     - -25.0 (53 endpoints), +43.5
   * - Hold, worst (ps)
     - +5.9
     - -4.6 (9 endpoints, FF)
   * - Pins over the slew limit at SS
     - 13,313, up to 0.92 ns (scan enables)
     - 1,666, up to 0.245 ns (data nets and ``scan_out``)
   * - Clock slew at every pin of the tree (ps)
     - 106.8 at ``clock_node_0/A``
     - 87.7 at ``clock_node_0/A``
   * - Insertion delay, skew at SS_aged (ps)
     - 320.3, 75.5
     - 304.9, 74.8
   * - Clock nets above the leaves with wire below M6
     - 79 of 88
     - 82 of 88
   * - Static IR drop, VDD
     - 1.52%
     - 1.52%
   * - Router markers, deck markers, LVS
     - 0, 0, clean
     - 8, 0, clean
   * - Cell area (um2)
     - 10,809.6
     - 11,215
   * - Sign-off verdict
     - FAIL (slack, electrical)
     - FAIL (routing; slack and electrical open)

What the reports show:

* The nodes still differ by about 30 ps. ``clock_node_1`` (45.6 fF) takes 66 ps from the centre's output against 37 ps for ``clock_node_2``, and the worst setup path, from the ingress lane slots into ``slot_barrier_tag``, launches under the first and captures under the second. At FF ``clock_node_0`` (53 fF) is the latest node, and the worst of the nine hold misses launches under ``clock_node_1`` and captures under ``clock_node_0``. The wide rule is in the routed wires (160 nm on M6 and M7) and took the centre net's far-end slew from 106.8 to 87.7 ps, but the centre net still spreads the nodes' inputs over 19 ps at SS (121.5 ps at ``clock_node_2``, nearest, to 140.5 ps at ``clock_node_0``, from 114.7 ps at the centre's output), and the nodes' outputs over 22 ps (157.4 to 179.5 ps). Branches of equal length from the centre, or delay on the near nodes, are what the tree still lacks.
* The slew misses are no longer on the scan enables. They are on data nets and on the ``scan_out`` ports (0.245 ns), whose extracted load is above the repairs' estimate even at 1.2 times the capacitance.
* The wide node nets step down to M4 and M5 beside their buffers' pins, so 8 node nets and the centre net now fail the clock-layer check, where 5 of them passed in run I.

Not run in this run: the ECO stage, which is outside the chain to the final database.

.. image:: route_layout_run_j.png
   :width: 600

Run K
=====

Run K tried the next fixes for run J's misses, in one ``make signoff THREADS=14 NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 0bcc6b1, in a clean clone with an empty build folder and an empty home folder, from 01:02 UTC:

* The tree's top has four centre buffers, each driving four of sixteen nodes, in place of one centre buffer driving eight (run J: 61 fF and 87.7 ps of slew at the far node). After the tree, each early node gets three quarters of its estimated lag as delay, from pads (``BUFx2``) in front of it and a smaller node cell, within 45 ps of slew at its groups.
* The repair after the tree keeps 20% below the slew limit and buffers wires over 130 um (the ``scan_out`` wires were up to 172 um); the repair after global routing keeps 20% below the slew limit and margins of 25 ps for setup and 20 ps for hold (run J: +5.0 and +10 ps estimated, -25.0 and -4.6 ps extracted).
* The metal-free ECO stage joins the chain before the finish stage.

Up to placement the run repeated run J exactly (the same detailed placement hash). The tree step placed 479 clock buffers and 4 pads, and the estimated node arrivals at their groups went from 170.5-200.4 ps to 185.8-198.8 ps. Its design repair found 3,113 slew violations (run J: 937) and 73 wires over 130 um, and inserted 4,302 buffers (run J: 2,172); timing repair took setup from -185.4 ps to +5.0 ps and hold to +10.0 ps with 2,306 hold buffers (run J: 1,888). The step took 46 minutes (run J: 36).

Global routing ended with no overflow. Its design repair inserted 1,960 buffers for 1,437 slew violations. Setup repair went from -218.7 ps to +8.0 ps, short of its 25 ps margin on 109 endpoints, with 4,053 threshold swaps. Hold repair from -13.7 ps on 4,972 endpoints stopped at +11.7 ps, short of its 20 ps margin (RSZ-0064). The step took 77 minutes (run J: 24), 65 of them in the timing repair.

Detailed routing then converged far more slowly than run J's: 76,593 markers after round 0, 5,863 after round 3, 1,497 after round 7 and 600 after round 13 (run J: 68,817, 2,858, 213 and 23). Rounds took 10 to 12 minutes each by then, so the 30 rounds would have ended near 08:00 UTC, after the session's end, and the run was stopped at 05:10 UTC in round 14, 4 hours 8 minutes after it began. The markers lay mostly in one spot of the pool at 120-150 by 75-100 um, on M2 to M4 (EOL keep-out, shorts, EOL spacing).

The cause is in the global-route database. Against run J's, it holds 90,722 cells in place of 82,224 and 12,090 um2 of cell area in place of 11,292: 7,401 hold buffers in place of 2,199, 5,437 long-wire buffers in place of 3,301, and 2,368 slew buffers in place of 1,395. In the spot of the markers the cells cover 78.9% of the area, against 72.8% in run J, with 424 hold buffers in place of 200. The 20 ps hold margin after global routing is therefore what cost most; run J's hold misses were 9 endpoints by at most 4.6 ps, which do not call for a margin on every endpoint.

Not run in this run: detailed routing to its end, the ECO stage, the finish stage and sign-off.

Run K, routed in five rounds
----------------------------

To judge run K's clock tree and repairs on extracted parasitics within the session, its global-route database was routed again in a separate clone and build folder at 0bcc6b1, with the detailed route stopped after round 5 (``DETAILED_ROUTE_END_ITERATION=5`` on the command line, at 14 threads, 43 minutes, 2,042 markers left). The metal-free ECO stage and the finish stage followed, then ``signoff run`` with ``--only corners,parasitics,slack,clocks,electrical`` at 12 threads and the own checks of clock slew, clock tree, clock layers and SLVT share. This is not a sign-off: 192 of 88,783 nets carry no or partial parasitics because their routes are unfinished (the parasitics check fails), the markers' detours are in the wires, and the ``clocks`` check gave no line in the log.

* The ECO stage read -50.9 ps of setup at the slow corner (53 endpoints) and took it to -8.9 ps (1 endpoint) with 66 threshold-voltage swaps, in 224 s.
* Sign-off's slack: setup -5.5 ps at SS_aged on one endpoint, an input path from ``req_data[217]`` to ``u_ingress.ready``; +45.5 ps at SS, +219 ps at TT, +312 ps at FF; hold met at every corner, +6.5 ps worst at FF (run J: -25.0 ps on 53 endpoints, and -4.6 ps hold).
* Electrical: slew over the limit on 380 pins at SS, up to 0.241 ns (run J: 1,666 pins, up to 0.245 ns); 153 at TT and 109 at FF. Capacitance and fanout met.
* Clock tree: insertion delay 277.5 ps and skew 45.5 ps at SS_aged (run J: 304.9 and 74.8 ps). Clock slew 74.1 ps at ``clock_node_0/A`` at SS (run J: 87.7 ps), 71.2 ps at TT and 71.5 ps at FF, still over 60 ps. Clock layers: 91 of 103 nets fail (run J: 82 of 88); one centre net, ``clock_centre_1_net``, has 75.8 um below M6.
* SLVT share 7.38% (limit 28%).

Read with the unfinished routes in mind, the balanced tree took the skew from 74.8 to 45.5 ps and, with the ECO's swaps, setup from -25.0 ps on 53 endpoints to -5.5 ps on one input path. The 20 ps hold margin after global routing left +6.5 ps at FF, where run J's 10 ps left -4.6 ps, so a margin near 15 ps is what the two runs point to, at far fewer buffers than run K's.

Run L
=====

Run L is one ``make signoff THREADS=14 NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 221231d, in a clean clone with an empty build folder and an empty home folder, from 06:51 UTC. It keeps run K's tree, repairs and ECO stage and changes one thing: the hold repair after global routing runs in two passes (``flow/route_hold.tcl``). The first repairs setup and hold on every endpoint with a 12 ps hold margin; the second repairs hold with a 20 ps margin on every endpoint except the 6,327 of 8,557 scan hops whose two flops hang under one clock group buffer, which a hold-only false path hides from that pass alone. The false path is removed before the stage writes its database, and the stage fails if the constraints then hold a different number of path exceptions. That guard was seen to fail (FLW-0962, "1 path exceptions after the second pass, against 0 before it") on run K's tree-step database with the removal skipped, and to pass with it; in the same trial a hidden hop's hold slack read infinite during the second pass and 39.0 ps before and after it.

Up to the tree step the run repeated run K exactly: the same placement hash, and the same tree-step database (47 minutes). Global routing took 57 minutes (run K: 77) with no overflow. Its design repair and setup repair matched run K's (1,960 buffers; setup +8.0 ps estimated, short of the 25 ps margin on 109 endpoints). The first hold pass added 697 hold buffers; the second found 1,495 endpoints under 20 ps, added 1,469 hold buffers, and stopped at +11.7 ps (RSZ-0064) on a shift hop between two node nets. The worst hold slack after the false path's removal read +11.2 ps. The global-route database holds 87,801 instances (run K: 90,722, run J: 82,224) and 4,472 hold buffers (run K: 7,401, run J: 2,199), 2,545 of them driving a scan input (run K: 5,362). The long-wire and slew buffers of the tree step are run K's: 5,437 and 2,368 (run J: 3,301 and 1,395). In the pool's dense spot at 120-150 by 75-100 um the cells cover 78.6% of the area (run K: 78.9%, run J: 72.8%).

Detailed routing nevertheless converged as slowly as run K's: 74,861 markers after round 0, 5,995 after round 3, 1,304 after round 7, 376 after round 12 and 291 after round 14 (run K: 76,593, 5,863, 1,497 and 774 after round 12; run J: 68,817, 2,858, 213 and 23 after round 13). From round 11 on a round took 6 to 12 minutes while using little more than one core, because the markers sit in one spot; after round 22 there were 135 markers (run J: 8 after round 25). The route ended after its 30th round with 94 markers, about 6 hours 40 minutes after the run began. The ECO stage in the chain then read -80.3 ps of setup at the slow corner (81 endpoints) and took it to -28.1 ps (9 endpoints) with 146 threshold-voltage swaps; hold read +5.5 ps and 394 slew misses before and after. The finish stage followed. The run's flow took 6 hours 47 minutes to the sign-off, which began at 13:38 UTC; the sign-off took about 25 minutes.

Sign-off's verdict on run L is ``SIGNOFF FAIL``, 22 passed; drc, lvs and parasitics failed, and routing, slack and electrical are open against run J's pending rows. ``runs/signoff.csv`` stays run J's, since run L is not the better record in routing, DRC and LVS. The own checks: clock slew 73.7 ps at ``clock_node_0/A`` at SS and ``SS_aged`` (70.8 ps at TT), over 60 ps; insertion delay 280.6 ps and skew 47.8 ps, met; clock layers fail on 90 of 103 nets; SLVT share 7.73%, utilization, the four-state check and the scan shift of 16 of 16 chains pass.

* Slack: setup -7.2 ps at ``SS_aged`` on 6 endpoints (TNS -22.5 ps), worst from register file bank 0's read data to bank 3's write data, whose macro timing is typical only; +48.6 ps at SS, +221.8 ps at TT, +314.5 ps at FF (run J: -25.0 ps on 53 endpoints). Hold met at every corner, +10.0 ps worst at FF (run J: -4.6 ps).
* Electrical: slew over the limit on 366 pins at SS and ``SS_aged``, up to 0.191 ns; 158 at TT and 121 at FF (run J: 1,666 at SS). Capacitance and fanout met.
* Routing: 435 of 86,014 signal nets open, around the router's 94 markers, and the sign-off's rule counts on M2 and M3 (corner spacing) in the thousands. DRC: 6 database wires missing from the GDS and M2.S.2, M2.S.6 and M3.S.6 markers. LVS: 9 shorts and 435 opens. The same 435 nets carry no or partial parasitics.
* Clocks: sign-off's ``clocks`` check passed. IR drop 1.67% (11.7 mV), passed. Power 76.7 mW on the workload (register files 49.5 mW).

So the two hold passes met hold on the routed design with 2,929 fewer hold buffers than run K, and the setup miss fell from run J's -25.0 ps on 53 endpoints to -7.2 ps on 6. Routing did not finish, and with it DRC, LVS and the parasitics failed.

Correction, found after run M: run L's 435 open nets were not the unfinished route's. They are exactly the nets whose wires the ECO stage removed when it swapped 146 cells (435 nets have a wire in the router's database and none in the final one), as in run M ("Run M"). The router's 94 markers stand as recorded.

.. image:: route_layout_run_l.png
   :width: 600

The picture is ``flow/final_image.tcl``'s drawing of run L's final database, reduced to 1,200 pixels wide with ImageMagick ``convert``.

The hold buffers saved were not in the markers' spot. In the pool's dense spot the global-route database holds 390 hold buffers (run K: 424, run J: 200), 236 of them drive the scan input at the end of a hop between two clock group buffers, 137 drive another hold buffer, 13 end a hop under one group buffer and 4 drive other pins. The second pass keeps its 20 ps margin on hops between groups, and in the pool, where the entries' clock gate clones interleave, most hops run between groups. Beside them the spot holds 348 long-wire and 209 slew buffers (run J: 193 and 144), most on the clock gates' enables (``ENA``) and the scan enables (``SE``). So the cells that crowd the spot are the tree step's long-wire and slew buffers, which runs K and L share and run J did not have, and the hold buffers on shift hops between groups.


Run M
=====

Run M is one ``make signoff THREADS=11 NUM_CORES=11 SIGNOFF_ARGS=--record`` at commit 2032b98, in a clean clone with an empty build folder and an empty home folder, from 15:02 UTC, followed by ``make views`` and ``make views-test`` at 4 threads. It keeps run L's flow and adds one change: the scan chains are ordered by clock group once the tree is built ("Scan chains by clock group"). Beside it, the experiments below ran at 4 threads each.

* Placement: the same database as runs K and L (hash 296d70b1). Synthesis to placement took 27 minutes.
* Tree step: 52.5 minutes. It matched the chain-by-clock-group experiment exactly: 4,505 design-repair buffers, setup +5.0 ps, 928 hold buffers.
* Global route: 65.7 minutes, no overflow, with the experiment's figures: setup +4.5 ps estimated, hold passes of 540 and 269 buffers, FLW-0009 -41.4 ps.
* Detailed route: 1 hour 30 minutes at 11 threads, peak 16.2 GB, **no marker after 22 rounds**, the experiment's rounds exactly (74,440 after round 0, 53 after round 13, 21 from round 15 to 18, 0 after round 21). Run L ended its 30 rounds with 94 and took 4 hours 25 minutes.
* ECO stage: 164 threshold-voltage swaps; its own reading took setup from -42.9 to -30.2 ps at the slow corner, with hold +4.2 ps and 294 slew misses.
* The flow reached sign-off after 4 hours 8 minutes (run L: 6 hours 47 minutes). Sign-off took 23 minutes.

Sign-off's verdict on run M is ``SIGNOFF FAIL``, 22 passed; drc, lvs and parasitics failed, and routing, slack and electrical are open against run J's pending rows:

* Routing: 478 of 83,531 signal nets open, and the sign-off's own rule check on the routed database found Corner_Spacing on M2 to M7 (3,279 on M2, 13,605 on M3, 8,699 on M4) and Min_Area (14,460 on M2) among others. DRC: 4 database wires missing from the GDS, and M2.S.6 (760), M3.S.6 (2,851), M4.S.2 (2), V1.M2.EN.2 (15,877) and V1.S.3 (18). LVS: no short, 478 opens. The same 478 nets carry no parasitics.
* Slack: setup -17.3 ps at ``SS_aged`` on 10 endpoints (TNS -77.4 ps), from register file bank 0's read data to bank 3's write data; +51.9 ps at SS, +223.7 ps at TT, +312.3 ps at FF; shift +6.29 ns. Hold met at every corner, +5.4 ps worst at FF. These figures are read with the 478 nets unwired.
* Electrical: slew over the limit on 266 pins at SS and ``SS_aged`` (run L: 366), up to 0.194 ns; 146 at TT and 123 at FF. Capacitance and fanout met.
* Clocks: sign-off's ``clocks`` check passed. IR drop 1.71% on VDD and 1.51% on VSS, passed. Power 76.6 mW on the workload.
* Own checks: clock slew 68.1 ps at ``clock_node_0/A`` at SS and ``SS_aged`` (65.6 ps at TT and 65.7 ps at FF, at ``clock_node_15/A``), over 60 ps; insertion delay 283.7 ps and skew 49.7 ps, met; clock layers fail on 92 of 103 nets; SLVT share 8.44%, utilization 57.86%, the four-state check and the scan shift of 16 of 16 chains pass.

``make views`` then wrote the hand-off views (498 s), and ``make views-test`` failed on the four SPEF views (478 nets unannotated in each), and read the other eleven views back, for the same reason as below.

The open nets are the ECO stage's doing, not the router's. Every one of the 478 nets has a wire in the router's database (``5_3_fillcell.odb``) and none in the final database, and each ends on a cell that the stage swapped to another threshold voltage: for ``_032311_``, ``_085423_`` went from ``OA33x2_ASAP7_75t_L`` to ``OA33x2_ASAP7_75t_SL`` and the net's 41 shapes were gone. The stage makes its swaps with the global router's incremental mode on, which it starts because a swap without it crashed the router; its guard compared cells and connectivity, not wires. The same count holds for run L: 435 nets lost their wires in its ECO stage, exactly its 435 opens, which the run L record put down to the unfinished route. In run L's ten-round route, 545 nets lost their wires to its 183 swaps, exactly its 545 nets without parasitics. Run K's five-round route (192 nets without parasitics after 66 swaps) fits the pattern; its database is no longer kept, so that count was not made. A swap made by ``swapMaster`` in a session of its own, on ``5_3_fillcell.odb``, kept all 41 shapes of ``_032311_``.

.. image:: route_layout_run_m.png
   :width: 600

The picture is ``flow/final_image.tcl``'s drawing of run M's final database, reduced to 1,200 pixels wide with ImageMagick ``convert``.

Run M's route with the corrected ECO stage
------------------------------------------

Run M's routed database (``5_3_fillcell.odb``) was taken through the corrected ECO stage in a separate clone at 2032b98 with ``flow/eco.tcl``, ``flow/eco_apply.tcl``, ``flow/eco_guard.tcl`` and ``flow/flow.mk`` of b5f65bf, then through the flow's ``do-finish`` and ``do-gds``, and judged by ``signoff run`` with ``--only corners,parasitics,slack,clocks,electrical,routing,drc,lvs`` at 10 threads (980 s in all). This is not a sign-off: it is not one ``make signoff``, and the checks outside that list were not run on it.

* ECO stage: the first session listed the 164 swaps that run M made (setup -42.9 to -30.2 ps by its own reading); the second made them in 28 s and kept the wires of all 83,531 signal nets.
* Routing: no open net and no rule marker; the check failed only on the pending list's routing row, under which nothing failed. DRC passed (3 of 3), LVS passed (7 of 7), parasitics passed (4 of 4), corners and clocks passed.
* Slack: setup -30.2 ps at ``SS_aged`` on 26 endpoints (TNS -448.6 ps), worst from register file bank 0's read data to bank 3's write data; +39.9 ps at SS, +214.6 ps at TT, +303.6 ps at FF. Hold met, +5.7 ps at FF. With every wire in place, setup reads 12.9 ps worse than in run M, where the 478 unwired nets had no wire load.
* Electrical: slew over the limit on 285 pins at SS and ``SS_aged``, up to 0.196 ns; 162 at TT and 139 at FF. Capacitance and fanout met.

Run M's router database with the ECO stage left out (same clone arrangement at 2032b98, ``do-finish`` and ``do-gds`` on ``5_3_fillcell.odb``) also passed ``--only routing`` (only the pending row failed) and ``--only drc,lvs``. So routing, DRC and LVS are met by the flow at b5f65bf on run M's placement and route, and the routing row has left ``signoff/pending``; slack and electrical stay open, with these figures.

Run L, routed in ten rounds
---------------------------

As with run K, run L's global-route database was routed again in a separate clone and build folder at 221231d, with the detailed route stopped after round 10 (``DETAILED_ROUTE_END_ITERATION=10``, 12 threads, 619 markers left; it repeated the full run's rounds exactly), then the ECO stage, the finish stage, ``signoff run`` with ``--only corners,parasitics,slack,clocks,electrical`` at 6 threads (1,197 s) and the own checks of clock slew, clock tree, clock layers and SLVT share. This is not a sign-off: 545 of 85,854 nets carry no or partial parasitics because their routes are unfinished, so the parasitics check fails, and the markers' detours are in the wires.

* The ECO stage read -81.4 ps of setup at the slow corner (80 endpoints) and took it to -29.3 ps (9 endpoints) with 183 threshold-voltage swaps, in 315 s. Hold read +6.3 ps and 379 slew misses before and after.
* Sign-off's slack: setup -7.2 ps at ``SS_aged`` on 6 endpoints (TNS -22.5 ps), worst from register file bank 0's read data to bank 3's write data, a path whose macro timing is typical only; +48.8 ps at SS, +222.4 ps at TT, +314.8 ps at FF; shift +6.29 ns. Hold met at every corner, +1.8 ps worst at FF (run K's five-round route: +6.5 ps with one 20 ps margin; run J: -4.6 ps with 10 ps).
* Electrical: slew over the limit on 353 pins at SS and ``SS_aged``, up to 0.191 ns; 156 at TT and 112 at FF. Capacitance and fanout met.
* Clocks: sign-off's ``clocks`` check passed, 18 of 18.
* Own checks: clock slew 73.7 ps at ``clock_node_0/A`` at SS (70.8 ps at TT, 71.1 ps at FF), over 60 ps; insertion delay 280.5 ps and skew 47.9 ps, met; clock layers fail on 90 of 103 nets; SLVT share 7.77%.

So the two hold passes kept hold met on extracted parasitics with 2,929 fewer hold buffers than run K, by a smaller margin (+1.8 against +6.5 ps). Setup at ``SS_aged`` is within 7.2 ps on 6 endpoints after the ECO; slew, clock slew, clock layers and routing stay open.

Scan chains by clock group
--------------------------

After run L, the chains are ordered by clock group once the tree is built (``flow/scan_restitch.tcl``, sourced by ``cts_pre.tcl``, at 3b38d17). Each chain keeps its flops, its first net and its reset-cleared last flop; the flops before the last are regrouped by their clock group buffer, the groups follow one another from the one nearest the chain's start, each time to the nearest, and inside a group the chain runs in bands of eight rows. On run L's placement with run L's tree the hops between two group buffers went from 2,214 to 188, and the hop wire from 15.7 to 22.7 mm, most of the growth in the pool's chains (chain 14: 1.0 to 2.5 mm). Run again on its own result it changes nothing, and it removed 59 placement buffers that had driven only a moved scan input. The scan chain lengths are unchanged. No full run has used it yet. A tree step at 4 threads from run L's placement, in a clone of 3b38d17 with its own build folder, took 86 minutes: its design repair inserted 4,505 buffers (run L: 4,302), setup repair reached +5.0 ps as in run L, and hold repair found 673 endpoints under its 10 ps margin and inserted 928 hold buffers, against 1,765 endpoints and 2,306 hold buffers in run L. ``make check-scan-shift`` on that tree-step database passed 16 of 16 chains. Its global route, also at 4 threads, ended with no overflow. Setup repair reached +4.5 ps estimated, short of its 25 ps margin on 165 endpoints (run L: +8.0 ps, 109). The first hold pass added 540 hold buffers (run L: 697). 8,353 of the 8,557 scan hops now stay under one clock group buffer, and the second pass added 269 hold buffers (run L: 1,469). It stopped at +13.8 ps on a scan input (RSZ-0064), and the worst hold slack after the false path's removal read +10.5 ps. The flow's closing setup figure after global routing (FLW-0009) read -41.4 ps (run L: -72.5, run K: -56.0).

Against run L's global-route database:

* Instances: 85,318 (run L: 87,801, run J: 82,224).
* Hold buffers: 1,737 (run L: 4,472, run J: 2,199), 915 of them driving a scan input (run L: 2,545).
* Long-wire and slew buffers: 5,622 and 2,425 (run L: 5,437 and 2,368). The longer hops add a few.
* The pool's dense spot at 120-150 by 75-100 um: cell cover 75.7% (run L: 78.6%, run J: 72.8%), with 87 hold buffers (run L: 390) beside 359 long-wire and 213 slew buffers.

This database was then routed on its own, in the same clone and build folder at 4 threads (``make do-5_2_route`` of the flow with the project's settings; the 30-round cap of ``flow/detail_route.mk`` was not on that command line, so the router's own limit of 64 rounds applied). It ended with no marker after 22 rounds, in 10,045 s, at a peak of 14.3 GB. Markers after each round from round 0: 74,440, 30,396, 29,540, 4,069, 1,827, 1,115, 787, 596, 422, 352, 232, 167, 137, 53, 24, 21, 21, 21, 21, 5, 5 and 0 (run L: 74,861, 31,639, 30,768, 5,995, 3,049, 1,871, 1,480, 1,304, 1,051, 913, 619 after round 10 and 94 after round 29). From round 14 the 21 markers left stood in one column on the M5 supply strap at x = 165.5 um between y = 79 and 86 um, where the cells cover 80% of the area (161 ``OA22x2`` in 8 by 8 um) and the strap's stacked vias reach down to M2 at every row: the spot of run J's 8 markers. Two of the router's stubborn-tile rounds cleared them. So the chain order by clock group, with run L's placement and tree settings, routes within the 30-round cap; the routed database was not judged further.

Clock top with a centre buffer per quarter
------------------------------------------

Run L's clock slew miss (73.7 ps at ``clock_node_0/A``) and its worst setup path share one cause: the four centre buffers stood together at the centre point (93.4, 71.5 um), so the west quarter's nodes hung on branches of up to 105 um. The worst setup path at ``SS_aged`` launched from register file bank 0 under ``clock_node_0`` (the clock reached the macro's pin at 272.6 ps, 61.7 ps of it from the centre's output to the node's output) and captured at bank 3 under ``clock_node_5`` (213.4 ps). After run L the trunk has two repeaters; the second stands at the centre point and drives the four centre buffers, and each centre buffer stands in the middle of its own four nodes' span (``flow/clock_tree.tcl``, ``CTS_TRUNK_REPEATERS = 2``).

Judged on run L's placement in a clone with its own build folder, at 4 threads, through the tree step (72 minutes) and global routing (109 minutes), against the same steps of the chain-by-clock-group flow (run M's, which matched them to the instance):

* Clock slew on the tree-step database, by the placement estimate with M6's resistance and capacitance for clock nets (the estimate read 70.5 ps at ``clock_node_0/A`` where run L's extraction read 73.7 ps): worst 49.6 ps, at ``clock_centre_3/A``, against 70.5 ps. The nodes' inputs now read 22.4 to 35.6 ps.
* Node arrivals before balancing: 201.3 to 220.0 ps (before: 170.5 to 200.4 ps); after balancing, 205.6 to 219.7 ps with no pad (before: 185.8 to 198.8 ps with 4 pads). The latest arrival is about 20 ps later, the cost of the extra repeater.
* Tree step: setup repair reached +5.0 ps as before; hold repair inserted 731 hold buffers (before: 928).
* Global route: no overflow; setup +5.6 ps estimated, short of the 25 ps margin on 151 endpoints (before: +4.5 ps, 165); hold passes of 599 and 362 buffers (before: 540 and 269); the flow's closing setup figure (FLW-0009) -27.6 ps (before: -41.4 ps).

This change (committed after run M began) is not in run M. Its global-route database was then routed at 4 threads in the same clone. That route was still running when this record was written, and it converges more slowly than run M's: markers after rounds 0 to 17 were 73,616, 30,894, 29,975, 4,724, 1,789, 1,087, 858, 685, 528, 465, 310, 215, 200, 172, 160, 151, 142 and 142 (run M: 21 from round 15 on, 0 after round 21). 145 of the 151 markers after round 15 lie at 125-140 by 85-95 um in the pool, where the cells cover 87% of the global-route database's area in both runs (128-138 by 84-96 um: 87.4% here, 87.3% in run M's flow; about 210 placement-repair buffers, 90 long-wire and 40 slew buffers among some 700 cells). So the tree top moved no cells into that spot; the router's success there is fragile, and a full run with this top risks markers in it. Lowering the cell density of that spot at placement is the cause-level fix; it was not tried. The route was stopped after round 18 (135 markers), and at 5638bc5 the flow went back to run M's top for run N, until that spot is relieved ("Scan enable tree by location").

A second experiment on the same tree-step database added capacity adjustments by layer to the global route (M2 0.40, M3 0.35, M4 0.25, M5 to M7 0.15, against the platform's 0.25 on every layer), meant to leave M2 and M3 to pin access in the pool. It was stopped during the global route's setup repair once run M's detailed route had converged without it; at that point its repair read -47.7 ps at iteration 2,550 against -9.0 ps at iteration 2,450 without the adjustments. It is not in the flow.

Scan enable tree by location
----------------------------

The pool's densest spot (125-140 by 85-95 um) was covered 60.7% by cells in run M's detailed placement and 84.9% after its tree step, which put 91 long-wire and 48 slew buffers there and sized many buffers up. Traced back from each of the tree step's long-wire and slew buffers in that spot to the first driver that no repair made (read on run M's ``4_1_cts.odb``), 54 of them hang under the scan enable tree's leaf buffers. That tree was built before placement in groups of 20 flops by name (``flow/scan_swap.tcl``), and a pool entry's flops lie over most of the north-east quadrant, so a group by name spanned the pool and its buffer sat in the middle of it. Each clock gate clone also takes its gate's scan enable, so after the cloning about 800 clones hung on the 48 leaf nets of their gates. In run M's tree-step database the tree between ``scan_en`` and the 8,557 flops and 808 gates held 1,746 buffers, 1,291 of them added by the repairs.

Since 63bdc10 (with its order in ``flow/scan_stitch.tcl`` corrected in 8d36be6) the tree is rebuilt by location (``flow/scan_enable_tree.tcl``): after global placement, from ``flow/scan_stitch.tcl``, and again after the clock gates are cloned, from ``flow/cts_pre.tcl``. Leaf buffers (``BUFx4``) drive at most 20 scan enable pins within 30 um (half perimeter), the levels above at most 20 buffers each, split by location. On run M's tree-step database, the rebuild alone gives 495 buffers in three levels.

Judged in a clone of 8d36be6 with the quarter clock top of d133b74 applied ("Clock top with a centre buffer per quarter"), from run M's floorplan, at 4 threads and with its own build folder:

* Placement: the spot's cover is 59.8% (run M: 60.7%), and the placed utilization the same 57.9%.
* Tree step (80 minutes): the tree was rebuilt with 495 buffers for 8,557 flops and 821 clock gates. The design repair found 3,242 slew violations (run M: 3,346), 39 long wires (79) and no fanout violation (49), and inserted 3,580 buffers (4,505). Setup repair reached +5.1 ps (run M: +5.0) and hold repair inserted 749 hold buffers (run M: 928).
* The spot's cover after the tree step is 73.6% (run M: 84.9%), with 50 long-wire and 29 slew buffers (91 and 48). In the wider window 120-150 by 75-100 um it is 67.2% (73.3%), with 197 long-wire and 128 slew buffers (321 and 180).
* Global route (78 minutes): no overflow, 1,044 mm of wire at 48.1% of the resources (run M: 1,122 mm at 51.9%). Setup repair reached +8.0 ps estimated, short of its 25 ps margin on 97 endpoints (run M: +4.5 ps on 165). The hold passes added 531 and 340 hold buffers (run M: 540 and none, stopped at +13.8 ps). The flow's closing setup figure after global routing (FLW-0009) read +3.4 ps (run M: -41.4, the quarter top alone on run L's placement: -27.6).
* The global-route database holds 84,086 instances (run M: 85,318). The spot's cover is 77.7% (run M: 87.6%), and 69.5% in the wider window (75.5%).
* Its detailed route at 4 threads was running when this was written.

Clapboard-SCB ECO stage
=======================

``make eco`` (``flow/eco.tcl``) repairs the routed database and routes it again incrementally. Its first test, on run G's routed database at 4 threads, took setup at SS_aged from -305.1 to -57.1 ps before routing, hold to +10 ps and the capacitance and fanout misses to zero. Its incremental detailed route then laid new routes for every net on top of the old ones (1.6 million markers at 30% of the first round) and was stopped.

A second test, on run I's routed database at 3 threads, found the following:

* With the global-route estimate loaded, the resizer deletes the wires of every net that it changes, so the stage's own step found none to delete. It then stopped in ``repair_design`` with RSZ-0074 (a global route to 9 of a net's 10 pins) and in ``repair_timing`` with GRT-0703 (a removed buffer). The stage now estimates changed nets by placement and keeps existing buffers (612a081). With that, the repairs reached +5.0 ps at SS_aged (estimated) and +10.0 ps of hold, and left 491 slew misses, from -72.5 ps, +3.4 ps and 13,317. They touched 5,622 nets and deleted the wires of 3,498.
* The routed database carries guides for all 78,510 nets, so the detailed router reads all of them, and track assignment covers every net. This build of the router leaves a net that still has wires alone in its first three rounds. A probe that rerouted 246 nets had 1,301 markers at 80% of the first round.
* The first round's memory grows by about 5 GB for each tenth of the die, with or without the guides of untouched nets (7.8, 13.0 and 15.8 GB at 10%, 20% and 22% with them cleared). At 3 threads beside a full run, the route was stopped at 16 GB each time. The global route with ``-end_incremental`` took 917 s for 3,734 nets and left an overflow of 3,239.

The full repair therefore has no routed result and stays outside the chain that ``make signoff`` runs. Clearing the guides of untouched nets is not in the script, because a net whose wires the DRT-1231 retry deletes would then have neither wires nor guides. The full reroute with every guide kept was not tried, since the first route took 14.9 CPU hours and peaked at 15.75 GB.

A third test, on run J's routed database at 3 threads (0bcc6b1's ``flow/eco.tcl`` before its guard moved to ``flow/eco_guard.tcl``), tried a metal-free mode, now the stage's default (``ECO_METAL_FREE = 1``). It repairs setup by threshold-voltage swaps alone (``repair_timing -sequence vt_swap`` with pin swaps, cloning, buffering, buffer removal, downsizing and the last gasp turned off). A swap between the LVT and SLVT flavours of a cell keeps its outline and its pins, so no wire changes and no route is run; the stage refuses any new, removed, moved or reconnected cell and any master that is not a flavour of the same cell with the same outline. Its first try stopped with a segmentation fault in the global router's callback at the first swap, because no incremental global route had been started; the stage now starts one (5 s) and does not use it. The second try took 385 s: load 28 s, extraction 149 s, repair 145 s. It swapped 135 cells and took setup at the slow corner (``SS_aged``), read on the extracted parasitics with the swapped cells' nets estimated, from -25.0 ps (53 endpoints, TNS -288.9 ps) to +5.1 ps (none). Hold at the fast corner stayed at -9.2 ps (54 endpoints; this stage reads one extraction for both corners, and sign-off read -4.6 ps at FF) and the slew misses went from 1,668 to 1,663. That database was not judged by sign-off. The guard is tested on good and bad changes by ``make eco-guard-test``, which CI runs; each of nine bad changes is refused with its own message.

With this mode ``make final`` now follows ``make eco``, so the swaps are in the chain that ``make signoff`` runs. Hold and slew are not repaired after routing: both need new or larger cells, and so the incremental route that ran out of memory.

A fourth finding came from run M (see "Run M"): the swaps in the third test's form did not keep the wires. With the global router's incremental mode on, every net on a swapped cell lost its wire, 478 nets for 164 swaps in run M and 435 for 146 in run L, and the guard, which compared cells and connectivity, let it pass. Since run M the stage works in two sessions. ``flow/eco.tcl`` finds the swaps as before and writes them to ``5_4_eco.swaps`` instead of a database; ``flow/eco_apply.tcl`` reads the routed database afresh, makes the listed swaps with ``swapMaster``, checks the cells and connectivity as before and, new, the shape count and wire length of every signal net (``wires_kept`` in ``flow/eco_guard.tcl``), and writes ``5_4_eco.odb``. ``make eco-guard-test`` now also feeds the wire check a lost wire, a shortened wire and a removed net, and each is refused. On run M's routed database, in a separate clone at 2032b98 with these three files and ``flow/flow.mk`` replaced, the second session made the same 164 swaps in 28 s and kept the wires of all 83,531 signal nets.

