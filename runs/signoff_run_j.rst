=================================
Run J: sign-off excerpts
=================================

Run J's sign-off is the ``signoff run`` inside ``make signoff THREADS=14 NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 7512f81, in the clean clone of run J, whose stages up to global routing were made at a0358e2 (see Run J in the run record). It wrote ``runs/signoff.csv``. The pending list of that commit still held run I's rows for slack and electrical, so those two are OPEN here and routing is a FAIL. After the run, the pending list was renewed with run J's misses, and ``signoff run`` alone was run again on the same database with it and with the record file, at 10 threads:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN clapboard (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The other figures equal the run's.

Summary
=======

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  macros       7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    4 of 4 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  bench        15 of 15 items passed, 348 s
    PASS  parasitics   4 of 4 items passed, 403 s
    OPEN  electrical   25 of 37 items passed, 403 s
    OPEN  slack        67 of 72 items passed, 407 s
    PASS  corners      15 of 15 items passed, 407 s
    PASS  rtl          7 of 7 items passed, 679 s
    PASS  gatesim      24 of 24 items passed, 686 s
    PASS  drc          3 of 3 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  power        3 of 3 items passed, 715 s
    PASS  exceptions   3 of 3 items passed, 830 s
    PASS  clocks       18 of 18 items passed, 831 s
    PASS  constrained  26 of 26 items passed, 831 s
    PASS  sdc          32 of 32 items passed, 832 s
    PASS  ir           2 of 2 items passed, 859 s
    FAIL  routing      5 of 7 items passed, 880 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL clapboard (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing
=======

.. code-block:: text

    fail rules/Lef58EolKeepOut/M2: 6 in /var/cache/clapboard-runj/signoff/clapboard/routing/violations.txt: _002060_ and net26025 at 166.266 82.728 um, _002060_ and net26025 at 166.266 82.737 um, _002060_ and net26025 at 166.266 82.746 um and 3 more
    fail rules/Lef58SpacingEndOfLine/M2: 2 in /var/cache/clapboard-runj/signoff/clapboard/routing/violations.txt: _002060_ and net26025 at 166.266 82.737 um, net26660 and net43416 at 165.348 83.277 um

Worst setup path at SS_aged, clock part
=======================================

.. code-block:: text

    Startpoint: u_ingress.lane_slot[12]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_ingress.u_slot_state.slot_barrier_tag[12]$_DFFE_PP_
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.5726    0.0248    0.0100    0.0100 ^ clk (in)
         1   13.9272    0.0165    0.0282    0.0382 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
         1   13.1757    0.0168    0.0386    0.0769 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_SL)
         8   61.1432    0.0453    0.0439    0.1208 ^ clock_centre/Y (BUFx24_ASAP7_75t_SL)
         9   45.6094    0.0410    0.0664    0.1872 ^ clock_node_1/Y (BUFx24_ASAP7_75t_SL)
        16   37.6962    0.0379    0.0428    0.2301 ^ clock_group_12/Y (BUFx16f_ASAP7_75t_SL)
        20   14.5590    0.0355    0.0495    0.2795 ^ clock_leaf_143/Y (BUFx6f_ASAP7_75t_L)
    ...
                                  1.1110    1.1110   clock core_clk (rise edge)
                                  0.0000    1.1110   clock source latency
         1    2.0249    0.0209    0.0072    1.1182 ^ clk (in)
         1   13.3795    0.0160    0.0230    1.1412 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
         1   12.6280    0.0166    0.0323    1.1735 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_SL)
         8   56.7615    0.0426    0.0366    1.2101 ^ clock_centre/Y (BUFx24_ASAP7_75t_SL)
         9   30.8984    0.0300    0.0369    1.2470 ^ clock_node_2/Y (BUFx24_ASAP7_75t_SL)
        15   30.3862    0.0311    0.0322    1.2792 ^ clock_group_18/Y (BUFx16f_ASAP7_75t_SL)
        20   11.8020    0.0295    0.0379    1.3172 ^ clock_leaf_169/Y (BUFx6f_ASAP7_75t_L)
                        0.0297    0.0014    1.3185 ^ u_ingress.u_slot_state.slot_barrier_tag[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0330    1.2855   clock uncertainty
                                  0.0217    1.3072   clock reconvergence pessimism
                                 -0.0169    1.2903   library setup time
                                            1.2903   data required time
    -------------------------------------------------------------------------------------
                                            1.2903   data required time
                                           -1.3153   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0250   slack (VIOLATED)

Own checks
==========

.. code-block:: text

    PASS clock_tree/unclocked_sinks 0 0
    PASS clock_tree/insertion_delay 304.9ps 350ps (8573 sinks, 16 of them macro clock pins, latest u_dispatch.u_wait_pool.gen_entry[25].u_entry.tag[0]$_DFF_P_/CLK)
    PASS clock_tree/skew 74.8ps 80ps (earliest u_dispatch.u_wait_pool.gen_entry[45].u_entry.thread_group[23]$_DFF_P_/CLK at 230.1ps)
    FAIL clock_slew/SS_aged/func 87.7ps 60ps (worst of 11126 pins at clock_node_0/A)
    FAIL clock_slew/TT/func 83.9ps 60ps (worst of 11126 pins at clock_group_7/A)
    PASS slvt_share 3.75% 28% (2984 SLVT, 76598 LVT and 0 RVT of 79582 standard cells, buffers counted, fill, decap and taps not)
    PASS utilization 57.86% 70% (cells 10191.2 um2 and macros 1872.6 um2 in a core of 20849.8 um2, where the specification starts at 54%)
    PASS four_state/req_ready 0 0 (of 223 cycles)
    PASS four_state/dsp_valid 0 0 (of 223 cycles)
    PASS four_state/rel_valid 0 0 (of 223 cycles)
    PASS scan_shift/chain0 534 534
    FAIL clock_layers/clock_node_0_net 3.55um 0um (um by layer: M2 0.09, M3 0.65, M4 2.70, M5 2.48, M6 68.58, M7 113.28)
    PASS clock_layers/clock_root_net 0.00um 0um (um by layer: M3 0.26, M4 0.10, M5 0.03, M6 48.65, M7 36.67)
    PASS clock_layers/clock_trunk_1_net 0.00um 0um (um by layer: M2 0.07, M3 0.16, M4 0.02, M5 0.18, M6 49.70, M7 32.51)
    FAIL clock_layers/clock_centre_net 8.60um 0um (um by layer: M2 0.07, M3 1.76, M4 4.30, M5 5.58, M6 136.38, M7 130.56)
    clock_layers: FAIL (6 within the limit, 82 over)
