Power-up reset from a random start
==================================

Cause
-----

At power-up the core reset reaches the ports only from the second
core_clk edge, as the plan's Resets section describes. Until then
``u_core_reset.delay2`` holds its start value, and where that value is 0
the port gate ``sts_valid = sts_valid_q & ~core_rst`` passes a random
``sts_valid_q``. The testbench takes every word offered with sts_ready
high, also before the reset has acted, so this stray word is popped
where the reset notice is expected. One stray word then shifts every
later status check.

The first wrong register is ``u_core_reset.delay2``. It is a plain flop
with no reset, as designed, and it is the same in the synthesized and the
final netlist. The scan swap, the reset delay buffer, the clock gates and
the hold buffers are not the cause, because the synthesized netlist fails
in the same way from other starts.

Seed 5 of the simulator on the synthesized netlist (run R3), from its
waveform::

    0 ps     core_rst_n 0, sts_valid 1, sts_ready 1, u_core_reset.delay2 QN 1 (core_rst 0)
    360 ps   first core_clk edge: word e59a7048 taken
    1080 ps  second edge: delay2 QN 0 (core_rst 1), sts_valid 0

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - R1
     - final layout of the branch start, sign-off gate simulation
     - FAIL, final netlist: reset_x from seed 1 gives 54383975 as the
       first status word at cycle 11 where 15eed0d0 was expected;
       synthesized netlist: every run fails from seed 2 in the same way
   * - R1
     - four-state simulator, final netlist, every register unknown,
       reset_x
     - PASS (unknown values never count as a valid word)
   * - R2
     - simulator with random start, final netlist, reset_x, seeds 1 to 8
     - seeds 2, 4, 5 and 8 fail on the first status word
   * - R3
     - the same on the synthesized netlist
     - seed 5 fails on the first status word, the others pass

Fix (run R4)
------------

The interface specification (Resets) lets the first core_clk edge after a
reset asserts still take a word, since the port gates close only at the
second edge. The testbench's mid-run core reset task already drops the
words taken before the gate closes. Its power-up task did not, so it
counted a word of the random power-up state as the first status word. The
power-up task now drops them in the same way, and the reset notice counts
from the closed gate. The RTL and the layout are unchanged by this fix.

The sign-off command's gate simulation on the layout of run K2 (commit
5e1bea2 with the grid of run G2) then passed every item::

    FAIL  gatesim      24 of 25 items passed, 390 s
            fail pending/final/*: nothing fails under the pending row demod:gatesim:final/*: remove the row

The one failing item is the stale pending row, which is removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Gate simulation items passed
   * - R1 (before)
     - 0 of 24
   * - R4 (after)
     - 24 of 24

Four-state run of the final netlist (run R5)
--------------------------------------------

The final netlist now runs ``reset_x`` in the four-state simulator with the
kit's cell models in zero delay, every register and memory word unknown at
start, in ``make four-state`` and therefore in continuous integration and in
``make signoff``. The bench's reset checks already fail an unknown
cfg_ready, sts_valid or soft_valid once the reset has had time to act.

An earlier trial tied only the set input of the core reset synchronizer's
first stage high and still passed. That copy did not lose the reset: the
second stage takes core_rst_n at its asynchronous reset, so the reset still
asserted while the pin was low and released two edges later. The check's
bad input now ties both asynchronous inputs that core_rst_n drives (the
first stage's set and the second stage's reset) to the tie-high net that
holds their other asynchronous pins, so core_rst_n reaches no register
(``scripts/cut_reset.py``). The target fails unless that copy fails on an
unknown control output.

On the final netlist of run S7 (commit da7d4d2)::

    PASS reset_x (four-state, final netlist)
    PASS reset_x fails with the core reset cut (exit 0): ERROR 1.800 ns (cycle 2): control output unknown: cfg_ready x sts_valid x soft_valid x

.. list-table::
   :header-rows: 1

   * - Netlist
     - reset_x, four-state, all registers unknown
     - Time
   * - final, run S7
     - BENCH PASS
     - 1.2 s
   * - final, run S7, core reset cut off its synchronizer
     - BENCH FAIL, control outputs unknown from cycle 2 on, no status word
       in 4,000 cycles
     - 3.0 s

Random starts
-------------

The same target also runs ``reset_x`` on the final netlist from three random
starts (seeds 1, 2 and 3 of the simulator's random start, every cell's state
a drawn 0 or 1), about 21 s each. On the final netlist of run S7 all three
passed. The copy with the core reset cut fails from random start 1 as well
(run by hand, not part of the target)::

    ERROR 3.240 ns (cycle 4): port active 4 edges after core reset asserted: cfg_ready 1 sts_valid 0 soft_valid 0
    BENCH FAIL no status word in 4000 cycles

The simulator marks its random start as a trial feature. The four-state run
above is the check that continuous integration rests on, and the sign-off
command's gate simulation from three random starts and all ones stays the
reference in ``make signoff``.

Integrators must ignore status words taken while core_rst_n is low, which
the integration notes state.
