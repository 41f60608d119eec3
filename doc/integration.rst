Integration notes
=================

``demod`` is a hardened block with its own power grid, clock trees and
scan chains. You place one instance of it in the modem's top level, feed
its supplies from the bumps above it, balance four clocks to it and
connect its ports by abutment or short routes. The ports, packets, status
words and registers are given in the interface specification, and the
figures of the routed block in the interface sheet. This guide gives what
the top level must provide.

Instance and outline
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell and instance
     - ``demod``, one instance
   * - Die (outline)
     - 203.418 x 136.350 um (27,736 um2), long side east-west
   * - Core
     - 201.258 x 134.190 um, 1.08 um inside the outline
   * - Signal layers
     - M1 to M7 inside the block, obstructed in the LEF abstract; M8 and
       M9 are free of signals
   * - Signal pins
     - M4 on the west and east edges, M5 on the north and south edges
   * - Supply pins
     - VDD and VSS on M9 straps
   * - Orientation
     - as drawn (R0); the pin order of the interface sheet assumes it

The ADC lanes and clocks enter on the west edge, ADC A in the upper half
and ADC B in the lower half, each clock pin in the middle of its 16
lanes. The memory bus enters on the north edge and leaves on the south
edge, bit i of mbus_in and mbus_out at the same x. The configuration,
status, soft-bit and test ports and core_clk sit on the east edge. The
interface sheet lists every pin with its layer and position.

Power
-----

The block's grid has M1 and M2 rails, M5 to M7 straps and M8 and M9
meshes, with a macro grid on M5 over the SRAMs' M4 pins. Its supply pins
are the M9 straps of VDD and VSS. Connect them from the chip's bump
layer straight down onto those straps.

The static IR analysis of the block feeds each rail at the points where
the chip's bumps land: a 50 um grid over the block, from x = 26.7 to
176.7 um and y = 18.2 to 118.2 um, each bump on the nearest M9 strap of
its rail. The block's drop budget is 2% of the supply on each rail,
counted from those points. The chip's grid above M9 and its bumps take
their own share on top. If the top level cannot land bumps on this grid,
the block's drop must be analysed again with the real feed points.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Obligation at the top level
   * - core_clk
     - chip PLL, east edge
     - 0.714 ns, or 0.666 ns at the 1.50 GHz grade
     - clock the east-link partners at the block's mean core_clk arrival
       at its port registers
   * - adc_a_clk, adc_b_clk
     - each ADC, west edge
     - 1.428 ns, or 1.333 ns at the 1.50 GHz grade, both edges
     - route each clock beside its 16 lanes, matched to them within the
       lane budget at the pins; no balancing to other clocks
   * - bus_clk
     - DRAM PLL, north edge
     - 1.25 ns
     - clock the DRAM controller and the Ethernet switch ports at the
       block's mean bus_clk arrival
   * - scan_clk
     - tester, east edge
     - 10 ns
     - held low in functional mode

The east-link budgets (320 ps in, 285 ps out) and the memory bus budgets
(625 ps in and out) count from the mean clock arrival at the block's port
registers. They hold in the chip only if the top level clocks the
neighbouring registers at that same arrival. The interface sheet gives the
mean and latest arrival of every clock at SS and FF. bus_clk is built to a
mean arrival inside the specification's 350 to 400 ps window at SS, near
the arrival of its neighbours' trees, so that new data does not reach the
switch before its own clock edge. The interface sheet gives the figure of
the released layout.

