Placement of the full design
============================

Runs P5 and P6 took the full design at EQ_TAPS = 17 from synthesis to a
repaired placement on the planned floorplan: a core of 199.9 by 133.1 um
(1.50:1, long side east-west) at 62.05% utilization of cells with scan
flops counted at 1.3 times a plain flop, 12 macros in the plan's rows, and
regions for the capture flops and the two bus bands. The floorplan check
passed all 83 of its checks on P5 (it was seen to fail, with exit code 1,
on a copy of the placed DEF with ``adc_a_data[3]`` moved to the east edge,
and with exit code 2 on a missing DEF), and the early sign-off run passed lock,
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
so the column edges of the plan hold only loosely.

A trial global route of P6's placement (``make congestion``, signals on M2
to M7) ends with no overflow. The first routes overflowed 6,466 tracks on
1,444 gcell edges, and the router's extra iterations cleared them. Usage
is 15% on M2 and 16 to 24% on M3 to M7, and the tightest gcell, at
(158.5, 93.5) um between the east macro rows, is 87% full:

.. code-block:: text

   M3              798817        181048           22.66%             0 /  0 /  0
   M4              596295        142091           23.83%             0 /  0 /  0
   Total          3495288        700089           20.03%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (158.5, 93.5) (160.7, 95.8) um: 87% of what detailed routing can fill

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
and anything after placement.

P7 split the stitcher's gain multiply and the PI filter over two stages
each (the carrier loop takes 8 of its 10 cycles). The PI and gain paths
left the worst list, and the worst paths are now the shaping filter's
partial sums (-17.7 ps, ``u_chain_b.u_shape.partial_i[1][19]``) and the tap
multiply (-15.8 ps). Synthesis still reports the clock out of reach by
its layout estimate (185 ps, worst at the derotator's first multiply) and
then relaxes every path, which is why its adders come out as ripple
chains; placement repair recovers all but the last 18 ps. The flop count
outside RVT rose to 3,363 of 13,001, so a step before the post-placement
repair also swaps flops; it is not yet traced. SLVT cells are 19.6%.

