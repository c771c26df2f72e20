Placement timing of the full design
===================================

Runs P1 to P4 in the table of runs took the complete RTL, at four lanes, through synthesis, floorplan and placement on
the designed floorplan. The target for this stage was placed setup slack at the slow corner in mode ``func`` no worse
than -0.44 ns, with scan flip-flops, clock gates, 5% OCV and 0.26 ns uncertainty.

P1 and P2
---------

The first placement ended at WNS -1.065 ns and TNS -105.49 ns. Its worst paths ran from the lane array's op register
into the reciprocal square root unit, through the choice of the pivot source. A repair trial on P1's database showed the
second problem: timing repair reached -0.051 ns, but legalization undid most of it (-0.865 ns), and a second round came
back only to -0.692 ns, because repair strung chains of buffers that legalization then spread.

::

    stage before_repair  cells 87061  WNS -1.065 ns  TNS -105.49 ns
    stage after_repair   cells 87225  WNS -0.051 ns  TNS   -0.06 ns
    stage after_legalize cells 87225  WNS -0.865 ns  TNS   -6.92 ns
    stage second_round   cells 87272  WNS -0.692 ns  TNS  -10.88 ns

Two fixes followed. The lane array registers the pivot source choice when an operation opens, so the path into the
rsqrt unit starts at a register. Setup repair was limited to resizing and pin swaps, and the placement density was set
to 0.80 (see the global route trial).

P3 and P4
---------

With both fixes the placement of P3 ended at -0.045 ns. P4 is the same flow at commit 08bdf3a, after the field-2
overlap and the pivot floor change in the lane array and feedback unit, and is the figure of record.

::

    stage floorplan    cells 75267  cell area 1222310 um2  utilization 55.8%
    stage global_place cells 83323  cell area 1285054 um2  utilization 57.2%
    stage place        cells 83792  cell area 1291862 um2  utilization 57.4%  WNS -0.134 ns  TNS -0.29 ns

Five endpoints fail, all in the lane array's sequencer. The worst runs from the op register through the job table and
the term bounds into the term counter ``tlow``.

::

    Startpoint: u_lane_array.op[1]$_DFFE_PN0P_
    Endpoint: u_lane_array.tlow[0]$_DFFE_PN0P_
       0.52    0.52 ^ u_lane_array.op[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       ...     (42 cells)
       0.20    8.19 ^ u_lane_array.tlow[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
      -0.38    8.06   library setup time
              -0.13   slack (VIOLATED)

The next fix is to register the job table's outputs when an operation opens, as was done for the pivot source.

.. image:: place-p4.png
   :width: 640

The picture shows P4: the two macro columns flush with the north edge, the logic in the centre band and the channels,
and an empty band along the south edge. The columns are about 1,282 um tall in a core of 1,637 um, because the core was
sized for 65,000 cells rather than the planned 32,000.

Not run: clock tree, hold, routing, scan stitching. The early sign-off run on P4's database passed its sdc (23 of 23),
constrained (19 of 19) and exceptions (3 of 3) checks.
