First whole sign-off run
========================

Run S1 ran the sign-off command whole (``signoff run signoff/demod.toml``,
both modes, every check) on the routed design of run B1, in 23 minutes. It
ended SIGNOFF FAIL. Most of the failed checks failed only on rows of the
pending list that had been written before routing and covered nothing any
more; those rows were taken out. Four items were real:

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 364 s
         fail hold/shift/SS: -0.030111 ns (at least 0), bus_rst_n to u_bus_reset.delay1$_DFF_P_/D; 3 of 26658 endpoints miss
         fail hold/shift/FF: -0.021725 ns (at least 0), bus_rst_n to u_bus_reset.delay1$_DFF_P_/D; 11 of 26658 endpoints miss
   OPEN  gatesim      12 of 24 items passed, 989 s
         fail final/test=workload: fails from seed1: ... first status word after core reset (reset notice): expected 15eed0d0, got 1e99d996
   OPEN  ir           0 of 2 items passed, 1193 s
         fail drop/VDD: 14.524 % (at most 2), 102 mV at u_stitcher.u_chain_a.u_delay.u_regfile.u_macro (17.356, 121.152)
         fail drop/VSS: 9.5204 % (at most 2), 66.6 mV at u_stitcher.u_chain_a.u_delay.u_regfile.u_macro (17.356, 121.152)
   OPEN  record       0 of 1 items passed, 0 s

What passed, with its main figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, func mode
     - setup +13.8 ps at SS, hold +40.1 / +26.1 / +13.6 ps at SS, TT and FF
   * - drc, lvs, routing, antenna
     - no marker beyond the 17 rules that stock blocks break; every pin
       and port on its net; no router violation
   * - equiv, rtl
     - the final netlist equal to the synthesized one and to the RTL
       (3,779 of 40,242 points of the correlator rest on 20,000 random
       cycles)
   * - bench, coverage, mutants
     - 12 runs pass; coverage and mutant bars met
   * - crossings, structure
     - every crossing with its scheme; no latch, loop or bad net
   * - clocks, electrical, sdc, constrained, exceptions
     - clock slew 27.4 ps, skew 73.3 ps by the command's own measure
       (derates included); no slew, load or fanout fault
   * - power
     - 171.2 mW on the workload, 102.2 mW of it the 12 macros at 4 mW
       each as modelled
   * - placement, size, macros, grid
     - 92,998 placed cells, utilization 67.9%, die 27,736 um2

Causes and fixes
----------------

Shift-mode hold. With test_mode high each reset pin reaches its domain's
first delay flop through the bypass with no input delay, and the scan_clk
edge at that flop came 22 to 30 ps late for hold. The same corners also
missed hold by up to 18 ps from the ADC write pointers into the core's
synchronizers, which share scan_clk in shift mode. The flow now puts one
hold buffer on each reset bypass (flow/reset_delay.tcl), and the shift
constraints drop the hold check at the synchronizers' first-stage D pins,
which scan_en does not select while shifting.

Gate simulation. The final netlist started from random state seed 1 gives a
first status word after the power-up reset that is not the reset notice;
the rest of every run passes, and so does the synthesized netlist from the
same start. The cause is not found yet and the item stays open.

IR drop. With the chip's bumps as 12 points a rail on the M9 straps, the
drop reaches 14.5% on VDD at the north register file, close to a bump
point, which points at the path from the straps down to the macro's M4
pins rather than at the straps. The grid over the register files is the
next fix, and the item stays open.

Record. runs/signoff.csv held no row in S1. It is written by the sign-off
command itself (``--record``); run S3, a slack run on the design of B2,
wrote its three slack and period figures, which the next whole run
compares.

Run S2 (``--only slack``) on the design rebuilt with these two fixes
passed slack in both modes at every corner: func setup +10.1 ps at SS,
func hold +44.5 / +26.1 / +13.4 ps and shift hold +34.1 / +14.6 / +1.6 ps
at SS, TT and FF. The shift hold margin at FF is thin.

