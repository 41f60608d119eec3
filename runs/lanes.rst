Lane trim
=========

The whole run S6 (commit 79d6777) failed the project's capture measurement
on 16 of its 64 lane edges (48 of 64 within budget, worst -43.7 ps), all
on ADC B's lanes and most of them at FF. The mismatch is the lane's data
delay from its first cell to the capture flop's D pin less the clock's
delay from its first cell to the flop's clock pin:

.. code-block:: text

   FAIL  capture adc_b_data[1] rise ff: setup +213.2, hold +160.7, mismatch -43.2 ps (slack at least 0, mismatch within +-40 ps)
   FAIL  capture adc_b_data[2] rise ss: setup +179.0, hold +149.3, mismatch -41.7 ps (slack at least 0, mismatch within +-40 ps)

.. list-table::
   :header-rows: 1

   * - Lanes, edge
     - S6 mismatch at SS (ps)
     - S6 at FF (ps)
     - G8 at SS (ps)
     - G8 at FF (ps)
   * - ADC A, rise
     - -20.7 to +9.7
     - -31.9 to -27.3
     - +21.6 to +26.1
     - -14.8 to -12.6
   * - ADC A, fall
     - -19.7 to -8.6
     - -24.4 to -20.1
     - +21.3 to +25.3
     - -7.3 to -5.6
   * - ADC B, rise
     - -41.7 to -34.4
     - -43.7 to -40.5
     - +27.9 to +39.4
     - -15.2 to -9.9
   * - ADC B, fall
     - -38.7 to -29.3
     - -38.7 to -34.6
     - +29.0 to +40.0
     - -6.7 to -2.1

Every lane had the same chain, one HB4xp67. ADC B's tree is about 20 ps
longer than ADC A's (mean register arrival 179.2 against 158.6 ps at SS
in G8), so ADC B's lanes sat 15 to 20 ps further from their clock.

flow/lane_delay.tcl now puts one more cell on each lane after the tree,
the one of ``LANE_TRIM_CELLS`` (BUFx2 to HB4xp67) whose mismatch on
placement parasitics at SS is smallest over both of the lane's flops. In
run G8 (commit c4e2fe8 on the grid of G7) ADC A's lanes took HB2xp67 and
ADC B's HB3xp67, and the capture measurement passes::

   SUMMARY capture: 64 of 64 lane edges within budget at SS and FF; worst mismatch +40.0 ps (adc_b_data[14] fall at SS), worst setup +75.0 ps (adc_b_data[14] fall at SS), worst hold +157.0 ps (adc_b_data[13] fall at SS)

The trim's own estimate put every lane within 10 ps at SS, but the
routed layout reads 20 to 40 ps later data at SS and about 10 ps earlier
at FF. The trim judges one corner on estimated parasitics, so it centres
the lanes on that estimate and not on the routed SS and FF spread, and
the worst lane edge lies exactly on the budget. A trim that judges both
corners, or a target derived from that offset, was not tried.

Since the core's M5 straps went to 2.7 um (G7, S6) the tree builder has
hung each ADC's capture flops from three branches (5 and 6 leaf nets,
three buffers below the mux) instead of one. The flow check showed that
as a listed miss until run L2.

One capture branch and a trim target (runs L1, L2)
--------------------------------------------------

Two causes were left after G8 and S7. The worst lane edge sat exactly on
the budget because the trim aimed each lane's placement estimate at zero,
while the routed layout of S7 reads every lane 24 to 46 ps above that
estimate at SS and 12 ps below to 4 ps above it at FF. And the tree
builder, which clusters sinks by place, spread each ADC's capture flops
over three branches of the column they sit in, so lanes of one ADC saw
clock paths that part below the mux.

L1 (the flow of commit d2832bc with ``LANE_TRIM_TARGET_PS = -15``) aims
the trim at -15 ps, which centres the S7 offsets within the budget. Its
worst edge improved to +34.5 ps, but lanes of one ADC then took three
different trim cells, and ADC A's rising edges spread from -7.2 to
+31.8 ps at SS.

L2 adds ``flow/capture_branch.tcl`` after the tree: for each ADC it finds
the leaf buffers of the 64 capture flops, adds one new branch of the same
depth (two buffers of the old branch's size, BUFx12f) below the clock mux
at the leaves' centre, moves every capture leaf onto it, and removes the
old buffers left without loads (none for ADC A, whose old branches also
feed other registers, one for ADC B). Every lane of an ADC then took the
same trim cell (HB2xp67 for ADC A, HB3xp67 for ADC B)::

   capture u_capture_a flops 64 leaf_nets 5 branch_nets 1 buffers_from_mux 3
   capture u_capture_b flops 64 leaf_nets 6 branch_nets 1 buffers_from_mux 3
   SUMMARY capture: 64 of 64 lane edges within budget at SS and FF; worst mismatch +35.7 ps (adc_b_data[14] fall at SS), worst setup +75.4 ps (adc_b_data[14] fall at SS), worst hold +153.5 ps (adc_b_data[6] fall at SS)

.. list-table::
   :header-rows: 1

   * - Lanes, edge
     - S7 at SS (ps)
     - S7 at FF (ps)
     - L1 at SS (ps)
     - L1 at FF (ps)
     - L2 at SS (ps)
     - L2 at FF (ps)
   * - ADC A, rise
     - +21.6 to +26.1
     - -14.8 to -12.6
     - -7.2 to +31.8
     - -24.0 to -9.1
     - +18.1 to +32.2
     - -16.0 to -8.1
   * - ADC A, fall
     - +21.3 to +25.3
     - -7.3 to -5.6
     - +2.5 to +31.7
     - -16.4 to +2.1
     - +19.5 to +33.7
     - -8.6 to +5.2
   * - ADC B, rise
     - +27.9 to +39.4
     - -15.2 to -9.9
     - -9.7 to +33.4
     - -21.0 to -12.6
     - +20.6 to +34.3
     - -17.8 to -10.9
   * - ADC B, fall
     - +29.0 to +40.0
     - -6.7 to -2.1
     - +7.3 to +34.5
     - -16.4 to -4.4
     - +25.0 to +35.7
     - -8.9 to -4.5

The flow's final report of L2 reads setup +11.3 ps on core_clk at SS
(+8.0 ps in S7), 67% utilization, and a global-route overflow of one
track, as before. The ADC trees' register arrivals at SS are 160.1 to
169.2 ps (ADC A) and 179.8 to 188.0 ps (ADC B). The capture_branch row is
gone from signoff/pending. L1 and L2 were measured by the capture report
only. The whole run S9 of this flow failed on the branch buffers' names
(runs/signoff.rst); with the nets named apart and the shift-mode hold
ECO, whole run S10 passed and its capture report gives 64 of 64 lane
edges, worst +35.4 ps (adc_b_data[14] fall at SS). The flow check of a
continuous-integration build of commit 39945e5, whose final netlist is
byte for byte S10's, reads each ADC's 64 capture flops under one branch
(5 and 6 leaf nets, 3 buffers from the mux).
Whole run S12 (runs/signoff.rst) gives 64 of 64 lane edges, worst
+35.5 ps (adc_b_data[14] fall at SS).
