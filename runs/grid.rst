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

Where the rest of the drop is taken (run I0)
--------------------------------------------

Run I0 is the IR check alone (``--only ir``) on a fresh build of commit
076e8bd with sign-off version 1.6d. It reads 2.64% on VDD (18.5 mV at the
south delay-line register file) and 2.29% on VSS, as S4 did, and charges
the macros as before (11.67 mW for each register file). Its voltage table
gives each macro one node:

.. list-table::
   :header-rows: 1

   * - Point (run I0)
     - VDD drop
   * - south register file u_chain_b
     - 18.5 mV
   * - cells 6 um east of it
     - 8.8 to 8.9 mV
   * - south RAMs g_macro[4] to [7]
     - 13.9 to 18.1 mV
   * - north RAMs g_macro[0] to [3]
     - 9.8 to 14.4 mV
   * - cells within 3 um of a bump point (2,147 cells)
     - 4.1 mV least, 7.1 mV on average
   * - all cells
     - 9.6 mV on average, 17.1 mV worst

So each macro sat about 10 mV above the cells around it, and that drop is
taken between the M8 straps and the macro's M4 pins. Counting cuts, the
vias from the M5 macro straps (0.12 um at 2.16 um) down to the M4 pins and
up to M6 take the largest share of it. The rest is spread over the whole
core: a cell beside a bump point already drops 4 to 7 mV, because the
whole current of a bump (about 20 mA) enters one 1.6 um M9 strap at a
point and spreads out through M9 and M8 at 0.4 ohm a square.

Run G3 (commit 9c50e5c) doubles the macro grid: M5 straps of 0.216 um at a
1.08 um pitch and M6 straps at 1.35 um over every macro. The IR check on
its layout:

.. code-block:: text

   fail drop/VDD: 2.3284 % (at most 2), 16.3 mV at u_calibrator.u_sample_capture.g_macro[6].u_sram.u_macro (142.13, 22.272)
   fail drop/VSS: 2.1906 % (at most 2), 15.3 mV at sram_clock10081 (114.318, 135)
   Average IR drop  : 9.49e-03 V (VDD), 8.37e-03 V (VSS)

The register file drops 14.6 mV (18.5 before), and the worst points are
now the south RAMs and a cell at the north edge beside the RAM column.
Cells within 3 um of a bump point still drop 4.1 mV at least and 7.1 mV
on average. The grid, routing, LVS and DRC checks pass on G3 (run D3,
``--only drc,routing,grid,lvs``); global routing ends with 3 tracks of
overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - IR drop VDD / VSS
     - Overflow
     - Setup WNS core_clk (SS)
   * - I0
     - as K2
     - 2.64% / 2.29%
     - not read
     - +9.6 ps (flow)
   * - G3
     - K2 with twice the M5 and M6 straps over the macros
     - 2.33% / 2.19%
     - 3 tracks
     - +9.4 ps (flow)

Further metal does not reach the drop near the bumps. M8 and M9 straps may
be at most 2.0 um wide and need 1.0 um of spacing at that width, so the
mesh can cover at most 33% of each layer for each rail against 31% now.
Under the specification's 4 mW a macro the project's own check reads
1.69% on VDD and 1.99% on VSS on the layout of G3 (runs/ir_check.rst, run
W2), which passes by 0.08 mV on VSS only and reads 0.35 points below the
command on VDD at the command's own charge, so it does not close the item.

Bump rows, M8 and the rails beside the RAMs (runs G4, G6, G7)
--------------------------------------------------------------

The M8 straps of G3 ran at 5.2 um, a pitch that does not divide the 50 um
between bump rows. Each source point is a 1.6 um square on its M9 strap,
and at the VDD points of the south row (y = 18.2 um) and the VSS points of
the north row (y = 118.2 um) no M8 strap of the point's rail lay under
it, so a bump's whole current ran along M9 to the next M8 crossing. Those
were the rails and rows of the worst points: south RAMs on VDD, the north
edge on VSS.

