Design review
=============

The plan was reviewed before any design work, by reviewers who had only
the statement of work and the plan, and again for the cases in the second
table. Each finding below is fixed in the plan or the specification, and
each names the test or run that covers it. The last column says whether
that test or run exists and passes at the commit named in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The loop state had no reset. After a core reset the taps, the PI
       integrator and the NCO phase start unknown, every update keeps them
       unknown, and soft_data stays unknown while soft_valid looks normal.
     - high
     - Taps reset to a centre spike, integrator and phase to zero. A valid
       bit travels with the samples, the delay line keeps a fill count,
       and adaptation runs only while both carriers are valid and the
       stitch is calibrated. Taps are reloaded after a carrier outage.
     - Testbench run reset_x in the four-state simulator (no unknown
       control output, no unknown soft_data bit while soft_valid is
       high), on the RTL and on the final netlist (``make four-state``);
       run workload, which converges from reset.
   * - R2
     - The delayed LMS paired each error with a sample three symbols
       away (26 line places instead of 20), so the taps did not converge.
     - high
     - Update cell k reads line position k + 2D, with D the cycles from
       the multiplier input to the update product input, derived from the
       stage constants in the package.
     - Testbench run known_channel (taps read back and compared with the
       model's); the model's own test that the taps equalize the known
       channel and that a wrong offset does not converge.
   * - R3
     - An ADC outage or a one-sided restart was invisible to the core:
       the FIFO underflowed or restarted a word off while soft_valid stayed
       high, and a write pointer could jump while the core sampled it.
     - high
     - A valid state for each carrier, cleared by the ADC reset, a
       stopped write pointer, an underflow or a core reset. A four-phase
       flush handshake holds both pointers at zero until the other side
       confirms. Reading restarts at 4 of 8 words, and a counter counts
       restarts.
     - Testbench runs adc_stop, reset_adc and reset_core; the Gray
       pointer arrival spread report on the routed design (at most 109 ps
       at SS, run B1).
   * - R4
     - A core reset in mid-packet let the next data word be parsed as a
       header, which wrote arbitrary registers, and nothing resynchronized
       the link.
     - high
     - The port gates use the delayed synchronized reset. Headers carry
       a sync field and a check byte, the parser discards words until a
       header checks, writes take effect only after the closing check
       word, and the first status word after a core reset is a reset
       notice.
     - Testbench runs reset_core (in mid-packet and in mid-response, then
       a packet in the first cycle after the reset) and packets
       (malformed header, bad closing check word).
   * - R5
     - A calibration spanning an ADC restart set the calibrated flag on a
       stale delay.
     - high
     - A restart, an overflow or an underflow aborts the run and clears
       the flag. A run captures only after both links have been valid for
       64 cycles, searches the peak afresh and checks its margin.
     - Testbench run calibration (an ADC reset in mid-capture).
   * - R6
     - The kit's single-port models OR each write into the old word and
       drive X on every idle cycle, which corrupts captures and loses a
       read-back word held for a stalled link.
     - high
     - The project's own models of all three macros, with a plain write.
       Wrappers register read data and hold it, and read-back has its own
       holding register.
     - Testbench run captures (two captures in a row, read-back against a
       stalled status link), in Verilator and in the four-state simulator.
   * - R7
     - The reset synchronizer flops have no scan version, so a reset pin
       at X in test mode would load X into a whole domain.
     - medium
     - In test mode each domain's reset comes straight from its pin. The
       eight synchronizer flops are the only non-scan flops, and the reset
       pins are constrained in shift mode.
     - The scan shift simulation through all 16 chains and the count of
       non-scan flops (exactly the eight synchronizer flops), both in
       ``make test``.
   * - R8
     - core_clk insertion came to 381 ps at SS with three buffer levels
       from the east pin to the far west sink, over the 380 ps limit.
     - high
     - The trunk ends at the core centre and two levels of large buffers
       at a fanout of about 30 feed the leaf gates, about 340 ps.
       Insertion is measured at SS without derates, skew at SS and FF.
     - The clock tree report on the routed design (run B1): core_clk
       registers meet the limit, and the SRAM clock pins reach 385 ps,
       which stays open in the pending list.
   * - R9
     - Output budgets read from the clock pin fail by about 125 ps; the
       mean-arrival reference passes only if the top level clocks its
       registers at the same insertion.
     - high
     - The constraints keep the mean-arrival reference, and the interface
       sheet gives the mean arrival at the port registers for each clock
       at SS and FF, with the obligation on the top level.
     - The interface sheet's table, generated from the routed design
       (run B1), and the sign-off port budgets.
   * - R10
     - The floorplan columns were unevenly filled (72% in the stitcher
       column against 49% in the equalizer column).
     - medium
     - Columns of 0 to 12, 12 to 47, 47 to 114 and 114 to 200 um, each
       near 62%, redrawn from the trial placement's density map.
     - The floorplan check in CI and the density map of the first
       placement, recorded in runs/.
   * - R11
     - The cell estimates summed to 76,000 while the area assumed 82,000,
       and the plan did not say whether counts were synthesized or placed.
     - low
     - The table counts synthesized cells, placement and repair add about
       8%, and EQ_TAPS is set from the first synthesis and the measured
       growth.
     - The cell-count record of the first synthesis and placement in
       runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The reset synchronizer's output fell asynchronously and gated
       mbus_out, sts_valid, soft_valid and cfg_ready directly, so a bus
       reset 300 ps before a bus_clk edge could hand the switch a mixed
       word, and sts_valid could change inside the controller's setup
       window.
     - high
     - Two plain flops on the same clock follow each synchronizer. The
       port gates and the synchronous resets use the last one, so
       assertion also reaches the ports only from a clock edge and is
       timed as an ordinary path.
     - Testbench run reset_bus (mbus_out is zero from the first edge after
       assertion); timing of the gate paths in sign-off.
   * - S2
     - The reset notice could not be told from read-back data, so a core
       reset during a 256-word read left the controller waiting for data
       that never came.
     - high
     - Every status word carries a type in bits 31:28, with its own code
       for the reset notice, and each 32-bit value travels as two words.
     - Testbench run reset_core (a reset in mid-response, then the reset
       notice is recognized by its type).
   * - S3
     - bus_clk insertion was only an upper limit, so a short bus tree
       could launch mbus_out before the switch's own edge at 380 ps and
       fail hold at the top level.
     - high
     - bus_clk's mean arrival at SS has a target of 380 ps (350 to
       400 ps), and the insertion report gives the FF arrival for the top
       level's hold analysis.
     - The clock tree report on the routed design (run B1): mean arrival
       368.5 ps at SS, inside the window, with the latest register at
       382.8 ps, 2.8 ps over the insertion limit, which stays open.
   * - S4
     - Words taken on mbus_in while the bus domain was in reset appeared
       on mbus_out after release.
     - medium
     - Both bus stages clear with the synchronized bus reset, so the
       first word out after release is the first one presented after it.
     - Testbench run reset_bus, with traffic running through the reset.