Whole run S4
------------

``make signoff SIGNOFF_RUN=S4`` ran on a clean checkout of commit 55a26f0:
the build from the RTL to the GDS, the whole sign-off run with
``--record`` and the project's own scripts beside it, in 1,697 s of wall
time. It ended::

    SIGNOFF FAIL | build PASS, measure FAIL, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, equivalence PASS, views PASS, layout-picture PASS, views-check FAIL

The sign-off command passed 25 checks and ended on two::

    FAIL  electrical   11 of 13 items passed, 438 s
            fail slew/func/SS: 4 pins over; worst _0765_/A1 0.3303 ns (at most 0.32), _0746_/A1 0.3292 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed, 921 s
            fail drop/VDD: 2.6607 % (at most 2), 18.6 mV at u_stitcher.u_chain_b.u_delay.u_regfile.u_macro (17.356, 15.024)
            fail drop/VSS: 2.3016 % (at most 2), 16.1 mV at u_stitcher.u_chain_a.u_delay.u_regfile.u_macro (17.356, 121.152)
    PASS  slack        42 of 42 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  clocks       19 of 19 items passed, 1322 s
    SIGNOFF FAIL demod (not signed off): 25 passed; failed: electrical; open: ir;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's measurement failed on the bus_clk insertion (390.1 ps at SS
without derates, limit 380 ps), and the view read-back failed on mode
shift at SS and TT, where the views' setup slack is 4,063 ps above the
sign-off figure. Both, the slew miss and the drop are in signoff/pending.
The lane capture report (64 of 64 lane edges within budget, worst -36.5 ps)
and the interface sheet were regenerated from this layout. runs/signoff.csv
holds the figures that this run recorded.

The slew miss was not seen before because the earlier runs of this layout
ran the slack, IR and clock checks alone. Commit 2a69ec4 added a setup
repair of mode func after the shift hold stage, for the flow check of a
clean build, and changes the layout after S4. It passed continuous
integration (10 min 40 s) but has no whole sign-off run.

Whole run S5
------------

``make signoff SIGNOFF_RUN=S5`` ran on a clean checkout of commit 847c985
(the slew repair with test_mode free, the sized last bus_clk delay
buffer, the denser macro grid of G3, the shift-mode views fix and the own
IR check), in 1,893 s of wall time. It ended::

    SIGNOFF FAIL | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS

Every project script passed, the views read-back among them (0 figures
more than 1 ps from sign-off), and the own IR check at 4 mW a macro read
1.68% on VDD and 1.95% on VSS. The sign-off command passed 24 checks and
failed two::

    FAIL  electrical   11 of 13 items passed, 363 s
            fail slew/func/SS: 4 pins over; worst _0765_/A1 0.3367 ns (at most 0.32), _0746_/A1 0.3354 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 369 s
            fail hold/shift/FF: -0.00268 ns (at least 0), mbus_in[99] to u_mbus_pipe.stage1[99]$_SDFF_PP0_/D; 5 of 26636 endpoints miss, by 0.0101 ns in all
    OPEN  ir           0 of 2 items passed, 1186 s
            fail drop/VDD: 2.3323 % (at most 2), 16.3 mV at u_calibrator.u_sample_capture.g_macro[6].u_sram.u_macro (142.13, 22.272)
            fail drop/VSS: 2.1547 % (at most 2), 15.1 mV at sram_clock10081 (114.318, 135)
    SIGNOFF FAIL demod (not signed off): 24 passed; failed: slack, electrical; open: ir

The slew fix of F1 had held only by chance (runs/slew.rst). The shift
hold of mbus_in lost 17.7 ps between the hold repair on placement
parasitics and the routed layout, more than the 15 ps margin. Continuous
integration of the same commit failed the flow check on core_clk skew
(76.5 ps against 60 ps): every SRAM clock buffer hung from one parent
net, because the leaf search of the tree follow-up counted only plain
flops. The fixes (commit 209121a) and the grid of runs G4 to G7 follow in
runs/grid.rst.

