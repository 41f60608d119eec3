Soft output hold runs
=====================

The testbench run soft_hold checks the soft output hold of release 1.4
(CONTROL bit 6, EVENTS bits 31:24 and ID revision 2) against the interface
specification (Soft output hold, Where requests meet). It plays the
workload case, whose soft words are the reference model's, sets and
releases the hold in mid-stream, and then plays the case again after a core
reset, with the hold written by the first packet after it. From the first
word of a case on, every edge carries the model's next word, so the run
knows at each edge whether that word must be offered or dropped, and what
EVENTS must read (``soft_hold()`` of the model gives the same answers).

The run passes on the RTL of release 1.4 and fails on release 1.3's RTL.
Its first version failed on the RTL of release 1.4 by one edge, against
the specification's earlier edge W.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - T2
     - 41b0481
     - ``make -f tb/bench.mk bench``
     - twelve runs pass, soft_hold ends ``BENCH FAIL 17 errors in run
       soft_hold``
   * - M2
     - 41b0481
     - ``signoff run signoff/demod.toml --only
       lock,design,bench,coverage,mutants --out build/signoff_function -j
       4``
     - bench fails (18 of 19 items), coverage and mutants end in ERROR,
       since with no mutant on every run must pass
   * - T5
     - bc8eb2f
     - ``make -f tb/bench.mk bench``
     - all thirteen runs pass, soft_hold in 2,151 core cycles
   * - T6
     - bc8eb2f
     - ``make -f tb/bench.mk soft-hold-other-rtl``
     - on rtl/ of b600dac soft_hold ends ``BENCH FAIL 653 errors in run
       soft_hold``, so the target passes
   * - T7
     - bc8eb2f
     - ``make -f tools/sim.mk bench-four-state SIM_FOUR_STATE_RUNS="reset_x
       soft_hold"``
     - both pass in the four-state simulator
   * - M4
     - bc8eb2f
     - as M2
     - lock, design, bench (19 of 19), coverage and mutants pass

One edge against the earlier edge W
-----------------------------------

The specification first placed edge W at the edge after the one that takes
the closing check word, and sampled a read of EVENTS at that edge, before
any drop there. The first lines of T2::

    ERROR 223.839 ns (cycle 313): soft word 154 offered while the output is held
    ERROR 224.196 ns (cycle 314): hold set: word offered at edge 313, after edge W
    ERROR 259.539 ns (cycle 363): soft word 204 not offered with the output not held
    ERROR 259.896 ns (cycle 364): hold released: no word offered at edge 363, after edge W
    ERROR 1014.594 ns (cycle 1421): EVENTS after the core reset, while held, read closed at edge 1412: expected 79000000, got 7a000000

The closing check word of the first hold was taken at edge 311. The words
at 312 and 313 were delivered and the first dropped word was the one at
314. CONTROL loads at the second edge after the closing check word, because
the parser registers each word that it takes and checks it in the next
cycle, as for every register write of release 1.3. The read of EVENTS is
sampled one edge later for the same reason. All 17 errors had this cause,
and a copy of the testbench with both moved by one edge (run M3, not
committed) passed in both simulators.

The specification now places edge W at the second edge after the closing
check word, samples a read at the edge after its check word and gives the
earliest W after a core reset as N + 4 edges after the reset ends. From
bc8eb2f the bench moves these three by one edge, and no other check
changed.

.. list-table::
   :header-rows: 1

   * - Result
     - 41b0481 (W one edge after the check word)
     - bc8eb2f (W two edges after it)
   * - soft_hold on the RTL of release 1.4
     - BENCH FAIL, 17 errors
     - BENCH PASS
   * - sign-off bench check
     - 18 of 19 items
     - 19 of 19 items
   * - coverage and mutant checks
     - ERROR, no figures
     - pass

Release 1.3's RTL
-----------------

``soft-hold-other-rtl`` builds the bench on another RTL folder, by default
rtl/ of b600dac in build/bench, and passes only when soft_hold ends in
``BENCH FAIL`` with ``ERROR`` lines. Its output in T6::

    PASS soft_hold fails on build/bench/rtl_b600dac/rtl: BENCH FAIL 653 errors in run soft_hold
    ERROR 19.278 ns (cycle 27): register 00: expected de300211, got de300111
    ERROR 224.553 ns (cycle 314): soft word 155 offered while the output is held
    ERROR 224.910 ns (cycle 315): hold set: word offered at edge 314, after edge W