Review of the soft output hold
------------------------------

The soft output hold of release 1.4 and the plan of its engineering change
(Soft output hold in the interface specification, Functional ECO of
release 1.4 in the specification) were reviewed before the RTL change, with
only those two texts at hand. The cases worked through were a hold set
right after a core reset, a hold during an ADC reset, clear counters while
held and the count at 255, among others.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No packet can set the hold in the first cycle after a core reset
       ends, and the text did not say how early W can be or that words
       before it are offered.
     - medium
     - The specification gives the earliest W (N + 4 edges after the
       reset ends, for N data words) and says that the hold does not
       survive a core reset.
     - Testbench run soft_hold (a hold packet offered in the first cycle
       after the reset ends, the last delivered and first dropped word).
   * - E2
     - It was open whether an ADC reset stops the soft word before or
       after the point where drops are counted.
     - medium
     - The symbol path's soft_valid register stays 0 while a carrier is
       invalid, and the count counts only words that this register
       offers, so nothing is counted then.
     - Testbench run reset_adc (soft_valid low during an ADC reset); no
       run holds the output across an ADC reset.
   * - E3
     - Clear counters in the write that sets the hold, or at the edge of
       a drop, had two readings, and the rule for the other counters was
       not stated.
     - medium
     - A clear acts at its W and wins over any count there; the count is
       0 after W and 1 after the first drop.
     - Testbench run soft_hold (clear counters while held).
   * - E4
     - A read of EVENTS while words are dropped did not say whether a
       drop at the read's edge is included.
     - medium
     - The read samples every counter at the edge after the one that
       takes its closing check word, and both halves come from that
       sample.
     - Testbench run soft_hold (EVENTS read while held against the model).
   * - E5
     - At one word a cycle the count saturates after about 255 cycles.
     - low
     - The specification says that after a long hold the field mainly
       shows that words were dropped.
     - Testbench run soft_hold (count driven to 255).
   * - E6
     - The port table read as if soft_data were held at 0 too.
     - medium
     - The port table says that only soft_valid is held and soft_data is
       not gated.
     - Specification text only.
   * - E7
     - A CONTROL write that pulses another bit also writes bit 6, so it
       can release a hold that was set before, and 1.3 software could
       write the bit as 1.
     - medium
     - Every CONTROL write sets the hold to its bit 6, and software reads
       ID revision 2 before it uses the bit.
     - Testbench runs soft_hold and registers (CONTROL read back).
   * - E8
     - "Word for word that of release 1.3" could not be tested as
       written.
     - medium
     - In every cycle soft_valid equals 1.3's while bit 6 is 0 and is 0
       while it is 1, and soft_data equals 1.3's.
     - Every bench run with bit 6 at 0 passes unchanged against the
       model. No run compares the two RTLs cycle by cycle.
   * - E9
     - Random patterns alone miss points that differ only at one read
       address, and new registers stuck at a value hide changes.
     - high
     - New registers are free inputs; a point that random patterns cannot
       tell apart but whose cone differs in structure goes to a SAT
       solver; the list of changed points is committed and compared on
       every run.
     - The patch step of the ECO (changed points against the committed
       list); equivalence of the final netlist with the new RTL's.
   * - E10
     - A rebuilt start could differ from 1.3 for reasons that a reversed
       patch does not show.
     - medium
     - The rebuild checks the SHA-256 of its synthesized netlist and of
       its final DEF against the whole run S12.
     - The start step of the ECO.
   * - E11
     - The nearest clock leaf can be gated, and repair on shared nets can
       move old timing.
     - high
     - New flops take an ungated leaf of the configuration unit; repair
       may touch only new cells and nets that new cells drive; clock nets
       are barred from it.
     - The ECO's run record (clock leaf of each new flop, skew and slack
       before and after).
   * - E12
     - New flops lengthen the chains next to them, and their shift hops
       can fail hold.
     - medium
     - The chain listing is rewritten with the new flops, and the scan
       checks and the shift simulation read it; shift-mode hold is
       repaired on the new hops.
     - make scan on the ECO layout; sign-off timing of mode shift.
   * - E13
     - The dead-gate sweep could delete spares, whose outputs are open,
       and spares placed first would take the sites that the patch needs.
     - medium
     - Only the old cones of the changed points are swept, and the spares
       go in after the patch has been legalized.
     - The ECO's run record (cells removed against the patch's cones).
   * - E14
     - A ceiling on added cells from the patch alone leaves out spares,
       ties and repair buffers, and routing of untouched nets was not
       compared.
     - medium
     - The ceiling adds the spares, their ties and a stated allowance,
       and the run record reports the rerouted nets.
     - The frozen check of the ECO's sign-off configuration.

