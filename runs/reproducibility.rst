Rebuilds in a used build folder
===============================

The layout flow is built in stages (floorplan, placement, clock trees,
routing, ECO, GDS), each a set of calls into OpenROAD-flow-scripts and the
project's own steps. A clean build of commit 86867c6 gives the same final
DEF every time (SHA-256 ``5e81c28368f6d726...``, whole run S12). Run A4 of
the utilization trial showed that a rebuild in a folder that an earlier run
had used came out as another layout (Starting utilization in the frozen
outline, Run A4).

Cause
-----

The flow's own make rules decide by file dates, and the project's stage
targets called them on every build. In a used folder the flow found the
clock tree databases newer than the placement and skipped its clock tree
step, but the ``cts`` target then ran ``flow/shift_hold.tcl`` and
``flow/cts_setup.tcl`` again. Both load ``4_cts.odb`` and write it back, so
the second run repaired the tree that the first run had already repaired.
The rewritten ``4_cts.odb`` was then newer than the routed databases, so
global routing, detailed routing, the ECOs and the GDS were redone from a
changed database. The log of A4's first build shows it::

    make[1]: Nothing to be done for 'cts'.
    Shift hold start fast: setup WNS 466.9 ps, hold WNS 25.0 ps TNS 0.0 ps
    [INFO RSZ-0032] Inserted 4 hold buffers.

A clean build of the same trial started that step at -34.6 ps and added
4,429 buffers. The 4 extra buffers and one resized cell sent the global
route repair and the shift ECO down another path (313 hold cells in the
used folder, 21 in the clean one).

Three more date rules could give a used folder another result, although
A4 needs none of them:

* Synthesis ran again only when an RTL file, ``constraints/func.sdc`` or
  ``tools/synth.tcl`` was newer than the netlist. Its output went through
  ``tee``, which hid the exit code of synthesis, so a failed run left an
  older netlist that passed ``test -s``.
* The results folder was emptied only when the netlist was newer than its
  copy. A change to ``flow/config.mk`` or to most of the ``flow/`` scripts
  never reached the flow's rules, so its stages were skipped and only the
  project's own steps ran again, on the older stage outputs.
* The ``cts`` target copied the repaired placement over ``3_place.odb``
  only if it was newer (``-nt``).

Experiment
----------

Runs Y1 to Y4 used a build folder of their own with ``make gds`` at
``NUM_CORES=4`` (6 to 8 minutes for a full build, 34 minutes of machine
time in all). Y1 and Y2 are commit 2add21a, whose flow is S12's.
Y3 and Y4 are the fixed flow (below). Y2 is ``make gds`` again in Y1's
folder, with nothing changed. Y3 ran in Y2's folder, which held Y2's other
layout and no stamps. Y4 ran in an emptied folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Stages run
     - Final DEF SHA-256
     - Standard cells
     - Repair hold buffers
     - ECO start, setup at SS / hold at FF (flow)
   * - Y1
     - empty
     - all
     - ``5e81c28368f6d726``
     - 96,993
     - 9,120
     - +9.1 / +21.4 ps
   * - Y2
     - Y1's
     - shift hold, func setup and all after them
     - ``80f9b9c86b17560a``
     - 96,964
     - 9,197
     - +7.5 / +15.8 ps
   * - Y3
     - Y2's
     - all
     - ``5e81c28368f6d726``
     - 96,993
     - 9,120
     - +9.1 / +21.4 ps
   * - Y4
     - empty
     - all
     - ``5e81c28368f6d726``
     - 96,993
     - 9,120
     - +9.1 / +21.4 ps

In Y2 the second shift hold pass started at -37.3 ps at FF, since the func
setup repair of the first pass had taken back what the shift repair gave,
and it added 138 hold buffers; the second func setup repair added 3. Y2
differs from Y1 in 782 instances that only Y1 holds, 753 that only Y2
holds and 3,231 of another master.

In Y3's folder, once it had stamps, ``make gds`` with nothing changed ran
no stage, and neither did it after every input was touched with
``touch``. A comment line added to ``flow/final_report.tcl`` redid only
the GDS stage, and so did taking it out again; the final DEF kept its
hash both times. An edit to the Makefile, an input of the floorplan,
redid every stage and also kept the hash.

Fix
---

Synthesis and each layout stage now have a stamp, ``build/synth/synth.inputs``
and ``build/flow/stamps/STAGE.inputs``, which lists the SHA-256 of every
input file, the tool versions, the layout settings given on the make
command line and, for a layout stage, the stamp of the stage before it. A
stamp is written only when its content changes, and a stage runs only when
its stamp is newer than the stamp of its last finished run
(``STAGE.done``). A stage that runs first removes its own outputs and those
of every later stage (results, logs, reports and their finished stamps), so
the shift hold and func setup steps always start from a new tree, and no
stage reads a file that an earlier run left. The flow is handed the
previous stage's results with make's ``-o``, so that its own rules never
redo an earlier stage on a date. Synthesis removes the old netlist before
it runs.

You can see why a stage runs in the build's first lines::

    stage synth: inputs unchanged
    stage floorplan: inputs unchanged
    stage gds: inputs changed (flow/final_report.tcl), the stage runs

A build from an empty folder runs the same commands as before, and Y4's
final DEF is byte for byte S12's. ``make signoff`` still empties the folder
first, as every recorded run is built.

Not covered
-----------

The stamps do not read the platform's Liberty, LEF and GDS files, which are
large and installed with the flow, nor settings set in the environment
rather than in ``flow/config.mk`` or on the command line. The script reads
a missing input or an empty version line as a failure and stops the build
(seen on a missing file and on an empty text). A first build with the new
Makefile in a folder built before it has no stamps, so it runs every
stage. Runs Y1 to Y4 were not timed by sign-off, and the measurements of
``make measure`` were not repeated on them.
