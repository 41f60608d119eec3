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
with release 1.6's RTL change taken back (``make metal-start``). The rebuild
must give the synthesized netlist and the final DEF of whole run S19 byte
for byte. S19's hashes were not kept, so eco/metal_start.sha256 holds those
of run R15, a clean rebuild of 321a03b whose sign-off run (SIGNOFF PASS)
recorded runs/signoff.csv figures equal to S19's in every row.

Changed points
~~~~~~~~~~~~~~

The patch step of release 1.4 (scripts/eco_patch.py) compares the netlists
of release 1.5's RTL and today's, both from the one synthesis script, with
random patterns and a solver. It finds three changed points and one new
register:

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
spares) must compare equal to today's synthesized netlist at every point,
with the same patch step, and the final netlist must be proved equal to
today's RTL in both equivalence steps.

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
