Mask changes between two layouts
================================

A metal-only ECO of demod may change M1 to M4 and V1 to V3, and must leave
the base layers and every layer above M4 as they were. ``make mask-changes
MASK_OLD=old.gds MASK_NEW=new.gds`` writes a table of the GDS layers that
differ (``build/masks/mask_changes.rst`` and a CSV beside it, or where
``MASK_OUT`` says) and exits 1 when a layer of ``MASK_FROZEN`` changed.
You can set ``MASK_REQUIRE`` to another comma-separated list of names, or
empty it to get the table alone. The targets are in ``scripts/masks.mk``.

What is compared
----------------

Each layer/datatype is flattened from the top cell through every cell
reference, one layer at a time, and its shapes are merged, so that you
compare the mask and not the way its shapes are split among cells. The net
names that the router writes as shape properties are dropped first. The
merged polygons of the two files are then compared exactly. A polygon of
the new file that the old file does not hold counts as added, and one of
the old file that the new file lacks counts as removed, so a wire that is
only lengthened counts once in each column. The area columns give the new
layer outside the old one and the old layer outside the new one, in um2.
Texts, the pin labels, are compared as a multiset of string, position and
orientation. Up to four worker processes compare the layers, the largest
first. They are forked after both files are read, so they share the two
layouts. KLayout's deep (hierarchical) mode was tried and was slower on the
standard-cell layers (V0 merged in 73 s against 32 s flat), so flat mode is
used.

How layers are named
--------------------

Names are read at run time from the layer properties that the platform
ships (``$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp``). A name given to
``--require-unchanged`` matches a layer's first word (M5 matches M5
drawing, pin and label), its whole name or its layer/datatype, and a name
that matches no named layer is an error. The final GDS holds three
layers that the layer properties leave unnamed. These are the die area on
235/0 (DIEAREA in the platform's technology file), and the soft placement
blockages on 31/0 and the regions on 32/0, which the DEF-to-GDS step
numbers itself. ``scripts/masks.mk`` names them with ``--name``. They are
no masks, but they are compared like the others.

What makes it fail
------------------

The script exits 2 on a GDS that is missing, empty or can't be read (a
truncated file is one), a missing top cell, more than one top cell when
``--top`` is not given, top cells of different names, different database
units, a layer/datatype of either file that has no name, and an output
path that is one of the inputs. It exits 1 when a required layer changed,
after it has written the table. A worker that dies ends the run with exit
2 as well.

``make mask-changes-broken`` cuts a 10 um window out of the final GDS
(``MASK_SAMPLE_SOURCE``), flattens its via cells and merges its M2, and
writes a truncated copy, a copy with one box on 999/0, and a copy with one
M2 wire removed and a 0.1 um box added on M5. The wire is the largest M2
polygon inside the window that no cell's M2 touches. It passes
only when the sample against itself shows no change, the first two copies
fail with their own messages, and the third shows exactly those two changes,
with M5 alone named as a required layer that changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Files
     - Result
     - Time
     - Memory
   * - ``make -f scripts/masks.mk mask-changes``
     - a3d7268
     - the block's final GDS (113,601,094 bytes, SHA-256 e0b46c78...)
       as both old and new
     - 44 layers, no layer changed, exit 0
     - 84 s
     - 4.3 GB in all processes (1.7 GB in the largest worker)
   * - ``mask_changes.py --jobs 1``
     - a3d7268
     - the same
     - 44 layers, no layer changed, exit 0
     - 328 s
     - 1.8 GB
   * - ``make -f scripts/masks.mk mask-changes-broken``
     - a3d7268
     - a 3.3 MB window of that GDS and its copies
     - six PASS lines, exit 0
     - 10 s
     - 0.3 GB

Other jobs shared the machine during the last two runs, at a load near 13.
The memory of the four-process run is the sum over its processes, sampled
every half second. The script has not yet been run on two different
layouts of the block, so a real ECO's table is still to be seen.
