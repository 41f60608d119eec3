1.50 GHz speed grade
====================

Release 1.8 closes one layout at 1.50 GHz in the frozen outline and signs
the same layout off at 1.40 GHz (Speed grades in the specification). The
trials below took release 1.7's layout to the faster grade by the layout
flow alone: synthesis and every repair at 666 ps, a bar on repair over the
lanes' nets, and a threshold-voltage step that brings the SLVT share back
under the limit. No macro, region or RTL change was needed, and no clock
skew was scheduled.

Trials
------

Every figure is the sign-off command's, on the run named, unless the row
says otherwise. Slacks are setup at SS in mode func and the worst hold of
both modes (shift at FF in each run).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup 1.50 GHz
     - Setup 1.40 GHz
     - Hold
     - SLVT
     - Power 1.50 / 1.40 GHz
   * - SG0
     - release 1.7 (AL1) timed at 666 ps
     - -31.0 ps, 1,945 of 26,712 endpoints
     - +17.0 ps
     - +6.3 ps
     - 14.67%
     - not run / 120.01 mW
   * - SG1
     - flow release 1.8, first cut: synthesis and repairs at 666 ps
     - stopped in the routed ECO
     - not run
     - not run
     - not run
     - not run
   * - SG2
     - SG1 with the lanes' nets barred from repair
     - +12.3 ps
     - +19.2 ps
     - +6.6 ps
     - 29.02%
     - 127.20 / 122.22 mW
   * - SG3
     - SG2 with the logic VT step to 22%
     - +12.4 ps
     - +19.2 ps
     - +6.5 ps
     - 22.00%
     - 126.8 / 121.84 mW
   * - FG1
     - whole run of release 1.8 (93a99f4), clean checkout
     - +12.4 ps
     - +19.2 ps
     - +6.5 ps
     - 22.00%
     - 126.80 / 121.84 mW

SG0 is the sign-off timing (``--only``) of whole run AL1's layout with the
1.50 GHz constraints. FG1 built the same layout as SG3 from a clean
checkout and signed it off whole at both grades (runs/release.rst). SG2 and SG3 are ``make gds`` on the commits that
added each fix, timed by ``signoff run --only slack,electrical,power,ir``
with each configuration. The SLVT share counts standard cells without
taps, fill and decap, from the final DEF.

First cut (SG1)
---------------

Synthesis at 666 ps gave 83,796 cells (81,746 at 714 ps) with 32.17% of
them in SLVT (26.22%). The flow then closed in the router's own timing at
every stage: +6.2 ps after the trees, +3.0 ps after the global route
repair and +1.3 ps after detailed routing, hold at FF +7.5 ps. The routed
ECO stopped in its lane trim step::

    [ERROR FLW-1012] The capture flops of adc_b_data[0] are not driven by one lane trim cell: lane_trim_adc_b_data_012991 rebuffer22623

The setup repair after the trees had put a buffer between that lane's trim
cell and its two capture flops. At 666 ps the capture read side's crossing
paths (``u_capture_b.u_read.sample``, bounded by one core period) missed
by 39.6 ps on placement estimates there, and the repair buffered nets
around them, this one among them. The lane itself kept +114 ps of setup.
Flow release 1.8 bars every net of each lane's chain from repair once the
lane is trimmed (flow/lane_delay.tcl), which the trim step's count checks
(64 nets).

SLVT share (SG2)
----------------

SG2 met setup at both grades, but 29.02% of its cells were SLVT against
the 25% limit. Synthesis maps for 666 ps with a third of its cells in
SLVT, and the repairs keep most of them. The routed ECO now takes SLVT
logic cells to LVT by setup slack, the cell with most slack first, after
the registers' own VT step (flow/logic_vt.tcl). A swap keeps the cell's
footprint and pins, so no wire changes, and it stays only where every path
through the cell keeps the 15 ps setup margin at SS and the 10 ps hold
margin at FF, or the hold that it had. Cells on clock nets (the test clock
muxes) are left out, because a slower clock path moves skew. The step ends
at 22% of the cells, three points under the limit.

On SG2's routed database the step swapped 6,553 of the 6,747 cells that it
tried in 37 s, with the router's setup (+8.3 ps) and hold at FF (+9.9 ps)
unchanged. A first version that also swapped the five clock-path cells
lost 0.4 ps of hold at FF, hence their exclusion. In SG3 the sign-off
figures hardly moved (setup +12.4 ps, hold +6.5 ps), and power fell by
0.4 mW at each grade.

Paths by class
--------------

The class table counts the setup endpoints of mode func at SS, 1.50 GHz
constraints, by the path's end and start (scripts/path_classes.py).

.. include:: speed_grade_classes.rst

Every class that failed in SG0 is closed in SG3 by the same means:
synthesis at the grade's period and the repairs after placement, after the
trees, after the global route and on the routed database. The classes
differ only in how far the repairs took them.

* Tap partial products and products, the adder tree and the shaping
  filters' product-to-sum paths are multiplier and adder logic between
  registers one stage apart. Synthesis at 666 ps maps them deeper in LVT
  and SLVT, and the repairs size the rest; they end at +13.8 to +19.3 ps.
* The LMS error fan-out (each quantized error bit to the step registers
  of all 17 taps) is the worst class, at +12.4 ps.
* The one-cycle loops (tap accumulate, the PI filter and NCO phase add)
  cannot be pipelined and end at +13.1 and +15.2 ps without any change to
  the loops.
* The ports (the east links' 320 ps and 285 ps budgets) end at +14.6 ps.
* The macro paths keep over 180 ps in either direction at 666 ps and need
  nothing. The SRAM clock gates and the read gate of the first register
  file are measured on their own (runs/macro_clocks_1400.rst and
  runs/macro_clocks_1500.rst).

The 1.40 GHz grade's worst path on the same layout is the core reset pin
into its synchronizer's bypass register, at +19.2 ps, bounded at 300 ps
alone at both grades, so it does not gain from the longer period.

Left open
---------

* The router's final timing reads +8.3 ps where sign-off reads +12.4 ps,
  and the routed ECO stopped short of its 15 ps aim on the LMS fan-out.
* The power at 1.40 GHz (121.84 mW in SG3) is 0.96 mW under its limit, the
  tightest margin of the grade (the specification's 2.79 mW budget).
* scan_clk's arrival spread in mode shift at SS (the sign-off figure
  clock_skew_ns) rose from 52.0 ps in AL1 to 72.4 ps in SG2: the core's
  registers are clocked about 20 ps later through scan_clk than in AL1,
  while the capture flops of ADC A stay at 250 ps. The functional clocks'
  spreads fell (core_clk 15.5 ps at SS, no derates). That figure was
  quoted as core_clk's skew with derates in earlier records, which it is
  not.
