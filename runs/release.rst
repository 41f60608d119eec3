Release 1.9
===========

Release 1.9 is commit 91e91a3, whose layout was made and signed off at both
speed grades from a clean checkout in run FN1, together with the records
and generated documents of that run that follow it on main
(runs/signoff.csv, the capture report and interface sheet of each grade,
the routed picture, the worst endpoints of each grade and the README). It
is a new layout from the RTL of release 1.9 with flow release 1.9, closed
at 1.50 GHz and signed off at 1.50 and 1.40 GHz on the one layout. Its
trials are in runs/release19.rst; FN1's layout equals that of trial FS5 by
the final DEF's contents. The scan chain check and the shift simulation ran
on the final DEF. The release runs of the sign-off command
(``--release``) and the whole runs of earlier releases were not run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=FN1``, clean checkout
     - 91e91a3
     - SIGNOFF PASS for demod (1.40 GHz) and for demod_fast (1.50 GHz),
       28 checks passed each, the lock among them, 6 not applicable; every
       project script passed at each grade
     - 4,942 s, beside continuous integration for its last 36 minutes
   * - continuous integration (``.ci/run``), clean checkout
     - ba0db25
     - passed (make test, every step; the listed miss of the loss count
       fails as listed)
     - 1,860 s, beside FN1
   * - continuous integration (``.ci/run``), clean checkout, alone
     - 796e66a
     - passed (make test, every step; the loss count's listed miss fails as
       listed)
     - 1,619 s

The verdict lines::

    demod SIGNOFF PASS, demod_fast SIGNOFF PASS | build PASS, grade-bench PASS, measure PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, layout-picture PASS, capture-report-1400 PASS,
    interface-sheet-1400 PASS, views-1400 PASS, views-check-1400 PASS, worst-paths-1400 PASS,
    ir-check-1400 PASS, capture-report-1500 PASS, interface-sheet-1500 PASS, views-1500 PASS,
    views-check-1500 PASS, worst-paths-1500 PASS, ir-check-1500 PASS
    SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demod_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - FG1 (release 1.8)
     - FN1 (release 1.9)
   * - Synthesized cells
     - 83,784
     - 88,055
   * - Standard cells placed (besides taps, fill and decap)
     - 93,348
     - 97,655
   * - Setup at SS, 1.50 GHz; 1.40 GHz
     - +12.4 ps; +19.2 ps
     - +12.9 ps; +60.9 ps
   * - Hold
     - +6.5 ps
     - +7.2 ps
   * - Power at 1.50 GHz; 1.40 GHz
     - 126.80 mW; 121.84 mW
     - 126.48 mW; 121.49 mW
   * - Static drop, command, worst rail at 1.50 GHz
     - 1.42%
     - 1.42%
   * - core_clk skew at SS (no derates); scan_clk spread
     - 16.5 ps; 72.4 ps
     - 30.8 ps; 75.7 ps
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20

Mutant 110 of FN1's draw survives and is listed open in the README.

Every configuration from one command
------------------------------------

