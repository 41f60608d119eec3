Equivalence of the netlists
===========================

The routed demodulator (``demod``, run B2) is proved equal to its RTL in two
steps that meet at the synthesized netlist, the one the layout started
from. The first step compares the RTL with the synthesized netlist, and
the second compares the synthesized netlist with the final netlist after
scan insertion, clock trees, routing and the ECO stage. ``make
equivalence`` runs both and prints one PASS or FAIL line for each, and the
target fails unless both checker runs end with exit 0. A run without an
answer (exit 2) fails like a difference (exit 1).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Golden
     - Candidate
     - Registers
     - Inputs held
     - Ports left out
   * - synthesis
     - RTL (rtl/)
     - synthesized netlist (``1_2_yosys.v``)
     - free, matched by the checker
     - none
     - none
   * - layout
     - synthesized netlist
     - final netlist (``6_final.v``)
     - paired one to one by instance name
     - ``scan_en`` = 0
     - ``scan_out`` in both

Both jobs list all five clocks and use the SS Liberty of ASAP7 (RVT, LVT,
SLVT) and of the three memory macros.

The synthesis step proves that every output of the synthesized netlist,
``scan_out`` included, and every pin into the 12 macros equals that of the
RTL for every input sequence and every value of ``test_mode``, ``scan_en``,
``scan_clk`` and ``scan_in``. The netlist may start in any power-up state,
and each one must act as some power-up state of the RTL. Where the RTL
leaves a value unknown, the netlist must agree for every value it could
take. The synthesis stages are read as hints to guide the search, and the
checker takes nothing in them on trust.

The layout step proves, register by register from the first clock, that
the final netlist computes the same next state for each of the 13,031
registers and the same 355 outputs and 782 macro pins as the synthesized
netlist, with ``scan_en`` low and every other input free (``test_mode``,
``scan_clk`` and ``scan_in`` included). The scan swap keeps every flop's
name, and the plain and the scan flops of ASAP7 both store the complement
of D behind QN, so every register pairs with the same polarity (none
turned, none renamed). ``scan_out`` is taken off both netlists, since the
RTL ties it low and the final netlist drives it from the chains.

Together the two steps prove that the final netlist is equal to the RTL at
every output but ``scan_out`` while ``scan_en`` is low. No unit needed a
proof of its own, the correlator included, so no black box was used.

Results
-------

Both steps on the netlists of run B2, from commit 6fd7662 on 3 threads
(run E18), with the machine loaded to about 10 of its 15 cores:

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time (s)
     - Peak memory (MB)
     - Compared
   * - synthesis
     - 0
     - 27
     - 1,801
     - 371 outputs, 782 macro pins; 13,084 RTL register bits against 13,031 flops
   * - layout
     - 0
     - 4
     - 790
     - 355 outputs, 782 macro pins, 13,031 register pairs

The whole target took 33 s, and synthesis with its stages 10 s (run E15).
Runs E9, E13, E14 and E15 gave the same results in 36, 31, 34 and 32 s for
the synthesis step and 4 to 5 s for the layout step.

The constraints changed after run B2 (ADC duty-cycle term), and synthesis
from them gives another netlist of 81,302 cells. The synthesis step proved
it equal to the RTL in 28 s (run E20). Its layout was not built, so the
layout step has not run on it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (one job)
     - After (two steps)
   * - Golden against candidate
     - RTL against final netlist
     - RTL against synthesized, synthesized against final
   * - Result
     - exit 2, 1,202 registers unrelated after 900 s (CI run on commit
       1ce9a56), no answer after 1,575 s of a 2,400 s search with the
       resets named (run B2)
     - exit 0 and exit 0 (run E18)
   * - Time
     - over 900 s on 4 threads
     - 33 s on 3 threads, the whole target
   * - Inputs held
     - ``scan_en`` and ``test_mode``
     - ``scan_en`` in the layout step only

The single job had to find the relation between the RTL's registers and
the final netlist's flops by search, and since scan insertion that search
no longer ended. The synthesized netlist keeps the RTL register names and
the flow keeps them through the swap, so the layout step pairs registers
by name and needs no search. The synthesis step is much like the single job
before scan, which passed in 70 s. Without the synthesis stages as hints it
took 70 s (run E1), and 252 s on the loaded machine (run E7). With them it
took 27 to 36 s (passing runs E9, E13, E14, E15 and E18).