At both grades the ADC clocks must run at exactly half of core_clk, from
the same reference, with their phase free. The capture FIFOs take up
phase, not frequency, and an offset of 100 ppm restarts a carrier about
every 60 us. bus_clk is unrelated to the other clocks. The block
synchronizes every crossing between the domains itself.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released inside the block at a clock edge of its domain. The ports close
from the second clock edge after a reset asserts, so keep the domain's
clock running while its reset is asserted. At power-up the first edge can
still pass a word of the random start state on sts_valid or soft_valid,
so ignore both ports while core_rst_n is low. A reset acts
on its own domain, and the core follows the ADC resets through its
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What you see at the ports
   * - core_rst_n
     - cfg_ready, sts_valid and soft_valid are 0 from the second core_clk
       edge after the reset asserts until it ends. The first status word
       afterwards is the reset notice. The registers return to their reset
       values, and a packet cut by the reset is lost. Send it again from
       its header, and offer no other word of it after the reset.
   * - adc_a_rst_n or adc_b_rst_n
     - that carrier's FIFO stops and the core drops soft_valid. After the
       reset ends the FIFO restarts by the flush handshake and the
       RESTARTS count goes up by one. The reset clears the calibrated
       flag, so soft bits return only once both carriers are valid again
       and calibration (CONTROL bit 3) or mark stitch calibrated (CONTROL
       bit 2) has set the flag (interface specification, Resets). The
       core's registers keep their values.
   * - bus_rst_n
     - mbus_out is zero from the second bus_clk edge after the reset
       asserts. The first word after the reset ends is the one presented
       on mbus_in at the first bus_clk edge after the end, two cycles
       later.

Memory bus feedthrough
----------------------

The 288-bit packet-buffer bus passes through the block on bus_clk in
exactly two register stages: mbus_out in cycle n equals mbus_in sampled
two bus_clk edges earlier. The bus has no valid bit and no flow control,
and every word passes. The first stage sits in a band under the north
pins and the second in a band over the south pins, so the top level sees
a plain registered feedthrough with the budgets above.

Test mode and scan
------------------

In test mode (test_mode = 1) scan_clk replaces every functional clock
through a test clock mux at the root of each tree, and each reset comes
straight from its pin. With scan_en = 1 the 16 chains shift on scan_clk,
the falling-edge capture flops at the head of chains 0 and 1 on its
falling edge and every other flop on its rising edge. scan_en and test_mode must be 0 in functional mode.
The eight synchronizer flops are the only registers outside the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Functional clock of its flops
     - Length
   * - 0
     - adc_a_clk
     - 341
   * - 1
     - adc_b_clk
     - 341
   * - 2
     - bus_clk
     - 578
   * - 3 to 8 and 11 to 15
     - core_clk
     - 902 or 903
   * - 9 and 10
     - core_clk
     - 911 and 910

Release 1.4 stitched its 17 new registers into the chains of their nearest
configuration registers, so chains 9 and 10 are 9 and 8 flops longer than
in release 1.3. Patterns for release 1.3 do not fit release 1.4. Chains 0
and 1 begin with the falling-edge capture flops of their ADC.
ASAP7's scan flops have only an inverted output, so each chain inverts
the pattern at every flop. The chain table written by the layout flow
(scan_chains.txt, one row for each flop with its position, cell, edge
and clock) is part of the hand-off.

Soft output hold (release 1.4)
------------------------------

Release 1.4 adds one software-visible function: CONTROL bit 6 stops the
soft-bit stream without a reset, and EVENTS bits 31:24 count the soft
words dropped meanwhile. ID reads 0xDE30_0211 (revision 2) instead of
0xDE30_0111. Read ID before you write bit 6 as 1, because release 1.3
ignores the bit, and carry bit 6 in every later CONTROL write while you
want the hold to stay on, since every write sets it. The hold acts at the
second core_clk edge after the write's closing check word, on whole words
only, and a core reset clears it. The interface specification (Soft output
hold) gives every edge. With bit 6 at 0 the specification asks for
release 1.3's behaviour cycle for cycle. The comparison run
(``make compare-1-3``) drives release 1.3's RTL and today's side by side
and finds every output port equal in every cycle with bits 6 and 7 at 0,
but for the revision in a read of ID.

Memory clock gates (release 1.5)
--------------------------------

Release 1.5 clocks each SRAM only in the cycles that use it. A capture
memory's clock gate opens with its select, and each delay-line register
file has one gate for its write clock and one for its read clock, opened
by the write and read enables. Every access happens on the same edge as
before, so software sees no change: registers, ID (0xDE30_0211), packet
formats and the soft-bit stream are those of release 1.4. In mode shift
scan_en opens every gate. Each gate hangs on the core_clk tree above the
leaves, so the macro's edge leads the registers that feed it by 30 ps or
more at SS and FF, which covers the macros' 50 ps input hold with few
hold cells. The macros are not scanned, and a stopped read clock leaves
the last word on a register file's outputs, where the wrapper does not
sample it.

Hold on carrier loss (release 1.6)
----------------------------------

