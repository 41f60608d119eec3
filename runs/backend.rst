Back end: clock trees, routing and the first full pass
======================================================

Run B1 took the design with its 16 scan chains from placement through the
clock trees, global and detailed routing, the ECO stage, fill and the GDS
merge (``make check-flow equivalence views``), all from the committed
files and the frozen outline. Every stage runs at four threads and the
whole flow takes about 9 minutes.

Timing
------

Setup at SS, hold at SS and FF, with propagated clocks, 5% derates and
the locked uncertainties, from the flow's own summaries:

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup
     - core_clk hold SS / FF
     - ADC A / ADC B setup
     - bus_clk setup
     - worst hold, all clocks
   * - after the clock trees
     - +2.3 ps
     - +31.1 / +7.7 ps
     - +68.0 / +87.9 ps
     - +240.6 ps
     - +7.7 ps
   * - after global route
     - +8.1 ps
     - +35.5 / +15.4 ps
     - +68.4 / +85.9 ps
     - +241.4 ps
     - +14.1 ps
   * - after detailed route (extracted)
     - +9.2 ps
     - +38.5 / +15.3 ps
     - +70.5 / +84.3 ps
     - +243.0 ps
     - +13.8 ps

TNS is 0 at every stage. Global routing overflowed 4,557 tracks on its
first pass and ended with none; detailed routing ended with no DRC
violation and no antenna fault, every net routed. The ECO stage found
nothing to repair. The final netlist is equivalent to the RTL (exit 0),
with scan_en held at 0 and the scan outputs left out.

Clock trees and lanes
---------------------

The project's measurements on the final database with its extracted
parasitics (``make measure``, no derates for insertion and skew):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - Skew SS / FF (registers)
     - Note
   * - core_clk
     - 385.1 ps (over 380)
     - 38.6 / 28.8 ps
     - the latest sinks are the SRAM clock pins, 360 to 385 ps
   * - adc_a_clk
     - 162.1 ps
     - 5.1 / 9.5 ps
     - capture flops 2.5 / 7.2 ps
   * - adc_b_clk
     - 168.8 ps
     - 4.9 / 7.7 ps
     - capture flops 2.9 / 7.0 ps
   * - bus_clk
     - 382.8 ps (over 380)
     - 3.5 / 4.1 ps
     - mean arrival 368.5 ps, inside 350 to 400

On the first pass every ADC lane edge missed the 40 ps clock-to-data
budget: the capture flops hang two buffers below the clock mux, about
110 ps at SS, and a lane reached them through one buffer. Two hold buffers
(HB4xp67 and HB2xp67) a lane overshot to +48 ps at SS; one HB4xp67, kept
from repair by a dont-touch, brought all 64 lane edges within budget:

.. list-table::
   :header-rows: 1

   * - Lane delay
     - Lane edges within 40 ps
     - Worst mismatch
     - Worst setup / hold
   * - none (flow's default tree)
     - 0 of 64
     - -86.6 ps at SS
     - +167.6 / +106.1 ps
   * - HB4xp67 and HB2xp67
     - 0 of 64
     - +62.2 ps at SS
     - +8.1 / +185.5 ps
   * - HB4xp67
     - 64 of 64
     - -34.8 ps at FF
     - +70.5 / +135.2 ps

The Gray pointers arrive within 109 ps of each other at SS and 55 ps at
FF, against 500 ps.

bus_clk's delay buffers at its root come in steps of about 37 ps, so its
mean arrival (368.5 ps) sits in the 350 to 400 ps window while its latest
register (382.8 ps) is 2.8 ps over the 380 ps insertion limit; a finer last
step is the next fix. core_clk's registers meet the limit, and its SRAM
clock pins, each on a buffer of its own beside a register leaf, arrive up
to 385.1 ps.

Cell mix
--------

The final database holds 92,998 standard cells (without taps, fill and
macros), 29.5% of them SLVT against the 25% limit. Placement and repair
of the scan-inserted design lean on SLVT once every flop is an RVT scan
flop. A trial on the routed database swapped SLVT cells with over 120 ps
of setup slack to LVT, one batch at a time with timing after each: only
483 cells qualified (29.0%), and lower floors broke setup at the tap
accumulators, whose paths share little slack across many cells. The
share has to be held earlier, in synthesis and placement repair.

Not run in this pass: drc and lvs outside the sign-off command, and any
fix of the misses above.
