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

Open
----

No fix is committed. The cause points at the testbench's status monitor,
which records words before the reset has acted (``RESET_GATE_EDGES``,
two edges), and not at the back end. The remedy (either the monitor
ignores words until the reset has acted, or the port gates are reset
asynchronously, which is an RTL change) is not chosen or tried. The
four-state make target for the final netlist and its failing-once record
are not made. The four-state run with unknown start does not show this
fault, so such a target must also run from random starts to catch it.
Timing, DRC and area of the R1 layout were not read.