Bad inputs
----------

Each step was run on copies of its candidate with one gate changed, and
every run failed with exit 1 and named the changed gate:

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Change in the copy
     - Exit
     - Time (s)
   * - E10
     - synthesis
     - ``u_cfg_status._4204_`` (AND2x2 to OR2x2) in ``1_2_yosys.v``
     - 1
     - 131
   * - E11
     - layout
     - ``u_mbus_pipe._1463_`` (AND2x2 to OR2x2) in ``6_final.v``
     - 1
     - 3
   * - E12
     - both, through ``make equivalence``
     - the E10 copy as the synthesized netlist
     - 1 and 1, make failed
     - 115
   * - E19
     - layout
     - SE of the flop ``both_valid`` tied to 1 in ``6_final.v``
     - 1
     - 3

Run E19 is a fault of the scan insertion itself, where the flop takes its
SI instead of its D in function mode. The copies were made by editing the
one instance. Run E12 pointed the target at the copy with
``EQUIV_SYNTH_NETLIST`` and kept the layout from being rebuilt with ``-o
gds``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Job
     - Exit
     - Time (s)
   * - E1
     - synthesis step, no hints
     - 0
     - 70
   * - E2
     - layout step, ``test_mode`` and ``scan_en`` held at 0
     - 0
     - 4
   * - E3
     - layout step, ``scan_en`` held at 0 (kept)
     - 0
     - 4
   * - E4
     - E2 with the glitch and crossing guard on
     - 4 (refused)
     - 1
   * - E5
     - E3 with the glitch and crossing guard on
     - 2
     - 4
   * - E6
     - E5 with crossings taken on a best effort, then with plain controls
     - 2, then 4
     - 4, 1
   * - E7
     - synthesis step, no hints, machine loaded
     - 0
     - 252
   * - E8
     - synthesis step with the stages as hints
     - 0
     - 34
   * - E16
     - synthesis step with the glitch and crossing guard on
     - 2
     - 97
   * - E17
     - E16 with crossings taken on a best effort
     - 2
     - 90

With the guard on, the layout step cannot pass. Every scan link gives a
flop's output a new reader, the SI pin of the next flop, which the
synthesized netlist lacks (E5 stops at the first of them). Holding
``test_mode`` low as well makes the clock muxes ignore ``scan_clk``, which
the guard refuses (E4). In the synthesis step the guard needs registers
paired one to one across the five clocks, and the RTL's reset delay
registers have no partner of their own there (E16, E17). The guard is off
in both steps for these reasons.

What is not proved
------------------

* Shift mode. With ``scan_en`` high nothing is compared: the chain order,
  the SI connections, ``scan_in`` to ``scan_out`` and the scan outputs
  themselves are outside this proof. The project's shift simulation is a
  separate test and is not part of it.
* ``scan_out`` in function mode. The final netlist drives it from the
  last flop of each chain, where the RTL ties it low, so it is left out.
* Glitches on clocks and resets, and clock domain crossings. The guard
  against them is off in both steps, so the clock muxes, clock gates,
  reset synchronizers and the delay buffers on the ADC lanes and resets
  are proved only as logic, not for pulses or races.
* The 12 macros, which are compared at their pins. Their contents and
  read timing are not.
* The library cells, which are taken as their Liberty functions. Timing,
  power and the layout against the netlist belong to the sign-off
  command.
* Power-up. In the synthesis step the RTL may start in whatever state
  matches each start of the netlist. The proof says nothing about whether
  the resets bring either design into a known state.

Running it
----------

You run both steps with::

    make equivalence

The target builds the layout first. Set ``BUILD_LAYOUT`` empty to check
the layout that stands, and set ``EQUIV_SYNTH_NETLIST`` and
``EQUIV_NETLIST`` on the make command line to check other netlists. Each
step writes its inputs, log and report to build/equivalence/synthesis and
build/equivalence/layout. The search of each step is bounded (6 minutes
and 2 minutes on 3 threads), so the target ends within about 8 minutes
even when a step runs out of time, and a step that runs out fails. The
jobs and the commands are described in Tools (section Equivalence
checking).