Status after whole run E2 (``make eco-signoff`` on a clean checkout of
7e59b2a, runs/eco.rst): the soft_hold run passes in the sign-off bench
(E1, E3 to E5, E7), reset_adc passes (E2), the patch step's changed points
equal the committed list and both equivalence proofs pass (E9), the rebuilt
start has S12's netlist and DEF (E10), the new flops sit on ungated
core_clk leaves and setup and hold pass in both modes at three corners
(E11), the scan check and the shift simulation pass on the grown chains
(E12), the removed cells are those of eco/layout.rst, all from the old
cones (E13), and the frozen check passes with 1,167 cells added against
1,206 and 1,778 nets routed again (E14). Open: no run holds the output
across an ADC reset (E2), and no run compares the two RTLs cycle by cycle
(E8).

Review of the recovery of release 1.5
-------------------------------------

The recovery plan of release 1.5 (runs/recovery.rst, Plan) and its RTL
change were reviewed before the flow changed, with only the statement of
work, the specification and the plan's sources at hand. The cases worked
through were a macro access in the first cycle after its select rises or
falls, the clock gates' enable setup and hold with the gates clocked
early, the macros' setup and hold at SS and FF with the earlier edge, the
read capture, a register file whose read clock stops, scan shift, the
four-state reset run, the VT swap's checks, spares in the full flow and
the clock limits. These held up. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A 1x clock gate that drives a 25 fF macro clock pin directly has
       a rise transition of about 357 ps at SS, over every clock slew
       limit, and the gates' own delay spoils the lead.
     - high
     - Each gate moves to its macro's clock pin and drives it through a
       buffer of the nearest leaf's size (flow/post_cts.tcl).
     - Sign-off's electrical and clocks checks of the final run; run X3's
       leads.
   * - V2
     - The ECO start took back only the ECO's own RTL patch, so the
       rebuild of release 1.3 kept the new clock gates, its netlist hash
       failed and the test command with it.
     - high
     - The RTL change is kept as a patch that the rebuilds of releases
       1.3 and 1.4 take back, release 1.3 is rebuilt with its own flow
       settings, and the ECO's checks and sign-off read release 1.4's RTL
       and netlist.
     - ``make eco-check`` in the test command; ``make eco-signoff`` on
       the final commit.
   * - V3
     - With the func repairs at the margin and no padding, the bus and
       east ports would be left short in mode shift for the routed shift
       ECO, whose one cell an endpoint may not be enough.
     - medium
     - The routed shift ECO puts a cell in front of an endpoint for each
       12 ps that it lacks. Repairing those ports before routing was
       tried and dropped (runs X1 and X2, runs/recovery.rst).
     - Shift-mode hold at SS, TT and FF in the final run.
   * - V4
     - The lead was measured against the mean of all core_clk registers
       and at FF only, where a gate's delay scales faster with the
       corner than the tree's.
     - medium
     - The lead is measured against the registers that launch into each
       macro, at both corners.
     - Run X3's leads (at least 31.0 ps at FF, 55.2 ps at SS); hold into
       the macros in the final run.
   * - V5
     - The plan said that the register files stay ungated, while they
       are enabled on one edge in four and the RTL gates them.
     - low
     - The plan's record states the gating of both register file ports.
     - runs/recovery.rst; the testbench on the RTL.
   * - V6
     - The margins lean on run J1 beyond what it measured: hold in mode
       shift at FF, on paths through hold cells only, and nothing for the
       VT swap's setup allowance.
     - low
     - The record says what each margin rests on. Run B0 gives the setup
       offset between the router's final timing and sign-off.
     - runs/recovery.rst, Margins measured.

