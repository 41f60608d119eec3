Power grid
==========

Run G0 rebuilt the design on the grid of run B1 and ran the sign-off IR
check alone. It reproduces S1:

.. code-block:: text

   Worstcase IR drop: 1.01e-01 V   Percentage drop  : 14.41 %   (VDD)
   Worstcase IR drop: 6.61e-02 V   Percentage drop  :  9.44 %   (VSS)
   Average IR drop  : 6.71e-02 V (VDD), 4.09e-02 V (VSS)

The average drop is two thirds of the worst, so most of the drop is taken
in the M8 and M9 mesh between the bump points and not only at the register
file. The M8 and M9 straps (1.6 um at a 21.6 um pitch, 0.401 ohm/sq) give
about 5.4 ohm/sq in each direction. The core grid runs unbroken over the
macros and their halos, but over the north register file the only feed is
one M7 strap and the M6 core straps, up to 5 um from its M5 straps. The
M2 to M5 via stacks (7,668 a rail, about 20 ohm each) add under 1 mV.

The analysis charges every macro its Liberty power plus the 4 mW of the
configuration: 11.67 mW for each register file (7.67 mW from Liberty) and
about 7.89 mW for each RAM (3.89 mW from Liberty), 102.2 mW in all, not
48 mW. See ``power/instances.tsv`` and ``ir/VDD.tcl`` of the run.

Run G1 makes M8 and M9 a 1.6 um mesh at a 5.2 um pitch and adds M6 and M7
straps and an M7 to M8 connection to the macro grid. It reached the GDS:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - IR drop VDD / VSS
     - Overflow
     - Setup WNS core_clk (SS)
     - Router DRC
   * - G0
     - as B1
     - 14.41% / 9.44%
     - 2 tracks
     - +10.9 ps
     - 0
   * - G1
     - dense M8/M9, macro M6/M7
     - not measured
     - 1 track
     - +9.4 ps
     - 0

Open items: the IR check was not run on G1 before the deadline, and the
source points in the layout settings still sit on the strap positions of
the 21.6 um pitch, so they must be moved to the nearest VDD and VSS M9
straps of the new mesh under each bump before the next IR run. The IR map
script and pictures and the plan's drop budget are not written yet. The
grid step warns (PDN-0257) that one M2 rail beside each register file has
no via up.
