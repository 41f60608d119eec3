Metal-only ECO of release 1.6
=============================

Release 1.6 is release 1.5's routed layout with CONTROL bit 7 (hold soft
output on carrier loss) and ID revision 3 built in by rewiring spare cells.
Every cell, every base layer and every mask above M4 stays as release 1.5
has them. The interface specification (Soft output hold, Hold on carrier
loss) gives the function.

Plan
----

Start
~~~~~

The ECO starts from release 1.5's final layout, rebuilt from the checkout
with the changes of releases 1.9, 1.8 and 1.6 taken back (``make
metal-start``). The rebuild
must give the synthesized netlist and the final DEF of whole run S19 byte
for byte. S19's hashes were not kept, so eco/metal_start.sha256 holds those
of run R15, a clean rebuild of 321a03b whose sign-off run (SIGNOFF PASS)
recorded runs/signoff.csv figures equal to S19's in every row.

Changed points
~~~~~~~~~~~~~~

The patch step of release 1.4 (scripts/eco_patch.py) compares the netlists
of release 1.5's RTL and release 1.6's, both from the one synthesis script,
with random patterns and a solver. It finds three changed points and one
new register:

.. list-table::
   :header-rows: 1

   * - Point
     - Old function
     - Added term
   * - ``u_cfg_status.u_registers.soft_hold`` D
     - reset, else CONTROL write of bit 6, else hold
     - not reset, and bit 7, and either carrier invalid
   * - ``u_cfg_status.u_readback.value_data[7]`` D
     - read value bit 7
     - register read source selected, address 1, and bit 7
   * - ``u_cfg_status.u_readback.value_data[8]`` D
     - read value bit 8
     - register read source selected and address 0 (revision bit 8)
   * - new register ``hold_on_loss``
     - none
     - reset, else CONTROL write of bit 7, else hold

Each added term is ORed into the point's old net, which the patch cuts at
the register's D pin. The terms use nets of the old netlist that already
exist: the CONTROL write enable and its complement, lane 1 bit 7 of the
parser's buffer (inverted output), the block's not-reset, the AND of both
carriers' valid states with not-reset (the D input of ``both_valid``), the
active-low decode of register address 1, the register read source select,
and the ID select that sets revision bit 9.

Spare mapping
~~~~~~~~~~~~~

The change rewires eight spare cells of the cluster mix (eco/spares.txt) and takes the tie-high nets of their clusters:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - SDFHx1
     - ``hold_on_loss``, its QN the inverted bit
   * - AND2 of the flop's cluster
     - synchronous reset in front of D (A data, B not-reset)
   * - AOI22
     - next state: ~(write & ~bit7_in | ~write & ~bit), so write ? bit7_in : bit
   * - NOR2
     - carrier loss with bit 7: NOR(~bit, valid & not-reset)
   * - AO22
     - soft_hold D: old D, or not-reset and loss
   * - NOR2
     - address 1 and bit 7: NOR(~address1, ~bit)
   * - AO22
     - value_data[7] D: old D, or select and that term
   * - AO22 and TIEHI
     - value_data[8] D: old D, or ID select and the tie-high constant

Each gate takes the nearest free cluster to the centroid of the pins it
joins, in the order of the table, the flop first. Inputs that the patch
leaves tied stay on their tie nets, and the cells that it leaves unused stay
in place. The patched netlist (release 1.5's synthesized netlist with the
spares) must compare equal to release 1.6's synthesized netlist at every
point, with the same patch step, and the final netlist must be proved equal
to release 1.6's RTL in both equivalence steps. Release 1.6's RTL is
rebuilt from the checkout with ``eco/release_1_9.patch`` taken back and
synthesized with release 1.8's flow and constraints at the 1.40 GHz grade
(``make metal-new``, build/eco/release_1_6), which is what the checkout
held until release 1.9; its design description, written beside it, gives
the sign-off command release 1.6's RTL, bench and test cases.

The new register
~~~~~~~~~~~~~~~~

Its clock pin joins the nearest ungated core_clk leaf net, the leaf of the
nearest core_clk register. Its reset is synchronous, as every register of
the configuration block has it, through the cluster's AND2 with the net of
not-reset that soft_hold's own next-state gate takes. It enters the nearest
scan chain ahead of the nearest rising-edge core_clk flop of that chain:
its SI takes that flop's old scan input and its QN drives that flop's SI.
Its SE joins that flop's scan enable net. The chain listing, the scan check
and the shift simulation take the longer chain.

Routing
~~~~~~~

The layout session applies the patch to release 1.5's final database and
writes it as DEF. A scratch DEF then holds every net that the patch leaves
alone as a special net whose wires are special wires of the same shapes, and
the changed nets unrouted. The router routes only those, on M2 to M4, and
their wires are spliced into the patched DEF, so every other net keeps every
wire and via. A changed net is one that gains or loses a pin. M5 and above,
and V4, must keep every shape. A changed net whose old wiring reaches M5 or
above would change those masks when it is routed again, so the patch takes
its taps from copies of a signal that stay on M4 or below where it can, and
the run record lists any net where it could not.