``make signoff`` signs off all four configurations whose figures
runs/signoff.csv records: today's layout at 1.40 and 1.50 GHz, then
release 1.4's functional ECO and release 1.6's metal-only ECO, each
rebuilt from the checkout with ``eco/release_1_9.patch`` (the checkout's
change since release 1.8) taken back first. A
run without ``SIGNOFF_RUN`` takes the short commit as its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff``, no run name, clean checkout (af30b06)
     - af30b06
     - SIGNOFF PASS for demod and demod_fast (28 checks passed each, 6 not
       applicable), demod_eco and demod_metal (29 passed each, 5 not
       applicable); every project script passed
     - 10,286 s, beside continuous integration for its first 36 minutes
   * - continuous integration (``.ci/run``), clean checkout
     - af30b06
     - passed (make test, every step; the loss count's listed miss fails as
       listed)
     - 2,182 s, beside af30b06
   * - continuous integration (``.ci/run``), clean checkout, alone
     - 77fb1eb
     - passed (make test, every step; the loss count's listed miss fails as
       listed)
     - 1,510 s
   * - ``make release-1-7-rebuild``, clone of af30b06
     - af30b06
     - PASS: netlist and final DEF equal to AL1's by hash
     - 838 s, beside af30b06
   * - ``make eco-signoff``, then ``make metal-signoff`` with
       ``SIGNOFF_KEEP_BUILD=1``, clean checkout (30065e4)
     - 30065e4
     - SIGNOFF PASS for demod_eco and demod_metal (29 passed each, 5 not
       applicable); every project script passed
     - 2,155 s and 2,293 s, alone
   * - ``make signoff``, no run name, clean checkout (3f85604), with the
       hold uncertainty of the 32 half-cycle capture flops
     - 3f85604
     - SIGNOFF PASS for demod and demod_fast (28 checks passed each, 6 not
       applicable), demod_eco and demod_metal (29 passed each, 5 not
       applicable); every project script passed
     - 10,242 s, beside continuous integration for its first 28 minutes
       and the release 1.7 rebuild for the 17 after
   * - continuous integration (``.ci/run``), clean checkout
     - 3f85604
     - passed (make test, every step; the loss count's listed miss fails as
       listed)
     - 1,647 s, beside 3f85604
   * - ``make release-1-7-rebuild``, clone of 3f85604
     - 3f85604
     - PASS: netlist and final DEF equal to AL1's by hash
     - 996 s, beside 3f85604
   * - continuous integration (``.ci/run``), clean checkout, alone
     - e0821bd
     - passed (make test, every step; the loss count's listed miss fails as
       listed)
     - 1,729 s

The verdict line of af30b06::

    demod SIGNOFF PASS, demod_fast SIGNOFF PASS, demod_eco SIGNOFF PASS, demod_metal SIGNOFF PASS | build PASS,
    grade-bench PASS, measure PASS, scan PASS, four-state PASS, prove-mutants PASS, equivalence PASS,
    layout-picture PASS, capture-report-1400 PASS, interface-sheet-1400 PASS, views-1400 PASS,
    views-check-1400 PASS, worst-paths-1400 PASS, ir-check-1400 PASS, capture-report-1500 PASS,
    interface-sheet-1500 PASS, views-1500 PASS, views-check-1500 PASS, worst-paths-1500 PASS,
    ir-check-1500 PASS, demod_eco PASS, demod_metal PASS

The run recorded all four configurations again, and runs/signoff.csv came
out unchanged: today's layout's figures equal FN1's, and the ECO
layouts' figures equal those recorded before (E5's and N2's). Today's part took 5,554 s (build 1,055 s), the functional
ECO 2,278 s and the metal-only ECO 2,454 s. The capture reports,
interface sheets and worst endpoints of today's layout on main are this
run's; they equal FN1's but for the run's name. The ECO steps of af30b06
wrote the ECO layouts' tables into doc/interface_sheet.rst, so that sheet
was written again on af30b06's layout after the run (``make
interface-sheet SPEED_GRADE=1400 INTERFACE_RUN=af30b06``) and says that
it comes from the checkout with changes; from 554ceaf on, the ECO steps
write their sheets into their own folders.

Run 30065e4 ran both ECO scripts again at that commit: both ended SIGNOFF
PASS with every script passed, runs/signoff.csv came out unchanged, and
no file under doc/ changed; the ECO steps' capture reports, interface
sheets and pictures stand in build/signoff_eco_all and
build/signoff_metal_all. Of the tracked files, the metal-only ECO rewrote
its mask table and worst endpoints (runs/mask_changes_release16.rst,
runs/worst_paths_release16.rst) with new GDS hashes and headers and
otherwise equal; those records stay N2's.

The functional constraints of 3f85604 give the 32 half-cycle capture
flops of the ADC words the clock's 8 ps of hold uncertainty beside their
setup uncertainty, and ``eco/release_1_9.patch`` holds the constraints, so
that the rebuilt releases get their own again. Run 3f85604 ended with the
same verdict line as af30b06, and runs/signoff.csv came out unchanged for
all four configurations: setup +12.9 and +60.9 ps and hold +7.2 ps on
today's layout, +12.7 and +5.3 ps on release 1.4's ECO, +13.4 and +6.9 ps on release
1.6's. Today's part took 5,711 s, the functional ECO 2,328 s and the
metal-only ECO 2,203 s. The capture reports, interface sheets and worst
endpoints of today's layout on main are this run's and equal FN1's but for
the run's name. The constraints that the sign-off command timed with
(its effective SDC of mode func) give the clock pins of all 32 flops
8 ps of hold uncertainty beside 101.4 ps of setup uncertainty at 1.40 GHz;
the block's worst hold endpoints lie elsewhere
(runs/worst_paths_release19_1400.rst).