Status after whole run S19 (``make signoff`` on a clean checkout of
321a03b, runs/recovery.rst): sign-off's electrical and clock checks pass
with every SRAM clock gate behind its buffer (V1); ``make eco-check``
passes in the test command, and the ECO's whole run on the final commit
is recorded in runs/release.rst (V2); hold in mode shift is +6.9 ps at FF
after the routed shift ECO's two rounds (V3); the gates lead their
launching registers by 12.6 to 48.6 ps at FF and 18.0 to 70.9 ps at SS,
and hold into the macros passes at every corner (V4); runs/recovery.rst
states the register files' gating (V5) and what each margin rests on
(V6). Open: the register files of the first delay line lead their
registers by only 12.6 ps at FF, under the 30 ps aimed at, since their
gates reached the top of the tree.

Review of release 1.6
---------------------

The specification of CONTROL bit 7 (Soft output hold, Hold on carrier
loss) and the plan of its metal-only ECO (runs/metal_eco.rst, Plan) were
reviewed before the ECO was built, with the specification, the RTL
change, the plan and the spare cluster list at hand. The Boolean function
of each spare in the plan's table was worked through against the RTL and
held up. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The carrier loop sees the valid states through one more register,
       so the symbol path makes one word at F + 1. The text said that no
       word is dropped or counted during the loss.
     - high
     - The specification gives the word in flight: taken at F + 2, or
       dropped and counted there under a hold, in release 1.5 as today.
     - Testbench run reset_adc (last word and EVENTS at F + 1, F + 2 and
       R, with bit 7 at 1 and under a software hold). The statement of
       work's "none counted while a carrier is invalid" is a listed miss
       (make loss-count-strict-miss).
   * - L2
     - The table's second row said that a carrier whose valid state
       rises at W + 1 sets nothing, though W + 1 is then a loss edge.
     - high
     - The row is rewritten on the loss-edge definition.
     - Testbench run reset_adc (bit 7 set at R - 1 and at R).
   * - L3
     - Whether a core reset or a loss wins at one edge was not stated.
     - medium
     - A core reset wins: bits 6 and 7 are 0 at every edge in reset.
     - Testbench run reset_core (bits 6 and 7 read 0 in the first cycle
       after a core reset with bit 7 at 1, and a later ADC reset sets
       nothing; a core reset in an ADC A outage with the hold set by the
       loss reads 0x03 in the first cycle after it, with carrier A still
       invalid, and the stream comes back without a release).
   * - L4
     - "Every edge of the outage is a loss edge" missed that F is none.
     - medium
     - The text names F and F + 1, and a release at F has its own row.
     - Testbench run reset_adc (release at F, F + 1, R and R + 1).
   * - L5
     - Cases left out: a pulse write that drops bit 7, words coming back
       only after calibration, the read's sample edge, a clear at a loss
       edge.
     - medium
     - Each is specified.
     - Testbench runs registers and reset_adc (words counted again only
       after mark calibrated, EVENTS around the loss edges, CONTROL read
       closed at F - 1, F and F + 1, clear counters at the first loss
       edge F + 1).
   * - L6
     - The start's hashes come from a rebuild, not from S19's files.
     - high
     - S19's files were not kept. eco/metal_start.sha256 holds run R15's,
       a clean rebuild of 321a03b whose recorded figures equal S19's in
       every row, and make metal-start checks every rebuild against it.
     - make metal-start in the ECO's whole run. Not covered: no GDS of
       S19 exists to compare with.
   * - L7
     - Routing a changed net again removes its old wires, so a net that
       reached M5 or above would change those masks.
     - high
     - The patch takes every tap from a copy routed on M4 or below and
       stops when none exists. The clock leaf keeps its rule.
     - eco/metal_layout.rst (0 changed nets above M4), the frozen check
       (V4 and M5 to M9 held) and the mask table.
   * - L8
     - The held layers left out V5 to V8, nothing watched cell masters,
       and the clock tree's exception could cover a whole leaf.
     - medium
     - [frozen] layers lists V4 to M9. base_layers holds every cell's
       master and place, and the exception names the one flop.
     - The frozen check of signoff/demod_metal.toml.
   * - L9
     - A tie net that loses its loads, and an AO22 with a second input
       left tied low, could float an input or lose the old term.
     - medium
     - The tie cells keep driving their nets, and each AO22 used as an OR
       ties its second A input high.
     - The patch step's proof (make metal-check), both equivalence steps
       and the sign-off command's electrical check.
   * - L10
     - Five gates over three clusters 20 to 40 um apart, and an x1 output
       with four loads, at 1.40 GHz.
     - medium
     - Clusters are taken nearest first, and the new paths are timed.
     - The ECO's whole run (setup and hold at SS, TT and FF in both
       modes, slew and capacitance).
   * - L11
     - The new scan hop has no hold cell, QN inverts, and the chain grows.
     - medium
     - The flop enters the chain ahead of the nearest rising-edge
       core_clk flop, and the listing is the patch's.
     - make scan on the ECO layout (scan check and shift simulation,
       chain 9 at 904 flops) and hold in mode shift in the whole run.
   * - L12
     - The clock leaf gains a sink.
     - medium
     - The leaf is the nearest register's, routed again with its rule.
     - The clock and timing checks of the whole run.
   * - L13
     - New wires on gate inputs cannot take diodes.
     - low
     - None.
     - The sign-off command's antenna and DRC checks.
   * - L14
     - Held nets as special wiring could hide rule interactions while
       the router works.
     - low
     - The final layout keeps the original wiring, and only the router's
       new wires are spliced in.
     - The sign-off command's DRC and LVS on the final GDS.

