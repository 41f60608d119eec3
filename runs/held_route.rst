Routed ECOs on held nets (flow release 1.7)
============================================

The routed ECO stage of the full flow makes three changes to the routed
database: the timing ECO (setup and hold repair, then the register VT
step), and two rounds of the shift-mode hold ECO. Up to flow release 1.6
the shift-mode hold ECO destroyed every signal wire and routed the whole
block again, because the router's incremental detailed route had left
opens on port nets that the ECO never touched (runs K1 and L4,
runs/shift_hold.rst). The timing of the final database then differed from
the timing ECO's. With release 1.6's RTL and release 1.5's settings the
final stage read -2.1 ps of setup in continuous integration, and flow
release 1.6 answered with a setup repair to 40 ps and a register VT step
held to 40 ps. That repair added 612 cells and hid the cause.

Fix
---

From flow release 1.7 (``ECO_HELD_NETS``) every routed ECO step routes
only the nets whose pins it changed:

1. The step records each signal net's pins and each cell's place, makes its
   change, and legalizes with every unchanged cell locked, so that only
   new and resized cells move (flow/eco_held.tcl). A threshold voltage
   swap keeps a cell's outline and pins and counts as no change.
2. It lists the nets whose pins changed, the nets of every new, moved or
   resized cell, and every net left without wires. The repair undoes some
   of its trial moves by taking a net's pins off and on again, which drops
   the net's wires, and run HN2 found 271 such nets open at extraction.
3. ``make held-route`` writes a scratch DEF in which every other net is a
   special net with its own wires (scripts/metal_def.py, the method of
   release 1.6's metal-only ECO), routes the listed nets on M2 to M7
   (flow/held_route.tcl) and splices their wires into the patched DEF. A
   rule fault against a held wire adds that net to the list for another
   round, up to four rounds in all, and faults after the last round stop
   the flow.
4. flow/held_import.tcl reads the spliced DEF back, connects every cell's
   supply pins and marks the cells and nets that the flow keeps
   (dont_touch), which DEF does not carry.

The same stage now also swaps each ADC lane's chain for the one that the
routed lane trim picks (runs/lanes.rst), and the timing ECO's repair may
no longer choose SLVT registers, as after the clock trees. Each step logs
how many nets it routed again, and the flow check reads those counts and
the router's fault count of every step.

Margins
-------

The final stage now keeps the timing ECO's timing. In HN2 and HN3 the
router's setup slack at SS after the register VT step and in the final
report are the same (+14.1 and +12.5 ps), and the shift-mode hold ECO
moves no func path by a measurable amount. Sign-off's extraction reads
2.4 to 4.5 ps more setup than the router's on these layouts. The setup
ECO and the register VT step therefore aim at 15 ps, the job's 10 ps at
sign-off plus 5 ps for the difference between the two extractions, as in
flow release 1.5, in place of release 1.6's 40 ps.

Runs
----

HN0 is flow release 1.6 on the RTL of commit c567fb8 (``make
FLOW_RELEASE=1.6 gds``). HN1 to HN3 are flow release 1.7 as it was built
up, HN1 on commit c567fb8, HN2 on 381c65b and HN3 on 94d762f (the
commit messages call them H1 to H3). Setup and
hold are the router's final report (``6_timing.log``) and, where run,
``signoff run --only slack`` on the same layout. The SLVT share is ``make
measure-vt``, and power is ``signoff run --only power``.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed again by the three ECO steps
     - Cells added by the timing ECO
     - Setup at SS, router / sign-off (ps)
     - Hold at FF, router / sign-off func, shift (ps)
     - SLVT share
     - SLVT registers
     - Power (mW)
   * - HN0
     - 752 port nets, then 99,685 and 0 (every signal net)
     - 612
     - +19.6 / +23.1
     - +5.9 / +6.1, +6.1
     - 18.66%
     - 1,055
     - 119.5
   * - HN1
     - 309, 582, 0
     - 12
     - +13.8 / not run
     - +10.0 / not run
     - not measured
     - not counted
     - not run
   * - HN2
     - 437, 590, 0
     - 12
     - +14.1 / +16.5
     - +10.0 / +8.9, +6.5
     - 14.67%
     - 12
     - not run
   * - HN3
     - 438 (2 of them in a second round), 582, 0
     - 11
     - +12.5 / +17.0
     - +10.1 / +8.9, +6.3
     - 14.67%
     - 0
     - 120.01

In every held step the router left no rule fault, 0 antenna violations
were found on the rerouted nets, and the flow check passed 91 of 91. HN2
and HN3 also keep every lane edge within 20 ps (capture report, worst
+19.7 ps at SS).

The whole sign-off run of this flow is AL1 (runs/release.rst, Release
1.7).

Not checked
-----------

- The held route leaves the other nets' wires exactly as they were, but
  a rule fault against them is found only by the router's own check in
  the scratch session and by the sign-off command's routing check.
- HN0 was timed by ``signoff run --only slack,power`` and the flow's own
  reports only, without a whole sign-off run.