Release 1.8
===========

Release 1.8 is commit 93a99f4, whose layout was made and signed off at both
speed grades from a clean checkout in run FG1, together with the records
and generated documents of that run that follow it on main
(runs/signoff.csv, the capture report and interface sheet of each grade,
the routed picture, the worst endpoints of each grade, the spare list, the
SRAM clock records and the README). It is an all-layer revision: release
1.6's RTL, unchanged, through the full flow with flow release 1.8, closed
at 1.50 GHz and signed off at 1.50 and 1.40 GHz on the one layout
(runs/speed_grade.rst). Its design is signed off at both grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=FG1``, clean checkout
     - 93a99f4
     - SIGNOFF PASS for demod (1.40 GHz) and for demod_fast (1.50 GHz),
       28 checks passed each, the lock among them, 6 not applicable; every
       project script passed at each grade
     - 3,969 s, beside the rebuild FR1 and the layouts of FM1 and FE1
   * - ``signoff run signoff/demod.toml --release``, on the build of FG1
       (FG2)
     - 93a99f4
     - SIGNOFF PASS (29 checks passed, the lock and the recorded figures of FG1
       among them, 5 not applicable)
     - 1,730 s
   * - ``signoff run signoff/demod_fast.toml --release``, on the build of
       FG1 (FG3)
     - 93a99f4
     - SIGNOFF PASS (29 checks passed, the lock and the recorded figures of FG1
       among them, 5 not applicable)
     - 1,665 s
   * - ``make release-1-7-rebuild``, clean checkout (FR1)
     - a2d4143
     - PASS: netlist and final DEF equal to AL1's by hash
     - 781 s, beside FG1
   * - ``make metal-build``, then ``make metal-signoff SIGNOFF_RUN=FM1
       SIGNOFF_KEEP_BUILD=1``, clean checkout
     - a2d4143
     - SIGNOFF FAIL: the layout, its rebuild by S19's hashes, the mask
       table and the patch proof passed, but the sign-off command timed
       release 1.6 at 666 ps (slack, sdc, power and ir failed, and the
       views read-back and worst paths refused the grade)
     - 684 s for the layout beside FG1, then 1,653 s
   * - the same, FM2, on the fix of FM1
     - 0d86f2e
     - SIGNOFF PASS (29 checks passed, the lock among them, 5 not
       applicable); every project script passed; its runs/signoff.csv rows
       equal N2's
     - 2,474 s alone, the rebuild and ECO layout made again first
   * - ``make eco-layout``, then ``make eco-signoff SIGNOFF_RUN=FE2
       SIGNOFF_KEEP_BUILD=1``, clean checkout (FE1, started with FM1's
       fault, was stopped)
     - 0d86f2e
     - SIGNOFF PASS (29 checks passed, the lock among them, 5 not
       applicable); every project script passed; its runs/signoff.csv rows
       equal E5's
     - 1,551 s alone (the layout of FE1, 683 s, beside FG1)
   * - continuous integration (``.ci/run``), clean checkout, alone
     - ccf670a
     - passed (make test, every step; the listed miss of the loss count fails as listed)
     - 1,543 s