Status after whole run N2 (``make metal-signoff`` on a clean checkout of
9dae724, runs/metal_eco.rst): reset_adc passes on the corrected text with
the word in flight (L1, L2, L4), and its stricter reading is the listed
miss of ``make loss-count-strict-miss`` (L1); reset_core passes with bit 7
at 1 (L3); the rebuilt start carries the hashes of R15 (L6); no tap of the
patch is routed above M4, and the frozen check holds V4 to M9 with 28 nets
rerouted and no cell added, removed, resized or moved (L7, L8); the patch
step's proof, both equivalence steps and the electrical check pass (L9);
setup is +13.4 ps at SS and hold +6.9 ps at FF in both modes, the new
logic's paths +18.8 ps and more in the router's timing (L10, L12); the scan
check and the shift simulation pass on chain 9 at 904 flops (L11); DRC and
LVS pass (L14), and the antenna check does not apply, since the kit has no
antenna rules (L13, not covered). Open after N2: S19's GDS was not kept
(L6).

Since N2 the testbench covers the rest of L3 and L5 on 14147c8, with the
RTL unchanged. reset_core asserts a core reset in an ADC A outage with bit
7 at 1 and the hold set by the loss, and CONTROL reads 0x03 in the first
cycle after the reset ends (L3). reset_adc reads CONTROL with the closing
check word at F - 1, F and F + 1 and finds the hold from the read closed
at F, since the read samples at the edge after its closing check word
(L5). It also clears the counters at the first loss edge F + 1 and reads
EVENTS 0 after it and one word after F + 2 (L5). The specification's
outcome and the RTL agree in each case. All twelve runs passed in run RD8
(``make function``, 30 of 30 and 19 of 20 mutants). Four mutant draws
other than the default now meet both bars: 26, 27, 26 and 27 of 30 over
all modules and 19, 19, 16 and 18 of 20 in control logic for seeds 1 to
4 (runs RD4 to RD7, Mutant check and resets alone), seed 4 drawn once after
the tests were final. Whole run AL1 (release 1.7, 0350e85) ran the same
testbench again, on the RTL (19 of 19 bench items, 30 of 30 and 19 of 20
mutants) and on the synthesized and final netlists (gate simulation, 24 of
24).

