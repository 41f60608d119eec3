Hand-off deliverables
=====================

Chip integration receives three things from the block: the lane capture
report (doc/capture_report.rst), the views that ``make views`` writes to
build/views, and the interface sheet (doc/interface_sheet.rst). Each is
regenerated from the final routed database by one make target, and the
views are read back by another. Every run below was made on the layout of
run B2 (build/flow/results/asap7/demod/final, commit d56b22a).

.. list-table::
   :header-rows: 1

   * - Target
     - Writes or checks
   * - ``make capture-report CAPTURE_RUN=NAME``
     - doc/capture_report.rst: setup, hold and clock-to-data mismatch of
       each ADC lane and edge at SS and FF
   * - ``make views`` (``make views-write`` on the layout as it stands)
     - build/views: GDS, netlist, DEF, LEF abstract, Liberty models at SS,
       TT and FF, SPEF for each corner, the SDC of each mode at each corner
   * - ``make views-check VIEWS_SIGNOFF=build/so_H1/report.json``
     - reads every view back with OpenROAD, OpenSTA and KLayout, and
       compares the worst slack of each mode and corner with a sign-off
       slack run, which must have timed the same DEF and constraints
   * - ``make interface-sheet INTERFACE_RUN=NAME``
     - the generated tables of doc/interface_sheet.rst: pins, port budgets,
       port register arrivals and the top level's obligations
   * - ``make capture-report-broken``
     - build/capture_bad: the capture report of the final layout, then of a
       copy without one lane's delay cell, which must fail on that lane

``LAYOUT_RUN`` (default B2) names the layout run in the generated
documents. The measurement targets run with two threads, each corner and
mode in a session of its own.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - H1
     - ``signoff run signoff/demod.toml --only slack --out build/so_H1``
     - PASS, 42 of 42 items; setup +10.1 ps, hold +1.55 ps (shift, FF)
   * - H2
     - ``make capture-report``
     - 64 of 64 lane edges within budget
   * - H3
     - ``make views-write views-check``, SPEF from the router's extraction
     - check failed: 5 of 12 slack figures off by 1.1 to 4.7 ps
   * - H4
     - ``make capture-report`` on the layout with one lane delay cell
       removed
     - failed as it should: 62 of 64 lane edges within budget
   * - H5
     - ``make interface-sheet``
     - tables written; bus_clk port registers at 368.8 ps at SS
   * - H6
     - ``make views-write views-check``, SPEF from OpenROAD's extraction
     - 12 of 12 slack figures within 1 ps of H1
   * - H7, H8, H9
     - the three targets again on the committed scripts, for the
       documents' headings
     - the same figures as H2, H5 and H6
   * - H10
     - ``make views-check`` once the check also compares the sign-off
       run's inputs with the views
     - the same 12 figures as H6
   * - H11
     - H4 again, on the database of the committed removal script
     - failed as it should, with the figures of H4
   * - H12
     - ``make capture-report`` with the views' SPEF (MEASURE_SPEF)
     - 64 of 64, worst mismatch -35.4 ps
   * - H14, H15
     - ``make capture-report-broken`` on AL1's layout at the 1.50 and
       1.40 GHz grades
     - passed: the report fails on the 4 rows of ``adc_a_data[3]``, worst
       mismatch -66.1 ps
   * - H16, H17
     - ``make capture-report-broken`` on FG1's layout (release 1.8) at the
       1.50 and 1.40 GHz grades
     - passed: the report fails on the 4 rows of ``adc_a_data[3]``, worst
       mismatch -73.3 ps

Views of release 1.8
--------------------

Whole run FG1 wrote the views of release 1.8 from its final layout once
for each grade (``make views SPEED_GRADE=1400`` and ``1500``): the GDS,
netlist, DEF, LEF and SPEF in build/views for both, and each grade's SDC
of both modes and Liberty at SS, TT and FF in build/views/1400 and
build/views/1500. ``make views-check`` read each grade's views back against
that grade's sign-off run, and all 12 slacks of each (setup and hold, two
modes, three corners) came within 0.01 ps, for instance::

    PASS  grade: views and sign-off run both time the 1.50 GHz grade, with core_clk at 666 ps and the ADC clocks at 1,333 ps
    PASS  hold shift FF: views +6.51 ps, sign-off +6.51 ps, difference -0.00 ps (within 1 ps)