Sign-off
~~~~~~~~

signoff/demod_metal.toml judges the ECO layout with [frozen] at the rebuilt
release 1.5 DEF, keeping base_layers, ports, pins, pin_order and outline,
and clock_tree with the new sink under except. Its layers are the held ones,
V4 and M5 to M9. Goals hold cells_added, cells_removed, cells_resized and
cells_moved at 0, and nets_rerouted at most the changed nets that eco/
lists. scripts/mask_changes.py writes the table of GDS layers whose shapes
changed between S19's GDS (as rebuilt) and the ECO's.

Changes after review and trials
-------------------------------

The review's findings are in the design review (Review of release 1.6).
Three of them changed the specification: the word in flight at F (L1),
the second row of the table of cases (L2) and a core reset that wins over
a loss (L3). The ECO changed as follows.

- The first layout session took its taps by instance pin. The layout
  equivalence step then found the new register's data wrong, because the
  copy of not-reset that the patch had taken, ``net7799``, was its
  complement: the layout's repair had remapped an inverter pair. Every
  tap is now checked in random simulation of the start layout's netlist
  against its net in the synthesized netlist, and copies are taken only
  among nets of equal function.
- With each AO22 used as an OR on both of its A inputs, value_data[8]
  read +6.7 ps of setup at SS in the router's timing, against about
  +70 ps before the ECO. Rewiring the readback's last inverter to a spare
  NAND2 instead would have rerouted ``u_cfg_status._3981_``, which has an
  M5 wire. Tying each AO22's second A input high halves the load on the
  old net and gave +18.8 ps on value_data[8] and +40.7 ps on
  value_data[7], with the block's worst setup path unchanged (+8.3 ps in
  the router's timing, as in release 1.5).
- Taps that the start layout routes above M4 are refused, so the write
  enable, not-reset and scan enable come from copies on M4 or below.

Result
------

Run N2 (``make metal-signoff`` on a clean checkout of 9dae724, 2,142 s)
rebuilt release 1.5 from the checkout with release 1.6's change taken back,
found S19's netlist and DEF by hash (eco/metal_start.sha256), synthesized
today's RTL, derived the four changed points, placed the spares, proved the
patched netlist equal to today's, rewired and routed the ECO and signed it
off with signoff/demod_metal.toml::

    SIGNOFF PASS demod_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, masks PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS,
    layout-picture PASS, views-check PASS, ir-check PASS, worst-paths PASS

Run N1 before it, on 2a0c523, stopped in its sign-off run because size and
equiv could not read the patched netlist: a tie-high cell and its net had
one name. Its checks that ended, frozen, slack, LVS and routing among them,
had passed.

The frozen check compared the ECO's DEF with the rebuilt release 1.5 DEF,
keeping base layers, ports, pins, pin order, outline and the clock tree but
the new flop, and V4 and M5 to M9:

.. list-table::
   :header-rows: 1

   * - Figure
     - N2
     - Goal
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - 28
     - at most the 28 of eco/metal_nets.txt
   * - frozen items
     - 17 of 17 passed
     - all

The mask table (runs/mask_changes_release16.rst, ``make metal-masks``)
compares the rebuilt release 1.5 GDS with the ECO's, layer by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons added
     - Polygons removed
   * - V1
     - 62
     - 58
   * - M2
     - 140
     - 119
   * - V2
     - 146
     - 150
   * - M3
     - 185
     - 70
   * - M4
     - 112
     - 9
   * - V3
     - 255
     - 16

Every other layer of the 44 in the two files is unchanged: the base
layers, M1, and V4 to M9 with their labels. So a release 1.6 mask set
differs from release 1.5's in six masks, V1 to M4.

The router's wire length grew by 239 um, on M2 to M4 (M5 to M7 hold
86,019, 52,810 and 42,690 um, as before), and the vias by 239.

.. list-table:: Release 1.5 (R15, equal to S19) against release 1.6 (N2)
   :header-rows: 1

   * - Figure
     - R15
     - N2
   * - Setup func SS / TT / FF (ps)
     - +13.4 / +126.1 / +169.2
     - +13.4 / +126.7 / +169.2
   * - Hold func SS / TT / FF (ps)
     - +30.0 / +18.6 / +6.9
     - +30.0 / +18.6 / +6.9 (6.939 against 6.944)
   * - Hold shift SS / TT / FF (ps)
     - +30.0 / +18.6 / +6.9
     - +30.0 / +18.6 / +6.9
   * - Setup shift SS (ps)
     - +391.1
     - +391.0
   * - Static drop VDD / VSS, command's charge
     - 1.3064% / 1.3663%
     - 1.3066% / 1.3664%
   * - Static drop VDD / VSS, 4 mW a macro (project)
     - 1.35% / 1.37%
     - 1.351% / 1.374%
   * - Power on the workload
     - 121.554 mW
     - 121.558 mW
   * - Standard cells, cell area
     - 91,552, 13,392.2 um2
     - 91,552, 13,392.2 um2
   * - Registers, timed endpoints
     - 13,018, 54,174
     - 13,019, 54,178
   * - core_clk skew with derates, latest bus_clk register (ps)
     - 58.8, 369.8
     - 58.8, 369.8
   * - core_clk insertion and skew at SS, no derates (ps)
     - 349.6, 34.4
     - 349.6, 34.4 (11,767 sinks)
   * - Worst lane edge
     - +36.1 ps, 64 of 64
     - +36.1 ps, 64 of 64 (report equal but its header)
   * - SLVT share
     - 24.03%
     - 24.03%

