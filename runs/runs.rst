======
Runs
======

Every run below was made with ``make place`` (or the stages up to it) from the commit named, at 8 threads. Timing is at ``SS_aged`` after detailed placement with ideal clocks. Routing has not been run, so there is no overflow or DRC figure yet.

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