The capture report's bad-input run passed on FG1's layout at both grades
(H16 at 1.50 GHz, 47 s, and H17 at 1.40 GHz, 45 s). Without its delay cell,
``adc_a_data[3]`` reads -73.3 ps at SS, and the lanes' own nets, which
flow release 1.8 bars from repair, were lifted in the copy as the cells
were::

    SUMMARY capture: 62 of 64 lane edges within budget at SS and FF; worst mismatch -73.3 ps (adc_a_data[3] rise at SS), ...
    PASS capture-report-broken (47 s): the report fails (make exit 2) with 4 rows of adc_a_data[3] out of their mismatch budget

Views of release 1.7
--------------------

Whole run AL1 wrote the views of release 1.7 from its final layout and
read them back. ``make views-check`` compared them with AL1's sign-off
run::

    PASS  setup func SS: views +17.01 ps, sign-off +17.01 ps, difference +0.00 ps (within 1 ps)
    PASS  hold shift FF: views +6.27 ps, sign-off +6.27 ps, difference +0.00 ps (within 1 ps)
    views: 0 slack figures differ by more than 1 ps

All 12 figures agree within 0.01 ps. The netlist links 752 ports and
90,588 instances, and the pins (138 east and 36 west on M4, 290 north and
288 south on M5) and the 39 M9 straps of each supply are read from the
LEF. The capture report and the interface sheet were measured on the same
layout in AL1 and are the committed documents. Every view is new in
release 1.7, since every mask changed.

Views of release 1.6
--------------------

Whole run N2 wrote the views of release 1.6 from the ECO layout and read
them back, as S19 did for release 1.5. ``make views-check`` compared them
with N2's sign-off run::

    PASS  setup func SS: views +13.37 ps, sign-off +13.37 ps, difference +0.00 ps (within 1 ps)
    PASS  hold shift FF: views +6.94 ps, sign-off +6.94 ps, difference +0.00 ps (within 1 ps)
    views: 0 slack figures differ by more than 1 ps

All 12 figures agree within 0.01 ps. The pins and the supply straps are
release 1.5's, since the ECO changed no mask above M4. The capture report
and the interface sheet were measured on the same layout in N2 and are the
committed documents.

Views of release 1.5
--------------------

Whole run S19 wrote the views of release 1.5 from its final layout and
read them back: GDS, netlist, DEF, LEF abstract, Liberty models at SS, TT
and FF, each written in a session that loads its own corner alone, SPEF
for each corner and the SDC of both modes at each corner. ``make
views-check`` compared them with S19's sign-off run::

    PASS  setup func SS: views +13.37 ps, sign-off +13.37 ps, difference +0.00 ps (within 1 ps)
    PASS  hold shift FF: views +6.94 ps, sign-off +6.94 ps, difference -0.00 ps (within 1 ps)
    views: 0 slack figures differ by more than 1 ps

All 12 figures agree within 0.01 ps. The LEF has its pins on the sides of the plan (138 east on M4, 290 north and 288 south
on M5, 36 west on M4) and its M9 supply straps (39 of each rail). The
capture report and the interface sheet were measured on the same layout
in S19 and are the committed documents.

Views of release 1.4
--------------------

Whole run E2 wrote the views of release 1.4 from the ECO layout
(build/flow/results/asap7/demod/eco) and read them back: GDS, netlist,
DEF, LEF abstract, Liberty models at SS, TT and FF, each written in a
session that loads its own corner alone, SPEF for each corner and the SDC
of both modes at each corner. ``make views-check`` compared them with the
ECO's sign-off run (``VIEWS_LAYOUT`` names the ECO's DEF)::

    PASS  setup func SS: views +12.73 ps, sign-off +12.73 ps, difference +0.00 ps (within 1 ps)
    PASS  hold shift FF: views +5.35 ps, sign-off +5.35 ps, difference -0.00 ps (within 1 ps)
    views: 0 slack figures differ by more than 1 ps

All 12 figures agree within 0.01 ps. The capture report and the interface
sheet were measured on the same layout in E2 and are the committed
documents.

Lane capture report
-------------------

Every lane edge is within the 40 ps budget at both corners, with a good
deal of slack on either side::

    SUMMARY capture: 64 of 64 lane edges within budget at SS and FF; worst mismatch -34.9 ps
    (adc_b_data[15] rise at FF), worst setup +70.1 ps (adc_a_data[11] rise at SS),
    worst hold +134.8 ps (adc_b_data[9] fall at SS)

