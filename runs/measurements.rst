Measurements on the default clock tree
======================================

The project's own measurements (``make measure``, scripts/measure.mk) were
first run on the flow's default clock tree. The placed design was rebuilt
with ``make place`` from the committed files and came out as run P6
(80,943 placed cells, core_clk WNS -14.75 ps at SS). The flow's cts step
then ran with the Makefile's make variables and no project settings, and
every measurement read 4_cts.odb with parasitics estimated from the
placement, one corner a session. The whole set takes about 40 seconds.

How the figures are taken
-------------------------

The lane mismatch is the data delay from the first cell input on the
lane's net to the capture flop's D, minus the clock latency from the first
cell input on the ADC clock's net to that flop's clock pin, for the edge
that the flop captures. It is taken on the late and on the early path, and
the larger in size counts. Starting both at the first cell input leaves
the driving cell that the constraints put on every pin out of both sides.

The Gray spread of a pointer is its latest late arrival minus its earliest
early arrival at the D pins of the first synchronizer stage, with the
launching clock tree included.

Insertion is the largest late latency at any register or macro clock pin,
and skew the spread of late latencies over the registers, both with the
derates removed. Macros and clock gates are not counted in skew. A mean
arrival is the midpoint of early and late latency, averaged over the
registers. The SLVT share counts cells (taps, fill and decap left out),
and utilization is standard cells, taps and macros over the core area.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
     - Verdict
   * - lane mismatch, worst of 64 lane edges (ps)
     - within +-40
     - -86.6
     - -58.8
     - miss on all 64
   * - lane setup slack, worst (ps)
     - at least 0
     - +167.6
     - +162.0
     - pass
   * - lane hold slack, worst (ps)
     - at least 0
     - +106.1
     - +147.7
     - pass
   * - Gray pointer spread, worst of 4 (ps)
     - at most 500
     - 103.3
     - 53.3
     - pass
   * - core_clk insertion (ps)
     - at most 380 at SS
     - 259.1
     - 164.8
     - pass
   * - core_clk skew (ps)
     - at most 60
     - 12.0
     - 15.1
     - pass
   * - adc_a_clk, adc_b_clk insertion (ps)
     - at most 380 at SS
     - 113.4, 117.7
     - 70.3, 74.7
     - pass
   * - adc_a_clk, adc_b_clk skew, all registers (ps)
     - at most 60
     - 7.2, 8.2
     - 9.1, 8.3
     - pass
   * - bus_clk insertion and skew (ps)
     - 380 at SS, 60
     - 187.0, 6.7
     - 117.8, 9.2
     - pass
   * - bus_clk mean arrival (ps)
     - 350 to 400 at SS
     - 175.4
     - 107.9
     - miss
   * - SLVT share of standard cells
     - at most 25%
     - 15.67% (12,929 of 82,511)
     -
     - pass
   * - core utilization
     - none (62% at the floorplan)
     - 60.48%
     -
     - reported

Lane matching
-------------

Every lane misses, by the same cause on both carriers. The default tree
puts the capture flops three cells below the clock pin (the test clock
mux, a BUFx12 root and a BUFx12 leaf), while each lane is a pin, a BUFx3
and the flop::

    FAIL  capture adc_b_data[14] rise ss: setup +180.2, hold +106.1, mismatch -86.6 ps (slack at least 0, mismatch within +-40 ps)
    FAIL  capture adc_b_data[14] rise ff: setup +169.2, hold +148.3, mismatch -58.8 ps (slack at least 0, mismatch within +-40 ps)
    SUMMARY capture: 0 of 64 lane edges within budget at SS and FF; worst mismatch -86.6 ps (adc_b_data[14] rise at SS), worst setup +162.0 ps, worst hold +106.1 ps

At SS the data takes 27 to 37 ps and the clock 104 to 113 ps. The slack
is ample either way, because the input delays leave a wide window, so
only the matching rule fails. The fix belongs to the clock tree stage.
The capture flops need their own branch taken off right after the test
mux, with no more than one buffer, as the specification plans. The
remaining gap can be closed with a delay cell in each lane if needed.

bus_clk arrival
---------------

The default tree reaches the bus stages in 175 ps at SS, about half of
the 380 ps that the neighbours expect. The bus_clk tree needs about 200 ps
of added insertion at its root (delay cells or a longer trunk), and the
interface sheet must be regenerated afterwards.

Placement against the tree
--------------------------

The same clock report on the placed database (3_place.odb, no tree, the
clock nets driven straight from the pins) fails as expected, which also
shows the report failing on a bad input:

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - 3_place.odb
     - 4_cts.odb
   * - core_clk insertion
     - 29,082
     - 259.1
   * - core_clk skew
     - 11,704
     - 12.0
   * - adc_a_clk skew
     - 164.1
     - 7.2
   * - bus_clk mean arrival
     - 1,149.8
     - 175.4

Checks seen to fail
-------------------

Each measurement was run once on a bad input and failed with a non-zero
exit:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Bad input
     - Result
   * - capture
     - the default tree (a real miss)
     - 0 of 64 lane edges within budget
   * - capture
     - a database file that does not exist
     - stopped with "cannot read"
   * - gray
     - the constraints with 300 fF added to one write pointer bit of
       u_capture_a
     - spread 6,096 ps at SS and 2,496 ps at FF
   * - clocks
     - the placed database without a tree
     - 15 misses
   * - interface
     - the constraints with bus_clk renamed
     - stopped at reading the constraints
   * - interface
     - an interface sheet without the generated-table markers
     - stopped before writing
   * - cells
     - the placed DEF with every RVT cell renamed to SLVT
     - SLVT share 71.02%

The same cells measurement on the unchanged placed DEF (3_place.def)
passed with 13.14% SLVT and 59.85% utilization, which also exercised the
DEF reader. The capture and gray measurements were repeated with a
parasitics file written from the same estimate, and the gray measurement
with a netlist and that file, and gave the same figures.

Not checked
-----------

* The project's own clock trees and a routed design with extracted
  parasitics. Every figure here is an estimate from placement.
* Scan flops. The capture and synchronizer flops are still plain flops,
  and the scripts find them by port and by name
  (``u_capture_?.u_read.u_write_gray_sync.stage1*`` and
  ``u_capture_?.u_write.u_read_gray_sync.stage1*``). A rename after scan
  insertion will stop the gray measurement with a count error.
* Shift mode. Only the functional constraints are measured.
* Skew counts registers only. The 12 macros' clock pins are reported
  beside it (228.8 to 253.4 ps at SS against 247.1 to 259.1 ps at the
  registers) and count towards insertion.