Run G4 makes M8 straps 2.0 um wide (the widest its rules allow, at
1.125 um spacing) at 6.25 um, which divides 50 um, with the offset that
puts every bump row between a VDD and a VSS strap, under both. Run G6 is
G4 with the clock tree follow-up of commit 209121a (runs/slew.rst and the
SRAM clock leaves). Their drop:

.. code-block:: text

   G4  fail drop/VDD: 2.015 % (at most 2), 14.1 mV at sram_clock9213 (156.222, 135.27)
       fail drop/VSS: 2.1169 % (at most 2), 14.8 mV at sram_clock9213 (156.222, 135)
   G6  pass drop/VDD: 1.9931 % (at most 2), 14 mV at sram_clock9213 (156.222, 135.27)
       fail drop/VSS: 2.0966 % (at most 2), 14.7 mV at sram_clock9213 (156.222, 135)

The worst points of G6 are at the top row beside the north RAM column and
in the channels between its RAMs (x = 114, 134 and 156 um), and at x = 114 um
beside the south column. There the core's M5 straps (5.4 um pitch) fall in
the macro halos, and the M1 and M2 rails, 0.018 um wide, are fed from one
side over up to 5.4 um.

Run G7 (commit 79d6777) puts the core's M5 straps at 2.7 um, half the M6
pitch. The sign-off checks on its layout:

.. code-block:: text

   PASS  drop/VDD: 1.89 % (at most 2), 13.2 mV at sram_clock9293 (156.222, 134.73)
   PASS  drop/VSS: 1.959 % (at most 2), 13.7 mV at sram_clock9291 (134.082, 135)
   PASS  grid 7 of 7, routing 5 of 5, drc 3 of 3, slack 42 of 42, clocks 19 of 19
   figures: setup_slack_ns=0.016378 hold_slack_ns=0.00121

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - IR drop VDD / VSS
     - Overflow
     - Setup / hold (ps)
   * - G4
     - G3 with M8 of 2.0 um at 6.25 um over the bump rows
     - 2.02% / 2.12%
     - 8 tracks
     - +9.2 / +11.7 (flow)
   * - G6
     - G4 with the clock tree follow-up
     - 1.99% / 2.10%
     - not read
     - +13.8 / +8.4 (sign-off)
   * - G7
     - G6 with M5 at 2.7 um
     - 1.89% / 1.96%
     - 1 track
     - +16.4 / +1.2 (sign-off)

The drop now meets 2% under the command's own macro charge, with 0.3 mV
to spare on VSS. The worst points are still the cells at the north edge
beside the RAM column, so any change to the grid there must be judged by
the IR check again.

Open
----

Nothing fails the IR check since run G7, but VSS keeps only 0.3 mV of
margin under the command's charge. The layer-by-layer split of the drop
was not measured by the solver; the figures above are the drop at cell
and macro pins. The grid step still warns (PDN-0257) that one M2 rail
beside each register file has no via up.

The worst points of S10 (runs/signoff.rst, Whole run S10) are the north
SRAM clock buffers, in the core's top row at the clock pins of the RAM
column: 13.7 mV on VSS at sram_clock9291 (134.082, 135.0) and 13.2 mV on
VDD at sram_clock9293 (156.222, 134.73). The solver's branch currents
(its VSS.current.csv of S10) show the top row's M2 rail in the channel
between g_macro[1] and g_macro[2] carrying 14 to 15 uA east over about
2.3 um to the nearest VSS via stack, at x = 136.38 um (the only one
within 3 um of the worst point), which takes 65 uA up to M5. The trial runs A4, S11 and A5 (runs/utilization.rst)
showed that these buffers set the peak: with BUFx12f in their place the
drop rose to 2.22% on VSS, and moved off the edge rows it followed them.
A second via stack of each rail on the channels' macro sides, or smaller
SRAM clock buffers, are the steps that these readings point to; neither
was tried on main.
