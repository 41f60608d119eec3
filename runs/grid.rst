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
straps and an M7 to M8 connection to the macro grid. It reached the GDS,
but its IR drop was not measured, because the source points still sat on
the straps of the 21.6 um pitch.

Run K2 (commit 8d527bf) is the G1 grid with each bump's source point moved
to the nearest strap of its rail on the new mesh, at the same bump, and
with the shift-mode hold stage of runs/shift_hold.rst. The sign-off IR
check (``--only ir,slack,clocks``) gives:

.. code-block:: text

   fail drop/VDD: 2.6851 % (at most 2), 18.8 mV at u_stitcher.u_chain_b.u_delay.u_regfile.u_macro (17.356, 15.024)
   fail drop/VSS: 2.3284 % (at most 2), 16.3 mV at u_stitcher.u_chain_a.u_delay.u_regfile.u_macro (17.356, 121.152)
   Average IR drop  : 9.87e-03 V (VDD)
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed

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
   * - K2
     - G1, source points on the new straps
     - 2.69% / 2.33%
     - 2 tracks
     - +11.3 ps (sign-off)
     - 0

.. image:: ../doc/images/ir_vdd.png
   :alt: VDD drop of run K2, blue none, red 14 mV (2%) and over, macros grey

The map of run K2 (``make ir-map``, north up, 1 um bins, worst drop in each
bin) shows the drop above 2% in two places: the two delay-line register
files at the west edge, 9 um west of the first bump column, and the
southern band of the core between the bump rows at 18.2 and 68.2 um. The
average drop is 9.9 mV on VDD, half of the worst.

Open
----

The drop is still over 2% on both rails, under the command's own macro
charge (about 11.7 mW for each register file). The next step is more
metal between the register files and the west bump column, which was not
tried. The grid step still warns (PDN-0257) that one M2 rail beside each
register file has no via up. The drop split layer by layer was not
measured; doc/plan.rst gives the totals.
