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
final layout); none went onto main.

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
inside the SLVT limit fills more than 63%. The row floorplan_utilization
stays in signoff/pending with the S10 figure. An SLVT recovery stage on
the routed database after a high-effort synthesis (the trial of run V2 in
runs/vt.rst, which was not taken into the flow) is the step left
untried; it would spend setup slack that S10 holds at +14.8 ps.