Release 1.6 adds CONTROL bit 7. While it is 1, a carrier loss (an ADC
reset or an outage, shown as STATUS bit 0 or 1 at 0) sets the soft output
hold, which then stays on until you write bit 6 as 0, so that no soft
word reaches the deframer until you have seen the loops settle. ID reads
0xDE30_0311 (revision 3). Read ID before you write bit 7, because
releases 1.3 to 1.5 ignore it, and carry bit 7 in every later CONTROL
write, since every write sets it. Release the hold only after both STATUS
bits read 1 and the stitch is calibrated again, since a release at any
edge of the outage but its first has no effect. The interface
specification (Hold on carrier loss) gives every edge, including the one
word that was in flight when the carrier fell, which the hold drops and
counts. With bit 7 at 0 the soft output hold behaves as in release 1.5.

Release 1.6 is release 1.5's layout with the change built in by a
metal-only ECO on the spare cells: every cell, its place and its
threshold voltage are release 1.5's. Six masks change, M2, M3 and M4
and the vias V1, V2 and V3 (runs/mask_changes_release16.rst, run N2); the
base layers, M1, and V4 to M9 are release 1.5's shape for shape. The ECO's
run record (runs/metal_eco.rst) gives the figures, and
eco/metal_layout.rst the spares that it used. The new
register is ``spare_c06r03_flop`` in the layout, on the core_clk leaf
``clknet_leaf_269__0102_``, in scan chain 9 ahead of
``u_calibrator.u_sample_capture.address[45]$_DFF_P_``, which makes chain
9 one flop longer (904). If you run ATPG on the block, take the chain
table of the release 1.6 views.

All-layer revision (release 1.7)
--------------------------------

Release 1.7 is the full flow from release 1.6's RTL, so CONTROL bit 7,
ID (0xDE30_0311) and every port, register and packet are as release 1.6
has them, and the change that release 1.6 made on spare cells now sits in
its own synthesized logic. It is a new layout, so every mask changes: take
the GDS, netlist, abstract, timing views and chain table of release 1.7
as a set, and none of release 1.6's. The outline, pin layers, pin order
and supply pins are unchanged. The flow places a fresh set of spare
clusters (below), so a later fix can again be made in the metal and via
layers alone. Scan chains are stitched anew, so chain lengths and order
are the views' and not release 1.6's (the spare flop that release 1.6
put into chain 9 is a free spare again).

Speed grades (release 1.8)
--------------------------

Release 1.8 is one layout for two speed grades: core_clk at 1.40 GHz with
the ADC clocks at 700 MHz, or core_clk at 1.50 GHz with the ADC clocks at
750 MHz. You choose the grade by the clocks that you give the block;
nothing in the block selects it, and ID reads the same at both. Each grade
has its own timing views, constraints, interface sheet and capture report
(Hand-off views), and the GDS, netlist, abstract and parasitics are the
same file for both. Release 1.8 is a new layout, so every mask changes
against release 1.7, and the views of release 1.7 do not apply.

At the 1.50 GHz grade the top level must also meet the following, on
top of the clock relation that Clocks gives for both grades.

* Each lane is valid 206 ps either side of each clock edge at the block's
  pins, at either end of the 45 to 55% duty cycle. The ADC's own 127 ps of
  uncertainty takes the rest of the bit, so the chip's routing from the
  ADC to the block must match each lane to its clock with no allowance
  beyond what the ADC's window already contains.
* The east links and the memory bus keep their budgets (320, 285 and
  625 ps), counted from the block's mean arrival at its port registers,
  with the top's neighbours clocked at that arrival. The 20 ps of core
  uncertainty is the block's, so any mismatch of the neighbours' arrival
  comes out of the neighbour's share of the budget.
* Carrier offsets, filter band edges and loop bandwidths are set in
  samples and cycles, so they move by 15/14 in hertz. Software that keeps
  a channel plan in hertz must write the grade's SHIFT and coefficients
  (Speed grades in the interface specification).
* Production test shifts at 100 MHz at both grades. The block has no
  at-speed test, so the grade is guaranteed by the sign-off of the layout
  at both grades, not screened by a test of the part.

Stitcher and calibrator (release 1.9)
-------------------------------------