The report fails on a missing lane, edge or corner, and on any line of the
measured tables that it cannot parse. To see it fail on a real layout
fault, the lane delay cell of ``adc_a_data[3]`` (lane_delay_adc_a_data_3_021356)
was removed from a copy of the final database by
scripts/break_lane_delay.tcl, in a session of the router, and its two
capture flops were joined to the lane's input net. The report then ran on
that copy (H4) with the unchanged parasitics::

    make capture-report CAPTURE_RUN=H4 MEASURE_DESIGN=build/bad/lane_removed.odb \
        MEASURE_OUT=build/capture_bad

The script takes the database, the instance and the output file from
BREAK_DESIGN_IN, BREAK_INSTANCE and BREAK_DESIGN_OUT. H4 used an
uncommitted copy of the same steps. The committed script, run afterwards,
moved the same two loads, and the report on its database (H11) failed
with the same four lines. The target stopped
with a non-zero exit (the rewritten doc/capture_report.rst was then put
back)::

    FAIL  capture adc_a_data[3] rise ss: setup +200.1, hold +68.5, mismatch -137.2 ps (slack at least 0, mismatch within +-40 ps)
    FAIL  capture adc_a_data[3] fall ss: setup +259.1, hold +57.2, mismatch -134.4 ps (slack at least 0, mismatch within +-40 ps)
    SUMMARY capture: 62 of 64 lane edges within budget at SS and FF; worst mismatch -137.2 ps (adc_a_data[3] rise at SS), ...

.. list-table::
   :header-rows: 1

   * - adc_a_data[3], SS
     - Data delay, late (ps)
     - Mismatch, rise / fall (ps)
     - Hold slack, rise / fall (ps)
   * - with its delay cell (H2)
     - 139.8
     - -18.5 / -17.3
     - +178.4 / +143.6
   * - without (H4)
     - 21.1
     - -137.2 / -134.4
     - +68.5 / +57.2

The missing delay accounts for about 70 ps of the drop. The rest is
because the parasitics file no longer matches the edited net, so the wire
to the flops is not annotated (STA-1647 and STA-1650 warnings). The run
shows the failure, not a figure for a lane without its delay.

Bad-input run on release 1.7's layout (runs H14, H15)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.7 the delay cell's load is the lane's trim cell, which the
flow keeps dont_touch, and the removal script stopped on it::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance lane_trim_adc_a_data_39703

The script now takes the lane (BREAK_LANE) instead of the instance, finds
the delay cell behind the lane's port buffer, and lifts dont_touch from
the cells and nets that it edits, in the copy alone. The cells that stay
get their mark back. ``make capture-report-broken`` runs the whole check
at the grade of SPEED_GRADE, into build/capture_bad and a scratch document
there:

#. The capture report of the untouched final layout must pass.
#. The delay cell of ``adc_a_data[3]`` (CAPTURE_BAD_LANE) is removed from a
   copy of the final database.
#. The report runs on the copy with the final layout's parasitics. The
   target passes only if the report fails, with at least one row of that
   lane out of its mismatch budget and no failure of any other lane, and
   the final database and doc/capture_report.rst are unchanged.

On AL1's layout the target passed at 1.50 GHz (H14, 45 s) and at 1.40 GHz
(H15, 48 s)::

    make capture-report-broken LAYOUT_RUN=AL1 CAPTURE_RUN=H15 SPEED_GRADE=1400

    capture report broken: untouched layout passes, SUMMARY capture: 64 of 64 lane edges within budget at SS and FF; ...
      Lifted dont_touch from 2 cells and nets: lane_delay_adc_a_data_3_09671, lane_trim_adc_a_data_39703
      Moved lane_trim_adc_a_data_39703/A from lane_delay_adc_a_data_3_08983 to net165
      FAIL  capture adc_a_data[3] rise ss: setup +205.9, hold +134.4, mismatch -66.1 ps (slack at least 0, mismatch within +-40 ps)
      FAIL  capture adc_a_data[3] rise ff: setup +215.5, hold +160.2, mismatch -52.1 ps (slack at least 0, mismatch within +-40 ps)
      FAIL  capture adc_a_data[3] fall ss: setup +182.1, hold +109.9, mismatch -64.6 ps (slack at least 0, mismatch within +-40 ps)
      FAIL  capture adc_a_data[3] fall ff: setup +198.8, hold +156.8, mismatch -40.9 ps (slack at least 0, mismatch within +-40 ps)
    PASS capture-report-broken (48 s): the report fails (make exit 2) with 4 rows of adc_a_data[3] out of their mismatch budget

