Starting utilization in the frozen outline
==========================================

The specification asks for 62% starting utilization, and the outline was
sized to it at RTL freeze (62.05%, run P5). Since then the register policy
that keeps every register under its RTL name, and the constraint changes
after the freeze, have grown the synthesized netlist to 16,008.1 um2
(81,302 cells, macros included), which fills 63.13% of the core at
floorplan with scan flops counted at 1.3 times (the floorplan check,
``make check-floorplan``), against 62 +/- 1%. The outline is frozen, so
only a smaller netlist can close the row floorplan_utilization of
signoff/pending. The RTL is frozen too, which leaves the synthesis
settings.

Three synthesis settings were tried on branches of commit f8e4df5, each
built to GDS (``make gds check-floorplan``, then ``make measure`` on the
final layout); none of them went onto main. Runs A4, S11 and A5 then
took A1 further on a trial branch (below).

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Synthesized cells, area (um2)
     - Clock miss by synthesis' estimate
     - Utilization at floorplan
     - SLVT share after layout
     - Standard-cell area after layout (um2)
   * - S10 (main)
     - medium effort, RVT, LVT and SLVT
     - 81,302; 16,008.1
     - 72 ps
     - 63.13%
     - 17.39%
     - 13,157
   * - A1
     - high effort
     - 78,314; 15,624.7
     - 79 ps
     - 61.72%
     - 28.56% (fails 25%)
     - 13,299
   * - A2
     - area goal
     - 81,302; 16,008.1 (the balanced build kept)
     - 72 ps
     - 63.13%
     - 17.39%
     - 13,156
   * - A3
     - high effort, RVT and LVT only
     - 86,151; 16,375.1
     - 78 ps
     - 64.47%
     - 12.16%
     - 13,349

A1 brings the starting utilization inside the target, but synthesis then
maps far more logic to SLVT, and the layout flow keeps it: the share ends
at 28.56%, over the specification's 25%, and the repairs after
placement take back more than the area that synthesis saved (13,299 um2
of standard cells against 13,157). Its sign-off slack run (``--only
slack,parasitics,electrical,routing,clocks``) passed, with setup +12.9 ps
and hold +8.0 ps, and its capture report gave 64 of 64 lane edges, but an
SLVT share over the limit rules it out. A2 changed nothing: synthesis
built for area and kept the balanced netlist, which rated better. A3
keeps SLVT out of synthesis, as A1's share suggested, and synthesis then
sizes up to meet its estimate, which gives the largest netlist of the
four.

The S10 row's utilization comes from the floorplan check of the
continuous-integration build of commit 39945e5, whose synthesized and
final netlists are byte for byte S10's; its other figures are S10's own.
The A runs used the same flow settings as S10 and differ from it only in
the synthesis line of the synthesis script.

So the trade is between the two limits: at the frozen outline, a netlist
small enough for 62 +/- 1% needs the SLVT share that A1 shows, and one
inside the SLVT limit fills more than 63%, unless a later stage takes the
SLVT back (A4).

Run A4: high effort with SLVT recovery
--------------------------------------

A4 is A1 with a recovery stage on the routed database after the ECOs
(flow/vt_recover.tcl and ``make vt-recover`` of commit d7a9012, with a Vt
plan for the specification; synthesis at high effort in commit 7f46b8c;
both on the trial branch that commit dabdc97 keeps in the history, whose
changes main does not take). It swaps SLVT data cells to
their LVT twins, which have the same footprint, so no wire moves. It times
with an extraction of the ECO's layout, takes the cells with the most
setup slack first in batches of 512, halves a batch that it has to take
back (down to 8), and takes a batch back when setup falls under 8 ps by the
flow's timer or hold under the lower of 8 ps and its start. It stops at 22%.
Clock cells (474) and the cells on the ADC lane paths (96) keep their
threshold. On a clean build folder::

    VT recovery start: SLVT 27065 of 94767 cells (28.56%), setup WNS 10.2 ps, hold WNS 17.2 ps
    VT recovery end slow: setup WNS 8.2 ps, hold WNS 52.7 ps
    VT recovery end fast: setup WNS 163.5 ps, hold WNS 17.2 ps
    VT recovery end: 6224 swapped to LVT, 88 taken back for good, SLVT 20841 of 94767 cells (21.99%)

The stage took 26 s in 716 steps. The floorplan check reads 61.72%, the
measurement 21.99% SLVT, and the capture report 64 of 64 lane edges,
worst mismatch +28.9 ps (adc_a_data[2] fall at SS), as in A1. The flow
check passed 89 of 89; its new item, that the stage wrote its end line and
database, failed on a copy of the log without the database line.

A first A4 build ran in A1's build folder and came out another layout:
the stage started from 25.21% SLVT and 7.6 ps, and the capture report
gave only 42 of 64 lane edges, worst +58.8 ps. The same commit from an
empty folder gives the layout above. The rebuild had skipped the flow's
clock tree step on file dates and run the shift hold and func setup
repairs a second time on their own clock tree database, and every later
stage followed from there. The stage stamps of the Makefile now prevent
that (Rebuilds in a used build folder, runs Y1 to Y4).

Whole run S11 and run A5
------------------------

``make signoff SIGNOFF_RUN=S11`` on a clean checkout of the trial's
commit e47c781 (A4 with the floorplan_utilization row removed) passed
every project script and 26 of the sign-off command's checks, and failed
its IR check on VSS: 2.22% (15.5 mV) at the north SRAM clock buffers
(runs/signoff.rst, Whole run S11). Setup was +12.3 ps, hold +8.0 ps, SLVT
21.99%, and the capture report gave 64 of 64 lane edges.

The drop along x = 156.2 um fell from 15.5 mV in the top row to 11.9 mV
two rows lower, so run A5 (commit 8cb0990) kept the SRAM clock buffers six
rows from the core's north and south edges. It rebuilt to GDS and ran
``signoff run --only ir,slack``: the worst point moved down with the
buffer, to 14.9 mV on VSS (2.13%), and VDD rose to 2.06%, both at
sram_clock13743. So the peak follows the buffer, not the edge row: the
edge-row reading of S11 was wrong. Five of the 14 SRAM clock buffers are
BUFx12f in A4 and A5 (every one BUFx8 in S10), since each takes its
nearest leaf's size; all five are in the north row, at x = 113 to
158 um, beside the RAM column whose macros draw most of the block's
current as the sign-off command charges it. A5 also moved
the rest of the layout: the SLVT share came out 19.13% before recovery
(the stage had nothing to do), setup +19.1 ps and hold +6.6 ps, and the
capture report gave 63 of 64 lane edges, adc_a_data[2] rise at +42.5 ps
against 40.

The trial stopped there, and main keeps the flow of S10. Left untried: a
fixed BUFx8 for the SRAM clock buffers after a high-effort synthesis, and
a lane trim that holds after routing without a margin that a changed
layout can use up. The row floorplan_utilization stays in signoff/pending
with S10's 63.13%.
