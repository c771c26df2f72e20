Placement and clock-tree trials for release 1.2
================================================

The worst path of run F8 at placement and at sign-off went from ``u_lane_array.wd_upper_sel[2]`` through the write-data
select of the response bank to ``u_rsp.macro_wdata[30]``. These trials looked for its cause on F8's placement and tried
a fix in the placement stage. Two trials on F8's clock-tree database tried the step that brings registers on port
paths near the mean clock arrival. Every placement trial ran ``make place`` on 4 threads on the synthesized netlist of
run F8 (commit 21f6989), with the constraints of that commit, which have no data-transition limit.

Cause
-----

The sign-off path of F8 at slow, from the sign-off parasitics on revision 0.1.3 (own script, not the command's report):

.. code-block:: text

     8    0.20    1.04    0.91    5.44 v place34093/X (sg13g2_buf_1)
     3    0.21    0.16    0.37    6.52 v max_cap38645/X (sg13g2_buf_8)
     1    0.16    2.41    1.94    8.46 ^ _078017_/Y (sg13g2_o21ai_1)
     1    0.12    0.26    0.91    9.38 ^ cts_channel_25/X (sg13g2_buf_4)
     1    0.19    0.16    0.32    9.69 ^ wire38541/X (sg13g2_buf_8)
     1    0.10    0.18    0.39   10.08 ^ place_channel_308/X (sg13g2_buf_4)
                                  0.11   slack (MET)

The select ``_078017_`` stands at (431, 502) um, in W1 under ``u_gen0``, and its register at (432, 861) um, in W2 above
``u_rsp``. Its output runs east to the channel mouth at x = 837 um, back west and east again through three channel
buffers, about 1.2 mm in all. Of the response bank's 64 selects, 19 sat in W1 in F8's placed database (a count of the
drivers of ``lane_wdata[128]`` to ``[191]`` by channel). The global placer's wire model does not see the macros, so a
cell 360 um under its load, with ``u_gen0`` and ``u_rsp`` in between, looks close to it, and W2 is full of the
response builder. The selects of the other banks stand in the centre band or in their own channels.

Placement trials
----------------

Each trial moves cells after global placement, before scan stitching, and detailed placement legalizes them. PL7 ran
on the synthesized netlist of commit a6c9779, with the data-transition limit, which timing-driven global placement
leaves to the repair after it.

.. list-table::
   :header-rows: 1

   * - Trial
     - What moves
     - Cells moved
     - Response-bank selects in W1
     - Placement WNS / TNS (ns)
   * - F8 (no move)
     - nothing
     - 0
     - 19
     - -1.415 / -27.61
   * - PL2
     - a cell whose loads all lie in another channel of its column, with the cells of its channel that feed only it,
       where every other input comes from the centre band or the loads' channel
     - 13 (9 groups)
     - 22
     - -1.451 / -33.46
   * - PL3
     - every cell whose loads lie in one other channel or in moving cells, less those fed by a port or by a cell that
       stays
     - 388
     - not counted
     - -5.986 / -116.02
   * - PL4
     - every such cell, in four passes, with no condition on its inputs
     - 626
     - not counted
     - -1.999 / -58.71
   * - PL5
     - as PL3, after ``remove_buffers`` took out the 27,768 buffers of timing-driven placement
     - 423
     - not counted
     - -3.939 / -2,613.52
   * - PL6
     - as PL2, where an input may also come from a buffer of a broadcast net
     - 480 (213 groups)
     - 5
     - -1.769 / -58.92
   * - PL7
     - as PL6, on the netlist and constraints of commit a6c9779 (prefix adders, 1.0 ns data limit)
     - 482 (197 groups)
     - 1
     - -1.299 / -31.68
   * - R1
     - as PL6, in release run R1 (commit b5ecd26, 6 threads)
     - 491 (221 groups)
     - 2
     - -1.107 / -27.84
   * - PL8
     - as R1, where the buffer of a broadcast net may stand in any channel, on R1's floorplan (6 threads)
     - 522 (234 groups)
     - 0
     - -1.107 / -26.23

PL2 to PL7 time both Liberty revisions, F8 only 0.1.4, and PL4 ran with the flow of commit 21f6989 otherwise. In PL2 the
selects stayed because the buffers of their broadcast select sat in W1 too. PL3 moved those buffers, and the select of
bank 6 then hopped through four channel mouths (``place_channel_284`` to ``place_channel_280``, -5.99 ns). PL4 pulled
logic away from its input ports (``est_valid`` to ``u_response_builder.mid_data[32]``, -2.00 ns). PL5 left repair to
rebuild every buffer tree from scratch. PL6 is the committed version (commit 4b67cbd, whose message calls PL4, PL5 and
PL6 trials P3, P4 and P5). Its worst paths are now the broadcast select of bank 6, whose buffers stay in the centre
band and drive the moved selects on long wires with ``sg13g2_buf_1`` (1.42 to 1.65 ns each). On these constraints
repair allows 2.507 ns of transition there, and the data-transition limit of 1.0 ns (commit d3bb6e9) makes repair
buffer them.

Port registers on the clock tree
--------------------------------

Run F9 failed the clocks check at ``u_response_builder.ring[628]``, 0.767 ns after the mean clock arrival at slow, at
the end of the gated ``ring_clk`` tree (gate output at 2.42 ns, register at 3.09 ns on the sign-off extraction). The
clock-tree stage now moves registers on port paths that are more than 0.3 ns late to new buffers on an earlier level.
Both trials ran the step alone on F8's clock-tree database, timed on both revisions with placement estimates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Step
     - Spread before (ns)
     - Spread after (ns)
   * - C9
     - one ``sg13g2_buf_16`` for each late register, on the level nearest the mean less 0.25 ns
     - +0.498
     - +1.084
   * - C10
     - one buffer for every eight late registers of a level, kept only if the spread narrows
     - +0.498
     - +0.396

In C9 the 19 late symbol-port registers each added a branch to two upper levels of the tree, whose extra wire slowed
every register below them. C10 is the committed version. It put the 19 registers on three buffers, at most eight a
buffer, since Liberty's fanout limit of 8 binds clock nets too.

In PL7 the one response-bank select left in W1 (``_078782_``) was again the worst path at placement (-1.30 ns), with
an ``sg13g2_o21ai_1`` at 2.79 ns driving the channel buffer at the mouth. Its net is branched at the mouth after the
placement stage's repair, so the clock-tree stage's repair is the first to hold it to the 1.0 ns limit.

Not checked in these trials: clock-tree repair, routing and sign-off. Release run R1 judges both changes on the
complete flow.

The select left in W1 in run R1
-------------------------------

Run R1's worst path at sign-off on revision 0.1.3 (+0.104 ns at slow, and +0.010 ns on 0.1.4) runs from
``u_lane_array.wd_upper_sel[2]`` through the response bank's select ``_072219_`` (``sg13g2_o21ai_1``, output
``lane_wdata[143]``) to ``u_rsp.macro_wdata[15]``. In R1's routed database the select and the ``sg13g2_nand2_2`` that
feeds it stand at (187, 503) um, in W1 under ``u_gen0``, and the mux and register that they feed at (181, 862) um, in W2
above ``u_rsp``, whose pins face north. The select's output runs through ten buffers out to the channel mouths near x =
840 um and back, from 7.19 to 10.20 ns of the path's arrival on the sign-off extraction (command's report, setup at
slow in func).