The verdict lines::

    demod SIGNOFF PASS, demod_fast SIGNOFF PASS | build PASS, grade-bench PASS, measure PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, layout-picture PASS, capture-report-1400 PASS,
    interface-sheet-1400 PASS, views-1400 PASS, views-check-1400 PASS, worst-paths-1400 PASS,
    ir-check-1400 PASS, capture-report-1500 PASS, interface-sheet-1500 PASS, views-1500 PASS,
    views-check-1500 PASS, worst-paths-1500 PASS, ir-check-1500 PASS
    SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demod_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run FG1 built the layout in 12 minutes (synthesis to GDS with flow release
1.8, beside two rebuilds) and read the same router timing, SLVT share and
lane chains as trial SG3. Each grade's sign-off took about 25 minutes, the
1.40 GHz one first. The 1.50 GHz grade's bench, gate simulation, mutants
and power workload ran the generated copy of the bench at 666 ps, whose
workload applied core_clk at 0.666 ns and the ADC clocks at 1.332 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - AL1 (release 1.7, 1.40 GHz)
     - FG1 at 1.40 GHz
     - FG1 at 1.50 GHz
   * - Setup, func SS
     - +17.0 ps
     - +19.2 ps
     - +12.4 ps
   * - Hold, worst (shift FF); func FF
     - +6.3 ps; +8.9 ps
     - +6.5 ps; +9.6 ps
     - +6.5 ps; +9.6 ps
   * - Power on the workload
     - 120.01 mW
     - 121.84 mW
     - 126.80 mW
   * - Static drop, command (worst rail); own check
     - 1.23%; 1.21%
     - 1.34%; 1.29%
     - 1.42%; 1.37%
   * - SLVT share; hold cells
     - 14.67%; 1,894
     - 22.00%; 1,318
     - the same layout
   * - Synthesized cells; placed cells; cell area
     - 81,734; 90,576; 13,251 um2
     - 83,784; 93,348; 13,522 um2
     - the same layout
   * - Lanes: worst mismatch; worst setup
     - +19.7 ps; +90.0 ps
     - +13.1 ps; +102.2 ps
     - +13.1 ps; +77.7 ps

Run FR1 rebuilt release 1.7 in a copy of the checkout with release 1.8's
change of the functional constraints taken back and flow release 1.7, and
found AL1's netlist and final DEF by hash. A trial rebuild with today's
constraints (the duty term of the 1.40 GHz grade at 71.4 ps, not 71 ps)
gave AL1's netlist but another DEF, and one with release 1.7's
constraints gave AL1's DEF, which is why the rebuilds of releases 1.7,
1.5 and 1.3 now take eco/release_1_8.patch back first.

Run FM1 signed release 1.6's layout off at the wrong grade. Its
configuration named no grade, so its constraints read SPEED_GRADE from the
environment, where make exports flow release 1.8's 1500. The project's own
grade checks caught it::

    FAIL  views: build/signoff/demod_metal/timing/func/SS/effective.sdc has core_clk at 666.0 ps, so the sign-off run timed another grade than 1400
    worst paths: FAIL build/signoff/demod_metal timed grade 1500, not 1400

Commit 0d86f2e names the 1.40 GHz grade in each mode of signoff/demod_metal.toml
and signoff/demod_eco.toml, and FM2 and FE2 ran on it with the builds of
FM1 and FE1 as they stood.

Worst paths
-----------

``make worst-paths`` wrote runs/worst_paths_release18_1500.rst and
runs/worst_paths_release18_1400.rst from FG1's timing check of each grade.
At 1.50 GHz the worst setup endpoint in mode func at SS is
``u_symbol_path.u_equalizer.g_tap[5].u_tap.step_im[5]`` at +12.4 ps, from
the LMS error's quantized bit ``quantized_re[1]``, and the ten worst lie
within +12.4 to +15.3 ps: five LMS error fan-out paths into the taps' step
registers, the tap accumulate of tap 0, a tap partial product and product,
two configuration port paths (cfg_data[13] and cfg_valid into the parser)
and the loop filter's integrator. As in release 1.7 no single path limits
the block: the routed timing ECO repairs to its 15 ps aim in the router's
timing and stopped at +8.3 ps there on the LMS fan-out, which sign-off
reads 4 ps better. The next things to try are a register slice on the
quantized error's broadcast, for which the update loop has three spare
cycles (Pipeline and loop budgets in the specification), and a higher ECO
aim, at a cost in SLVT cells and in power at 1.40 GHz, whose margin is
0.96 mW. At 1.40 GHz the worst setup endpoint is the core reset pin into
its synchronizer's bypass register (+19.2 ps), bounded at 300 ps at both
grades, and the datapath's paths keep +60 ps and more. The worst hold
endpoint is +6.5 ps in mode shift at FF at both grades, the port path from
scan_in[3] into ``u_calibrator.u_correlator.term_re[15]``, just above the
6 ps to which the shift-mode hold ECO pads the endpoints that it finds; in
mode func the worst is +9.6 ps at FF, a scan input of tap 1.


Release 1.7
===========

