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
