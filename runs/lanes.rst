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

Trim chosen on routed timing (runs LT0 to LT3)
----------------------------------------------

The trim of release 1.6 is chosen once, after the clock tree, on placement
estimates at SS against a fixed target, and its cells step by about 17 ps.
Run LT0 is the capture measurement of the final layout of the current build
(``make measure-capture`` on its 6_final.odb and 6_final.spef, commit
2afd54f). It passes, but ADC B's lanes spread from -30.4 ps at FF to +24.9 ps
at SS::

   SUMMARY capture: 64 of 64 lane edges within budget at SS and FF; worst mismatch -30.4 ps (adc_b_data[0] rise at FF), worst setup +83.5 ps (adc_b_data[2] fall at SS), worst hold +133.9 ps (adc_b_data[0] fall at SS)

Note that LT0 does not match the ADC lane capture report, which was measured
on release 1.6's metal layout (run N2, worst +36.1 ps). The flow's
stamp of flow/config.mk in this build matches no committed version of that
file, so the build's exact settings are not known.

Where the spread between SS and FF comes from
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A lane's data passes its port buffer (BUFx2, SLVT), the lane delay cell
(HB4xp67, RVT) and the trim cell (BUFx2 to HB3xp67, mostly RVT). Its clock
passes LVT buffers (BUFx16f, BUFx12f) and the SLVT clock mux. On
``adc_b_data[2]`` the late data delay is 223.3 ps at SS and 102.8 ps at FF
(2.17 times), and the clock latency 199.5 and 119.8 ps (1.67 times), so the
lane's mismatch moves 40 ps between the corners. The Liberty tables show the
cause (delay at a 20 ps input slew and 1.5 fF, rise and fall added):

.. list-table::
   :header-rows: 1

   * - Cell
     - SS rise / fall (ps)
     - FF rise / fall (ps)
     - SS over FF
   * - HB4xp67, RVT
     - 88.8 / 112.3
     - 45.4 / 52.6
     - 2.05
   * - HB4xp67, LVT
     - 67.0 / 83.2
     - 37.9 / 43.0
     - 1.86
   * - HB4xp67, SLVT
     - 55.1 / 66.4
     - 33.4 / 37.2
     - 1.72
   * - BUFx12f, LVT (clock)
     - 20.8 / 22.7
     - 12.9 / 14.0
     - 1.61
   * - BUFx16f, LVT (clock)
     - 25.4 / 27.8
     - 16.1 / 17.1
     - 1.60

The RVT hold buffers slow down more than the LVT clock buffers from FF to
SS. They also fall about 23 ps slower than they rise at SS, which splits a
lane's late and early mismatch by up to 25 ps at SS, since the late figure
follows the falling data and the early one the rising data. An LVT or SLVT
delay cell scales closer to the clock, and a chain of mixed Vt can be
centred in finer steps than one cell type alone.

Method
^^^^^^

