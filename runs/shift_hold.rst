Shift-mode hold
===============

Fresh builds of the committed flow missed hold in mode shift at FF. The
sign-off slack check of run V1 gave::

    fail hold/shift/FF: -0.005407 ns (at least 0), u_capture_b.u_fifo.words[4][21]$_DFFE_PP_/QN to
        u_capture_b.u_read.odd_sample[5]$_DFFE_PP_/D; 37 of 26604 endpoints miss, by 0.06248 ns in all

Cause
-----

Every failing path runs from an ADC FIFO word into the core's read
registers. In mode func these paths cross from an ADC clock to core_clk and
are timed only by their maximum delay, so no repair of the flow sees their
hold. In mode shift every domain runs on scan_clk, and the capture pulse
through these paths sees the full difference between the ADC trees (about
90 to 105 ps at FF) and the core tree (about 180 ps).

Fix
---

A stage after the clock trees (flow/shift_hold.tcl) loads the tree with
the shift constraints, reads them again once the tree is built so that the
port budgets count from the mean arrival, and repairs hold on the register
paths to 15 ps. Port paths are left to sign-off, which passes them. The
repair pads only the ends that miss the margin.

Three attempts at the same repair after routing came first (runs K1a to
K1e, not kept): with the shift constraints read before the tree was built,
every port path read 224 ps short and the repair added 486 buffers; with
all ends padded to the margin it added 1,914 buffers for 32 ends; and with
32 buffers the reroute left the nets of scan_clk and test_mode (and in the
earlier tries soft_data, scan_out and mbus_out bits) open, so extraction
stopped. Before routing the same repair needs no reroute.

.. list-table::
   :header-rows: 1

   * - Run
     - Shift hold at FF (sign-off)
     - Shift hold repair
     - func setup at SS (sign-off)
   * - V1 (before)
     - -5.4 ps, 37 ends
     - none
     - +13.9 ps
   * - K2 (after)
     - met, slack check 42 of 42 items
     - 195 ends, 189 buffers, end +15.1 ps at FF (estimated parasitics)
     - +11.3 ps

Run K2 is a rebuild from the placement of commit 22c6f3d with the grid of
runs/grid.rst, timed by ``signoff run --only ir,slack,clocks``.

Port paths by a routed ECO (runs S9, L3, L4)
--------------------------------------------

The port paths of mode shift stayed thin after K2: +1.2 ps in S6 and
+4.2 ps in S7, always on mbus_in into the first bus stage. Run S9 (the
capture branch of runs/lanes.rst) moved the routing a little, and the
whole sign-off run failed on them::

    fail hold/shift/FF: -0.00283 ns (at least 0), mbus_in[11] to u_mbus_pipe.stage1[11]$_SDFF_PP0_/D; 27 of 26636 endpoints miss, by 0.02025 ns in all

L3 is S9's flow with one naming fix, and ``signoff run --only slack``
read -2.7 ps and 22 ends there. The router's own timer is no help for
these paths: on the same routed layout it reads mode shift about 10 ps
worse than sign-off (-15.0 ps at FF, 289 ends under 3 ps), with its own
extraction and with OpenROAD's alike, and with the clock-gate Liberty
copies of scripts/gate_liberty.py as well. A repair on its figures added
283 and then 580 hold buffers, and the router's incremental detailed route
then left opens on port nets at the die's edges that the ECO had not
touched (scan_clk, test_mode, scan_out, mbus_out and adc_b_data bits), as
in K1. Routing only the nets with violations again did not close them
either.

The ECO stage now runs in three steps after the func ECO:

1. ``flow/eco_parasitics.tcl`` extracts the ECO's DEF in OpenROAD.
2. ``flow/eco_shift_select.tcl`` times mode shift at FF in OpenROAD, with
   the shift constraints resolved after the tree and the clock-gate
   Liberty copies, as the views and sign-off do, and lists every endpoint
   under ``SHIFT_ECO_HOLD_MARGIN`` (3 ps).
3. ``flow/eco_shift.tcl`` puts one ``SHIFT_ECO_HOLD_CELL`` (HB1xp67) in
   front of each listed endpoint, legalizes, and routes every signal net
   afresh on the incremental guides. It stops on any router violation.

In L4, on L3's routed database, the selection listed 78 endpoints (worst
-2.73 ps), the router took 78 hold cells and routed clean, and sign-off
read::

    PASS  slack        42 of 42 items passed, 146 s
    PASS  routing      5 of 5 items passed, 350 s
    figures: wire_length_um=4.9722e+05 period_ns=0.714 setup_slack_ns=0.01475 hold_slack_ns=0.00814

.. list-table::
   :header-rows: 1

   * - Run
     - Shift hold at FF (sign-off)
     - func setup at SS (sign-off)
     - Ends under 0
   * - L3 (before)
     - -2.7 ps
     - +15.9 ps
     - 22
   * - L4 (after)
     - +8.1 ps
     - +14.8 ps
     - 0

The capture report of L4 gives 64 of 64 lane edges, worst +35.4 ps. L4
ran only the checks above (slack, parasitics, electrical and routing)
and the capture report; the whole run of this flow is S10.

Whole run S10 (runs/signoff.rst), on a clean checkout of commit 4ce5d8c,
rebuilt this flow and read the same figures: shift hold +8.1 ps at FF,
setup +14.8 ps at SS, SIGNOFF PASS.

Whole run S12, with SLVT scan flops barred in the setup repair after the
trees (runs/vt.rst), reads shift hold +5.6 ps at FF, on scan_in[2] into
u_mbus_pipe.stage2[3]. In S12 the ECO's selection found no endpoint
under its 3 ps margin and added no hold cell ("Shift ECO: no shift-mode
hold endpoint under 3 ps, nothing to change").
