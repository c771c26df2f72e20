Runs
====

Each row is one run of the flow on the full design, in the order they were made. WNS and TNS are setup slack at the
slow corner in mode ``func`` with 5% OCV and 0.26 ns uncertainty, on ideal clocks before the clock tree. Area is the
standard-cell area after the stage (macros add 1.159 mm2). Hold, overflow and DRC are not reached before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Record
   * - P1
     - engine before the rsqrt fix
     - detailed placement
     - -1.065
     - -105.49
     - not run
     - not run
     - not run
     - 87,061
     - 1.328
     - placement-timing
   * - P2
     - P1 with the setup repair rounds
     - repair trial on P1's database
     - -0.692
     - -10.88
     - not run
     - not run
     - not run
     - 87,272
     - 1.330
     - placement-timing
   * - P3
     - engine with the registered pivot source
     - detailed placement
     - -0.045
     - -0.11
     - not run
     - not run
     - not run
     - 83,609
     - 1.289
     - placement-timing
   * - G1
     - as P3
     - trial global route, placement density 0.62
     - not read
     - not read
     - not run
     - 4,220
     - not run
     - 83,086
     - 1.281
     - global-route-trial
   * - G2
     - as P3
     - trial global route, placement density 0.80
     - not read
     - not read
     - not run
     - 3,572
     - not run
     - 83,792
     - 1.292
     - global-route-trial
   * - P4
     - commit 08bdf3a
     - detailed placement
     - -0.134
     - -0.29
     - not run
     - not run
     - not run
     - 83,792
     - 1.292
     - placement-timing