.. list-table::
   :header-rows: 1

   * - adc_a_data[3], SS, run H15
     - Data delay, late (ps)
     - Mismatch, rise / fall (ps)
     - Hold slack, rise / fall (ps)
   * - with its delay cell
     - 161.0
     - -0.6 / +0.9
     - +186.7 / +154.8
   * - without
     - 95.5
     - -66.1 / -64.6
     - +134.4 / +109.9

The mismatches are the same at both grades. Setup and hold move with the
lanes' input delays, setup by 24.5 ps and hold by 24.0 ps at both corners. The FF fall row
lies only 0.9 ps outside the budget, so a lane whose delay cell is smaller
or whose trim differs could miss at SS alone. The target would then still
pass, since it asks for one row of the lane out of budget. It stopped with
exit 1 after the untouched run when it was given a lane that does not
exist (``CAPTURE_BAD_LANE='adc_a_data[16]'``: "[ERROR FLW-1101] No port
adc_a_data[16]"). It needs a finished layout, so it is not in the test
command.

The table reader was also fed three broken inputs, and each stopped it
with exit 1: a table without the row of ``adc_b_data[7]`` fall ("no
figures for adc_b_data[7] fall ss"), a line with one separator changed
("cannot parse ... (11 fields, not 12)"), and a folder without the FF
table ("cannot read ... capture_ff.csv").

Views and their read-back
-------------------------

The views are written from the final database. Each mode's constraints
are read in a session of each corner, after the parasitics, and written
out with every port budget resolved to the reference register of that
corner. The reference register differs between corners, so there is one
SDC for each mode and corner. The Liberty model of each corner is written
from that corner's functional SDC with the 381 set_driving_cell lines
left out. The abstract blocks M1 to M8 over the whole die and leaves M9 to
the VDD and VSS straps, which are its supply pins.

Each Liberty model is written in a session that loads only its own
corner's libraries, because a session with several corners gives the fast
model the slow clock-to-output and hides hold misses at the top level. The
models of run S8 show each corner's own delays (rise delay of the first
table entry, in ps):

.. list-table::
   :header-rows: 1

   * - Output
     - SS
     - TT
     - FF
   * - sts_valid
     - 413.2
     - 299.2
     - 234.5
   * - soft_valid
     - 468.3
     - 337.0
     - 261.5
   * - cfg_ready
     - 456.4
     - 326.4
     - 253.4
   * - mbus_out[0]
     - 464.3
     - 329.0
     - 252.5

The first read-back (H3) used the parasitics of the router's own
extraction, the flow's 6_final.spef. The netlist, that SPEF and the view
SDCs in OpenSTA gave setup up to 4.7 ps worse than sign-off. OpenSTA with
sign-off's own parasitics file and the same netlist and SDC reproduced
func at SS exactly (+10.0854 and +44.4726 ps), so the difference lay in
the extraction alone. The views' SPEF is therefore now extracted by
OpenROAD from the final DEF, with the platform's via resistances (H6):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Sign-off H1, setup / hold (ps)
     - Router's SPEF H3
     - OpenROAD's SPEF H6
   * - func, SS
     - +10.09 / +44.47
     - +7.26 / +45.03
     - +10.09 / +44.47
   * - func, TT
     - +103.75 / +26.08
     - +102.61 / +26.41
     - +103.75 / +26.08
   * - func, FF
     - +121.05 / +13.45
     - +120.12 / +13.58
     - +121.05 / +13.45
   * - shift, SS
     - +400.26 / +34.12
     - +395.55 / +34.91
     - +399.50 / +34.12
   * - shift, TT
     - +501.64 / +14.59
     - +498.22 / +14.99
     - +501.11 / +14.59
   * - shift, FF
     - +552.50 / +1.55
     - +550.42 / +1.60
     - +552.11 / +1.55

The check failed on H3 with exit 1, which is its bad-input run. On a
views folder without demod_tt.lib it stopped before any tool ran
("missing or empty ... demod_tt.lib"), and on a copy of H1's report.json
with another DEF digest it stopped before timing ("was run on another
layout than demod.def"). The rest of the read-back, from H10
(the GDS read joined it after H6)::

    PASS  views present: 16 files in build/views
    PASS  netlist: 752 ports and 92533 instances linked against the LEFs
    PASS  pins east: 138 on M4
    PASS  pins north: 290 on M5
    PASS  pins south: 288 on M5
    PASS  pins west: 36 on M4
    PASS  supply VDD: 10 shapes on M9
    PASS  obstruction M1: 1 boxes, 27765 um2 of 27736
    PASS  layout: demod.gds read by KLayout, top cell demod, 203.502 x 136.434 um, 286 cells
    PASS  liberty ss: 761 pins, 1566 timing groups, read by OpenSTA

Sign-off's slack includes paths through the SRAM macros, whose timing
views are typical only, so the slack figures are estimates in that part.

Interface sheet
---------------

The sheet is generated from the final database at SS and FF, both modes.
bus_clk reaches its port registers at 368.8 ps at SS on average, inside
the 350 to 400 ps window but 11.2 ps before the neighbours' 380 ps. The
sheet turns that into the top level's cost: 613.8 ps instead of 625 ps
for the wiring into ``mbus_in``, and 11.2 ps of delay on the top level's
side for hold into the switch. The generator stopped with exit 1 on a
sheet without one pair of markers, on a constraint line with a misspelt
option, and on an FF table without the status interface.

Shift-mode read-back (run H13)
------------------------------

Run S4's read-back failed in mode shift at SS and TT. Run H13 repeated it
on the layout of run F1 against F1's sign-off slack: setup at SS read
+4,481.0 ps against sign-off's +425.2 ps. Sign-off's worst shift paths at
SS end on the falling-edge capture flops behind the ADC clock gates. The
kit's clock gates give their clock arcs the condition
``(ENA) + (!ENA * SE)``, and with scan_en held at 1 the timer passed no
clock through them, so the views' read-back left those flops untimed.
Sign-off times them. The views are now resolved and read back with
Liberty copies without that condition (scripts/gate_liberty.py). That
brought shift at SS within 1 ps but left TT 1.07 ps off in hold, because
the router's timer chose other reference registers for the mean clock
arrival than sign-off's. The constraints step now runs in OpenROAD from
the final DEF, as sign-off does:

.. code-block:: text

   PASS  setup shift SS: views +425.20 ps, sign-off +425.20 ps, difference -0.00 ps (within 1 ps)
   PASS  hold shift SS: views +22.08 ps, sign-off +22.08 ps, difference -0.00 ps (within 1 ps)
   PASS  setup shift TT: views +518.05 ps, sign-off +518.05 ps, difference +0.00 ps (within 1 ps)
   PASS  hold shift TT: views +12.13 ps, sign-off +12.13 ps, difference -0.00 ps (within 1 ps)
   views: 0 slack figures differ by more than 1 ps

All twelve figures (two modes, three corners, setup and hold) match
within 0.01 ps. A top level that times this block in mode shift with the
kit's Liberty will leave the registers behind the clock gates untimed in
the same way; the integration notes say so.

Not checked and open
--------------------

* No top level has been routed to the abstract. Its obstructions cover
  the pin shapes, as OpenROAD's abstracts do, and access to the pins
  through them is untried.
* The Liberty models are read back, not used: no top level has been timed
  with them against flat timing. The router warns that the model leaves
  out exceptions with -through or -to, which here are the
  internal bounds and hold exceptions on the synchronizer first stages,
  so the model can only be tighter. Shift mode has no model.
* The capture report and the interface sheet are measured with the
  router's extraction (6_final.spef), which on this layout read setup up
  to 4.7 ps worse than sign-off's. The capture report run once on the
  views' OpenROAD SPEF instead (H12, not committed) gave 64 of 64 again,
  worst mismatch -35.4 ps (adc_b_data[14] rise at FF) against -34.9 ps,
  worst setup +71.9 ps against +70.1 ps and worst hold +134.2 ps against
  +134.8 ps. The interface sheet was not run that way.
* The SPEF is one extraction for every corner, since ASAP7 has one set of
  rules.
* bus_clk's mean arrival and the SRAM clock insertion are being reworked,
  so the sheet and the views must be regenerated once that lands.