Release 1.9 is a new layout from new RTL, with the ports, pins, outline,
power grid and constraints of release 1.8 and the same two grades, so every
mask changes and the views of release 1.8 do not apply. Software sees
these changes (ID revision 4):

* SHIFT_FRACTION (0x09) gives each carrier's shift step an exact fraction,
  and SHIFT resets to 0x2492_DB6D, so the default carriers sit exactly
  400 MHz either side of the composite centre at 1.40 GHz. A driver of
  release 1.8 that writes 0x2222_DDDE at 1.50 GHz keeps the default
  fraction and must write SHIFT 0x2222_DDDD and SHIFT_FRACTION 0x000F_020D
  instead (interface specification, Speed grades).
* The shift phases run on through carrier restarts, so after an ADC reset
  mark stitch calibrated restores the stitch as it was.
* A calibration run takes about 18,240 cycles. Sample memories 0, 1, 4
  and 5 hold the delay records and 2, 3, 6 and 7 the shift records
  (specification, Calibrator). Writes of the stitch registers during the
  records abort the run, and writes of COARSE_DELAY or GAIN_B after them
  win over the refresh.

Spare cells
-----------

Release 1.4 carries 58 clusters of spare cells for a later fix in the
metal and via layers alone, on a grid of about 20 x 20 um over the core
and 5.4 um clear of every macro. From release 1.5 on, the full flow
places the same clusters itself, once the clock trees and their repairs
stand, and lists them in its report ``4_4_spares.rpt`` (the layout's
reports folder) in the format of ``eco/spares.txt``; everything below
holds for both. Every row site outside the macro
keep-outs lies within 14.7 um of a cluster. Each cluster holds twelve RVT
cells, named after the cluster (``spare_c05r02`` and so on) with the
suffix below, 696 cells and 82.0 um2 in all. The cluster list in
``eco/spares.txt`` gives each cluster's place and its nearest core_clk
leaf net.

.. list-table::
   :header-rows: 1

   * - Suffix
     - Cell
     - Use
   * - ``_nand2``, ``_nor2``
     - NAND2x1, NOR2x1
     - two-input gates
   * - ``_inv``, ``_buf``
     - INVx1, BUFx2
     - inverter (also a mux's select inverter) and buffer
   * - ``_aoi22``, ``_oai22``
     - AOI22x1, OAI22x1
     - complex gates
   * - ``_ao22``
     - AO22x1
     - a 2:1 mux with ``_inv`` on the select, since ASAP7 has no MUX2
   * - ``_xor2``
     - XOR2x2
     - exclusive OR
   * - ``_flop`` and ``_reset``
     - SDFHx1 with an AND2x2 in front of D
     - a register with a synchronous reset, since ASAP7 has no scan flop
       with a reset pin: the AND2's A takes the data and B the
       active-low reset
   * - ``_tielo``, ``_tiehi``
     - TIELOx1, TIEHIx1
     - drive the cluster's tie nets ``_lo`` and ``_hi``

Every spare input is tied to the cluster's tie nets (the reset gate's B
to ``_hi``, all else to ``_lo``), every output is open, and the spares
are barred from repair and sizing. The spare flop's CLK, SE and SI are
tied low as well, so it is in no scan chain and has no clock. In a
metal-only fix, cut the flop's CLK from ``_lo`` and connect it to the
cluster's core_clk leaf net from ``eco/spares.txt``: the net of a leaf
buffer of the core_clk tree whose loads are ungated core registers, which
you find by tracing CLK of the nearest configuration or symbol-path
register back to its first buffer. Such a flop then takes that leaf's
arrival, and its setup and hold must be timed after the fix like any
other path. Connect SE to the nearest scan_en net and stitch SI into a
chain only if the fix must be scan-tested, and correct the chain table.
The spares are FIRM and marked dont_touch in the database, so a fix must
lift both marks before it reconnects them.

Release 1.7 places the same 58 clusters of twelve cells, from the same
grid, in its own layout. Legalization moved 9 of them by 1 to 4 um
from their grid points, so their places and clock leaves differ from
release 1.5's, and ``eco/spares_release_1_7.txt`` (the report of whole
run AL1) gives each one. Every row site outside the macro keep-outs lies
within 14.0 um of a cluster, and all 696 spares are free.

