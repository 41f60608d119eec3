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
SLVT, LVT first in placement repair and LVT scan flops were not tried,
because the share is already under the aim. The shift hold miss at FF is
taken up in runs/shift_hold.rst.