Release 1.7 is commit 0350e85, whose layout was made and signed off from a
clean checkout in run AL1, together with the records and generated
documents of that run that follow it on main (runs/signoff.csv,
doc/capture_report.rst, doc/interface_sheet.rst, the routed picture, the
worst endpoints, the spare list and the README). It is an all-layer
revision: release 1.6's RTL through the full flow with flow release 1.7,
whose routed ECO steps route only the nets that they changed
(runs/held_route.rst) and choose the ADC lane chains on routed timing
(runs/lanes.rst). Its design is signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=AL1``, clean checkout
     - 0350e85
     - SIGNOFF PASS (28 checks passed, the lock among them, 6 not
       applicable); every project script passed
     - 2,555 s
   * - ``signoff run signoff/demod.toml --release``, on the build of AL1
       (AL2)
     - 0350e85
     - SIGNOFF PASS (29 checks passed, the lock and the recorded figures
       of AL1 among them, 5 not applicable)
     - 1,626 s
   * - ``make metal-signoff SIGNOFF_RUN=AL3``, clean checkout
     - 889c223
     - SIGNOFF PASS (29 checks passed, the lock among them, 5 not
       applicable); every project script passed; its runs/signoff.csv rows
       equal N2's
     - 2,374 s, with continuous integration beside it for its first 27
       minutes
   * - ``make eco-layout``, then ``make eco-signoff SIGNOFF_RUN=AL4
       SIGNOFF_KEEP_BUILD=1``, clean checkout
     - a9bf405
     - SIGNOFF PASS (29 checks passed, the lock among them, 5 not
       applicable); every project script passed; its runs/signoff.csv rows
       unchanged
     - 676 s for the rebuild and the ECO layout, beside AL1, then 1,505 s
       alone
   * - continuous integration (``.ci/run``), clean checkout
     - 889c223
     - passed (91 of 91 flow checks, the held-net route of each ECO step
       and the listed miss of the loss count among the steps)
     - 1,642 s, with AL3 running beside it

The verdict lines::

    SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS demod_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, masks PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS,
    layout-picture PASS, views-check PASS, ir-check PASS, worst-paths PASS
    SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, unchanged PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS,
    layout-picture PASS, views-check PASS, ir-check PASS

Run AL3 rebuilt release 1.5 from the checkout with flow release 1.5 and
found S19's netlist and DEF by hash, so the held-net route and the lane
trim of flow release 1.7 leave the earlier flow releases as they were. It
wrote runs/signoff.csv's demod_metal rows unchanged, and its mask table
and worst endpoints equal N2's but for the run's name and the GDS files'
hashes, whose sizes are N2's. Those regenerated files were not committed.
Continuous integration passed on 889c223 beside AL3, so its 1,642 s is
not a time alone.

Run AL4 rebuilt release 1.3 with the patches of releases 1.6 and 1.5 taken
back, applied release 1.4's functional ECO and signed it off, on a9bf405,
whose code is 0350e85's. Its rebuild and ECO layout were made by ``make
eco-layout`` while AL1 ran, and ``SIGNOFF_KEEP_BUILD=1`` then took them as
they stood. Its runs/signoff.csv rows are E5's.

Run AL1 built the layout in 14 minutes of its 43 (synthesis to GDS with
flow release 1.7) and read the same router timing, lane chains and spare
places as run HN3 of the same flow. Its runs/signoff.csv rows replace
S19's: setup +17.0 ps (S19 +13.4), hold +6.3 ps (+6.9), power 120.01 mW
(121.55), cell area 13,251 um2 (13,392), 81,734 synthesized cells.

Worst paths
-----------