A replay of R1's global placement on its floorplan, at R1's 6 threads (the placement stage up to global placement,
outside the committed flow), shows why the pull left it. After global placement the two cells stood at (189, 670) um,
over the southern edge of ``u_rsp``, in the 20 um gap between ``u_gen0`` and ``u_rsp``; their load lay in W2. One input
of the group came from ``place32858``, an ``sg13g2_buf_1`` of the placer's timing repair with seven loads, standing in
W1. The pull accepted a broadcast buffer only in the group's own channel, so the group stayed, and legalization put it
in W1.

PL8 accepts a broadcast buffer in any channel, since its net is branched at the channel mouths after the pull either
way. On R1's floorplan it moved 31 more cells, left none of the response bank's 64 selects in W1 (count of the drivers
of ``lane_wdata[128]`` to ``[191]`` by channel: R1 34 in W2, 2 in W1, 28 in the centre band; PL8 36 and 0 and 28), and
put ``_072219_`` at (184, 866) um beside its load. The worst path from the selects at slow with placement estimates
went from -1.099 ns (0.1.4) and -1.084 ns (0.1.3) to -0.137 and -0.089 ns, now ending at ``u_fft.macro_wdata[56]``.
The stage's worst path, ``u_response_builder.chip_phase[0]`` to ``sum_im[20]``, stays at -1.107 ns. Commit bf2c2b7
brings PL8 into the flow; its release run is R3.
