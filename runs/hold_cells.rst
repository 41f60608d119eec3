Hold cells
==========

The generated table below is run J4, on the layout of release 1.5 (whole
run S19): 1,629 hold cells, against 10,200 in run B0 (J2) and 9,188 in
release 1.3's layout (J1). runs/recovery.rst sets the three side by side
and says what took the cells back. The rest of this record is the study of
release 1.3's cells (J1) that the recovery started from, and it keeps
J1's figures.

The routed layout of run S12 holds 9,188 hold cells, 9.5% of its 96,993
standard cells. 9,120 of them are hold buffers that the repairs of the
layout flow inserted, which repair names ``hold<N>``. The other 68 are the
flow's own delays: 32 lane delays (``lane_delay_*``) and 32 lane trims
(``lane_trim_*``) on the ADC lanes, and 4 reset bypass delays
(``reset_delay_*``). By unit, as ``make measure`` of S12 gives it, the
symbol path holds 2,812, the stitcher 2,421, the calibrator 1,584, the
memory-bus pipe 1,323, the configuration unit 662 and the two capture units
386 (a repair cell counts for the first unit it feeds).

This record says which stage inserted each cell, which mode and corner
would miss hold without it, and on which kind of path it sits. It changes
nothing in the flow.

How the table is made
---------------------

