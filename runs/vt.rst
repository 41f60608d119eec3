SLVT share
==========

The share counts standard cells without taps, fill, decap and macros, the
same set as the sign-off placement check's ``placed_cells`` (93,183 on
run V1, equal to the count below). The sign-off command itself reports no
SLVT figure, so the share is the project's own (``make measure-vt``).

Run V1: fresh build of the committed flow
-----------------------------------------

``make gds NUM_CORES=4`` gave 22.34% SLVT (20,816 of 93,183 cells),
below the 25% limit and the 23% aim, where run B1 had 29.5%. Synthesis
alone gives 23,127 SLVT of 81,302 cells (28.4%). Every SLVT cell but four
is logic in the stitcher and the symbol path::

    Unit               cells     RVT     LVT    SLVT  SLVT %
    u_symbol_path      49013   21025   14984   13004   26.53
    u_stitcher         24822   11899    5903    7020   28.28
    u_calibrator        7970    6680     850     440    5.52
    u_cfg_status        5172    4495     353     324    6.26
    u_capture_b         1162    1092      56      14    1.20
    u_capture_a         1160    1114      36      10    0.86
    u_mbus_pipe         3487    3457      26       4    0.11
    top                  397     384      13       0    0.00

    Kind               cells     RVT     LVT    SLVT  SLVT %
    logic              74978   32559   21607   20812   27.76
    clock                654      36     614       4    0.61
    flop               13001   13001       0       0    0.00
    hold                4550    4550       0       0    0.00

Sign-off slack (``--only placement,slack``) on V1:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +13.9 / +121.7 / +174.6
     - +33.8 / +25.2 / +13.3
   * - shift
     - +404.3 / +504.9 / +556.9
     - +22.7 / +8.2 / -5.4

The shift hold miss at FF (37 endpoints, -62.5 ps in all, worst
``u_capture_b.u_fifo.words[4][21]`` to ``u_capture_b.u_read.odd_sample[5]``)
is present before any Vt change. The ECO stage times only mode func.

Run V2: SLVT recovery on the routed database (trial)
----------------------------------------------------

flow/vt_recover.tcl swaps SLVT data cells to their LVT twins (same
footprint) in batches of up to 256, best slack first, and takes a batch
back when setup at any corner falls under 3 ps or hold under 0. On V1's
ECO database it swapped 14,847 of 20,812 SLVT data cells, which leaves
about 5,969 SLVT cells (6.4% by count). End figures of the stage::

    VT recovery end slow: setup WNS 3.0 ps TNS 0.0 ps, hold WNS 43.1 ps
    VT recovery end fast: setup WNS 169.8 ps TNS 0.0 ps, hold WNS 14.0 ps

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT share
     - Setup WNS at SS (flow)
   * - V1
     - 22.34%
     - +10.9 ps
   * - V2 (trial, not carried to GDS)
     - about 6.4%
     - +3.0 ps

Left open
---------

The recovery stage of V2 was not taken into the flow. V1 already meets
both the 25% limit and the 23% aim, and the stage spent the setup slack
down to its 3 ps floor, which would leave the last ECOs no room. Its
script stands in the history of the recovery trial (commit 66c8052,
flow/vt_recover.tcl) for a later run with a share target as its stop.
V2 was not carried through ``make gds`` nor timed by the sign-off command,
so its share and slack are the stage's own figures. Synthesis without
SLVT and LVT first in placement repair were not tried, because the share
is already under the aim. Scan flops may take LVT, and never SLVT, from
run D1 on (below). The shift hold miss at FF is
taken up in runs/shift_hold.rst.

Scan flops in the setup repair after the trees (runs D1, S12)
--------------------------------------------------------------

Run S10 had 1,983 LVT and 1,328 SLVT scan flops, though the flow bars
every flop but RVT. Counts of the scan flops' thresholds in the stage
databases of S10 (a laypnr script on each .odb) place the change:

.. list-table::
   :header-rows: 1

   * - Database
     - RVT
     - LVT
     - SLVT
   * - 3_6_place_repair_timing.odb (placement repair)
     - 12,993
     - 0
     - 0
   * - 4_1_cts.odb (clock trees and the repair after them)
     - 12,993
     - 0
     - 0
   * - 4_cts.odb (after flow/shift_hold.tcl and flow/cts_setup.tcl)
     - 9,682
     - 1,983
     - 1,328
   * - 5_4_eco.odb and 6_final.def
     - 9,682
     - 1,983
     - 1,328

flow/cts_setup.tcl repairs the func setup that the shift hold buffers
take (-70.2 ps at SS before it), in a session of its own with no
don't-use list, so its repair was free to use any cell, SLVT flops and the
platform's barred cells among them. It now sets the flow's list, with the
scan flops allowed to be sized and to go to LVT but never to SLVT
(CTS_DONT_USE_FLOPS = SDF*_ASAP7_75t_SL), so that a register takes LVT
where its path needs it and SLVT nowhere; the repair after the trees in flow/post_cts.tcl sets the same list. Run D1
(commit 86867c6, a clean build):

.. list-table::
   :header-rows: 1

   * - Figure
     - S10
     - D1
   * - scan flops RVT / LVT / SLVT
     - 9,682 / 1,983 / 1,328
     - 9,893 / 3,100 / 0
   * - func setup at SS after flow/cts_setup.tcl (flow)
     - +12.2 ps
     - +6.6 ps
   * - SLVT share (make measure)
     - 17.39%
     - 13.19% (12,797 of 96,993)
   * - setup, hold (sign-off, ``--only ir,slack``)
     - +14.8 ps, +8.1 ps
     - +12.8 ps, +5.6 ps (shift at FF, scan_in[2])
   * - static drop VDD, VSS (sign-off)
     - 1.89%, 1.96%
     - 1.90%, 1.97%
   * - lane edges, worst mismatch (capture report)
     - 64 of 64, +35.4 ps
     - 64 of 64, +35.5 ps

Whole run S12 (runs/signoff.rst), a clean checkout of commit 86867c6,
rebuilt this flow and passed: SIGNOFF PASS with every project script,
the same figures as D1 (setup +12.8 ps, hold +5.6 ps, drop 1.90% and
1.97%), SLVT 13.19% with 0 SLVT registers (17.24% of logic cells, 5 of
9,188 hold cells, 4 of 634 clock cells).
