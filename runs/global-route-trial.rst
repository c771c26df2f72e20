Global route trial after placement
==================================

Runs G1 and G2 took the placed database through global routing on Metal2 to Metal5, outside the committed flow, to
judge the floorplan's channels early (review finding R10). Both failed with overflow.

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          285053        133141           46.71%             1 /  4 / 1381
    Metal3          491743        255997           52.06%             8 /  1 / 729
    Metal4          697392        133949           19.21%             1 /  6 / 1905
    Metal5          801394        187061           23.34%             4 /  0 / 205
    Total          2275582        710148           31.21%            14 / 11 / 4220
    [ERROR GRT-0116] Global routing finished with congestion.

G1 used a placement density of 0.62 and gave 4,220 overflows. G2 used 0.80 and gave 3,572. In G2, 93% of the overflow
lies in tiles over the east macro column, on the nets ``bank_wdata``, ``bank_rdata`` and ``bank_addr``, which cross
``u_fb2`` and ``u_fb3`` north to south. Those nets should leave along the channels E1 and E2 into the centre band. The
likely cause, not yet checked cell by cell, is that the placer puts some wrapper registers and their readers on the
far side of a macro, so that the bus crosses it where only Metal5 is free.

Two fixes were tried and dropped. Partial blockages in the channels stopped the detailed placer (DPL-0036), and
exclusive fences made the global placer diverge (GPL-0305 and GPL-0307). The fix is still open and stands in the
pending list as ``global_route_overflow``. The next attempt places each wrapper's registers by query at its macro's pin
edge and keeps the feedback unit between E1 and E2, as the floorplan plans.