``make hold-cells`` reads a layout's flow folder and writes the table below
(run J1, on S12's folder, 6 minutes at 4 threads)::

    make hold-cells HOLD_RUN=J1 HOLD_LAYOUT_RUN=S12 HOLD_FLOW=/var/cache/demod-s12/build/flow

It lists the hold cells of every stage database in the router
(``scripts/hold_stages.tcl``), so a cell's stage is the first database that
holds it, and checks each stage's new hold buffers against the count in
that stage's log. The flow keeps no database between the shift hold repair
and the func setup repair, which both write ``4_cts.odb``, so the target
runs ``flow/shift_hold.tcl`` again on a copy of ``4_1_cts.odb``. It gave the
4,479 buffers of S12's log, every one of them under the name that
``4_cts.odb`` holds. ``scripts/hold_paths.tcl`` then times the final DEF in
OpenROAD with the final SPEF, the Liberty copies of
``scripts/gate_liberty.py`` and the project's SDC, in each mode at SS and
FF, with scan_en held at 0 in mode func as sign-off holds it. It walks the
worst hold path of every endpoint and notes the hold cells on it.
``scripts/hold_table.py`` writes the table. Each step stops with an error
when an input is missing, a database is empty, a log lacks its count or a
count disagrees (seen on a missing log folder, a stage listing with one
line taken out and a missing flow folder).

The Repairs column of the stage table gives what each stage repairs to
under the flow's own settings, which the target asks the flow's make for
(its ``print-`` targets) before it starts. The margins of release 1.5 refer
to one another, and the release 1.3 block at the end of flow/config.mk
overrides them, so the text of that file alone does not give them. For a
layout of release 1.3's flow you add ``FLOW_RELEASE=1.3`` to the command,
which also runs the shift hold repair again with release 1.3's settings.
The table stops when a setting is missing or not a number, and when the
layout's stage stamps record a setting from its make command line that
differs from the one resolved. It also notes which files of the shift hold
repair (flow/shift_hold.tcl, flow/config.mk, tools/flow.mk,
constraints/shift.sdc) have changed since the layout was built, since a
repair that changed shows as a shift hold count that disagrees with the log.
On run X1's folder, after flow/shift_hold.tcl had come to repair only the
ports of ``SHIFT_HOLD_PORTS``, the repair ran again inserted 905 hold
buffers against the 1,024 of X1's log, and the table stopped there. With
the two files as X1 had built with them (the hashes of its stage stamps),
every count of X1 agreed with its logs.

Release 1.5's flow adds four things that the table must keep apart:

* The spares step writes ``4_cts.odb`` again after the func setup repair,
  so the func setup repair's row takes in its log (``4_4_spares.log``),
  which must insert no hold buffer. A layout of release 1.3 has no such log.
* Spare cells (``spare_*``) and the SRAM clock buffers (``sram_clock*``)
  are not hold cells, and the table stops if a stage listing holds one.
* The shift ECO puts its cells (``shift_hold_<N>``) into the routed ECO's
  database, so the two ECOs share one listing and are told apart by name.
  The register threshold voltage recovery of the routed ECO adds no cell.
* A repair can take hold buffers of earlier stages out again and can size
  a port buffer (``input*``, ``output*``) into a hold buffer cell. The stage table counts these as "Taken out" and
  "Sized into hold cells", and it stops when a stage takes out more hold
  buffers than its logs remove buffers.

A log that counts no hold buffers must say that nothing changed or show
that its step wrote its database, or the table stops.

A cell's slack without it is the slack of its worst path less the delay of
the hold cells on that path, each taken as the mean of its rise and fall
delay. That is an estimate: taking a cell out would also change the load
and slew of its neighbours. "Would meet everywhere" counts the cells whose
paths keep at least 0 ps in both modes at both corners without them. "Hold
required after launch" is the data required time less the arrival at the
launching clock pin or input port, which takes in the clock skew, the
library hold time, the 8 ps hold uncertainty and the derates. Both figures
are medians over the class at its worst mode and corner.

.. begin generated hold-cells

.. Generated by scripts/hold_table.py (make hold-cells), run J4 on the layout
   of run S19 with the settings of flow release 1.5, from the stage databases
   and logs of that layout and the hold paths of scripts/hold_paths.tcl on its
   final DEF with the parasitics of
   /var/cache/demod-s19/flow/results/asap7/demod/final/6_final.spef. Do not
   edit by hand.

The final layout of run S19 holds 1,629 hold cells (1,622 RVT, 7 LVT). Without
them, the worst hold path through them would miss in mode func at SS for 972,
at FF for 1,091, and in mode shift at SS for 1,042 and at FF for 1,156 of
them. The stages inserted 1,570 hold buffers, sized 0 other cells into hold
buffer cells and took 0 hold cells out again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode timed
     - Repairs
     - Hold buffers
     - Sized into hold cells
     - Flow's own hold cells
     - Taken out
   * - placement repair
     - func
     - setup only
     - 12
     - 0
     - 0
     - 0
   * - clock tree stage
     - func
     - setup, hold to 10 ps (HOLD_SLACK_MARGIN), ends under it only
     - 1,205
     - 0
     - 59
     - 0
   * - shift hold repair
     - shift
     - hold to 10 ps (SHIFT_HOLD_MARGIN), register paths only
     - 0
     - 0
     - 0
     - 0
   * - func setup repair
     - func
     - setup, hold to 10 ps (HOLD_SLACK_MARGIN), ends under it only
     - 0
     - 0
     - 0
     - 0
   * - global route repair
     - func
     - setup, hold to 10 ps (HOLD_SLACK_MARGIN), ends under it only
     - 223
     - 0
     - 0
     - 0
   * - routed ECO
     - func
     - setup, hold to 10 ps (ECO_HOLD_MARGIN), ends under it only, then LVT registers back to RVT
     - 14
     - 0
     - 0
     - 0
   * - routed shift ECO
     - shift
     - one hold cell at each end under 6 ps (SHIFT_ECO_HOLD_MARGIN)
     - 116
     - 0
     - 0
     - 0
   * - all stages
     - 
     - 
     - 1,570
     - 0
     - 59
     - 0

.. list-table::
   :header-rows: 1

   * - Path class
     - Hold cells
     - Inserted by
     - Would miss without them, func SS / FF, shift SS / FF
     - Would meet everywhere
     - Worst without them
     - Hold required after launch (ps)
     - Data path without the cells (ps)
   * - scan-chain hop
     - 298
     - clock tree stage 242, global route repair 41, routed ECO 14, routed shift ECO 1
     - 0 / 60 / 0 / 60
     - 238
     - func FF 298
     - 36.7
     - 39.8
   * - scan input port (scan_in)
     - 54
     - clock tree stage 54
     - 54 / 54 / 54 / 54
     - 0
     - shift SS 54
     - 84.7
     - 15.7
   * - memory-bus input port (mbus_in)
     - 864
     - clock tree stage 576, global route repair 180, routed shift ECO 108
     - 864 / 864 / 864 / 864
     - 0
     - shift FF 834, shift SS 30
     - 55.1
     - 26.8
   * - memory-bus stage to stage
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - SRAM input pins
     - 237
     - clock tree stage 225, placement repair 12
     - 0 / 14 / 0 / 14
     - 223
     - func FF 237
     - 45.9
     - 55.2
   * - SRAM read data
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ADC FIFO to core read registers
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - short data paths
     - 1
     - clock tree stage 1
     - 0 / 0 / 0 / 0
     - 1
     - func FF 1
     - 29.1
     - 38.0
   * - east input ports (cfg_valid, cfg_data, sts_ready)
     - 104
     - clock tree stage 102, global route repair 2
     - 54 / 99 / 69 / 99
     - 5
     - shift FF 94, shift SS 10
     - 52.8
     - 31.0
   * - other input ports
     - 7
     - routed shift ECO 7
     - 0 / 0 / 7 / 7
     - 0
     - shift SS 6, shift FF 1
     - 65.5
     - 5.9
   * - output ports
     - 0
     - none
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ADC lane delay (flow/lane_delay.tcl)
     - 32
     - clock tree stage 32
     - 0 / 0 / 23 / 32
     - 0
     - shift FF 16, shift SS 16
     - 53.0
     - 13.3
   * - ADC lane trim (flow/lane_delay.tcl)
     - 23
     - clock tree stage 23
     - 0 / 0 / 23 / 23
     - 0
     - shift SS 16, shift FF 7
     - 60.8
     - 8.0
   * - reset bypass delay (flow/reset_delay.tcl)
     - 4
     - clock tree stage 4
     - 0 / 0 / 2 / 3
     - 1
     - shift FF 3, shift SS 1
     - 52.6
     - 37.0
   * - on no endpoint's worst hold path
     - 5
     - clock tree stage 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

.. end generated hold-cells

Causes by path class
--------------------

Scan-chain hops
   A hop is a QN-to-SI wire between neighbouring flops of one domain's
   chain, stitched by place, so its data path is a clock-to-QN delay and a
   short wire, 37.8 ps at FF. Hold asks for 18.9 ps after launch, leaf
   skew and library hold included, so nearly every hop meets hold at 0 ps
   by about 19 ps without a cell: only 47 of the 6,405 cells are needed at
   0 ps. The cells come from the margins of the repairs. The shift hold
   repair pads every register path to ``SHIFT_HOLD_MARGIN`` (25 ps), and
   4,215 of its 4,275 hop cells sit on hops with less than 25 ps at FF without
   them. The func setup repair and the global route repair add
   cells to endpoints that meet hold narrowly after their own sizing (the
   router's padding, Tools, Log excerpts), and the clock tree stage repairs to
   ``HOLD_SLACK_MARGIN`` (5 ps) with the 8 ps uncertainty on top. With the
   cells in, every hop keeps at least 22.5 ps in both modes at FF.

SRAM input pins
   Every input of the three macros needs 50 ps of hold (their Liberty), on
   top of the 8 ps uncertainty and the skew between the launching wrapper
   register and the macro's clock pin, which hangs on its own buffer beside
   the nearest leaf. The write data and address registers of the sample
   and symbol captures and of the two coarse delay lines reach the pins in
   about 59 ps, against 72.5 ps asked, so 1,204 of the 1,356 cells are
   needed at FF (``wd_in`` 535, ``wdata_in`` 449, ``addr_in`` 227, the
   rest on the other address, enable and chip-enable pins). Mode shift asks
   for the same cells, since the macros are clocked alike in both modes.

Memory-bus input ports
   Each ``mbus_in`` bit reaches its first-stage flop through a pin and a
   buffer (about 32 ps), and its minimum input delay is 0 ps from the mean
   clock arrival at the port registers. In mode func that is bus_clk's mean,
   and the derates of 5% on the whole tree, the library hold and the
   uncertainty still ask for more: without the cells these paths would
   miss by 16.6 ps at FF (median). In mode shift every input counts from
   scan_clk's mean arrival over all 820 port registers, which the bus
   registers trail, so shift at FF asks most (33.5 ps). The func repairs
   of the clock tree stage and the global route inserted all 885, since the
   shift hold repair leaves port paths to the routed ECO, which found none
   of them short.

Scan, east and ADC input ports
   ``scan_in`` (60 cells) and the east inputs (88) take the same budgets
   from the mean arrival as the bus ports. Every ``scan_in`` cell is needed
   in both modes at both corners, and 49 of the east cells in mode shift
   at FF. The 64 lane delays and trims exist for lane matching in mode
   func (Lane trim), but in mode shift the ``adc_*_data`` ports count from
   scan_clk's mean arrival like every other input, and there the lanes
   would miss hold without them.

Resets, ADC crossings and short data paths
   The reset bypass delays hold the shift-mode reset paths (3 of 4 needed).
   The 128 cells on the ADC FIFO words into the core read registers and the
   187 on other register-to-register paths are not needed at 0 ps on the
   final layout. The shift hold repair read the ADC crossings 54.7 ps short at
   FF on the clock tree database (and still 37.3 ps short on S12's finished
   4_cts.odb), where the final layout keeps at least 18.7 ps without the cells
   (32.5 ps median); which part of that estimate differs
   is not traced.

Memory-bus stage to stage
   No hold cell sits on a stage-one to stage-two path of the bus pipe.
   bus_clk reaches its 580 registers within 3.0 ps at SS, and a stage-one
   flop's clock-to-QN delay covers that skew and the uncertainty.

The stages
----------

The placement repair times ideal clocks, where an SRAM pin or a scan_in path
misses by the library hold and the uncertainty alone (381 and 9 of its 390
cells). The clock tree stage is
the first to see the trees. The shift hold repair then inserts the largest
share. The func setup repair that follows was asked for setup only, yet it
added 1,645 hold buffers after its sizing of 75,415 cells had left 1,674
endpoints with less hold than it keeps in hand, the worst at +4.7 ps (Tools,
Log excerpts). That sizing also takes back shift-mode
margin: S12's own ``4_cts.odb`` reads -37.3 ps in mode shift at FF by the
shift hold step's estimate (the second pass of run Y2, Rebuilds in a used
build folder). The global route repair found no endpoint under its 5 ps
margin and still added 1,199 buffers, padding 1,381 endpoints that met
narrowly. The routed ECOs added none.

SI pins in mode func
--------------------

S12's worst hold endpoints in mode func are SI pins: ``scan_in[2]`` into
``u_mbus_pipe.stage2[3]`` at SS (+40.6 ps) and
``u_calibrator.u_sample_capture.word_a[22]`` into ``earlier_a[13]`` at FF
(+21.2 ps), both by sign-off. In mode func scan_en is low, so every scan
flop captures D and never SI. A hold race at SI cannot change the state,
and mode func should not time the SI pins at all.

It times them for two reasons. The layout flow sets ``SCAN_ENABLE_FREE``,
so that ``constraints/func.sdc`` leaves scan_en open and repair sees the
shift paths. Sign-off's func mode does hold scan_en at 0 by case analysis
(its effective SDC has ``set_case_analysis 0`` on scan_en), but the SDFH
cells' Liberty has, beside two SI hold checks conditioned on SE high, a
third one with no condition, which a constant SE leaves in force. So
sign-off and the flow's repairs both time every hop in mode func, against
the functional trees, with the same slack as mode shift gives it: 6,407 of
the 6,420 hop paths through hold cells read exactly the same slack in both
modes at FF. The hops have been timed in mode shift, on scan_clk, since the
shift hold repair came in (runs K2 and L4), so the func checks add a
second copy of the same check, and the func repairs pad it to their own
margins.

Not measured
------------

The TT corner was not timed. The timing uses the flow's extraction
(``6_final.spef``). With sign-off's FF extraction of S12, mode shift at FF
counts 2,336 cells that would miss without them instead of 2,312, and a
cell's slack without it moves by -4.6 to +3.3 ps. 11 cells are on no
endpoint's worst hold path in any mode or corner, and a cell on several
paths is classed by its worst one. The table does not say which cells could
be taken out together, since removing one changes the slack of others; that
is left to the recovery.

The shared measurement session (``scripts/measure_load.tcl``) reads the
SDC before the parasitics, which moved the port budgets here by up to 7 ps
until ``scripts/hold_paths.tcl`` took the sign-off order. Whether the port
figures of the other measurements move with it was not checked.
