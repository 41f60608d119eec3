Clock insertion at SS
=====================

Run C0 is the clock measurement (``make measure-clocks`` on the final
database with its extracted parasitics) of the layout built from commit
7108e3f with the unchanged flow. No layout was built from a changed flow
in this pass, so runs C1 and later are not made.

What the bus_clk figures count
------------------------------

All three bus_clk figures of run B1 count the same 580 register clock
pins (bus_clk reaches no macro). They differ in basis, not in sinks. The
skew (3.5 ps) and the latest register (382.8 ps) are late latencies
without derates. The mean arrival (368.5 ps) is the midpoint of the early
and late latency of each register, the basis of the port budgets. The
midpoint lies some 11 ps below the late latency because bus_clk enters
the test clock mux (an OA222 built with a consensus term) on two pins,
through two leaves of its root tree. The timer takes the faster pin
(B2, 40.3 ps) for the early latency and the slower one (C2, 46.8 ps) for
the late latency, so every register carries about 18 ps between early and
late even without derates:

.. code-block:: text

   clkbuf_leaf_1_bus_clk/Y  210.65   _0745_/B2 -> Y  250.98   early
   clkbuf_leaf_0_bus_clk/Y  215.66   _0745_/C2 -> Y  262.53   late

The mean in flow/post_cts.tcl comes from ``mean_clock_arrival``. It is
not a command of the router. It is a procedure of the sign-off command's
SDC helper, which constraints/func.sdc sources, and it averages the same
midpoints over the rising-edge registers, macros left out.

Sinks of the measurement
------------------------

``clock_sinks`` in scripts/measure_load.tcl took its pins from
``all_registers -clock_pins``, which returns only pins with a
clock-to-output arc. The write clocks (``wclk``) of the two delay-line
register files have only setup and hold arcs, so 12 of the 14 SRAM clock
pins were measured. The procedure now adds every macro clock pin that the
clock reaches. On run C0 the two write clocks arrive within 0.3 ps of
their read clocks, so the insertion figure does not move.

Figures of run C0
-----------------

Late latency at SS without derates, and the midpoint mean:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers at SS (ps)
     - SRAM clock pins at SS (ps)
     - Registers at FF (ps)
     - SRAM clock pins at FF (ps)
     - Mean at SS / FF (ps)
   * - core_clk
     - 308.6 to 350.9
     - 332.4 to 380.8 (14 pins)
     - 181.9 to 209.3
     - 197.4 to 234.4
     - 304.9 / 183.9
   * - bus_clk
     - 371.6 to 375.2
     - none
     - 207.0 to 210.2
     - none
     - 364.1 / 203.6

The measurement reports, on run C0:

.. code-block:: text

   FAIL  core_clk ss insertion: 380.8 ps over 11749 sinks (at most 380 ps, no derates)
   PASS  core_clk ss skew: 42.3 ps over 11735 registers (308.6 to 350.9 ps) (at most 60 ps)
   PASS  bus_clk ss insertion: 375.2 ps over 580 sinks (at most 380 ps, no derates)
   PASS  bus_clk ss mean arrival: 364.1 ps (target 380 ps, 350 to 400 ps)

On this layout every bus_clk register lies between 350 and 380 ps at SS
on the late latency, 4.8 ps under the limit. That margin is smaller than
one delay buffer step (about 32 ps), so it is not held by the flow.

Skew bases
----------

The project's scripts measure skew without derates, as the late latency
spread of the registers. The sign-off command measures it with the
constraints' derates. Both are given for each run:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk skew, no derates (SS)
     - core_clk skew, with derates (sign-off)
   * - B1
     - 38.6 ps
     - 73.3 ps (run S1)
   * - C0
     - 42.3 ps
     - not measured
   * - F1
     - 36.8 ps
     - 54.0 ps (figure clock_skew_ns of run F1)