Review of the 1.50 GHz speed grade
----------------------------------

The specification's section Speed grades was reviewed once before any
layout work of release 1.8, by a reviewer who had only the specification
and the interface specification. The findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan left about 5 mW for closing the faster grade against its
       130 mW limit. The same cells draw 14/15 of their dynamic power at
       1.40 GHz, where the limit of 122.8 mW leaves only 2.79 mW over
       release 1.7's 120.01 mW, so 5 mW at 1.50 GHz would put the
       1.40 GHz grade at about 124.7 mW.
     - high
     - The specification states that the 1.40 GHz limit binds (about
       128 mW at 1.50 GHz), and every whole run signs off power at both
       grades on the same layout.
     - The power check of both sign-off configurations in the whole run
       of release 1.8.
   * - G2
     - Clock skew scheduling, named as a closing method, must stay inside
       the 60 ps skew and 380 ps insertion limits, cannot help a one-cycle
       loop, and would move registers whose arrival is an interface
       obligation.
     - high
     - Skew scheduling is the last resort, never on port registers,
       capture flops or synchronizers. The trials closed without it.
     - The clocks check at both grades, and the trials in the speed grade
       record, none of which schedules skew.
   * - G3
     - The macros' paths and the clock gates' enables lose 48 ps at
       1.50 GHz and had no figure. The macros have typical views only,
       derated 10%.
     - high
     - The worst paths by class in the speed grade record give the
       macro and clock-gate paths at 666 ps. The typical-only views stay
       a caveat of the integration notes.
     - The sign-off command's setup, hold and gating checks at both
       grades; the class table of the speed grade record.
   * - G4
     - The static drop was scaled from run AL1 (1.23%), while the Power
       section still quoted run G7's 1.96%, which at 1.50 GHz would be
       2.04 to 2.10%.
     - medium
     - The specification names the grid of release 1.5 onwards (AL1) and
       calls G7 an earlier grid. The drop is measured at each grade, not
       scaled.
     - The drop check of both configurations and ``make ir-check`` at
       each grade in the whole run.
   * - G5
     - The lanes carry no duty-cycle term, which holds only if the ADC
       meets its window at either end of the 45 to 55% range. The
       1.40 GHz term was 71 ps, 0.05 x 1428 = 71.4 ps taken down.
     - medium
     - The window is specified around each edge at the pins, so the
       ADC must meet it at both ends of the duty range; the integration
       notes state that obligation. The constraints compute the term as
       5% of the period at both grades (71.4 and 66.65 ps).
     - The sign-off command's setup check of the 32 half-cycle capture
       flops at both grades.
   * - G6
     - The synchronizers lose 48 ps (core side) and 95 ps (ADC side) of
       resolution time with no MTBF figure at either grade. The Gray
       spread was argued against the core period instead of the
       interval between pointer changes.
     - medium
     - The Gray criterion is restated against the 1,332 ps between
       pointer changes. The MTBF stays underived, since the kit's Liberty
       has no resolution constant.
     - The Gray spread report at both grades. MTBF: not covered.
   * - G7
     - The 1.50 GHz bench is a generated copy, zero-delay, with a fixed
       phase between the ADC clocks and core_clk; a copy whose edit
       missed would starve the FIFOs.
     - medium
     - The generator stops unless it changes exactly one line, and its
       bad-input run is part of the test command. The bench is locked in
       this release, so no phase sweep or gate run with delays was added.
     - The bench check of the 1.50 GHz configuration. Phase sweep: not
       covered.
   * - G8
     - Settings in samples move in hertz with the grade: the default
       SHIFT gives 428.6 MHz offsets at 1.50 GHz, and ID does not show
       the grade.
     - medium
     - The interface specification has a Speed grades section with the
       shift-step formula, the 1.50 GHz value for 400 MHz and the note
       that software must know the grade from the board.
     - Documentation only.
   * - G9
     - The chip top's obligations at 1.50 GHz (lane routing to the pins,
       core_clk arrival matching, ADC clocks locked to half of core_clk,
       measured power) were not stated.
     - medium
     - The integration notes of release 1.8 state them, with the interface
       sheet and capture report of each grade.
     - The interface sheet and capture report of each grade.
   * - G10
     - The rule for RTL changes did not say which behaviour is kept, and
       hold at TT was attributed to the statement of work.
     - low
     - The rule names the soft words, the handshakes and the bus, in
       core_clk and bus_clk cycles, and asks for sign-off at both grades
       again. TT hold is the project's own addition.
     - No RTL change was needed in release 1.8.

