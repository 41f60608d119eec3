Runs
====

Every run below was started from committed files. The P runs stop after
placement (``make place``: synthesis, floorplan, power grid, global and
detailed placement, repair) and are timed at SS with 5% OCV, the locked
uncertainties and ideal clocks; WNS, TNS and hold are the placement repair
step's own figures. The B runs go on through the clock trees, routing, the
ECO stage and the GDS, and are timed with propagated clocks and extracted
parasitics. Area is the standard-cell area after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Synthesized cells
     - Placed cells
     - WNS core / ADC A / ADC B / bus (ps)
     - TNS core (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - first full design, EQ_TAPS 16
     - placement
     - 75,184
     - 78,578
     - +11.8 / +75.4 / +75.2 / +288.7
     - 0
     - 306 buffers, worst +16 ps
     - n/a
     - n/a
     - not recorded
   * - P2
     - status link output stage
     - placement
     - 73,161
     - 77,203
     - +11.7 / +74.2 / n/r / +284.0
     - 0
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - P3
     - EQ_TAPS 18 (trial)
     - placement
     - 79,091
     - 84,294
     - +13.4 / +77.2 / +77.5 / +250.0
     - 0
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - P4, P5
     - EQ_TAPS 17; P5 rebuilt from the commit
     - placement
     - 75,689
     - 80,355
     - +14.1 / +77.5 / +81.5 / +298.1
     - 0
     - not recorded
     - n/a
     - n/a
     - 15,722
   * - P6
     - flops kept at RVT through repair
     - placement
     - 75,641
     - 80,943
     - -14.8 / +73.8 / +73.4 / +268.1
     - -529.6 (112 endpoints)
     - 507 buffers
     - 0 (trial global route)
     - n/a
     - 16,160
   * - P7
     - gain multiply split over two stages, PI filter over two stages
       (LOOP_LATENCY 8)
     - placement
     - 75,203
     - 81,242
     - -17.7 / +73.7 / +73.8 / +313.1
     - -456.1 (85 endpoints)
     - 471 buffers
     - not run
     - n/a
     - 16,203

   * - P8
     - full scan: flops swapped to RVT scan twins, 16 chains stitched
     - placement
     - 75,203
     - 86,899
     - +14.6 / +59.4 / +60.3 / +270.9
     - 0
     - 386 buffers
     - not run
     - n/a
     - 17,707
   * - B1
     - clock trees, routing, ECO, GDS; lane delay; frozen outline
     - GDS
     - 75,203
     - 92,998 (routed)
     - +9.2 / +70.5 / +84.3 / +243.0
     - 0
     - +15.3 ps at FF (core_clk), +13.8 ps worst
     - 0
     - 0
     - see backend.rst
   * - B2
     - a hold buffer on each reset bypass, for shift-mode hold
     - GDS
     - 75,203
     - 92,521 (routed)
     - +7.3 / +70.1 / +85.1 / +227.4
     - 0
     - +13.6 ps at FF, worst
     - 0
     - 0
     - as B1
   * - R1
     - gate simulation of the final netlist from random starts, no change
     - GDS
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - see reset.rst
   * - C0
     - clock measurement of the unchanged layout, with macro write clocks
       counted (runs/clocks.rst)
     - GDS
     - not recorded
     - not recorded
     - +10.9 / +132.3 / +151.1 / +226.5
     - 0
     - +14.0 ps at FF, worst
     - 2 tracks (last global route report)
     - 0
     - 18,238 (design area)
   * - V1
     - fresh build of the committed flow, Vt mix measured
     - GDS
     - 81,302
     - 93,183 (routed)
     - +13.9 at SS (sign-off, func)
     - 0
     - +13.3 ps at FF (func), -5.4 ps at FF (shift)
     - not read
     - not read
     - 13,423
   * - V2
     - SLVT recovery stage on V1's ECO database (trial)
     - ECO
     - 81,302
     - 93,183
     - +3.0 at SS (flow)
     - 0
     - +14.0 ps at FF (func)
     - n/a
     - n/a
     - not read
   * - G0
     - the grid of B1, IR check alone (runs/grid.rst)
     - GDS
     - 81,302
     - 93,183 (routed)
     - +10.9 at SS (flow)
     - 0
     - not read
     - 2 tracks
     - 0
     - not read
   * - G1
     - M8/M9 mesh at 5.2 um, M6/M7 over the macros (runs/grid.rst)
     - GDS
     - 81,302
     - not read
     - +9.4 at SS (flow)
     - 0
     - not read
     - 1 track
     - 0
     - not read
   * - K2
     - G1 grid with the source points on its straps, shift hold repair
       after the clock trees (runs/shift_hold.rst, runs/grid.rst)
     - GDS
     - 81,302
     - 91,540 (placed)
     - +11.3 at SS (sign-off); +128.7 / +157.7 / +231.3 (flow)
     - 0
     - +16.9 ps at FF (func, flow); shift met (sign-off)
     - 2 tracks
     - 0
     - 18,385 (design area)
   * - R4
     - power-up task drops words taken before the reset gate closes
       (runs/reset.rst)
     - gate simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - S4
     - whole ``make signoff`` on a clean checkout of 55a26f0
       (runs/signoff.rst, runs/release.rst)
     - GDS and whole sign-off
     - 81,290
     - 91,540 (placed, K2 flow)
     - +15.7 at SS (sign-off, all clocks)
     - 0
     - +4.3 ps worst (sign-off, both modes)
     - 2 tracks (K2 flow)
     - 0
     - 13,328 (cell area)

   * - M0, M1
     - mutant check before and after the survivor and reset tests
       (runs/mutants.rst)
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Q0 to Q3, H1, T1
     - proofs of mutants 102 and 110, hand mutants of the low LMS bits
       against the tap check, the bench at 8d2cf25 (runs/mutants.rst)
     - proofs, bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E0, I0
     - fresh build of 076e8bd; electrical and IR checks alone
       (runs/slew.rst, runs/grid.rst)
     - GDS
     - 81,290
     - not read
     - +9.6 at SS (flow)
     - 0
     - +13.8 ps at FF (flow)
     - not read
     - not read
     - not read
   * - F1
     - test_mode nets repaired with the case analysis lifted, sized last
       bus_clk delay buffer (runs/slew.rst, runs/clocks.rst), views
       read-back H13 (runs/handoff.rst)
     - GDS, sign-off electrical, slack, clocks
     - 81,290
     - 92,502 (routed, without fill and taps)
     - +10.7 at SS (sign-off, all clocks)
     - 0
     - +3.4 ps worst (sign-off, both modes)
     - 1 track
     - 0
     - 18,166 (design area with macros)
   * - G3, D3
     - F1 with wide M5 and dense M6 straps over the macros (runs/grid.rst)
     - GDS, sign-off IR, drc, lvs, routing, grid
     - 81,290
     - 94,222 (routed, without fill and taps)
     - +9.4 at SS (flow)
     - 0
     - +11.4 ps at FF (flow)
     - 3 tracks
     - 0
     - 17,807 (design area with macros)
   * - W1 to W7
     - the project's own static IR check on G3's layout (runs/ir_check.rst)
     - IR check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - S5
     - whole ``make signoff`` on a clean checkout of 847c985
       (runs/signoff.rst)
     - GDS and whole sign-off
     - 81,290
     - not read
     - +15.3 at SS (sign-off, all clocks)
     - 0
     - -2.7 ps (sign-off, shift at FF, mbus_in)
     - not read
     - 0
     - 12,992 (cell area)
   * - G4
     - G3 with M8 of 2.0 um at 6.25 um over the bump rows (runs/grid.rst)
     - GDS, sign-off IR
     - 81,290
     - not read
     - +9.2 at SS (flow)
     - 0
     - +11.7 ps at FF (flow)
     - 8 tracks
     - not read
     - not read
   * - F2, G6
     - SRAM clocks beside their nearest leaf, strong test_mode driver,
       shift hold margin 25 ps; F2 on the grid of F1, G6 on that of G4
       (runs/slew.rst, runs/grid.rst)
     - GDS; G6 sign-off electrical, slack, clocks, IR
     - 81,290
     - not read
     - F2 +5.2 (flow); G6 +13.8 at SS (sign-off)
     - 0
     - F2 +19.2 ps at FF (flow); G6 +8.4 ps (sign-off)
     - not read
     - not read
     - not read
   * - G7
     - G6 with M5 core straps at 2.7 um (runs/grid.rst)
     - GDS, sign-off IR, electrical, slack, clocks, drc, routing, grid
     - 81,290
     - not read
     - +16.4 at SS (sign-off)
     - 0
     - +1.2 ps (sign-off, shift at FF, scan_in)
     - 1 track
     - 0
     - not read
   * - S6
     - whole ``make signoff`` on a clean checkout of 79d6777
       (runs/signoff.rst)
     - GDS and whole sign-off (SIGNOFF PASS; capture measurement failed)
     - 81,290
     - not read
     - +16.4 at SS (sign-off, all clocks)
     - 0
     - +1.2 ps (sign-off, shift at FF)
     - 1 track
     - 0
     - 13,168 (cell area)
   * - G8
     - G7 with the lane trim (runs/lanes.rst)
     - GDS, sign-off IR, slack, electrical, capture measurement
     - 81,290
     - not read
     - +11.8 at SS (sign-off)
     - 0
     - +4.2 ps (sign-off, shift at FF)
     - not read
     - not read
     - not read
   * - S7
     - whole ``make signoff`` on a clean checkout of da7d4d2
       (runs/signoff.rst, runs/release.rst)
     - GDS and whole sign-off (SIGNOFF PASS, every project script passed)
     - 81,290
     - not read
     - +11.8 at SS (sign-off, all clocks)
     - 0
     - +4.2 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,198 (cell area)

   * - S8
     - whole ``make signoff`` on a clean checkout of d2832bc, with the
       four-state run of the final netlist (runs/reset.rst)
     - GDS and whole sign-off (SIGNOFF PASS, every project script passed)
     - 81,290
     - not read
     - +11.8 at SS (sign-off, all clocks)
     - 0
     - +4.2 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,198 (cell area)
   * - L1
     - d2832bc with the lane trim aimed at -15 ps (runs/lanes.rst)
     - GDS, capture measurement
     - 81,290
     - not read
     - +7.0 at SS (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
   * - L2
     - L1 with one capture branch for each ADC (runs/lanes.rst)
     - GDS, capture measurement
     - 81,290
     - not read
     - +11.3 at SS (flow)
     - 0
     - +19.8 ps (flow, bus_clk at FF)
     - 1 track
     - 0 (router)
     - not read
   * - S9
     - whole ``make signoff`` on a clean checkout of 99e976b, the flow of
       L2 (runs/signoff.rst)
     - GDS and whole sign-off (SIGNOFF FAIL: nine checks, eight of them on
       branch buffers named like their nets; four-state and ir-check
       failed on the same names)
     - 81,290
     - not read
     - +15.9 at SS (sign-off)
     - 0
     - -2.8 ps (sign-off, shift at FF, mbus_in[11])
     - not read
     - 0
     - 13,153 (cell area)
   * - L3
     - L2 with the branch nets named apart (runs/shift_hold.rst)
     - GDS, sign-off slack, four-state run
     - 81,290
     - not read
     - +15.9 at SS (sign-off)
     - 0
     - -2.7 ps (sign-off, shift at FF, 22 ends)
     - not read
     - not read
     - not read
   * - L4
     - L3 with the shift-mode hold ECO (runs/shift_hold.rst)
     - ECO, GDS, sign-off slack, parasitics, electrical, routing
     - 81,290
     - not read
     - +14.8 at SS (sign-off)
     - 0
     - +8.1 ps (sign-off, shift at FF)
     - not read
     - 0 (sign-off routing check)
     - not read
   * - S10
     - whole ``make signoff`` on a clean checkout of 4ce5d8c, the flow of
       L4 (runs/signoff.rst, runs/release.rst)
     - GDS and whole sign-off (SIGNOFF PASS, every project script passed)
     - 81,290
     - 98,000
     - +14.8 at SS (sign-off, all clocks)
     - 0
     - +8.1 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,157 (cell area)
   * - A1
     - f8e4df5 with synthesis at high effort (runs/utilization.rst)
     - GDS, sign-off slack, clocks, measurements
     - 78,314 (synthesis' count)
     - 94,767
     - +12.9 at SS (sign-off)
     - 0
     - +8.0 ps (sign-off, shift at FF)
     - not read
     - 0 (sign-off routing check)
     - 13,299 (cell area); SLVT 28.56%, fails
   * - A2
     - f8e4df5 with synthesis for area (runs/utilization.rst)
     - GDS, measurements
     - 81,290 (netlist unchanged)
     - 98,000
     - not read
     - not read
     - not read
     - not read
     - not read
     - 13,156 (cell area)
   * - A3
     - f8e4df5 with synthesis at high effort in RVT and LVT
       (runs/utilization.rst)
     - GDS, measurements
     - 86,151 (synthesis' count)
     - 101,440
     - not read
     - not read
     - not read
     - not read
     - not read
     - 13,349 (cell area); SLVT 12.16%
   * - A4
     - A1 with the SLVT recovery stage, trial commit 7f46b8c
       (runs/utilization.rst)
     - GDS, capture report, measurements, flow check
     - 78,314 (synthesis' count)
     - 94,767
     - +8.2 at SS (flow)
     - 0
     - not read
     - not read
     - 0 (router)
     - SLVT 21.99%
   * - S11
     - whole ``make signoff`` on a clean checkout of trial commit e47c781,
       the flow of A4 (runs/signoff.rst)
     - GDS and whole sign-off (SIGNOFF FAIL: IR drop on VSS 2.22%; every
       project script passed)
     - 78,302
     - 94,767
     - +12.3 at SS (sign-off)
     - 0
     - +8.0 ps (sign-off)
     - not read
     - 0
     - 13,299 (cell area)
   * - A5
     - S11 with the SRAM clock buffers off the edge rows, trial commit
       8cb0990 (runs/utilization.rst)
     - GDS, capture report, sign-off IR and slack
     - 78,314 (synthesis' count)
     - 96,610
     - +19.1 at SS (sign-off)
     - 0
     - +6.6 ps (sign-off)
     - not read
     - not read
     - IR 2.06% VDD, 2.13% VSS, fails; lanes 63 of 64
   * - D1
     - 0dc967d with SLVT scan flops barred in the setup repair after the
       trees, commit 86867c6 (runs/vt.rst)
     - GDS, capture report, measurements, sign-off IR and slack
     - 81,290
     - 96,993
     - +12.8 at SS (sign-off)
     - 0
     - +5.6 ps (sign-off, shift at FF)
     - not read
     - not read
     - SLVT 13.19%, 0 SLVT registers
   * - S12
     - whole ``make signoff`` on a clean checkout of 86867c6, the flow of
       D1 (runs/signoff.rst, runs/release.rst)
     - GDS and whole sign-off (SIGNOFF PASS, every project script passed)
     - 81,290
     - 96,993
     - +12.8 at SS (sign-off, all clocks)
     - 0
     - +5.6 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,620 (cell area)
   * - T2, M2, T5 to T7, M4
     - the soft_hold run on the RTL of release 1.4, one edge off against
       the earlier edge W (41b0481) and passing at bc8eb2f, and on release
       1.3's RTL (Soft output hold runs)
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - Y1 to Y4
     - rebuilds in a used build folder, before and after the stage stamps
       (Rebuilds in a used build folder)
     - GDS
     - 81,290
     - 96,993 (Y2 96,964)
     - +9.1 at SS (flow, ECO start); Y2 +7.5
     - 0
     - +21.4 ps at FF (flow, ECO start); Y2 +15.8 ps
     - not read
     - not read
     - not read
   * - J1
     - hold cells of S12 by stage, mode, corner and path class, no change
       (Hold cells of run S12)
     - measurement (``make hold-cells``)
     - 81,290
     - 96,993
     - not read
     - not read
     - 9,188 hold cells, 6,865 of them would meet hold without them
     - n/a
     - n/a
     - n/a
   * - E1
     - ``make eco-signoff`` on a clean checkout of 370e199: release 1.3
       rebuilt, the functional ECO of release 1.4 and the spares, the
       ECO's whole sign-off run (Functional ECO of release 1.4)
     - ECO layout and whole sign-off (SIGNOFF FAIL: equiv of the new
       RTL's netlist; views-check and ir-check failed on project files)
     - 81,061 (new RTL)
     - 98,037
     - +12.7 at SS (sign-off, all clocks)
     - 0
     - +5.3 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,732 (cell area)
   * - Z1
     - sign-off slack of release 1.3's layout, rebuilt in E2 with S12's
       DEF, for the ECO's before and after table (Slack by mode and
       corner)
     - slack only (``--only slack``, 42 of 42)
     - 81,290
     - 96,993
     - +12.8 at SS (sign-off, all clocks)
     - 0
     - +5.6 ps (sign-off, shift at FF)
     - n/a
     - n/a
     - n/a
   * - E2
     - ``make eco-signoff`` on a clean checkout of 7e59b2a, with release
       1.3's netlist and the patch as the synthesized netlist (Functional
       ECO of release 1.4); release 1.4
     - ECO layout and whole sign-off (SIGNOFF PASS, every project script
       passed)
     - 81,638 (release 1.3's with the patch)
     - 98,037
     - +12.7 at SS (sign-off, all clocks)
     - 0
     - +5.3 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,732 (cell area)

   * - B0
     - ``make signoff`` on a clean checkout of 542da1d: today's RTL
       through the full flow of release 1.3, the start of release 1.5
       (runs/recovery.rst, runs/power.rst)
     - GDS and whole sign-off (SIGNOFF FAIL: ir, VSS 2.19% at an SRAM
       clock buffer; electrical, 8 cfg_data ports without a buffer);
       every project script passed
     - 81,061
     - 98,042
     - +13.1 at SS (sign-off, all clocks)
     - 0
     - +8.6 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,753 (cell area)
   * - J2
     - ``make hold-cells`` on B0's layout: 10,200 hold cells by stage,
       mode, corner and path class
     - measurement only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - X1
     - release 1.5's flow and RTL, first trial: SRAM clock gates hung
       bare on the tree, shift-mode port paths repaired before routing
     - GDS (router's timing only)
     - not recorded
     - not recorded
     - +7.5 (router)
     - 0
     - +7.3 ps (router, func at FF); 2,639 hold cells
     - not read
     - not read
     - not read
   * - X2
     - X1 with a buffer after each SRAM clock gate and only the bus,
       east and scan ports in the shift hold repair
     - routed ECO (stopped: 55 opens on port nets, extraction refused)
     - not recorded
     - not recorded
     - +9.3 (router, routed ECO)
     - 0
     - +6.0 ps (router, func at FF)
     - not read
     - n/a
     - not read
   * - X3
     - X2 with the shift-mode port paths left to the routed shift ECO,
       port buffers kept, port nets rerouted in the routed ECO and a
       10 ps setup margin
     - GDS; sign-off slack, electrical, power and IR passed
       (``--only``)
     - not recorded
     - not recorded
     - +19.3 (router)
     - 0
     - +10.3 ps (router, func at FF); 1,358 hold buffers
     - not read
     - not read
     - not read
   * - S13
     - ``make signoff`` on a clean checkout of efd16a5, release 1.5's
       first whole run
     - GDS and whole sign-off, stopped after its first checks (electrical
       failed: 0.47 ns slew at two clock mux select pins; measure failed:
       core_clk insertion 395.4 ps at SS)
     - 81,030
     - not read
     - not read
     - 0
     - not read
     - not read
     - 0
     - not read
   * - S15
     - S13 with a buffer on each SRAM clock tap and the test_mode drivers
       kept (5093c80)
     - GDS and whole sign-off, stopped (parasitics and rtl failed on the
       tap nets, named like their buffers; hold shift FF -3.5 ps;
       SLVT 26.78%)
     - 81,030
     - 92,373
     - +16.4 (router)
     - 0
     - -3.5 ps (sign-off, shift at FF)
     - not read
     - 0
     - not read
   * - S18
     - S15 with tap nets of their own, BUFx4 taps, setup repairs at 0 ps
       and a second round of the shift ECO (286ac09)
     - GDS, stopped in the project scripts (capture report: 11 ADC B lane
       edges over 40 ps at SS, +42.3 ps worst)
     - 81,030
     - not read
     - +8.3 (router)
     - 0
     - +9.4 ps (router, func at FF)
     - not read
     - not read
     - not read
   * - S19
     - ``make signoff`` on a clean checkout of 321a03b, the lane trims
       aimed at -22 ps; release 1.5
     - GDS and whole sign-off (SIGNOFF PASS, every project script passed)
     - 81,030
     - 91,552
     - +13.4 at SS (sign-off, all clocks)
     - 0
     - +6.9 ps (sign-off, func and shift at FF)
     - not read
     - 0
     - 13,392 (cell area)
   * - J4
     - ``make hold-cells`` on S19's layout: 1,629 hold cells
     - measurement only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E3
     - ``make eco-signoff`` on a clean checkout of 2665f45, the final commit
       of release 1.5: release 1.4 rebuilt with release 1.3's flow
       settings and release 1.4's RTL
     - ECO layout and whole sign-off (SIGNOFF PASS, every project script
       passed; runs/signoff.csv rows equal E2's)
     - 81,638 (release 1.3's with the patch)
     - 98,037
     - +12.7 at SS (sign-off, all clocks)
     - 0
     - +5.3 ps (sign-off, shift at FF)
     - not read
     - 0
     - 13,732 (cell area)
   * - R15
     - clean rebuild of 321a03b (release 1.5) with ``make gds`` and
       ``signoff run signoff/demod.toml --record``, for the hashes of the
       metal-only ECO's start, since S19's were not kept
     - whole sign-off (SIGNOFF PASS); runs/signoff.csv demod rows equal
       S19's in every figure; the hashes in eco/metal_start.sha256; the
       worst endpoints in runs/worst_paths_release15.rst
     - 81,030
     - 91,552
     - +13.4 at SS (sign-off)
     - 0
     - +6.9 ps (sign-off, FF)
     - not read
     - 0
     - 13,392 (cell area)
   * - E4
     - ``make eco-signoff`` on a clean checkout of e4f6a58, with release
       1.6's RTL change taken back too
     - ECO layout and whole sign-off of release 1.4 (SIGNOFF PASS, every
       project script passed; runs/signoff.csv rows unchanged), 38 min
     - 81,638
     - 98,037
     - +12.7 at SS (sign-off)
     - 0
     - +5.3 ps (sign-off)
     - not read
     - 0
     - 13,732 (cell area)
   * - N1
     - ``make metal-signoff`` on a clean checkout of 2a0c523, the first
       whole run of release 1.6's metal-only ECO
     - stopped during the sign-off run: size and equiv could not read the
       patched netlist (a tie cell and a net of one name); frozen, slack,
       LVS, electrical, routing and the other checks that ended had
       passed; the rebuilt start had S19's hashes
     - not recorded
     - 91,552
     - not recorded
     - 0
     - not recorded
     - not read
     - 0
     - 13,392
   * - N2
     - ``make metal-signoff`` on a clean checkout of 9dae724: release 1.5
       rebuilt and checked by hash, the metal-only ECO of CONTROL bit 7
     - ECO layout and whole sign-off (SIGNOFF PASS, every project script
       passed); 0 cells added, removed, resized or moved, 28 nets
       rerouted, masks V1 to M4 changed; 2,142 s
     - 81,041 (release 1.5's with the spares)
     - 91,552
     - +13.4 at SS (sign-off)
     - 0
     - +6.9 ps (sign-off, FF)
     - not read
     - 0
     - 13,392
   * - E5
     - ``make eco-signoff`` on a clean checkout of 80bed73 (the rebuild and
       ECO layout made first by ``make eco-layout``)
     - ECO layout and whole sign-off of release 1.4 (SIGNOFF PASS, every
       project script passed; runs/signoff.csv rows unchanged), 1,726 s
     - 81,638
     - 98,037
     - +12.7 at SS (sign-off)
     - 0
     - +5.3 ps (sign-off)
     - not read
     - 0
     - 13,732 (cell area)

   * - HN0
     - flow release 1.6 (routed timing ECO to 40 ps, shift ECO reroutes
       every net) on the RTL of c567fb8, for comparison
     - through GDS, ``signoff run --only slack`` and ``--only power``;
       612 cells added by the timing ECO, 99,685 nets routed again
     - 81,734
     - not read
     - +23.1 at SS (sign-off)
     - 0
     - +6.1 ps (sign-off, FF)
     - not read
     - 0
     - not read
   * - HN1 to HN3
     - flow release 1.7 as built up: held-net routed ECOs (HN1, c567fb8),
       the routed lane trim and nets left without wires (HN2, 381c65b),
       rule faults against held wires and no SLVT register (HN3, 94d762f)
     - through GDS; HN2 and HN3 also ``signoff run --only
       slack,electrical,parasitics`` (and clocks in HN2, power in HN3)
     - 81,734
     - 90,576 (HN3)
     - +17.0 at SS (HN3, sign-off)
     - 0
     - +6.3 ps (HN3, sign-off, FF)
     - not read
     - 0
     - 13,251 (HN3)
   * - AL1
     - ``make signoff`` on a clean checkout of 0350e85, release 1.7
     - whole sign-off (SIGNOFF PASS, every project script passed), 2,555 s
     - 81,734
     - 90,576
     - +17.0 at SS (sign-off)
     - 0
     - +6.3 ps (sign-off, shift FF)
     - not read
     - 0
     - 13,251 (cell area)
   * - AL2 to AL4
     - the release run on AL1's build, and ``make metal-signoff`` and
       ``make eco-signoff`` on today's checkout (runs/release.rst)
     - release run; whole runs of releases 1.6 and 1.4
     - see runs/release.rst
     -
     -
     -
     -
     -
     -
     -
   * - SG0
     - AL1's layout timed with the 1.50 GHz constraints (runs/speed_grade.rst)
     - ``signoff run signoff/demod_fast.toml --only`` on AL1's build
     - 81,734
     - 90,576
     - -31.0 at SS (sign-off, 1.50 GHz), 1,945 endpoints
     - -31,030
     - not read
     - not read
     - not read
     - 13,251
   * - SG1
     - flow release 1.8, first cut: synthesis and repairs at 666 ps
     - through detailed routing; the routed ECO stopped in its lane trim
     - 83,784
     - not read
     - +1.3 at SS (router, 1.50 GHz)
     - 0
     - +7.5 ps (router, FF)
     - not read
     - not read
     - not read
   * - SG2
     - SG1 with the lanes' nets barred from repair
     - through GDS, ``signoff run --only`` at both grades
     - 83,784
     - 93,348
     - +12.3 (1.50 GHz), +19.2 (1.40 GHz) at SS (sign-off)
     - 0
     - +6.6 ps (sign-off, shift FF)
     - not read
     - 0
     - not read; SLVT 29.02%
   * - SG3
     - SG2 with the logic VT step to 22% (flow/logic_vt.tcl)
     - through GDS, ``signoff run --only`` at both grades
     - 83,784
     - 93,348
     - +12.4 (1.50 GHz), +19.2 (1.40 GHz) at SS (sign-off)
     - 0
     - +6.5 ps (sign-off, shift FF)
     - not read
     - 0
     - 13,522; SLVT 22.00%
   * - FG1
     - ``make signoff`` on a clean checkout of 93a99f4, release 1.8
     - whole sign-off at both grades (SIGNOFF PASS twice, every project script passed), 3,969 s
     - 83,784
     - 93,348
     - +12.4 (1.50 GHz), +19.2 (1.40 GHz) at SS (sign-off)
     - 0
     - +6.5 ps (sign-off, shift FF)
     - not read
     - 0
     - 13,522 (cell area)
   * - FG2, FG3, FR1, FM1, FM2, FE2
     - the release runs of both grades on FG1's build, the rebuild of release 1.7, and ``make metal-signoff`` and ``make eco-signoff`` on today's checkout (runs/release.rst)
     - release runs; rebuild; whole runs of releases 1.6 and 1.4
     - see runs/release.rst
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - FS1
     - release 1.8's RTL and flow, scan checks on the final DEF (43e1aa3)
     - through GDS, scan checks
     - 83,784
     - as FG1
     - as FG1
     - 0
     - as FG1
     - as FG1
     - 0
     - as FG1
   * - FS2
     - the RTL of the first specification change of release 1.9 (c9b84d7), flow release 1.8
     - stopped in the held ECO's route (no access point on a resized register)
     - 86,293
     - not read
     - +2.5 (core, router, after routing)
     - 0
     - not read
     - 1 track
     - not reached
     - not read
   * - FS3
     - FS2 with flow release 1.9 (registers kept in the held ECO)
     - through GDS, scan checks
     - 86,293
     - not read
     - +3.4 (core, router, final)
     - 0
     - +10.0 ps (router, FF)
     - not read
     - 0
     - not read; SLVT 17.90%
   * - FS4
     - the RTL of the reviewed specification (cf4a21b)
     - through GDS, scan checks
     - 87,220
     - not read
     - -10.0 (core, router, final; three configuration port paths)
     - -14.2
     - +10.0 ps (router, FF)
     - not read
     - 0
     - not read
   * - FS5
     - the parser's word register without its enable (2a71741)
     - through GDS, scan checks
     - 88,067
     - not read
     - +11.2 (core, router, final)
     - 0
     - +10.2 ps (router, FF)
     - 1 track
     - 0
     - not read; SLVT 22.00%
   * - FN1
     - ``make signoff`` on a clean checkout of 91e91a3, release 1.9
     - whole sign-off at both grades (SIGNOFF PASS twice, every project script passed), 4,942 s
     - 88,055
     - 97,655
     - +12.9 (1.50 GHz), +60.9 (1.40 GHz) at SS (sign-off)
     - 0
     - +7.2 ps (sign-off)
     - not read
     - 0
     - 14,129 (cell area)
   * - af30b06
     - ``make signoff`` without a run name on a clean checkout of af30b06
     - whole sign-off of all four configurations (SIGNOFF PASS for demod,
       demod_fast, demod_eco and demod_metal, every project script
       passed), 10,286 s; recorded figures unchanged
     - 88,055
     - 97,655
     - +12.9 (1.50 GHz), +60.9 (1.40 GHz) at SS (sign-off)
     - 0
     - +7.2 ps (sign-off)
     - not read
     - 0
     - 14,129 (cell area)
   * - 30065e4
     - ``make eco-signoff`` and ``make metal-signoff`` on a clean checkout
       of 30065e4
     - whole runs of releases 1.4 and 1.6 from today's checkout
     - see runs/release.rst
     -
     -
     -
     -
     -
     -
     -
   * - 3f85604
     - ``make signoff`` without a run name on a clean checkout of 3f85604,
       with the hold uncertainty of the 32 half-cycle capture flops
     - whole sign-off of all four configurations (SIGNOFF PASS for demod,
       demod_fast, demod_eco and demod_metal, every project script
       passed), 10,242 s; recorded figures unchanged
     - 88,055
     - 97,655
     - +12.9 (1.50 GHz), +60.9 (1.40 GHz) at SS (sign-off)
     - 0
     - +7.2 ps (sign-off)
     - not read
     - 0
     - 14,129 (cell area)

Records
-------

* sizing.rst: the first synthesis, the growth to placement and the choice
  of EQ_TAPS (P1 to P5).
* placement.rst: the placed design, its density map and timing (P5 to P7).
* measurements.rst: the project's own measurements on the flow's default
  clock tree.
* backend.rst: the first full pass to GDS, the clock trees, the lane
  delay and the cell mix (B1).
* clocks.rst: what the bus_clk figures count, the macro write clocks
  in the measurement, the clock figures of run C0, the finer last
  bus_clk delay step (F1) and the SRAM clock pins of AL1's routed layout
  (MC1, MC2).
* macro_clocks_1400.rst and macro_clocks_1500.rst (generated): the lead,
  slew and hold of every SRAM clock pin at SS, TT and FF at each grade, on
  FG1's layout (MC3, MC4; AL1's, MC1 and MC2, in runs/clocks.rst).
* signoff.rst: the first whole sign-off run (S1), the slack run of
  the rebuilt design (S2) and the whole runs S4 to S12.
* grid.rst: the power grid and the static IR drop (G0, G1, K2, I0, G3, G4, G6, G7).
* shift_hold.rst: hold of mode shift, its repair after the clock trees (K2)
  and the routed ECO of its port paths (S9, L3, L4).
* reset.rst: the power-up reset from a random start and the four-state run
  of the final netlist (R1 to R5, S8).
* vt.rst: the SLVT share by unit and kind of cell, the recovery stage (V1,
  V2) and the scan flops of the setup repair after the trees (D1, S12).
* slew.rst: the slew of the test_mode net and its repair (E0, F1, S5, G6).
* lanes.rst: the per-lane trim of the ADC capture paths and the capture
  branch (S6, G8, L1, L2), and the trim chosen on routed timing (LT0 to
  LT3, HN2, HN3).
* held_route.rst: the routed ECOs on held nets of flow release 1.7, against
  flow release 1.6 (HN0 to HN3).
* utilization.rst: the starting utilization in the frozen outline, three
  synthesis settings (A1 to A3) and the trial of high effort with SLVT
  recovery (A4, S11, A5).
* ir_check.rst: the project's own static IR check at the specification's
  macro power (W1 to W7).
* reproducibility.rst: rebuilds in a used build folder, the cause of run
  A4's other layout and the stage stamps (Y1 to Y4).
* hold_cells.rst: the hold cells of S12 by stage, mode, corner and path
  class, and why mode func times the SI pins (J1).
* mutants.rst: the tests for the mutant survivors and the resets applied
  alone, and the mutant check before and after them (M0, M1); the proofs
  of mutants 102 and 110 (Q0 to Q3), the hand mutants against the tap
  check (H1) and the bench run after them (T1), and the review draws of
  seeds 1 to 4 before and after their tests (RD1 to RD8).
* eco.rst: the functional ECO of release 1.4 on release 1.3's layout, the
  spares, the before and after table and the trees and lanes compared with
  release 1.3 (E1, E2, Z1), and the same rebuilt from today's checkout
  (af30b06, 30065e4, 3f85604).
* release.rst: the whole runs and release runs of each release (S7, S10,
  S12, E2, S19, N2, E5, AL1 to AL4, FG1 to FG3, FR1, FM1, FM2, FE2, FN1,
  af30b06, 30065e4, 3f85604).
* recovery.rst: the area and power recovery of release 1.5, its plan,
  the trial runs and the before and after table (B0, J2, X1 to X3, S13,
  S15, S18, S19, J4).
* power_release15.rst: the power of whole run S19 by class, unit, macro
  and register bank (S19).
* power.rst: the power of whole run B0 by class, unit, macro and register
  bank, with the load share of every bank in the workload, the cell area by
  class and the parts that could be recovered (B0).
* metal_eco.rst: the metal-only ECO of release 1.6 on release 1.5's
  layout, its plan, the changes after review and trials, and the result
  against release 1.5 (R15, N1, N2), and the same rebuilt from today's
  checkout (af30b06, 30065e4, 3f85604).
* mask_changes_release16.rst (generated): the GDS layers that the ECO
  changed (N2); mask_changes_method.rst: how the table is made and checked.
* worst_paths_release15.rst, worst_paths_release16.rst,
  worst_paths_release17.rst, worst_paths_release18_1400.rst,
  worst_paths_release18_1500.rst, worst_paths_release19_1400.rst and
  worst_paths_release19_1500.rst (generated): the ten worst setup and hold
  endpoints of each mode at SS and FF (R15, N2, AL1, FG1 and FN1 at each
  grade).
* speed_grade.rst: the 1.50 GHz grade's trials from release 1.7's layout
  to release 1.8, the lane nets' bar and the logic VT step, and the setup
  endpoints by path class, in speed_grade_classes.rst (generated) (SG0 to
  SG3, FG1).
* soft_hold.rst: the soft output hold run on the RTL of release 1.4 and on
  release 1.3's, before and after edge W moved to the second edge after the
  closing check word (T2, T5 to T7), and the mutant check with it (M2, M4).
* release19.rst: the layout trials of release 1.9's RTL and flow, the
  registers kept in the held ECO and the configuration port paths (FS1 to
  FS5).
* acquisition.rst: carrier acquisition against start phase on the
  reference model, at the reset settings and with the loop alone, and the
  bring-up of the interface specification, steps 3 to 5 with the stitch
  right, from 72 start phases (AQ1, AQ2).