``flow/lane_trim_select.tcl`` works on the routed database. In a session of
its own at SS and at FF, it reads the functional constraints and the routed
parasitics as the capture measurement does, walks back from each lane's two
capture flops to the port (trim cell, delay cell, port buffer), and swaps
those three cells through every combination of ``flow/lane_trim.mk`` (port
buffer BUFx2 and delay cell HB4xp67 in RVT, LVT and SLVT, trim cell BUFx2 or
HB1xp67 to HB4xp67 in all three, 135 chains a lane). The wires and their
parasitics stay as routed. Each chain's mismatch is timed as the capture
measurement defines it, late and early, at both flops. A third session picks
for each lane the chain whose worst mismatch over both edges, both corners
and both figures is least. Among chains within 1 ps of that, it takes the one
with the fewest cells of another footprint, then the fewest swaps. It writes
``lane_trim_swaps.txt`` (instance and master on each line) and
``lane_trim_mismatch.csv`` (predicted mismatch of each lane edge and corner,
with today's chain beside it). It stops on any lane whose flops, chain or
figures it cannot read. A Vt swap keeps the outline and pins, so only the
trim cells change size.

The chosen chains are:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Port buffer
     - Delay cell
     - Trim cell
   * - ADC A, 11 lanes
     - BUFx2, LVT
     - HB4xp67, SLVT
     - HB4xp67, SLVT
   * - ADC A, 5 lanes
     - BUFx2, RVT
     - HB4xp67, SLVT
     - HB4xp67, SLVT
   * - ADC B, 9 lanes
     - BUFx2, RVT
     - HB4xp67, RVT
     - HB4xp67, SLVT
   * - ADC B, 7 lanes
     - BUFx2, LVT
     - HB4xp67, SLVT or RVT
     - HB4xp67, RVT or SLVT

The spread of a lane over both edges, corners and figures falls from 20 to
28 ps to 12 to 19 ps on ADC A. On ADC B it falls from 24 to 42 ps to 26 to
34 ps. ADC B's longer clock needs the delay of one RVT HB4xp67, which keeps
part of its spread. A second LVT delay cell on ADC B's lanes at the clock
tree stage would shrink it further, but it was not tried.

Trials
^^^^^^

Each trial picks the chains, swaps them into a copy of the final layout,
legalizes it (the 32 trim cells grow, and 3 other cells move), and runs the
capture measurement at SS and FF::

   make -f Makefile -f scripts/lane_trim.mk lane-trim-trial LANE_TRIM_RUN=LT1 BUILD_LAYOUT=

.. list-table::
   :header-rows: 1

   * - Run
     - Chains picked on
     - Copy timed with
     - Predicted worst (ps)
     - Measured worst (ps)
     - Measured less predicted (ps)
   * - LT0
     - (release 1.6's chains)
     - final SPEF
     - -30.4
     - -30.4
     -
   * - LT1
     - final layout and SPEF
     - final SPEF
     - +17.9
     - +17.8
     - -0.3 to 0.0
   * - LT2
     - 5_route.odb and the route stage's SPEF
     - final SPEF
     - +18.3
     - -18.9
     - -3.4 to +2.4
   * - LT3
     - final layout and SPEF
     - rerouted and extracted again
     - +17.9
     - +19.1
     - -1.5 to +1.8

LT2 picks the chains where the routed ECO would, before its repair and the
shift ECO's reroutes, and LT3 (``LANE_TRIM_REROUTE=1``) routes the nets of the
resized cells and every port net again, as the routed ECO does, and
extracts the copy. Its detailed route ended with no violation. All four
runs used the scripts of commit 2afd54f::

   SUMMARY capture: 64 of 64 lane edges within budget at SS and FF; worst mismatch +17.8 ps (adc_b_data[3] fall at SS), worst setup +92.8 ps (adc_b_data[0] fall at SS), worst hold +139.3 ps (adc_b_data[9] fall at SS)

.. list-table::
   :header-rows: 1

   * - Lanes, edge
     - LT0 at SS (ps)
     - LT0 at FF (ps)
     - LT1 at SS (ps)
     - LT1 at FF (ps)
     - LT3 at SS (ps)
     - LT3 at FF (ps)
   * - ADC A, rise
     - -10.7 to +5.1
     - -23.6 to -20.9
     - -6.3 to +9.0
     - -11.1 to -7.5
     - -7.0 to +8.9
     - -11.3 to -7.5
   * - ADC A, fall
     - -3.4 to +6.4
     - -17.3 to -14.5
     - +2.0 to +10.4
     - -4.5 to +4.0
     - +1.7 to +10.3
     - -4.6 to +4.0
   * - ADC B, rise
     - -20.8 to +24.6
     - -30.4 to -16.1
     - -11.3 to +16.9
     - -17.1 to -15.0
     - -11.2 to +18.2
     - -17.3 to -15.1
   * - ADC B, fall
     - -7.1 to +24.9
     - -24.6 to -10.6
     - +7.6 to +17.8
     - -13.0 to -9.3
     - +7.3 to +19.1
     - -13.3 to -8.9

The selection was seen to fail on two bad inputs. A copy of the final layout
without the delay cell of ``adc_b_data[2]`` stops it at SS with
``[ERROR FLW-1013] The trim cell of adc_b_data[2] is not driven by a lane
delay cell``, and an FF table without one chain's fall row stops the choice
with ``[ERROR FLW-1023]``. Two runs on the same inputs wrote identical
tables and swap lists.

In the flow
^^^^^^^^^^^

From flow release 1.7 the routed ECO stage runs the selection on the route
stage's database and parasitics, swaps the chosen chains before its repair,
and routes only the changed nets with every other net held
(runs/held_route.rst). In runs HN2 and HN3 it made 88 swaps, 32 of them
trim cells of another footprint, predicted a worst edge of +18.3 ps, and
the capture report of the final layout read::

   SUMMARY capture: 64 of 64 lane edges within budget at SS and FF; worst mismatch +19.7 ps (adc_b_data[4] fall at SS), worst setup +90.0 ps (adc_b_data[4] fall at SS), worst hold +138.4 ps (adc_b_data[11] fall at SS)

The whole run of this flow is AL1 (doc/capture_report.rst).

What was not done
^^^^^^^^^^^^^^^^^

Mixing both corners in one session was not compared against one corner a
session. The selection keeps one corner a session, as the capture
measurement does. A second LVT delay cell on ADC B's lanes at the clock
tree stage, which would shrink their spread further, was not tried.

The capture report's bad-input run stopped on release 1.7's layout with
ODB-0370, because the delay cell's load is now the trim cell, which the
flow keeps dont_touch. The removal now lifts dont_touch in its copy, and
``make capture-report-broken`` passed on AL1's layout at both grades
("Hand-off deliverables", Bad-input run on release 1.7's layout).