Whole run S6
------------

``make signoff SIGNOFF_RUN=S6`` ran on a clean checkout of commit 79d6777
(the grid of G7 and the clock tree follow-up), in 1,783 s. The sign-off
command passed every check for the first time::

    SIGNOFF PASS demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, measure FAIL, capture-report FAIL, interface-sheet PASS, scan PASS,
    four-state PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS

Its figures equal those of G7 (setup +16.4 ps, hold +1.2 ps, drop 1.89% and
1.96%), so the flow repeats exactly at eight threads. The project's capture
measurement failed on 16 of 64 lane edges (worst -43.7 ps, runs/lanes.rst),
and continuous integration of the same commit failed the flow check on the
capture flops, which the tree builder had spread over three branches.

Whole run S7
------------

``make signoff SIGNOFF_RUN=S7`` ran on a clean checkout of commit da7d4d2
(S6 with the lane trim and the capture_branch row), in 1,655 s::

    PASS  electrical   13 of 13 items passed, 343 s
    PASS  slack        42 of 42 items passed, 348 s
    PASS  gatesim      24 of 24 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1110 s
    PASS  clocks       19 of 19 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1159 s
    figures: bench_symbols_per_clock=1 synth_cells=81290 die_area_um2=27736 core_area_um2=27007 cell_area_um2=13198
      wire_length_um=4.8992e+05 power_mw=168.77 period_ns=0.714 setup_slack_ns=0.011828 hold_slack_ns=0.0042
    SIGNOFF PASS demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS

Every check of the command and every project script passed. The static
drop is 1.89% on VDD and 1.97% on VSS under the command's macro charge,
and 1.31% and 1.45% in the project's own check at 4 mW a macro. The lane
capture report gives 64 of 64 lane edges within budget, worst +40.0 ps,
the views read back within 1 ps of sign-off in both modes at every corner,
and the project's measurement gives core_clk 318.9 ps of insertion and
27.2 ps of skew at SS without derates, bus_clk 366.1 to 369.3 ps, and an
SLVT share of 16.43%. runs/signoff.csv holds the figures that S7 recorded,
and doc/capture_report.rst, doc/interface_sheet.rst and the routed picture
come from this run.

