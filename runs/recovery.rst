Area and power recovery of release 1.5
======================================

Release 1.5 is the full flow from today's RTL with what release 1.4's
layout carries without need taken back: hold cells that no path needs,
registers in LVT where RVT meets the setup margin, and clock edges that
reach memories and registers in cycles that do nothing. The outline stays
frozen (27,736 um2 die) and every target of the specification still
holds. Run B0, the full flow of today's RTL with the flow of release 1.3,
is the starting point (runs/power.rst, runs/hold_cells.rst).

Plan
----

Hold margin
   Every hold repair aims at one margin, 10 ps in the flow's own timing,
   and pads no endpoint that already meets it. The job keeps at least
   5 ps of hold at sign-off in both modes at SS, TT and FF. On the hold
   paths of release 1.3 the flow's routed timing read between 4.6 ps more
   and 3.3 ps less slack than sign-off's extraction (run J1), so the
   routed repair needs 5 + 4.6, rounded up to 10 ps. The earlier stages
   time estimated parasitics, which are further off, but whatever they
   leave short is repaired again after the global route and after
   detailed routing, against the same margin. This replaces the 25 ps of
   the shift hold repair and the 5 ps plus the router's padding of the
   func repairs.

Repairs that add hold cells unasked
   The placement repair times ideal clocks, where only the library hold
   and the uncertainty count, so it repairs setup only and leaves hold to
   the clock tree stage. The func setup repair after the shift hold repair
   and the global route repair keep no hold in hand beyond the margin
   (the router's option for endpoints that miss the margin only).

Scan-chain hops
   A hop's hold check is the same in both modes: the SDFH cell's SI check
   holds in mode func as well, and the launching and capturing flops sit
   on the same leaf of one domain's tree in both modes. Every repair
   therefore times the SI pins like any other pin, at the one margin, and
   no timing exception is added. Without the 25 ps margin most hops need
   no cell (J1: 6,358 of 6,405 hop cells are not needed at 0 ps, and the
   median hop keeps about 19 ps at FF without a cell).

SRAM input pins
   Every macro input needs 50 ps of hold after the macro's clock edge.
   Each capture macro gets its own clock gate, enabled by the macro
   select (below), and the gate's clock pin is taken from the register
   tree one or more levels above the leaves, so that the macro's edge
   arrives earlier than its launching registers' edges. The branch is
   chosen after the tree from the measured arrivals, aiming for an edge
   about 30 ps early at FF. Write setup into the macro loses that much,
   the read path gains it. Write and read setup at SS and the gate's
   enable setup are checked on the routed layout. The two delay line
   register files keep a buffer beside a leaf, moved up the tree the same
   way.

Port hold
   The memory-bus, scan and east inputs keep the cells that their
   minimum input delays need. The constraints state where each minimum
   input delay comes from.

Register and clock-tree threshold voltage
   After routing, each LVT register goes back to RVT where every path
   through it keeps at least 15 ps of setup at SS in the router's timing
   (the job's 10 ps and 5 ps for the difference from sign-off's
   extraction) and the margin of hold,
   since an RVT and an LVT cell share the footprint and the wires stay.
   The LVT registers that stay are listed by unit with the slack that
   needs them. No register is SLVT. The clock tree keeps LVT buffers if
   RVT ones would break the 380 ps insertion limit at SS.

Clock gating
   The power record (runs/power.rst) shows where clock edges do no work.
   Each of the ten capture macros is clocked on every core_clk edge,
   although its select is high only while the calibrator writes or
   reads it, and the command charges each macro clock edge at the macro's
   Liberty energy. The SRAM wrappers gate the macro clock with the select
   through the clock_gate wrapper, so the macro sees exactly the edges in
   which its chip enable is high, as before. In mode shift scan_en opens
   the gate. The delay-line register files read and write on every cycle
   and stay ungated.

Spares
   The spare clusters of release 1.4 (same mix, one cluster per 20 x 20
   um, tied, fixed and never SLVT) are placed by the flow after the clock
   tree stage, so that the layout of release 1.5 can take a metal-only
   fix.

Release 1.3's settings
   A flow setting names the release whose flow runs. Release 1.3's keeps
   every setting and step as it was, so that the ECO of release 1.4 still
   rebuilds release 1.3's layout bit for bit.

Changes after the review and the trial runs
-------------------------------------------

The plan above is the one that was reviewed (doc/design_review.rst,
Review of the recovery of release 1.5). The review, three trial runs of
the full flow (X1 to X3) and the whole runs S13, S15 and S18 changed it as
follows. Runs S14, S16 and S17 were stopped during their build, each when
an earlier run showed a fault that it would repeat.

SRAM clock branches
   A clock gate alone cannot drive a 25 fF macro clock pin within the
   clock slew limit, and run X1, which hung the bare gates on the tree,
   clocked the register files up to 97 ps late at FF. Each gate now moves
   to its macro's clock pin and drives it through a buffer of the nearest
   leaf's size. The gate climbs the tree until the macro's edge leads the
   mean arrival of the registers that launch into that macro, not of all
   core_clk registers, by 30 ps at FF and at SS. In run X3 the leads were
   31.0 to 78.7 ps at FF and 55.2 to 129.3 ps at SS.

Register files
   The delay-line register files write one word and read one word every
   fourth sample, so their wrapper gates the write clock with the write
   enable and the read clock with the read enable, as the capture macros
   are gated with their select. A read clock that stops leaves the
   macro's last word on its outputs, which the wrapper samples only in
   the cycle after a read. scan_en reaches them through the stitcher.

Shift-mode port paths
   Run X1 repaired the shift-mode paths of every input port before
   routing. The clock tree stage's estimates put the ADC capture flops
   and the bus registers up to 127 ps late in mode shift, because the
   scan_clk net to the test clock muxes is a long unbuffered wire there,
   and the cells that the repair added broke func setup by up to 326 ps.
   Run X2, with the bus, east and scan ports only, still broke it by
   191 ps. The port paths of mode shift therefore stay with the routed
   shift ECO, as in release 1.3, which times them with sign-off's
   extraction. That ECO now puts one hold cell in front of an endpoint
   for each 12 ps that the endpoint lacks of its margin, so that a port
   path that the func repairs left short gets enough cells. Run X3
   needed none: its worst shift-mode endpoint kept 9.5 ps.

Port buffers
   Run B0 failed sign-off's electrical check: its global route repair
   rebuilt the logic behind eight cfg_data ports and took their input
   buffers into it. The flow now marks the buffers that placement puts on
   the ports (``input*``, ``output*``) dont_touch before its first repair.

Routed ECO
   In run X2 the routed ECO's incremental detailed route left 55 opens on
   port nets that it never touched, and extraction refused the layout.
   The routed ECO now routes every port net again, as the functional ECO
   of release 1.4 did.

Setup margin
   Run X1 ended the flow at +7.5 ps of setup in the router's timing. The
   repairs after the tree were then set to keep 10 ps in hand, and runs
   X3 and S15 ended at +19.3 and +16.4 ps. But S15's repairs changed the
   threshold voltage of 49,000 cells, against 15,000 in B0, and put
   26.8% of its cells in SLVT, over the 25% limit. The repairs aim at
   0 ps again, as in B0, which ended at +13.1 ps at sign-off.

SRAM clock taps
   Run S13 hung each gate straight on the tapped tree net. The wires to
   the 14 gates, eight of them on one level-2 net and four on the root's
   input, slowed the whole core_clk tree: 395.4 ps of insertion at SS
   against the 380 ps limit, and 44.6 ps of skew. Each gate now taps its
   net through a buffer placed beside the net's driver. With BUFx12f taps
   (2.4 fF of input each) run S15 came to 377.0 ps and 25.4 ps of skew,
   so the taps are BUFx4 (0.55 fF). The tap's net took its buffer's name
   in S15, which the parasitics readers of the hold table and of sign-off
   took for pins of the buffer (sign-off's parasitics check failed on the
   14 tap nets), so the net now has a name of its own.

test_mode drivers
   Run S13's global route repair sized one of the strong test_mode
   drivers that the clock tree stage puts in back to INVx1, and sign-off
   read 0.47 ns of slew at two clock mux select pins. The drivers are now
   marked dont_touch once they are swapped.

Second round of the shift ECO
   The shift ECO routes every signal net again once it has added cells.
   In run S15 that moved a scan_in path that had met the margin, and
   sign-off read -3.5 ps of shift-mode hold at FF (scan_in[14] into
   u_stitcher.u_chain_a.u_shift.out_odd_i[6]). The routed ECO stage now
   times the rerouted layout again and runs the shift step a second time.

ADC lane trims
   The clock tree stage trims each lane towards a placement estimate.
   Run S18 trimmed ADC B's lanes to -6 to -9 ps with HB3 cells, and its
   capture report read eleven lane edges over the budget at SS, up to
   +42.3 ps (adc_b_data[2], falling edge). Its lanes trimmed with HB2 to
   about -22 ps read +12 to +15 ps at SS and -13 to -20 ps at FF. The
   trims of release 1.5 aim at -22 ps.

Flow timing summary
   The flow's own timing summary, which the flow check of continuous
   integration reads, counted the macro clock pins among the registers,
   and read 96.3 ps of core_clk skew at SS on release 1.5's layout, where
   the registers alone spread over 32 ps. It now leaves the macros out, as
   ``make measure`` does.

Margins measured
   The 4.6 ps of the hold margin comes from run J1, which compared the
   router's extraction with sign-off's on release 1.3's hold paths, in
   mode shift at FF. The 5 ps of the register VT swap's setup allowance
   rests on no measurement of its own, and B0 shows sign-off reading more
   setup than the router, so it is kept as a reserve.

Result
------

Whole run S19, ``make signoff`` on a clean checkout of 321a03b, ended
SIGNOFF PASS with every project script passing, and ``make hold-cells``
on its layout (run J4) counted 1,629 hold cells. The power on the workload
fell by 49.99 mW from B0, to 121.55 mW. By class, as the power records of
B0 and S19 give it:

.. list-table::
   :header-rows: 1

   * - Measure
     - Class
     - B0 (mW)
     - S19 (mW)
     - Saving (mW)
   * - memory clock gates
     - macros, Liberty power
     - 54.25
     - 5.24
     - 49.01
   * - hold margin without padding, early SRAM clocks
     - hold cells
     - 2.04
     - 0.43
     - 1.61
   * - RVT registers
     - registers, clock pins and data
     - 28.35
     - 27.65
     - 0.70
   * - (none)
     - clock network
     - 9.53
     - 9.50
     - 0.03
   * - (the setup repairs' SLVT logic)
     - combinational logic and repair buffers
     - 29.38
     - 30.73
     - -1.35
   * - (unchanged)
     - macros, fixed charge of the sign-off command
     - 48.00
     - 48.00
     - 0

The macros' share rests on their Liberty, which charges 1.345 pJ for each
clock edge whatever the chip enable does. The ten capture memories take
no access in the workload, so their clocks no longer toggle at all, and
the two delay-line register files are clocked on 24.3% of the edges.

No register is LVT in S19: the repairs chose none, so the routed ECO's
VT stage found no register to take back and no LVT register stays. The
setup repairs used SLVT logic instead, and the SLVT share rose from
13.80% to 24.03% of the cells, under the 25% limit. The clock trees keep
their LVT buffers: an RVT BUFx12f is about 25% slower at SS in the kit's
Liberty (44.9 ps against 35.8 ps at 40 ps of input slew and 46 fF), which
would take core_clk's 349.6 ps of insertion over the 380 ps limit, while
the tree's leakage is too small to show in the power record (0.00 mW of
9.41 mW at TT).

Before and after
----------------

Release 1.4 is whole run E2, run B0 is today's RTL through release 1.3's
flow, and release 1.5 is whole run S19. Figures are the sign-off
command's, the project's measurements (``make measure``, ``make
hold-cells``, ``make power-record``, ``make ir-check``) and, for E2, its
records (runs/eco.rst, runs/hold_cells.rst of release 1.3). E2's power
was not broken down by class.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (E2)
     - B0
     - 1.5 (S19)
     - Change behind the move
   * - Hold cells, all
     - 9,188 (J1)
     - 10,200 (J2)
     - 1,629 (J4)
     - one margin, no padding, SRAM clocks early
   * - scan-chain hops
     - 6,405
     - 7,454
     - 298
     - 10 ps margin without padding in place of 25 ps and padding
   * - memory-bus inputs (mbus_in)
     - 885
     - 868
     - 864
     - kept: the constraints need them
   * - SRAM input pins
     - 1,356
     - 1,249
     - 237
     - macro edge 12.6 to 48.6 ps ahead of its registers at FF
   * - scan inputs, east inputs, other inputs
     - 60, 88, 0
     - 68, 58, 0
     - 54, 104, 7
     - kept; the east inputs are no longer padded beyond need in func and get their cells for mode shift
   * - ADC FIFO to core, short data paths
     - 128, 187
     - 193, 239
     - 0, 1
     - no padding
   * - lane delays and trims, reset delays, on no worst path
     - 64, 4, 11
     - 62, 4, 5
     - 55, 4, 5
     - trims that are plain buffers do not count
   * - Standard cells (placed)
     - 98,037
     - 98,042
     - 91,552
     - hold cells out, gates and taps in
   * - Standard-cell area (um2)
     - 13,731.6
     - 13,752.9
     - 13,392.2
     -
   * - Power on the workload (mW)
     - 170.67
     - 171.54
     - 121.55
     - memory clock gates
   * - macros: Liberty power, fixed charge
     - not recorded, 48.00
     - 54.25, 48.00
     - 5.24, 48.00
     - each macro clocked only when used
   * - clock network (trees, gates, muxes)
     - not recorded
     - 9.53
     - 9.50
     -
   * - registers: clock pins (estimate), data
     - not recorded
     - 19.23, 9.12
     - 18.80, 8.85
     - no register banks gated
   * - combinational logic and repair buffers
     - not recorded
     - 29.38
     - 30.73
     - more SLVT logic
   * - hold cells
     - not recorded
     - 2.04
     - 0.43
     -
   * - internal, switching, leakage
     - not recorded
     - 94.68, 27.17, 1.69
     - 44.86, 26.95, 1.75
     -
   * - LVT registers
     - 3,100
     - 3,672
     - 0
     - no repair left an LVT register
   * - Clock cells by VT (RVT, LVT, SLVT)
     - not recorded
     - 35, 715, 5
     - 49, 636, 5
     - LVT trees kept for the 380 ps insertion limit
   * - Setup func SS, TT, FF (ps)
     - +12.7, +118.5, +160.5
     - +13.1, +127.2, +176.5
     - +13.4, +126.1, +169.2
     -
   * - Hold func SS, TT, FF (ps)
     - +44.9, +33.1, +21.2
     - +41.3, +30.7, +21.8
     - +30.0, +18.6, +6.9
     - one margin in place of padding
   * - Hold shift SS, TT, FF (ps)
     - +16.4, +12.6, +5.3
     - +29.2, +19.7, +8.6
     - +30.0, +18.6, +6.9
     -
   * - IR drop VDD, VSS, command's charge
     - 1.90%, 1.97%
     - 1.96%, 2.19%
     - 1.31%, 1.37%
     - macro charge 102.25 to 53.24 mW
   * - IR drop VDD, VSS, 4 mW a macro (project)
     - 1.32%, 1.44%
     - 1.39%, 1.58%
     - 1.35%, 1.37%
     -
   * - core_clk insertion, skew at SS (ps)
     - 318.4, 26.1
     - 339.1, 27.7
     - 349.6, 34.4
     - SRAM gates tapped above the leaves
   * - core_clk skew with derates (ps)
     - 40.5
     - 53.4
     - 58.8
     -
   * - bus_clk insertion, skew at SS (ps)
     - 370.7, 3.0
     - 371.5, 4.0
     - 369.8, 4.0
     - aimed 5 ps lower
   * - adc_a_clk insertion, capture-flop skew at SS (ps)
     - 181.7, 3.0
     - 166.7, 2.8
     - 163.2, 5.0
     -
   * - adc_b_clk insertion, capture-flop skew at SS (ps)
     - 201.4, 5.4
     - 184.3, 4.1
     - 194.6, 3.7
     -
   * - Worst lane edge (ps)
     - +33.7
     - -23.8
     - +36.1
     - trims aim at -22 ps
   * - Gray pointer spread at SS (ps)
     - 142.5
     - 111.8
     - 109.3
     -
   * - SLVT share
     - 13.18%
     - 13.80%
     - 24.03%
     - RVT registers, SLVT logic
   * - Final core utilization
     - not recorded
     - 68.75%
     - 67.42%
     -