Release 1.3 reads revision 1 in ID, ignores bit 6, offers every word
through the hold and reads 0 in EVENTS bits 31:24. The target fails when
the run passes: with ``OTHER_RTL=rtl`` at bc8eb2f it printed ``FAIL
soft_hold did not end in BENCH FAIL with ERROR lines on rtl: BENCH PASS``
and make exited 2.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (S12)
     - M4
   * - Lines covered (bar 90%)
     - 99.84%
     - 99.84% (1,282 of 1,284)
   * - Branches covered (bar 90%)
     - 99.46%
     - 99.46% (556 of 559)
   * - Mutants caught, all modules (bar 26 of 30)
     - 30 of 30
     - 30 of 30, one more proved equivalent
   * - Mutants caught, control logic (bar 14 of 20)
     - 18 of 20
     - 19 of 20, one more proved equivalent
   * - ``rtl_simulation_s`` (limit 40)
     - 2.27
     - 1.47

The lines and branches left uncovered are the saturation of an equalizer
tap word (eq_tap.sv lines 144 and 145), as in release 1.3. The survivor of
M4 is number 103, ``state == CORRELATE`` stuck at 1 in the calibrator's
margin-failed flag. It is mutant 102 of M1 and S12 under a new number,
proved equivalent in run Q3 (Mutant check and resets alone, Proofs of
mutants 102 and 110), so no test can catch it. soft_hold caught 11 of the
drawn mutants first. The draw holds one mutant in the new logic, 95 (bit 6
of the CONTROL data word stuck at 1), which reset_bus catches first.

Because the draw barely reaches the new logic, hand mutants of
cfg_registers were run in copies of the tree at bc8eb2f, with rtl/ itself
unchanged. soft_hold caught each of them.

.. list-table::
   :header-rows: 1

   * - Hand mutant
     - First ERROR line of soft_hold
   * - count not held at 255
     - ``EVENTS held past 255 words ... expected ff000000, got 12000000``
   * - count also with the hold at 0
     - ``EVENTS while held ... expected 1c000000, got b7000000``
   * - clear counters leaves the count
     - ``EVENTS right after hold and clear in one packet ... expected
       00000000, got 33000000``
   * - core reset leaves bit 6
     - ``register 01: expected 00000003, got 00000043``
   * - clear counters loses to a drop at its edge
     - ``EVENTS right after clear counters while held ... expected
       00000000, got 01000000``

Checks seen to fail
-------------------

Each check of soft_hold was seen to fail once, on release 1.3's RTL, on
the RTL of release 1.4 against the earlier edge W, under a hand mutant, or
with a temporary change in a copy of the testbench at bc8eb2f that was not
committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ID and EVENTS bits 31:24
     - release 1.3's RTL
     - BENCH FAIL, 653 errors (``register 00: expected de300211``,
       ``EVENTS while held ... expected 1c000000, got 00000000``)
   * - CONTROL bit 6 read back
     - hand mutant, core reset leaves bit 6
     - ``register 01: expected 00000003, got 00000043``
   * - no word offered while held, word at W delivered or dropped
     - T2
     - BENCH FAIL, 17 errors
   * - word at W of a set delivered
     - expected one edge late
     - ``hold set: no word delivered at edge W (314)``
   * - soft_data at every held edge against the model's word
     - compared with the next word
     - BENCH FAIL, 542 errors
   * - stream resumes on the model's word
     - release taken one edge late by the model
     - BENCH FAIL, 7 errors (``soft word 206 offered while the output is
       held``)
   * - read sample of EVENTS
     - sampled one edge early
     - BENCH FAIL, 6 errors (``expected 1b000000, got 1c000000``)
   * - count after clear counters
     - clear left out of the model
     - BENCH FAIL, 5 errors
   * - count held at 255
     - limit 256 in the model
     - BENCH FAIL, 2 errors
   * - count stands in an ADC reset
     - ADC B reset left out
     - ``EVENTS 40 cycles later in the ADC B reset: expected af000000, got
       e1000000``
   * - earliest W after the core reset
     - expected one edge early
     - BENCH FAIL, 1 error
   * - first word after the core reset dropped
     - expected one cycle early
     - BENCH FAIL, 436 errors

The model's hold checks failed with temporary changes to ``soft_hold()``:
W one edge early failed four of them, a read sampled one edge early three,
and a count without a limit one.

Not checked
-----------

* The symbol capture while held, which the specification says records
  every symbol, and a hold across a calibration, a refresh or a bus reset.
* A comparison of the two RTLs cycle by cycle (review finding E8). The run
  compares both with the model's words only.
* The exact count in an ADC reset while held. The specification gives no
  edge at the ports at which the carrier's words stop, so the run checks
  that the count stands through the reset and rises again after it.
* Gate simulation of soft_hold, since no netlist of the new RTL was built
  here, and the sign-off command's gate simulation was not run.
* reset_x is no longer one of the sign-off command's runs, which allows at
  most twelve (Testbench, Runs). It still runs in ``make -f tb/bench.mk
  bench`` and in the four-state runs of the RTL and the final netlist, but
  the command no longer runs it on netlists from random starts.
* The run takes the workload case to carry one word a cycle, and the first
  word after the second ADC release to come as many cycles after it as the
  first time. Both hold in T5, and the run fails on its own word checks
  if either does not.