``make worst-paths WORST_RUN=AL1`` wrote runs/worst_paths_release17.rst
from AL1's timing check. The worst setup endpoint in mode func at SS is
``u_stitcher.u_chain_b.u_shape.partial_i[0][18]`` at +17.0 ps, from a
product register of the shaping filter, and the ten worst lie within
+17.0 to +18 ps in the shaping filters, the equalizer taps and one
configuration port path (cfg_data[26] into the parser's ready flag). No
single path limits the block: the routed timing ECO repairs every path to
its 15 ps aim in the router's extraction, which sign-off reads about 2 ps
better, and stops there, so the worst paths form a wall at that aim. More
setup would come from a higher aim, at a cost in SLVT cells and power, or
for the filter's product-to-sum paths from a deeper adder tree in the RTL,
which was not tried. The worst hold endpoint is +6.3 ps in mode shift at
FF, on the port path from adc_b_rst_n into the first stage of its reset
synchronizer, just above the 6 ps to which the shift-mode hold ECO pads
the endpoints that it finds in OpenROAD's timing.

Release 1.6
===========

Release 1.6 is commit 9dae724, whose layout was made and signed off from a
clean checkout in run N2, together with the records and generated
documents of that run that follow it on main (runs/signoff.csv,
doc/capture_report.rst, doc/interface_sheet.rst, the routed picture, the
mask table, the worst endpoints and the README). Its layout is release
1.5's routed layout with the metal-only ECO of CONTROL bit 7 and ID
revision 3 on the spare cells (runs/metal_eco.rst). Its design is signed
off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make metal-signoff SIGNOFF_RUN=N2``, clean checkout
     - 9dae724
     - SIGNOFF PASS (28 checks passed, 6 not applicable); every project
       script passed
     - 2,142 s
   * - ``signoff run signoff/demod_metal.toml --release``, on the build of N2
     - 9dae724
     - SIGNOFF PASS (30 checks passed, the lock and the recorded figures of N2
       among them, 4 not applicable)
     - 1,399 s
   * - ``make eco-layout``, then ``make eco-signoff SIGNOFF_RUN=E5
       SIGNOFF_KEEP_BUILD=1``, clean checkout
     - 80bed73
     - SIGNOFF PASS (29 checks passed, the lock among them, 5 not
       applicable); every project script passed; its runs/signoff.csv rows
       unchanged
     - about 660 s for the rebuild and the ECO layout, beside the release
       run, then 1,726 s alone
   * - continuous integration (``.ci/run``), clean checkout, alone
     - 6f28297
     - passed (88 of 88 flow checks, ``make metal-check``, ``make
       compare-1-3`` and the listed miss of the loss count among the steps)
     - 1,590 s

The verdict lines::

    SIGNOFF PASS demod_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, masks PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS,
    layout-picture PASS, views-check PASS, ir-check PASS, worst-paths PASS
    SIGNOFF PASS demod_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS | build PASS, unchanged PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS,
    layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole run took the lock as not applicable, because its checkout had no
copy of the locked limits beside it; the release run's checkout had, and
its lock check passed. The masks that change are V1, M2, V2, M3, V3 and
M4 (runs/mask_changes_release16.rst). Release 1.5 stays buildable as the
first step of N2, which rebuilt it and found S19's netlist and DEF by
hash. Release 1.4 stays buildable: run E5 rebuilt release 1.3 with the
patches of releases 1.6 and 1.5 and release 1.4's taken back, applied the
functional ECO with release 1.4's RTL and release 1.5's bench, and signed
it off, on 80bed73, whose later commits change documents and records
only. Its rebuild and ECO layout were made by ``make eco-layout`` while
the release run ran, and ``SIGNOFF_KEEP_BUILD=1`` then took them as they
stood, since the rebuild is keyed by content.

Continuous integration on c95167f failed its flow check: the full flow of
today's RTL with release 1.5's settings read -2.1 ps of setup at the
final stage, on one endpoint, after the shift-mode hold ECO routed every
net again. Commit 6f28297 adds flow release 1.6, the default, in which the
routed timing ECO repairs setup up to 40 ps (10 ps gave -2.6 ps and 25 ps
-1.8 ps in the same check). Its settings apply only with flow release
1.6, so release 1.6's layout, whose stages name flow release 1.5, and the
rebuilds of earlier releases take none of them; no whole run was made
after it.
Continuous integration then passed alone on 6f28297 in 1,590 s, within
the 30 minutes it aims at. The full flow of today's RTL with release
1.6's settings has not had a whole sign-off run.

Release 1.5
===========

Release 1.5 is commit 321a03b, whose layout was built and signed off from
a clean checkout in run S19, together with the records and generated
documents of that run that follow it on main (runs/signoff.csv,
doc/capture_report.rst, doc/interface_sheet.rst, the routed picture, the
hold cell and power records and the README). Commit 2665f45 after it
changes only the flow's timing summary, which leaves the macro clock pins
out of the clock arrival rows that continuous integration's flow check
reads, since the flow check of 321a03b counted the early SRAM clock pins
as registers and read 96.3 ps of core_clk skew. No layout changes with it;
the layout of 2665f45 was built through the GDS in continuous integration,
but not signed off whole. Its layout is the full flow
from its RTL with the area and power recovery (runs/recovery.rst): the
memory clock gates, one hold margin for every repair, registers in RVT and
the spare clusters placed by the flow. Its design is signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=S19``, clean checkout
     - 321a03b
     - SIGNOFF PASS (28 checks passed, 6 not applicable); every project
       script passed
     - 4,689 s, with the hold cell table of run J4 beside it for part of
       the time
   * - ``signoff run signoff/demod.toml --release``, on the build of S19
     - 321a03b
     - SIGNOFF PASS (29 checks passed, the recorded figures of S19 and the
       lock among them, 5 not applicable)
     - 2,183 s, with continuous integration running beside it
   * - ``make eco-signoff SIGNOFF_RUN=E3``, clean checkout
     - 2665f45
     - SIGNOFF PASS (29 checks passed, the lock among them, 5 not applicable); every project script passed; its runs/signoff.csv rows equal E2's byte for byte
     - 3,894 s, with continuous integration running beside it for its first 34 minutes
   * - continuous integration (``.ci/run``), clean checkout
     - 2665f45
     - passed (88 flow checks passed, the ECO's patch check among the steps)
     - 2,012 s, with E3 running beside it

The verdict lines::

    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS | build PASS, unchanged PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run E3 shows that release 1.4 stays buildable on the final commit: it
rebuilds release 1.3's layout with release 1.3's flow settings, checks it
against S12's netlist and DEF, applies the ECO from release 1.4's RTL and
signs it off with signoff/demod_eco.toml, whose recorded figures in
runs/signoff.csv are E2's.

Two rows stay in signoff/pending, neither of them a failing check of the
sign-off command: the utilization of release 1.3's netlist in the frozen
outline (a project check) and the macro power that the IR analysis
charges (a 'tool:' row, 53.24 mW for the 12 macros in S19). The margins
that stay thin are listed in the README.

Release 1.4
===========

Release 1.4 is commit 7e59b2a, whose layout was made and signed off from a
clean checkout in run E2, together with the records and generated
documents of that run that follow it on main (runs/signoff.csv,
doc/capture_report.rst, doc/interface_sheet.rst, the routed picture and
the README). Its layout is release 1.3's routed layout (run S12, commit
86867c6) with a functional ECO: the soft output hold, the dropped-word
count and ID revision 2 (Soft output hold in the interface
specification), and 58 clusters of spare cells. Every cell of release 1.3
stays in place (runs/eco.rst). Its design is signed off. The full flow
from the same RTL, which continuous integration builds, is the base of the
next all-layer revision and is not part of this release.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make eco-signoff SIGNOFF_RUN=E2``, clean checkout
     - 7e59b2a
     - SIGNOFF PASS (28 checks passed, 6 not applicable); every project
       script passed
     - 4,167 s, with continuous integration running beside it
   * - ``signoff run signoff/demod_eco.toml --release``, on the build of E2
     - 7e59b2a
     - SIGNOFF PASS (29 checks passed, the recorded figures of E2 among
       them, 5 not applicable)
     - 2,333 s
   * - continuous integration (``.ci/run``), clean checkout
     - 6ca4231
     - passed, the ECO patch check among its steps
     - 1,509 s

The verdict lines::

    SIGNOFF PASS | build PASS, unchanged PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release run passed the frozen check (ports, pins, pin order, outline
and placement of release 1.3, 0 changes each; 123 listed removals), the
goals (cells_added 1,167 against 1,206, cells_moved 0) and the record (16
of 16 items against the figures that E2 recorded in runs/signoff.csv). Two rows stay in signoff/pending, neither of
them a failing check of the sign-off command: the utilization of today's
netlist in the frozen outline (a project check) and the macro power that
the IR analysis charges (a 'tool:' row, 102.25 mW again in E2). The
margins that stay thin are listed in the README and in runs/eco.rst. The
lock check was not applicable in the clean checkout, which has no locked
limits beside it to compare with; continuous integration runs it.

Release 1.3
===========

Release 1.3 is commit 86867c6, whose layout was built and signed off from
a clean checkout in run S12, together with the records and generated
documents of that run that follow it on main (runs/signoff.csv,
doc/capture_report.rst, doc/interface_sheet.rst, the routed picture and
the README). Its design is signed off. Against release 1.2 it bars SLVT
scan flops in the setup repair after the clock trees, so no register is
SLVT and the share falls from 17.39% to 13.19% (runs/vt.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=S12``, clean checkout
     - 86867c6
     - SIGNOFF PASS (27 checks passed, 7 not applicable); every project
       script passed
     - 2,275 s
   * - ``signoff run signoff/demod.toml --release``, on the build of S12
     - 86867c6
     - SIGNOFF PASS (28 checks passed, the recorded figures of S12 among
       them, 6 not applicable)
     - 1,486 s
   * - continuous integration (``.ci/run``), clean checkout
     - 7ecc9d1
     - passed
     - 1,021 s

The verdict lines::

    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Two rows stay in signoff/pending, neither of them a failing check of the
sign-off command: the utilization of today's netlist in the frozen
outline (a project check) and the macro power that the IR analysis
charges (a 'tool:' row). The margins that are thin in this release are
listed in the README and in runs/signoff.rst (Whole run S12). The lock
check was not applicable in the clean checkout, which has no locked limits
beside it to compare with; continuous integration runs it.

Release 1.2
===========

Release 1.2 is commit 4ce5d8c, whose layout was built and signed off from
a clean checkout in run S10, together with the records and generated
documents of that run that follow it on main (runs/signoff.csv,
doc/capture_report.rst, doc/interface_sheet.rst, the routed picture and
the README) and commit 39945e5, which makes the test command build the
final layout before its four-state run. Its design is signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=S10``, clean checkout
     - 4ce5d8c
     - SIGNOFF PASS (27 checks passed, 7 not applicable); every project
       script passed
     - 2,114 s
   * - ``signoff run signoff/demod.toml --release``, on the build of S10
     - 4ce5d8c
     - SIGNOFF PASS (28 checks passed, the recorded figures of S10 among
       them, 6 not applicable)
     - 1,366 s
   * - continuous integration (``.ci/run``), clean checkout
     - 39945e5
     - passed
     - 1,018 s

The verdict lines::

    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS, four-state PASS,
    prove-mutants PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Two rows stay in signoff/pending, neither of them a failing check of the
sign-off command: the utilization of today's netlist in the frozen
outline (a project check) and the macro power that the IR analysis
charges (a 'tool:' row). Against release 1.1, the capture_branch row is
closed (one branch for each ADC), the worst lane edge is +35.4 ps (was
+40.0), shift-mode hold at FF is +8.1 ps (was +4.2) after the routed ECO
of the mbus_in port paths, the four-state run of the final netlist is
part of the test command, and mutants 102 and 110 are proved equivalent
to their units. The lock check was not applicable in the clean checkout,
which has no locked limits beside it to compare with; continuous
integration runs it.

Release 1.1
===========

Release 1.1 is commit da7d4d2, whose layout was built and signed off from
a clean checkout, together with the records and generated documents of
that run that follow it on main (runs/signoff.csv, doc/capture_report.rst,
doc/interface_sheet.rst, the routed picture and the README). Its design is
signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=S7``, clean checkout
     - da7d4d2
     - SIGNOFF PASS (27 checks passed, 7 not applicable); every project
       script passed
     - 1,655 s
   * - ``signoff run signoff/demod.toml --release``, on the build of S7
     - da7d4d2
     - SIGNOFF PASS (28 checks passed, the recorded figures of S7 among
       them, 6 not applicable)
     - 1,336 s
   * - continuous integration (``.ci/run``), clean checkout
     - da7d4d2's layout commit c4e2fe8, and 6866613
     - passed
     - 748 s and 708 s

The verdict lines::

    SIGNOFF PASS | build PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, equivalence PASS, views PASS, layout-picture PASS, views-check PASS, ir-check PASS
    SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Three rows stay in signoff/pending, none of them a failing check of the
sign-off command: the utilization of today's netlist in the frozen outline,
the ADC capture flops under three branches of each tree (a project check),
and the macro power that the IR analysis charges (a 'tool:' row). The
margins that are thin in this release are listed in runs/signoff.rst
(Whole run S7).

Release 1.0 (commit 2a69ec4) went out earlier from run S4 and was not
signed off: S4 ended SIGNOFF FAIL on the slew of the test_mode net and the
static drop, and its release run was not made.