Setup and hold on the layout of run C0, from the flow's final report
(extracted parasitics): setup +10.9 ps (core_clk) at SS, hold +32.8 ps at
SS and +14.0 ps at FF (bus_clk worst), TNS 0.

Finer last delay step (run F1)
------------------------------

Run S4 put the bus_clk registers at 386.6 to 390.1 ps at SS, over the
380 ps limit. The delay loop of flow/post_cts.tcl adds BUFx4 cells on the
port net until the mean arrival on placement parasitics reaches its
target, and the last whole step overshot the target of 362 ps by 14 ps.
Routing then added about 12 ps at the registers.

The last delay buffer now takes, from BUFx2 to BUFx8 in RVT, LVT and
SLVT (21 cells), the one whose mean arrival lands closest to the target,
and the target is 360 ps. In F1 the fifth buffer gave 376.8 ps as a
BUFx4 and 359.2 ps as a BUFx2 in SLVT, which it kept. The project's
measurement of the routed layout (``make measure-clocks`` on F1's final
database and parasitics):

.. code-block:: text

   PASS  bus_clk ss insertion: 372.3 ps over 580 sinks (at most 380 ps, no derates)
   PASS  bus_clk ss skew: 3.7 ps over 580 registers (368.6 to 372.3 ps) (at most 60 ps)
   PASS  bus_clk ss mean arrival: 358.1 ps (target 380 ps, 350 to 400 ps)
   INFO  bus_clk ff insertion: 212.5 ps over 580 sinks
   PASS  core_clk ss insertion: 340.6 ps over 11749 sinks (at most 380 ps, no derates)
   PASS  core_clk ss skew: 36.8 ps over 11735 registers (288.6 to 325.4 ps) (at most 60 ps)
   INFO  core_clk ss macro clock pins: 334.8 to 340.6 ps over 14 macro clock pins

Every bus_clk register now lies between 350 and 380 ps at SS, 7.7 ps
under the limit, and the sign-off clocks check passes 19 of 19 items. The
mean arrival (358.1 ps) is inside the 350 to 400 ps window but 21.9 ps
below the 380 ps target, which the interface sheet turns into the top
level's obligation. The SRAM clock pins of core_clk reach 340.6 ps.

Left open
---------

* The skew with derates of run C0 was not measured.
* The mean bus_clk arrival sits 21.9 ps under its 380 ps target. Raising
  the target would bring the latest register closer to the limit.

SRAM clock pins on the routed layout (runs MC1 to MC4)
------------------------------------------------------

Each SRAM clock gate sits at its macro's clock pin and drives it through a
buffer. The clock tree stage hangs the gate on the register tree where the
macro's edge leads the mean arrival of the registers that launch into the
macro by 30 ps at FF and at SS, because the macros need about 50 ps of
input hold. It judges that lead on placement estimates. In release 1.5 the
read gate of the first delay-line register file led its registers by only
12.6 ps at FF, with 0.20 ns of slew at its clock pin at TT (run S19), and
neither figure had been measured on a release 1.7 layout.

``make macro-clocks`` now measures every SRAM clock pin of the final
database with its extracted parasitics, SS, TT and FF each in a session of
its own, and writes the generated records "SRAM clock pins at the 1.40 GHz
grade" and "SRAM clock pins at the 1.50 GHz grade"::

    make macro-clocks MACRO_CLOCKS_RUN=MC1 LAYOUT_RUN=AL1 SPEED_GRADE=1400

The launching registers are taken as the clock tree stage takes them:
every DFF or SDF start point in the fan-in of any macro input, with each
arrival midway between early and late. Hold is the worst slack into the
inputs that are checked against the pin. Runs MC1 (1400) and MC2 (1500)
measured AL1's layout in 26 and 25 s and gave the same figures, since no
port budget reaches a macro input::

    SUMMARY macros: 14 clock pins of 12 macros at SS, TT and FF, grade 1400; lead 25.6 to 73.5 ps at SS,
    24.0 to 56.8 ps at TT, 23.6 to 48.2 ps at FF; 7 leads under 30 ps at SS or FF; worst hold +69.4 ps at SS,
    +33.8 ps at TT, +13.3 ps at FF

