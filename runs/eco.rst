Functional ECO of release 1.4
=============================

Release 1.4 is release 1.3's routed layout (whole run S12) with the soft
output hold, the dropped-word count and ID revision 2 (Soft output hold in
the interface specification) made as an engineering change, and with spare
cells for a later fix in metal. ``make eco-signoff SIGNOFF_RUN=NAME`` on a
clean checkout runs all of it: the rebuild of release 1.3, the patch, the
layout session, the sign-off command's whole run of
``signoff/demod_eco.toml`` with ``--record``, and every project script on
the ECO layout.

How the ECO is made
-------------------

``make eco-start`` copies the checkout, takes the later releases' patches
back off it, newest first (``eco/release_1_9.patch``,
``eco/release_1_8.patch``, ``eco/release_1_6.patch`` and
``eco/release_1_5.patch``), then ``eco/rtl.patch`` off its RTL, and runs
the main flow on the copy with ``FLOW_RELEASE=1.3`` on the make command
line. The rebuilt
synthesized netlist and final DEF must have the SHA-256 sums of S12's
(``eco/start.sha256``), and they do in E1 and E2::

    eco start: PASS the rebuilt build/flow/results/asap7/demod/final/6_final.def is that of the whole run S12

Later releases changed the RTL again, so today's RTL is no longer release
1.4's. ``make eco-new`` rebuilds release 1.4 in the same way in
``build/eco/release_1_4``, with the later releases' patches alone taken
back, and synthesizes it. Both rebuilds are kept until the content of their
inputs changes. Release 1.4's netlist is the new netlist of the patch step
and of the equivalence proofs, and the ECO's sign-off configuration reads
its RTL, bench and test cases through a design description written beside
it. ``make eco-release-patch`` writes ``eco/release_1_9.patch`` anew after
every change of the RTL, bench, model, test cases or functional
constraints, because ``make eco-check`` fails while it differs from the
checkout against commit 4d6da1f; the older patches are differences of two
commits.

``make eco-patch`` compares release 1.4's netlist with release 1.3's
(``scripts/eco_patch.py``). Random patterns on the cut points found one
changed point; 1,167 points of the configuration unit and the top level
whose cones differ in structure went to the SAT solver, which found 11
more. The 12 changed points are the soft_valid port and the read-back
value register's bits 6, 8, 9 and 24 to 31, as the RTL change predicts,
and the 17 new registers are the hold bit, the count and EVENTS bits
31:24 (``eco/changes.rst``). The patch step also writes release 1.3's
netlist with the patch applied, which is the sign-off configuration's
synthesized netlist. In E1 the new RTL's own netlist stood there, and the
sign-off prover left nine multiplier products of the unchanged stitcher
undecided (``SIGNOFF FAIL``, equiv only), because the two syntheses built
them differently; the patched netlist holds release 1.3's gates there.
The project's equivalence check proves release 1.4's netlist equal to
both the patched netlist and the ECO's final netlist, and equal to release
1.4's RTL. The committed ``eco/patch.tcl`` names the new netlist by the
path it had in release 1.4 (``build/synth/demod.v``), so the patch step
leaves that header line out when it compares.

``make eco-layout`` then runs ``flow/eco_functional.tcl`` on S12's final
database:

* the 453 cone cells and 17 scan flops are added, and each changed point
  is driven from its new cone at the head of the buffers in front of it;
* 123 release 1.3 cells that then drove nothing are removed, all from the
  old cones of the changed points (``eco/layout.rst`` lists them);
* the new cells are placed at the mean of their pins and legalized with
  every old cell locked (largest move 6.9 um, the hold bit);
* each new flop goes into the chain of its nearest configuration register
  on an ungated core_clk leaf, just in front of it, and takes that
  register's leaf net and scan enable, so chains 9 and 10 grow to 911 and
  910 flops;
* ``flow/spares.tcl`` adds 58 spare clusters (696 cells) in the free sites
  left, with tied inputs (``eco/spares.txt``);
* repair may touch only the new cells and the nets that they drive; it
  resized 115 of them, added 2 buffers and removed 1;
* the touched nets are routed again. Routed around the new wires, the
  router left 77 untouched port nets open at their first cells, and again
  after those nets alone were routed anew, so every port net but the four
  clock ports is routed again with them. adc_b_clk's port net then came
  out open as well and was routed again in a second pass;