Thin margins, all in S7: hold +4.2 ps (mode shift at FF, a port path,
which the flow's shift hold stage leaves to sign-off), the worst lane edge
exactly at its 40 ps budget, and 0.2 mV of VSS drop under the command's
charge.

Whole run S8
------------

``make signoff SIGNOFF_RUN=S8`` ran on a clean checkout of commit d2832bc
(S7's layout flow, with the four-state run of the final netlist in the
four-state step), in 1,740 s::

    PASS  gatesim      24 of 24 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  clocks       19 of 19 items passed, 1317 s
    figures: bench_symbols_per_clock=1 synth_cells=81290 die_area_um2=27736 core_area_um2=27007 cell_area_um2=13198
      wire_length_um=4.8992e+05 power_mw=168.77 period_ns=0.714 setup_slack_ns=0.011828 hold_slack_ns=0.0042
    SIGNOFF PASS demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS

The layout and every figure equal S7's, as the flow did not change. The
four-state step now also ran reset_x on the final netlist, from every
register unknown and from three random starts, and saw the copy with the
core reset cut fail (runs/reset.rst). The IR analysis of version 1.6d
still charges the 12 macros 102.25 mW in all, so the 'tool:' row
ir_macro_power stays.

Whole run S9
------------

``make signoff SIGNOFF_RUN=S9`` ran on a clean checkout of commit 99e976b
(the capture branch and lane trim target of run L2) and failed::

    FAIL  parasitics   0 of 3 items passed, 196 s
            fail SS: 4 of 108348 loaded nets have no or partial parasitics (unrouted or open?): u_capture_a_branch_1, u_capture_a_branch_2, u_capture_b_branch_1, u_capture_b_branch_2
    FAIL  slack        41 of 42 items passed, 197 s
            fail hold/shift/FF: -0.00283 ns (at least 0), mbus_in[11] to u_mbus_pipe.stage1[11]$_SDFF_PP0_/D; 27 of 26636 endpoints miss, by 0.02025 ns in all
    ERROR power        0 of 1 items passed, 233 s
            error run: yosys exited with 1: .../final.v:179312: ERROR: Cannot add cell `\u_capture_a_branch_1' because a signal with the same name was already created ...
    SIGNOFF FAIL demod (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack

The new branch buffers had the names of their output nets, which a
Verilog netlist cannot hold. Every check that reads the netlist failed on
that, and so did the project's four-state run (the simulator's warning
followed BENCH PASS) and ir-check. The nets are now named
``u_capture_X_branch_clock_N`` (run L3). The shift-mode hold miss on the
mbus_in ports is a thin margin that the new routing lost, and the routed
ECO of runs/shift_hold.rst now mends it (L4).

Whole run S10
-------------

``make signoff SIGNOFF_RUN=S10`` ran on a clean checkout of commit 4ce5d8c
(the flow of run L4: the capture branch, the branch nets named apart from
their buffers and the routed shift-mode hold ECO) with an empty home
folder, from 03:09:39 to 03:44:53 (2,114 s; the build to GDS 467 s). It
ended SIGNOFF PASS, and every project script passed::

    PASS  slack        42 of 42 items passed, 262 s
    PASS  clocks       19 of 19 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1267 s
    PASS  gatesim      24 of 24 items passed, 1313 s
    PASS  mutants      2 of 2 items passed, 1468 s
    figures: bench_symbols_per_clock=1 synth_cells=81290 die_area_um2=27736 core_area_um2=27007 cell_area_um2=13157
      wire_length_um=4.9722e+05 power_mw=168.03 period_ns=0.714 setup_slack_ns=0.01475 hold_slack_ns=0.00814
    SIGNOFF PASS demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS

Against S8 (the layout of S7): setup +14.8 ps (was +11.8), hold +8.1 ps
at FF in mode shift (was +4.2; the routed ECO put hold cells before 78
endpoints), the worst lane edge +35.4 ps of mismatch against 40 (was
+40.0), the ADC capture flops under one branch of each tree (was three).
The sign-off command's clock_skew_ns, with derates, is 41.7 ps; the
project's measurement without derates gives 30.0 ps for core_clk at SS
(294.4 to 324.4 ps, SRAM clock pins 310.4 to 320.7 ps) and bus_clk at
368.5 to 371.9 ps, mean 359.1 ps. The SLVT share is 17.39% (17,047 of
98,000 cells). The drop is 1.89% VDD and 1.96% VSS under the command's
macro charge, which is still 102.25 mW for the 12 macros, so the 'tool:'
row ir_macro_power stays; the project's check at 4 mW a macro gives 1.31%
VDD and 1.44% VSS. The hand-off views read back within 0.01 ps of the
run's slack (12 of 12 figures), and the four-state step passed on the RTL,
on the final netlist from every register unknown and from random starts
1 to 3, and failed, as it must, on the copy with the core reset cut.

The S10 build is what runs/signoff.csv, doc/capture_report.rst,
doc/interface_sheet.rst and the routed picture now come from. Commit
39945e5, after it, moves one make variable so that continuous integration
builds the final layout before its four-state run; the layout flow and its
settings did not change.

Whole run S11
-------------

``make signoff SIGNOFF_RUN=S11`` ran on a clean checkout of commit e47c781
of the utilization trial branch (synthesis at high effort and the SLVT recovery
stage, run A4 of runs/utilization.rst), from 04:48:40, in 1,885 s. Every
project script passed, but the sign-off command failed its IR check::

    FAIL  ir           1 of 2 items passed, 1117 s
            fail drop/VSS: 2.2194 % (at most 2), 15.5 mV at sram_clock13743 (156.384, 135)
    figures: bench_symbols_per_clock=1 synth_cells=78302 die_area_um2=27736 core_area_um2=27007 cell_area_um2=13299
      wire_length_um=4.763e+05 power_mw=170.04 period_ns=0.714 setup_slack_ns=0.012281 hold_slack_ns=0.007964
    SIGNOFF FAIL demod (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup was +12.3 ps and hold +8.0 ps, the SLVT share 21.99%, the capture
report 64 of 64 lane edges (worst +28.9 ps), and the project's IR check
at 4 mW a macro 1.38% VDD and 1.59% VSS. The worst points of both rails
are the north SRAM clock buffers, which flow/post_cts.tcl puts at their
macros' clock pins, in the core's top row. In S11 four of them are
BUFx12f (BUFx8 in S10), and the drop along x = 156.2 um falls from
15.5 mV in the top row (y = 135.0 um) to 11.9 mV two rows lower, and
to 10.9 mV at y = 120 um, so the top row's edge rail carries the peak. In
S10 the same buffers were its worst points as well (13.7 mV). Run A5 kept
the SRAM clock buffers six rows from the core's north and south edges,
and the peak moved with them (runs/utilization.rst), so that reading of
the top row was wrong. Main keeps the flow of S10.

Whole run S12
-------------

``make signoff SIGNOFF_RUN=S12`` ran on a clean checkout of commit 86867c6
(the flow of S10 with SLVT scan flops barred in the setup repair after the
trees, run D1 of runs/vt.rst) with an empty home folder, from 06:29:12 to
07:07:07 (2,275 s; the build to GDS 454 s). It ended SIGNOFF PASS, and
every project script passed::

    PASS  slack        42 of 42 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 1258 s
    PASS  ir           2 of 2 items passed, 1259 s
    PASS  mutants      2 of 2 items passed, 1470 s
    PASS  clocks       19 of 19 items passed, 1616 s
    figures: bench_symbols_per_clock=1 synth_cells=81290 die_area_um2=27736 core_area_um2=27007 cell_area_um2=13620
      wire_length_um=4.9023e+05 power_mw=170.62 period_ns=0.714 setup_slack_ns=0.012777 hold_slack_ns=0.005556
    SIGNOFF PASS demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS

Against S10: setup +12.8 ps (was +14.8), hold +5.6 ps at FF in mode
shift, scan_in[2] into u_mbus_pipe.stage2[3] (was +8.1), the worst lane
edge +35.5 ps (was +35.4), the SLVT share 13.19% (was 17.39%) with no
SLVT register (was 1,328), 96,993 placed cells (was 98,000) and a cell
area of 13,620 um2 (was 13,157), since more of the repair is sizing. The
drop is 1.90% VDD and 1.97% VSS under the command's macro charge, still
102.25 mW for the 12 macros, and 1.32% and 1.44% in the project's check at
4 mW a macro. core_clk reaches 318.1 ps at SS with 26.4 ps of skew without
derates (SRAM clock pins 308.0 to 317.4 ps), and the command's
clock_skew_ns, with derates, is 40.1 ps; bus_clk lies at 367.6 to
370.6 ps, mean 357.9 ps. The four-state step passed on the RTL and on the
final netlist from every register unknown and from random starts 1 to 3,
and failed, as it must, on the copy with the core reset cut. The mutant
check counted both 102 and 110 as control survivors this time (18 of 20;
S10 had set 110 aside and counted 19 of 20); both are proved equivalent
to their units (run Q3, and ``make prove-mutants`` in this run).

The S12 build is what runs/signoff.csv, doc/capture_report.rst,
doc/interface_sheet.rst and the routed picture now come from.