The register files' four clock pins are the ones under the aim. The tree
stage's own estimate (its log of AL1's clock tree stage) is given beside
the routed figure:

.. list-table::
   :header-rows: 1

   * - Pin
     - Lead at FF, estimate / routed (ps)
     - Lead at SS, estimate / routed (ps)
     - Gate clock pin slew at TT (ps)
     - Hold at FF (ps)
   * - ``u_stitcher.u_chain_a.u_delay.u_regfile.u_macro/wclk``
     - 18.4 / 25.8
     - 18.9 / 29.2
     - 82.8
     - +26.0
   * - ``u_stitcher.u_chain_a.u_delay.u_regfile.u_macro/rclk``
     - 18.3 / 23.6
     - 18.8 / 25.7
     - 88.8
     - +24.2
   * - ``u_stitcher.u_chain_b.u_delay.u_regfile.u_macro/wclk``
     - 22.7 / 25.6
     - 26.0 / 27.7
     - 74.7
     - +13.3
   * - ``u_stitcher.u_chain_b.u_delay.u_regfile.u_macro/rclk``
     - 22.7 / 27.0
     - 26.0 / 30.5
     - 71.6
     - +16.6

Against release 1.5, the read gate of the first register file now leads
by 23.6 ps at FF (was 12.6 ps) and sees 88.8 ps of slew at TT (was
0.20 ns). Every gate of AL1 sits five levels above its leaf, tapped on the
tree's root net, so climbing cannot lead the register files any further.
Their hold still passes at every corner, with +13.3 ps at FF at worst,
into the write pins of the second register file. The slews at the macro
pins are 14.3 to 36.1 ps over all corners, and those at the gates' clock
pins 15.8 to 109.9 ps, both far inside the 0.32 ns limit.

On release 1.8's layout (runs MC3 at 1400 and MC4 at 1500, FG1's final
database) every macro edge leads its launching registers by 30 ps or
more, and the register files are no longer under the aim::

    SUMMARY macros: 14 clock pins of 12 macros at SS, TT and FF, grade 1400; lead 38.7 to 87.0 ps at SS,
    33.4 to 67.4 ps at TT, 31.1 to 57.4 ps at FF; 0 leads under 30 ps at SS or FF; worst hold +85.3 ps at SS,
    +46.3 ps at TT, +23.4 ps at FF

The read gate of the first register file (``u_stitcher.u_chain_a.u_delay.u_regfile.u_macro/rclk``)
leads by 34.2 ps at FF, with 24.9 ps of slew at the macro pin and
137.4 ps at the gate's clock pin at TT, within Liberty's 320 ps. Its hold
at FF is +31.1 ps. The two grades gave the same figures again. The gate's
clock pin slew is higher than in AL1 (88.8 ps), and was not traced.

The report stops on an FF table without the row of the first register
file's read clock (``make macro-clocks-broken``)::

    FAIL  macros: no figures for u_stitcher.u_chain_a.u_delay.u_regfile.u_macro/rclk ff and 0 more

It also stopped, each time with exit 1 and without a record, on an
instance pattern that leaves the register files out
(``MACRO_CLOCK_INSTANCES='u_calibrator.*'``: "no figures for
u_stitcher.u_chain_a.u_delay.u_regfile.u_macro/wclk ss, ... and 8 more"),
on a line with one separator changed ("cannot parse ... (12 fields, not
13)"), on a folder without the TT table ("cannot read ...
macro_clocks_tt.csv") and on tables of the other grade ("measured at grade
1400, not 1500").

The slews and slacks are the router's extraction timed by the router, not
sign-off's figures, which were not compared. The register files' lead
under 30 ps stays open.