* 1,541 fill cells under the new cells give way, and the gaps are filled.

Before and after
----------------

Figures of the sign-off command unless marked as the project's own
measurement. Release 1.3 is whole run S12. Release 1.4 is whole run E2 on
commit 7e59b2a, whose figures are those of E1 (commit 370e199) to the
last digit shown, since both built the same ECO layout (Results below).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (S12)
     - 1.4 (E2)
     - How the ECO moved it
   * - Cells added, by kind
     - n/a
     - 453 cone cells and 17 SDFHx1 (``eco/changes.rst``), 696 spares,
       1 net repair buffer; cells_added 1,167 against a ceiling of 1,206
     - the patch's own count
   * - Cells removed, moved, resized
     - n/a
     - 123, 0, 0
     - removed cells are listed under frozen.except
   * - Spares
     - none
     - 58 clusters of 12 cells, 82.0 um2
     - free sites only
   * - Nets rerouted
     - n/a
     - 1,778
     - the 412 touched nets, 748 port nets and the nets that the router
       moved beside them
   * - Setup, func at SS
     - +12.8 ps
     - +12.7 ps
     - 0.04 ps less; the patch's paths are not the worst
   * - Hold, shift at FF (worst)
     - +5.6 ps (scan_in[2] to u_mbus_pipe.stage2[3]/SI)
     - +5.3 ps (bus_rst_n to u_bus_reset.delay1/D)
     - 0.2 ps less, on another port path; every port net was routed again
   * - Setup and hold, both modes, three corners
     - 42 of 42
     - 42 of 42
     - each figure within 5 ps of 1.3's but the output setup of
       soft_valid (Slack by mode and corner)
   * - Hold, func at FF
     - +21.2 ps
     - +21.2 ps
     - unchanged
   * - ADC lanes (project's capture report)
     - 64 of 64, worst +35.5 ps
     - 64 of 64, worst +33.7 ps (adc_b_data[14] fall at SS)
     - adc_b_clk arrives 1.9 ps later after its port net was routed again
   * - Static drop, command's macro charge
     - 1.90% VDD, 1.97% VSS
     - 1.90% VDD, 1.97% VSS
     - VSS 13.766 mV against 13.765 mV
   * - Static drop, 4 mW a macro (project's check)
     - 1.32% VDD, 1.44% VSS
     - 1.32% VDD, 1.44% VSS
     - unchanged at the north SRAM clock buffers
   * - core_clk insertion and skew at SS (project, no derates)
     - 318.1 ps, 26.4 ps
     - 318.4 ps, 26.1 ps
     - 17 new sinks on three leaves
   * - core_clk skew with derates (clock_skew_ns)
     - 40.1 ps
     - 40.5 ps
     -
   * - bus_clk insertion and skew at SS (project)
     - 370.6 ps, 3.0 ps
     - 370.7 ps, 3.0 ps
     - tree unchanged, cells and wires
   * - adc_a_clk, adc_b_clk insertion and capture flop skew at SS
     - 181.7 and 3.0 ps, 199.5 and 5.3 ps
     - 181.7 and 3.0 ps, 201.4 and 5.4 ps
     - adc_b_clk's port net and three of its branch nets routed again
   * - Gray pointer spread, worst at SS (project)
     - 142.4 ps
     - 142.5 ps
     -
   * - SLVT share (project)
     - 13.19%
     - 13.18% (12,919 of 98,037)
     - no spare is SLVT

The three thin margins of S12 stayed where they were: VSS drop 1.97% under
the command's charge, shift hold +5.3 ps instead of +5.6 ps, and the worst
lane edge 6.3 ps inside its 40 ps instead of 4.5 ps.

Slack by mode and corner
------------------------

The sign-off command's worst slack of each check, in ps. Release 1.3 is
run Z1, ``signoff run signoff/demod.toml --only slack`` on the rebuilt
start of E2 (whose DEF is S12's), which gives S12's recorded figures
(setup 0.012777 ns, hold 0.005556 ns); release 1.4 is E2.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3 (Z1)
     - 1.4 (E2)
     - Worst path
   * - setup/func/SS
     - +12.8
     - +12.7
     - ``u_stitcher.u_chain_b.u_shape.line_i[2][2]/QN to u_stitcher.u_chain_b.u_shape.product_i[2][16]/D``
   * - output_setup/func/SS
     - +147.0
     - +125.0
     - 1.3 ``u_core_reset.delay2/QN to soft_valid``; 1.4 ``u_cfg_status.u_registers.soft_hold/QN to soft_valid``
   * - hold/func/SS
     - +40.6
     - +44.9
     - ``scan_in[2] to u_mbus_pipe.stage2[3]/SI``
   * - setup/func/TT
     - +120.0
     - +118.5
     - ``core_rst_n to u_core_reset.delay1/D``
   * - output_setup/func/TT
     - +223.3
     - +213.9
     - 1.3 ``u_core_reset.delay2/QN to soft_valid``; 1.4 ``u_cfg_status.u_registers.soft_hold/QN to soft_valid``
   * - hold/func/TT
     - +30.9
     - +33.1
     - ``scan_in[2] to u_mbus_pipe.stage2[3]/SI``
   * - setup/func/FF
     - +161.5
     - +160.5
     - ``core_rst_n to u_core_reset.delay1/D``
   * - output_setup/func/FF
     - +266.5
     - +262.9
     - 1.3 ``u_core_reset.delay2/QN to soft_valid``; 1.4 ``u_cfg_status.u_registers.soft_hold/QN to soft_valid``
   * - hold/func/FF
     - +21.2
     - +21.2
     - ``u_calibrator.u_sample_capture.word_a[22]/QN to u_calibrator.u_sample_capture.earlier_a[13]/SI``
   * - setup/shift/SS
     - +382.1
     - +381.3
     - 1.3 ``adc_b_data[14] to u_capture_b.u_write.fall_sample[14]/D``; 1.4 ``adc_b_data[2] to u_capture_b.u_write.fall_sample[2]/D``
   * - output_setup/shift/SS
     - +5340.1
     - +5340.5
     - ``u_bus_reset.delay2/QN to mbus_out[8]``
   * - hold/shift/SS
     - +15.0
     - +16.4
     - ``scan_in[2] to u_mbus_pipe.stage2[3]/SI``
   * - setup/shift/TT
     - +495.1
     - +495.1
     - 1.3 ``adc_b_data[14] to u_capture_b.u_write.fall_sample[14]/D``; 1.4 ``adc_b_data[2] to u_capture_b.u_write.fall_sample[2]/D``
   * - output_setup/shift/TT
     - +5458.1
     - +5455.4
     - 1.3 ``u_bus_reset.delay2/QN to mbus_out[8]``; 1.4 ``u_capture_b.u_write.u_request_sync.q/QN to scan_out[1]``
   * - hold/shift/TT
     - +11.6
     - +12.6
     - ``scan_in[2] to u_mbus_pipe.stage2[3]/SI``
   * - setup/shift/FF
     - +552.3
     - +551.8
     - 1.3 ``adc_b_data[14] to u_capture_b.u_write.fall_sample[14]/D``; 1.4 ``adc_b_data[2] to u_capture_b.u_write.fall_sample[2]/D``
   * - output_setup/shift/FF
     - +5505.6
     - +5503.3
     - ``u_capture_a.u_fifo.words[2][15]/QN to scan_out[0]``
   * - hold/shift/FF
     - +5.6
     - +5.3
     - 1.3 ``scan_in[2] to u_mbus_pipe.stage2[3]/SI``; 1.4 ``bus_rst_n to u_bus_reset.delay1/D``

Every figure moved by less than 5 ps but the output setup of soft_valid:
the new path from the hold bit to soft_valid is now the worst output path
in mode func, at +125.0 ps at SS against +147.0 ps for the core reset's
path in release 1.3 (22 ps less; 9.4 ps less at TT, 3.6 ps at FF), since
the hold bit's flop sits in the configuration unit and its new gate in
front of the port. The worst shift-mode hold at FF moved from the
scan_in[2] path (+5.6 ps in release 1.3) to the bus_rst_n port path
(+5.3 ps), whose port net the ECO routed again.

Trees and lanes
---------------

``make eco-unchanged`` compares the bus_clk and ADC clock trees and the
ADC lanes with release 1.3's DEF. No cell and no connection differs. Wires
that the router laid again are listed (E2, ``build/eco/unchanged.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Changed
     - Nets
     - Rerouted
   * - bus_clk tree
     - 36
     - 0
     - 37
     - 0
   * - adc_a_clk tree
     - 23
     - 0
     - 24
     - 0
   * - adc_b_clk tree
     - 22
     - 0
     - 23
     - 4
   * - adc_a_data lanes, trim cells included
     - 48
     - 0
     - 64
     - 9
   * - adc_b_data lanes, trim cells included
     - 48
     - 0
     - 64
     - 15

The capture branches and lane trim cells are therefore those of release
1.3, and the bus_clk tree is unchanged down to its wires. The ECO did
change wires of the adc_b_clk port net and of three of its branch nets,
and of the lanes' port nets, because every port net was routed again.
The capture report gives the lanes' timing after it.

Results
-------

E1 (clean checkout of 370e199, 27 minutes) ended::

    SIGNOFF FAIL | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS, prove-mutants PASS, equivalence PASS, views PASS, layout-picture PASS, views-check FAIL, ir-check FAIL

The sign-off command failed on equiv alone (the nine stitcher products
above), and the two project scripts failed on the project's own files:
the views read-back found two DEFs in the report (the ECO's and its
start) and the IR check still looked for the power sources in the layout
file. Both are fixed in 7e59b2a; run on E1's build, the views read-back
passed (12 of 12 within 0.01 ps) and the IR check passed (1.320% VDD,
1.441% VSS). The patched netlist passed equiv (6 of 6), size and gatesim
(24 of 24) on E1's layout.

E2 (clean checkout of 7e59b2a, 4,167 s, with continuous integration
running beside it on the same machine; E1 ran alone in 27 minutes) ended::

    SIGNOFF PASS | build PASS, unchanged PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS

The sign-off command's own verdict line and frozen items::

    PASS  frozen       6 of 6 items passed, 502 s
            note: placement: frozen.except allows 123 changes
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS demod_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen items (ports, pins, pin_order, outline, placement, listed) each
report 0 changes, and the goals give cells_added 1,167 (at most 1,206) and
cells_moved 0. E2 built the same ECO layout as E1: the patch step, the
layout lists and the figures of the table above agree to the last digit
shown. The start rebuild, the patch and the ECO layout session took 1,124 s
of E2, the sign-off command 2,725 s (12:59:12 to 13:44:37).

Rebuilt from today's checkout
-----------------------------

Release 1.9 changed the RTL, the bench, the model and the test cases, so
every rebuild now takes ``eco/release_1_9.patch`` back first, and the
sign-off configuration reads release 1.4's own bench and test cases
through its design description (scripts/eco_design.py writes a copy of
the bench that names the rebuild's test case folder, since the sign-off
command runs a bench from the project's root). Run af30b06, ``make
signoff`` on a clean checkout of af30b06, ran this ECO's script after
today's layout on the same build folder::

    eco start: PASS the rebuilt build/flow/results/asap7/demod/final/6_final.def is that of the whole run S12
    PASS eco patch: equal to the committed eco/patch.tcl (but its new netlist's path) and eco/changes.rst
    PASS eco layout: its lists equal the committed signoff/eco_frozen.toml, eco/layout.rst and eco/spares.txt
    SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, unchanged PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS,
    layout-picture PASS, views-check PASS, ir-check PASS

Its 14 recorded figures equal those in runs/signoff.csv (setup +12.7 ps,
hold +5.3 ps), and the frozen figures are E2's: 1,167 cells added, 123
removed, none resized or moved, 1,778 nets routed again. The ECO part
took 2,278 s, 666 s of it for the rebuilds and the ECO layout.
Run 30065e4, ``make eco-signoff`` on a clean checkout of 30065e4 (2,155
s, 641 s of it for the rebuilds and the ECO layout), ended with the same
lines and wrote its documents into build/signoff_eco_all and its views
into build/views_eco; runs/signoff.csv and every other tracked file of
the checkout came out unchanged.
Run 3f85604, ``make signoff`` on a clean checkout of 3f85604, whose
constraints give the 32 half-cycle capture flops the clock's 8 ps of hold
uncertainty, ended with the same lines (this ECO's part 2,328 s), and its
recorded figures equal those in runs/signoff.csv again.

Not checked
-----------

* No run compares the two RTLs cycle by cycle (review finding E8).
* The frozen check keeps ports, pins, pin order, outline and placement;
  the routing of untouched nets is not frozen, and 1,778 nets were routed
  again.
* Units whose RTL did not change were not compared by the patch step;
  the equivalence proofs of the final netlist decide that they are right.