Status after whole run FG1 (``make signoff`` on a clean checkout of
93a99f4, runs/release.rst): both grades' power is signed off on the one
layout, 126.80 mW at 1.50 GHz and 121.84 mW at 1.40 GHz, 0.96 mW under
its limit (G1); no clock skew was scheduled, and the clock checks pass 19
of 19 at each grade (G2); the macros' paths keep over 180 ps of setup at
666 ps, every macro edge leads its launching registers by 31.1 ps or more
at FF with hold into the macros +23.4 ps at worst, and the gating checks
pass (G3, runs MC3 and MC4); the drop is 1.42% at 1.50 GHz and 1.34% at
1.40 GHz by the command, 1.37% and 1.29% by the project's own check (G4);
the 32 half-cycle capture flops pass setup at both grades with the exact
duty term (G5); the Gray spread is 125.7 ps at SS at worst (G6, MTBF
not derived); the grade's bench passed 12 of 12 runs, gate simulation 24
of 24 and the mutant bars at 666 ps, and ``make grade-bench-broken`` is in
the test command (G7, no phase sweep); the integration notes and the
interface sheet of each grade carry G8 and G9. No RTL change was made
(G10).

Review of the stitcher and calibrator of release 1.9
----------------------------------------------------

The plan of release 1.9 (the specification's Shift to the common baseband
and Calibrator, and the interface specification's SHIFT_FRACTION, as of
a60a7a0) was reviewed before the RTL change, with only the statement of
work and the two specifications at hand. The cases worked through were
the register values of both grades, the widths of ``r`` and ``w`` and the
32-bit sums (at most 1,008 x 32,761), the index ranges of both passes,
the sign of ``alpha``, the run's cycle count, repeated runs, delays of a
fraction of a sample, writes during a run, and the remainder arithmetic.
The register values, widths, ranges, sign and cycle count held up. The
findings, and the specification of f6c8be0 that answers them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The turn ``G_re - (G_im >>> 6)``, ``G_im + (G_re >>> 6)`` is not
       undone by the opposite turn, because the shifts round down. Runs
       that alternate about the true phase from (1024, 0) gain one unit of
       ``G_re`` every two runs and reach 2047 after about 2,046 runs
       (27 ms back to back).
     - high
     - Three shears, ``(G_im + 64) >>> 7``, ``(G_re + 32) >>> 6`` and
       ``(G_im + 64) >>> 7``, each saturated, which the negative turn
       undoes exactly.
     - Model checks opposite_turn_undoes_a_turn and gain_turn_saturates; the calibration run's two opposite turns from 0x0000_0400 (bench).
   * - K2
     - The lag search before shaping splits a delay of 2.5 samples between
       lags 2 and 3. The lag two past the peak is then 1.5 samples from
       the delay, so peak over second has a median of 2.18 and 10 of 100
       runs fail the margin, and the applied lag toggles between runs.
     - high
     - The second peak is taken more than two lags from the peak, and a
       lag moves D_B only when its estimate beats lag 0's by a quarter.
       The fraction is the shaping pair's, designed for the delays as they
       stand.
     - Model checks second_peak_beyond_two_lags, applied_lag_quarter_rule and half_sample_delay_holds_the_lag (B 2.5 samples late, 12 runs on each of three seeds).
   * - K3
     - With the refresh taken from the registers at its edge, a D_B
       written during the correlation one edge before the refresh is moved
       by the lag a second time (13 becomes 16), while a write at the
       refresh edge stands.
     - medium
     - A write of COARSE_DELAY or GAIN_B from the end of the records up to
       and including the refresh edge wins over that register's refresh,
       which is counted in EVENTS bits 15:8.
     - Model check writes_after_the_records_win; the refresh run's writes of GAIN_B and COARSE_DELAY at R - 1 and R (bench).
   * - K4
     - A COARSE_DELAY write during the records restarts the fill, so the
       records skip the gap and B's lag changes part way through, and
       writes of the gains, shaping or shift mix two settings into E.
     - medium
     - A composite-invalid cycle during the records, or a write of
       COARSE_DELAY, GAIN_A, GAIN_B, SHAPE_A, SHAPE_B, SHIFT or
       SHIFT_FRACTION acting during them, aborts the run.
     - Model check records_abort_on_gaps_and_writes; the calibration run's GAIN_A write during the records (bench).
   * - K5
     - With Q = 0 "r reaches Q" is true at every sample, so one reading
       carries every sample and another never does, and lowering Q below
       a held remainder leaves r at or above Q.
     - medium
     - A carrier whose R is not below Q keeps r at 0 and steps by N alone,
       and every write of SHIFT_FRACTION sets both remainders to 0.
     - Model check shift_fraction_writes; the calibration run's shift record with SHIFT_FRACTION 0 (bench).
   * - K6
     - SHIFT (0x05) and SHIFT_FRACTION (0x09) cannot be written in one
       packet, so a change of plan passes through a mixed step, which
       turns the shifts against each other by up to 0.61 unit a cycle
       at the 1.50 GHz values.
     - low
     - No change: a gap of ten cycles turns the stitch by 0.03 degree. The
       interface specification tells you to write both before you
       calibrate the stitch.
     - The interface specification, Speed grades.
   * - K7
     - "A denominator of 255 or less is shifted exactly" fails for a pair,
       because Q is shared (for example 31/75 and 103/125, common
       denominator 375).
     - low
     - The interface specification asks for one common denominator of
       255 or less.
     - The interface specification, Speed grades.
   * - K8
     - The ID reset still read revision 3, and the sentences that the
       block behaves as releases 1.3 and 1.5 were no longer true.
     - medium
     - ID resets to 0xDE30_0400 + EQ_TAPS, and the two sentences are
       narrowed to the steps of release 1.3 and to the soft output hold.
     - The registers run's reset values (bench) and the model's register defaults.

Status after whole run FN1 (``make signoff`` on a clean checkout of
91e91a3, runs/release.rst): both grades are signed off on release 1.9's
layout, and the model's checks and the testbench runs named above pass
there and in continuous integration. Finding K6 stays open by choice.
