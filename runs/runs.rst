Runs
====

Each row is one run of the flow on the full design, in the order they were made. WNS and TNS are setup slack at the
slow corner in mode ``func`` with 5% OCV and 0.26 ns uncertainty, on ideal clocks before the clock tree and on
propagated clocks after it. Hold is the worst hold slack at the fast corner. Area is the standard-cell area after the
stage (macros add 1.159 mm2). Trial global routes (G) ran outside the committed flow on a placed database, with 15
extra iterations unless the row says otherwise. Runs G5 and the F1 attempts that were stopped are described in the
records only.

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
   * - G3
     - F1's RTL, soft keep-outs and moved symbol pins
     - trial global route
     - not read
     - not read
     - not run
     - none (GRT-0229 at iteration 7)
     - not run
     - 83,424
     - 1.298
     - global-route-channels
   * - G4
     - as G3
     - trial global route, no extra iterations
     - not read
     - not read
     - not run
     - 14,377
     - not run
     - 83,424
     - 1.298
     - global-route-channels
   * - G6
     - as G3, channel buffers inside the channels
     - trial global route
     - not read
     - not read
     - not run
     - 2,090
     - not run
     - 81,865
     - 1.280
     - global-route-channels
   * - G7
     - as G3, channel buffers in the centre band
     - trial global route
     - not read
     - not read
     - not run
     - 1,700
     - not run
     - 81,865
     - 1.280
     - global-route-channels
   * - G8
     - as G7, drivers moved to the mouths
     - trial global route
     - not read
     - not read
     - not run
     - 7,560
     - not run
     - 81,817
     - 1.279
     - global-route-channels
   * - F1
     - commit 0b267f0
     - placement
     - -0.464
     - -4.57
     - not run
     - as G7
     - not run
     - 81,865
     - 1.280
     - full-pass-f1
   * - F1
     - commit 0b267f0
     - clock tree, propagated, placement estimates
     - -1.814
     - -47.86
     - -0.727 at fast
     - not run
     - not run
     - 89,096
     - 1.423
     - full-pass-f1
   * - F1
     - commit 0b267f0
     - global route, before repair
     - -0.088
     - -0.20
     - not read
     - 11,770
     - not run
     - 89,096
     - 1.423
     - full-pass-f1
   * - F2
     - commit 18cd936 (RTL of 0b267f0)
     - global route, after setup repair
     - 0.000
     - 0.00
     - -0.770 at fast after the tree's repair
     - 11,549
     - detailed route stopped in its eighth pass with 9,704 violations
     - 88,522
     - 1.418
     - clock-tree-trials
   * - C1-C8
     - as F2
     - trial clock-tree stages on F2's placed database
     - see record
     - see record
     - see record
     - not run
     - not run
     - 87,573 to 90,627
     - 1.406 to 1.430
     - clock-tree-trials
   * - F3
     - commit 3e0c238 (RTL of 0b267f0)
     - clock tree, after repair
     - -0.168
     - -0.82
     - -0.047 at fast
     - not run
     - not run
     - 87,573
     - 1.406
     - full-pass-f3
   * - F3
     - commit 3e0c238
     - global route, after setup repair
     - 0.000
     - 0.00
     - not read
     - 3,493
     - not run
     - 87,573
     - 1.406
     - full-pass-f3
   * - F3
     - commit 3e0c238
     - detailed route after antenna repair, fill, GDS, sign-off
     - -3.617 (sign-off)
     - -66.46 (sign-off)
     - -1.800 at slow (sign-off)
     - 3,493
     - 3,237 router violations
     - 88,010
     - 1.409
     - full-pass-f3
   * - G9
     - as F3
     - trial global route on F3's tree, adjustments 0.5, 0.35, 0.1 and 0.1, 20 iterations
     - 0.000
     - 0.00
     - not run
     - 4,388
     - not run
     - 87,573
     - 1.406
     - full-pass-f4
   * - G10
     - as F3
     - trial floorplan to global route, shared channels 190 um, lone channels 220 um
     - -0.046
     - -0.05
     - not run
     - 1,372
     - not run
     - 88,404
     - 1.416
     - full-pass-f4
   * - F4
     - commit 91f8192 (RTL of 0b267f0)
     - global route, after setup repair
     - -0.046
     - -0.05
     - not read
     - 1,372
     - not run
     - 88,404
     - 1.416
     - full-pass-f4
   * - F4
     - commit 91f8192
     - detailed route after antenna repair, fill, GDS, sign-off
     - -2.773 (sign-off)
     - -34.22 (sign-off)
     - -0.257 at slow in func, -1.029 in shift (sign-off)
     - 1,372
     - 619 router violations, 6 DRC
     - 88,808
     - 1.418
     - full-pass-f4
   * - G11
     - as F4
     - trial global route on F4's tree with the macros closed below Metal5
     - not read
     - not read
     - not run
     - 1,359
     - not run
     - 88,405
     - 1.416
     - global-route-macros
   * - G12
     - as F4
     - trial floorplan to global route, W3 381 um and E2 340 um
     - 0.000
     - 0.00
     - not run
     - 51
     - not run
     - 87,507
     - 1.410
     - global-route-macros
   * - G13
     - as F4
     - G12 with W2 250 um kept clear
     - not read
     - not read
     - not run
     - 298
     - not run
     - 87,552
     - 1.408
     - global-route-macros
   * - G14
     - as F4
     - G12 with W2 270 um
     - not read
     - not read
     - not run
     - 2,462
     - not run
     - 87,888
     - 1.412
     - global-route-macros
   * - G15
     - as F4
     - G12 with W2 250 um
     - not read
     - not read
     - not run
     - 91
     - not run
     - 87,782
     - 1.410
     - global-route-macros
   * - F5
     - commit 8dba9f1 (RTL of 98f38f5, registers kept in synthesis)
     - global route, first attempt, W2 without keep-out
     - not read
     - not read
     - not read
     - 122
     - not run
     - 89,815
     - 1.441
     - full-pass-f5
   * - F5
     - commit 8dba9f1 with the east end of W2 kept clear
     - global route, after setup repair and antenna diodes
     - 0.111
     - 0.00
     - -0.388 (estimate, before the ECO stage)
     - 0
     - not run
     - 90,483
     - 1.442
     - full-pass-f5
   * - F5
     - commit 6da0ab4 (RTL of 98f38f5)
     - detailed route, ECO stage, fill, GDS, sign-off
     - -1.660 (sign-off)
     - -159.9 (sign-off)
     - +0.051 at fast in shift (sign-off)
     - 0
     - 0 router violations, 0 DRC
     - 93,444
     - 1.467
     - full-pass-f5
   * - F6
     - commit ee74fe9 (RTL of 98f38f5), clean checkout
     - global route, after setup repair and antenna diodes
     - -0.780
     - -34.78
     - not read (the ECO stage repairs hold)
     - 0
     - not run
     - 88,450
     - 1.442
     - full-pass-f6
   * - G16
     - F6's clock-tree database, rebuffer runs cut back after repair (commit 1e200d7)
     - global route trial
     - -0.626
     - -26.78
     - not read
     - 0
     - not run
     - 88,354
     - 1.441
     - full-pass-f6
   * - PL1
     - F6's netlist, W2 a partial blockage at 70% (commit 3b33d9e)
     - placement trial
     - -0.997
     - -32.63
     - not run
     - not run
     - not run
     - 84,394
     - 1.315
     - full-pass-f6
   * - F6
     - commit 09584c9 for the ECO stage, ee74fe9 before it
     - detailed route, ECO stage in two rounds, fill, GDS, sign-off
     - -2.684 (sign-off)
     - -63.77 (sign-off)
     - -0.093 at fast in shift (sign-off); func met
     - 0
     - 0 router violations, 0 DRC
     - 89,897
     - 1.454
     - full-pass-f6
   * - F7
     - commit 3b33d9e (RTL of 98f38f5), clean checkout
     - global route, after setup repair and antenna diodes
     - -0.758
     - -32.39
     - not read (the ECO stage repairs hold)
     - 0
     - not run
     - 88,683
     - 1.445
     - full-pass-f7
   * - F7
     - commit 3b33d9e, release 1.0
     - detailed route, ECO stage in two rounds, fill, GDS, sign-off
     - -0.114 (sign-off)
     - -0.31 (sign-off)
     - -0.012 at fast in shift (sign-off); func met
     - 0
     - 0 router violations, 0 DRC
     - 89,597
     - 1.452
     - full-pass-f7
   * - S4
     - reciprocal square root normalizing input and floor side by side (commit 60d6edd)
     - synthesis, timed with no wires
     - +2.219 to the rsqrt seed registers (F7's netlist: +1.912)
     - not read
     - not run
     - not run
     - not run
     - 69,053
     - not read
     - full-pass-f8
   * - C1
     - F7's placement, far registers buffered and crossings timed for shift hold (commit f9da876)
     - clock-tree trial
     - -0.737
     - -19.14
     - +0.051 at fast (318 hold buffers)
     - not run
     - not run
     - 88,104
     - 1.439
     - full-pass-f8
   * - F8
     - commit 60d6edd through placement, f9da876 after it, clean checkout
     - global route, after setup repair and antenna diodes
     - -0.455
     - -6.97
     - not read (the ECO stage repairs hold)
     - 0
     - not run
     - 88,382
     - 1.437
     - full-pass-f8
   * - S5
     - lane adders as jd_feedback_adder instances, generic ABC pass on them
     - synthesis, timed with no wires
     - accumulator arrival 8.231 ns (F8's netlist: 6.904 ns)
     - not read
     - not run
     - not run
     - not run
     - 69,296
     - 1.074 (synthesis)
     - full-pass-f8
   * - S6
     - lane adders as jd_feedback_adder instances, left out of the generic ABC pass (commit b4d4045, branch lane-prefix-adders)
     - synthesis, timed with no wires
     - accumulator arrival 4.025 ns
     - not read
     - not run
     - not run
     - not run
     - 70,360
     - 1.084 (synthesis)
     - full-pass-f8
   * - F8
     - commit f9da876, release 1.1
     - detailed route, ECO stage in two rounds, fill, GDS, sign-off
     - +0.187 (sign-off)
     - 0.00 (sign-off)
     - +0.111 at fast (sign-off), both modes
     - 0
     - 0 router violations, 0 DRC
     - 89,227
     - 1.444
     - full-pass-f8
   * - F9
     - commit b4d4045 (branch lane-prefix-adders), clean checkout
     - global route, after setup repair and antenna diodes
     - -0.613
     - -2.49
     - not read (the ECO stage repairs hold)
     - 0
     - not run
     - 89,184
     - 1.449
     - full-pass-f8
   * - F9
     - commit b4d4045 (branch lane-prefix-adders)
     - detailed route, ECO stage in one round, fill, GDS, sign-off stopped after the timing checks
     - met at every corner (sign-off)
     - 0.00 (sign-off)
     - met (sign-off)
     - 0
     - 0 router violations, DRC not run
     - 89,890
     - 1.455
     - full-pass-f8
   * - PL2-PL7
     - placement trials of the channel pull on F8's netlist (PL7: commit a6c9779's netlist)
     - placement
     - -1.451 to -5.986 (PL7: -1.299)
     - -27.84 to -2,613.52 (PL7: -31.68)
     - not run
     - not run
     - not run
     - 84,444 to 86,025
     - 1.314 to 1.343
     - placement-trials-1.2
   * - C9, C10
     - F8's clock tree, registers on port paths moved to earlier levels
     - clock-tree trial of one step
     - spread +0.498 to +1.084 (C9), +0.396 (C10)
     - not read
     - not run
     - not run
     - not run
     - not read
     - not read
     - placement-trials-1.2
   * - S7
     - commit a6c9779 without ABC's buffering
     - synthesis and floorplan
     - not read
     - not read
     - not run
     - not run
     - not run
     - 65,394
     - 1.245 after the floorplan
     - full-pass-r1
   * - R1
     - commit b5ecd26, clean checkout (three earlier starts stopped)
     - sign-off: FAIL on clocks and electrical, one pin each
     - +0.104 on 0.1.3, +0.010 on 0.1.4 (sign-off parasitics)
     - 0.00
     - +0.107 on 0.1.3, +0.094 on 0.1.4
     - 0
     - 0
     - 91,178
     - 1.476
     - full-pass-r1
   * - R2
     - commit 228f2e5, clean checkout
     - ECO stage: stopped in its second round on a name clash of the clock-pin buffers (commit c40b2f6 fixes it);
       through routing equal to R1
     - -0.008 on 0.1.4, +0.121 on 0.1.3 (ECO extraction after round 1)
     - -0.01
     - +0.081 on 0.1.4, +0.109 on 0.1.3 (ECO extraction after round 1)
     - 0
     - not run
     - 91,160
     - not measured
     - full-pass-r1
   * - R3
     - commit bf2c2b7 (placement pull of trial PL8), clean checkout
     - stopped during detailed routing, since its ECO stage had R2's fault; through the clock trees the stages read
       place -1.107 / -26.23, cts -0.111 / -1.79
     - -0.111 (cts)
     - -1.79
     - not run
     - not run
     - not run
     - 89,737 after the clock trees
     - not measured
     - placement-trials-1.2
   * - R4
     - commit c40b2f6, clean checkout
     - sign-off: FAIL on electrical, one SRAM output bit (64.32 fF against 64 fF); every other check and every project
       script passes
     - +0.179 on 0.1.3, +0.034 on 0.1.4 (sign-off parasitics)
     - 0.00
     - +0.112 on 0.1.3, +0.084 on 0.1.4
     - 0
     - 0
     - 91,218
     - 1.476
     - full-pass-r4
   * - E1
     - commit c6e98a6 on R4's routed database (ECO stage and after rerun; not a clean checkout)
     - sign-off: every check passes but record, compared with R1's record (excepted endpoints 3,414 against 3,420)
     - +0.182 on 0.1.3, +0.034 on 0.1.4 (sign-off parasitics)
     - 0.00
     - +0.112 on 0.1.3, +0.085 on 0.1.4
     - 0
     - 0
     - 91,230
     - 1.476
     - full-pass-r4
   * - R5
     - commit f32c23f (RTL, constraints and flow of c6e98a6), clean checkout; release run of release 1.2
     - sign-off: SIGNOFF PASS, 29 checks passed; every project script passes
     - +0.182 on 0.1.3, +0.034 on 0.1.4 (sign-off parasitics)
     - 0.00
     - +0.112 on 0.1.3, +0.085 on 0.1.4
     - 0
     - 0
     - 91,230
     - 1.476
     - full-pass-r5
   * - PT1
     - F9's placement (commit b4d4045), clock-tree stage of release 1.2's flow
     - clock tree, four threads; port registers -0.188 to +0.341 ns, +0.299 ns after the step
     - -0.568
     - -11.92
     - not read
     - not run
     - not run
     - 89,803
     - 1.465
     - clock-tree-port-step
   * - PT2
     - F9's clock trees (commit b4d4045), global-route stage with the port-register step
     - global route, four threads; port registers +0.664 ns before the step, +0.255 ns after
     - -0.050
     - -0.05
     - not read
     - 0
     - not run
     - 89,803
     - 1.461
     - clock-tree-port-step
   * - R6
     - commit 48b1ae5 (release 1.3, three Schur steps), clean checkout
     - sign-off: SIGNOFF FAIL on slack alone (28 checks passed); the timing script misses setup at slow in func
     - -0.091 on 0.1.3, -0.329 on 0.1.4 (sign-off parasitics)
     - -0.09 on 0.1.3, -0.74 on 0.1.4
     - +0.112 on 0.1.3, +0.076 on 0.1.4
     - 0
     - 0
     - 94,758
     - 1.520
     - full-pass-r6
   * - T7
     - commit 406df3c (write queue address a stage earlier, port-register step in global routing), clean checkout
     - global route, six threads; port registers +0.363 ns before the step, +0.332 ns after
     - -0.290
     - -3.09
     - not read
     - 0
     - not run
     - 94,039
     - 1.521
     - full-pass-r6
   * - E2
     - first form of the ECO trial changes (resized cells restored after legalization), ECO stage on R5's routed database
     - ECO round 1, second pass: stopped on an overlap after the second legalization (DPL-0033)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - eco-trials-1.3
   * - E3
     - ECO trial changes, ECO stage on R5's routed database (resized cells that do not fit restored before legalization,
       data transitions repaired to 0.9 ns)
     - ECO round 3: stopped on RSZ-0074; round 1 routed -0.174 ns (R5: -1.722 ns), round 2 routed -0.193 ns
     - -0.193 (flow extraction, round 2)
     - -0.26
     - +0.056
     - 0
     - 0 router violations
     - 91,427
     - not measured
     - eco-trials-1.3
   * - G17
     - ECO trial changes, global-route stage with repair 15% under the transition limit, from R5's clock-tree database
     - global route (not detail-routed)
     - -0.394
     - -3.10
     - not measured
     - 0
     - not run
     - 90,286
     - not measured
     - eco-trials-1.3
   * - E4
     - final form of the ECO trial changes, ECO stage on R5's routed database on 4 threads (parasitics source kept on placement after
       repair_timing, resized cells given room in their rows)
     - ECO stage done; rounds routed -0.024, +0.031 and +0.030 ns
     - +0.030 (flow extraction)
     - 0.00
     - +0.100
     - 0
     - 0 router violations
     - 91,425
     - not measured
     - eco-trials-1.3
   * - E5
     - final form of the ECO trial changes, ECO stage on R6's routed database on 4 threads, as E4
     - ECO stage done; rounds routed -0.655, -0.754 and -0.622 ns (R6's own stage -0.376, -0.339 and -0.329 ns)
     - -0.622 (flow extraction)
     - -2.35
     - +0.080
     - 0
     - 0 router violations
     - 94,910
     - not measured
     - eco-trials-1.3
   * - R7
     - commit 9c6bf16 (release 1.3 with the scheduler's drop at the head of the slot order), clean checkout
     - sign-off: SIGNOFF PASS (29 checks passed); the timing script misses setup at slow in func on 0.1.4 by 0.028 ns
     - +0.083 on 0.1.3, -0.028 on 0.1.4 (sign-off parasitics)
     - 0.00 on 0.1.3, -0.03 on 0.1.4
     - +0.110 on 0.1.3, +0.090 on 0.1.4
     - 0
     - 0
     - 94,515
     - 1.524
     - full-pass-r7
   * - R8
     - commit 5261140, not on main (R7 with stop_fill from the header side alone, runs/stop-fill-r8.patch), clean
       checkout
     - ECO round 2: stopped once R7 had passed; round 1 routed -2.805 ns from -0.302 ns extracted
     - -0.230 (global route)
     - -0.28
     - not read
     - 0
     - not run
     - 94,288
     - 1.525
     - full-pass-r7
   * - E6
     - R7's routed database, ECO stage rerun with a setup margin of 0.1 ns (commit bab6b56 and that setting)
     - ECO stage done in two rounds; the full sign-off run passes 28 checks and fails rebuilt (not built) and record
       (R5's record); the timing script meets both revisions
     - +0.281 on 0.1.3, +0.081 on 0.1.4 (sign-off parasitics)
     - 0.00
     - +0.113 on 0.1.3, +0.093 on 0.1.4
     - 0
     - 0 router violations
     - 94,506
     - 1.524
     - full-pass-r7