Release 1.6 rewired eight spares in clusters ``spare_c05r03``,
``spare_c06r03`` and ``spare_c07r03`` (eco/metal_layout.rst): one SDFHx1
with its AND2, two NOR2, three AO22 and one AOI22, and the tie-high cells
of the three clusters now drive an input of each AO22. The other 685
spares, 57 spare flops among them, are left as release 1.5 placed and
tied them. Note that the layout's repair remapped gates, so
a pin of a synthesized gate can carry the complement of its synthesized
net: take every tap from a net whose function you have checked against
the synthesized netlist, as scripts/metal_patch.py does.

Hand-off views
--------------

``make views SPEED_GRADE=GRADE`` writes every view from the final routed
database, with GRADE 1400 or 1500. The layout, netlist, abstract and
parasitics are those of the one layout and serve both speed grades, so
they lie in build/views. The constraints and timing models differ by
grade, so each grade's lie in a folder of their own (build/views/1400 and
build/views/1500) and carry the grade in their names.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - demod.gds
     - the layout, with the standard cells merged; the SRAM macros are the
       kit's abstract memories and carry no drawn contents
   * - demod.v
     - the final netlist, with scan
   * - demod.def
     - the final routed layout
   * - demod.lef
     - the abstract: signal pins on their edges and layers, obstructions
       on M1 to M7 over the core, supply pins on M9
   * - demod_ss.spef, demod_tt.spef, demod_ff.spef
     - extracted parasitics for each corner
   * - GRADE/demod_GRADE_ss.lib, GRADE/demod_GRADE_tt.lib,
       GRADE/demod_GRADE_ff.lib
     - timing models of the grade at SS, TT and FF, each written in a
       session of its own, from constraints without input drivers
   * - GRADE/demod_GRADE_func_ss.sdc, GRADE/demod_GRADE_func_tt.sdc,
       GRADE/demod_GRADE_func_ff.sdc, GRADE/demod_GRADE_shift_ss.sdc,
       GRADE/demod_GRADE_shift_tt.sdc, GRADE/demod_GRADE_shift_ff.sdc
     - the block's constraints of both modes at the grade, written at each
       corner with the propagated clocks of the final trees

Only the functional constraints and the models differ between the grades.
Mode shift runs on scan_clk alone, so its constraints are the same at both.
``make views-check SPEED_GRADE=GRADE VIEWS_SIGNOFF=REPORT`` reads a grade's
views back and compares their slack with a sign-off run of that grade.

The SRAMs have typical timing views only, so every figure on a path
through a macro is an estimate at SS and FF.

In mode shift, time the block with clock gate views whose clock arcs
carry no condition. The kit's clock gates give them the condition
``(ENA) + (!ENA * SE)``, and with scan_en held at 1 OpenSTA then passes no
clock through the gates, which leaves the registers behind them untimed
(the half-cycle ADC capture flops among them). ``scripts/gate_liberty.py
--corner SS --out FOLDER`` writes such copies of the kit's sequential
Liberty and prints the list of files for a corner. The views' constraints
and the sign-off figures were written and timed that way.

The block's static drop from the bump points above, on the released
layout of whole run FN1 (release 1.9), is given below for each grade and
each charge of the macros.

.. list-table::
   :header-rows: 1

   * - Macro charge
     - 1.40 GHz grade
     - 1.50 GHz grade
   * - Liberty power plus 4 mW each, as the sign-off command charges them
     - 1.29% VDD, 1.34% VSS
     - 1.36% VDD, 1.42% VSS
   * - 4 mW each, the specification's (the project's own check)
     - 1.25% VDD, 1.36% VSS
     - 1.32% VDD, 1.43% VSS

The worst rail, VSS at 1.50 GHz under the project's own charge, keeps
4.0 mV of the 14 mV budget. Most of the margin is lost where each bump's current
enters the M9 mesh at one point, so a bump pad that joins several M9
straps of its rail helps the block directly.

What was not checked
--------------------

* Timing through the SRAM macros rests on their typical views, derated by
  10% either way.
* The block's own drop is analysed with the feed points above. The
  chip's grid and bumps are not part of the analysis.
* Glitches and crossings are not part of the equivalence proof, which
  runs with every clock free.
* No dynamic IR drop, electromigration or signal integrity analysis was
  run.
