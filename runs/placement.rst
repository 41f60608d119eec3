Placement of the full design
============================

Runs P5 and P6 took the full design at EQ_TAPS = 17 from synthesis to a
repaired placement on the planned floorplan: a core of 199.9 by 133.1 um
(1.50:1, long side east-west) at 62.05% utilization of cells with scan
flops counted at 1.3 times a plain flop, 12 macros in the plan's rows, and
regions for the capture flops and the two bus bands. The floorplan check
passed all 83 of its checks on P5, and the early sign-off run passed lock,
placement (taps), sdc (24 items), constrained (19) and exceptions (3).

Density map
-----------

doc/images/placement.png is P6's placement, drawn by
scripts/placement_map.py with one colour a unit. The capture flops sit in
their west regions and the bus stages in their north and south bands. The
stitcher fills the west column around the two register files, and the
equalizer the middle, as planned. The placer spreads the equalizer and the
carrier loop into the east column between the macro rows, where the plan
puts the carrier loop, slicer, demapper, calibrator and configuration; the
calibrator sits at the east edge beside its macros. No unit is fenced yet,
so the column edges of the plan hold only loosely. The congestion map
needs global routing, which was not run at this stage.

Timing
------

P5 met setup at SS after placement repair on every clock (core_clk
+14.1 ps). It also showed 3,832 flops swapped to LVT or SLVT, because the
post-placement repair step reads no don't-use list. P6 adds the list
(flow/dont_use.tcl) and keeps 10,489 of 12,701 flops at RVT; 2,212 are
still swapped by an earlier step, which is not yet traced.

.. list-table::
   :header-rows: 1

   * - Clock
     - P5 WNS (ps)
     - P6 WNS (ps)
     - P6 TNS (ps)
     - Target of this stage
   * - core_clk
     - +14.1
     - -14.8
     - -529.6
     - -36
   * - adc_a_clk
     - +77.5
     - +73.8
     - 0
     - -71
   * - adc_b_clk
     - +81.5
     - +73.4
     - 0
     - -71
   * - bus_clk
     - +298.1
     - +268.1
     - 0
     - -62

P6's worst paths are the second stage of the tap multiply, whose final
adder synthesis builds as a ripple of majority gates (-14.7 ps,
``g_tap[4].u_tap.product_re[21]``), and the PI integrator with its
rounding carry (-12.6 ps, ``u_loop_filter.integrator[5]``). Before repair
the worst was -94.3 ps. At synthesis the worst estimate was the broadcast
error into every update cell's step register (-320 ps by fan-out alone),
which placement repair buffers. The next fixes are a faster final adder in
the tap multiply (or a third multiply stage with the spare update-loop
cycle) and a pipeline register in the PI filter if the clock tree takes
the last margin.

Not checked at this stage: hold with propagated clocks, the fast corner,
congestion, and anything after placement.