The targets of the ECO against the run:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - N2
   * - Frozen check and its goals
     - pass
     - pass (table above)
   * - Setup func at SS
     - at least +10 ps
     - +13.4 ps
   * - Hold, both modes at SS, TT and FF
     - at least +5 ps
     - +6.9 ps at FF
   * - Lane report
     - equal to S19's
     - equal, 64 of 64, worst +36.1 ps; only the run and layout named in
       the header differ
   * - Static drop on each rail
     - within 0.05% of S19's
     - +0.0002% VDD, +0.0001% VSS (sign-off), against R15
   * - SLVT share
     - at most 25%
     - 24.03%
   * - Hold cells
     - at most 3,500
     - 1,629, the cells of S19, since no cell changed
   * - Clock targets
     - the specification's
     - met (sign-off clocks, make measure)
   * - Equivalence of the final netlist with today's RTL, both steps
     - exit 0
     - exit 0 (RTL to today's synthesized netlist, that to the final
       netlist with scan_en low); the patched netlist equal to today's
       synthesized netlist as well
   * - Four-state reset run and gate simulation of the final netlist
     - pass
     - 4 of 4 four-state runs, the cut copy failing; gatesim 24 of 24

The worst endpoints of each mode at SS and FF are in
runs/worst_paths_release16.rst (N2) and runs/worst_paths_release15.rst
(R15). The new logic's paths are not among them: in the router's timing
value_data[8] has +18.8 ps, value_data[7] +40.7 ps and soft_hold +36.6 ps
of setup at SS, and the new flop's data +151 ps.

What was not checked: S19's own GDS was not kept, so the masks are
compared with the rebuild's GDS, whose netlist and DEF have S19's hashes.
No run asserts a core reset during an outage. The hand mutants of bit 7
(``make -f tb/bench.mk loss-hold-mutants``, 22 minutes) ran on the bench
before its last change and not since.

Rebuilt from today's checkout
-----------------------------

Release 1.9 changed the RTL, the bench, the model and the test cases, so
today's RTL is no longer release 1.6's. The rebuild of release 1.5 now
takes ``eco/release_1_9.patch`` back first, and ``make metal-new``
rebuilds release 1.6 with that patch alone taken back and synthesizes it
for the 1.40 GHz grade, as the checkout did until release 1.9. The
changed points, the patch proof, both equivalence steps and the sign-off
configuration's design description (with release 1.6's bench and test
cases) read that rebuild instead of today's RTL. Run af30b06, ``make
signoff`` on a clean checkout of af30b06, ran this ECO's script last, on
the same build folder::

    PASS metal start: the rebuild of release 1.5 (layout) has the hashes of eco/metal_start.sha256
    PASS metal changes: 4 points and registers, as eco/metal_changes.rst lists
    PASS metal proof: release 1.5's netlist with the spare patch equals release 1.6's at every point
    PASS metal patch: 28 changed nets and the spares of eco/metal_layout.rst
    SIGNOFF PASS demod_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS | build PASS, masks PASS, measure PASS, capture-report PASS, interface-sheet PASS, scan PASS,
    four-state PASS, prove-mutants PASS, equivalence PASS, equivalence-patched PASS, views PASS,
    layout-picture PASS, views-check PASS, ir-check PASS, worst-paths PASS

Its 14 recorded figures equal N2's in runs/signoff.csv (setup +13.4 ps,
hold +6.9 ps, 121.56 mW), the frozen check passed 17 of 17 with 0 cells
added, removed, resized or moved and 28 nets rerouted, and its mask table
and worst endpoints differ from the committed ones of N2 only in the GDS
files' hashes and in the header that names the run and its grade, so
those records stay N2's. The ECO part
took 2,454 s, 697 s of it for the rebuilds and the ECO layout.
Run 30065e4, ``make metal-signoff`` with ``SIGNOFF_KEEP_BUILD=1`` after
``make eco-signoff`` on a clean checkout of 30065e4 (2,293 s, 645 s of it
for the rebuilds and the ECO layout), ended with the same lines and wrote
its documents into build/signoff_metal_all and its views into
build/views_metal; of the tracked files only its mask table and worst
endpoints changed, as they did in af30b06.
Run 3f85604, ``make signoff`` on a clean checkout of 3f85604, whose
constraints give the 32 half-cycle capture flops the clock's 8 ps of hold
uncertainty, ended with the same lines (this ECO's part
2,203 s), its recorded figures equal N2's in runs/signoff.csv again, and
of the tracked files only its mask table and worst endpoints changed, as
they did in af30b06.
