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

On the RTL of release 1.4 the run fails, because the hold acts one edge
after edge W. On release 1.3's RTL it fails, as it must.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - T2
     - 41b0481 (RTL of e43acd1)
     - ``make -f tb/bench.mk bench``
     - the twelve earlier runs pass, soft_hold ends ``BENCH FAIL 17
       errors in run soft_hold``
   * - T3
     - 41b0481, rtl/ of b600dac
     - ``make -f tb/bench.mk soft-hold-other-rtl``
     - soft_hold ends ``BENCH FAIL 650 errors in run soft_hold``, so the
       target passes
   * - T4
     - 41b0481
     - ``make -f tools/sim.mk bench-four-state SIM_FOUR_STATE_RUNS="reset_x
       soft_hold"``
     - reset_x passes, soft_hold fails with the same 17 errors as in T2
   * - M2
     - 41b0481
     - ``signoff run signoff/demod.toml --only
       lock,design,bench,coverage,mutants --out build/signoff_function -j
       4``
     - lock and design pass, bench fails (18 of 19 items), coverage and
       mutants end in ERROR, because with no mutant on every run must pass
   * - M3
     - uncommitted copy of 41b0481, edge W and the read sample one edge
       later in the testbench
     - ``signoff run signoff/demod.toml --only
       design,bench,coverage,mutants --out build/signoff_function -j 4``
     - bench, coverage and mutants pass (figures below)

Failure on the RTL of release 1.4
---------------------------------

The first lines of T2::

    ERROR 223.839 ns (cycle 313): soft word 154 offered while the output is held
    ERROR 224.196 ns (cycle 314): hold set: word offered at edge 313, after edge W
    ERROR 259.539 ns (cycle 363): soft word 204 not offered with the output not held
    ERROR 259.896 ns (cycle 364): hold released: no word offered at edge 363, after edge W
    ERROR 305.949 ns (cycle 428): soft word 269 offered while the output is held
    ERROR 1014.594 ns (cycle 1421): EVENTS after the core reset, while held, read closed at edge 1412: expected 79000000, got 7a000000

The closing check word of the first hold is taken at edge 311, so edge W
is 312. The word at 312 is delivered, as specified, but so is the word at
313, and the first dropped word is the one at 314. The release closes at
361: the words at 362 (W) and 363 are dropped, and words come again from
364. All 17 errors have this cause. CONTROL loads at the second edge after
the closing check word, one edge after W, because the parser registers
each word that it takes and hands a checked write to the registers one
cycle later. A read of EVENTS lags in the same way: it samples the count
after the edge that takes its closing check word, so it includes a drop at
that edge. Where a write starts the drops, the two lags cancel and the
count matches the model. It is one higher only after the core reset,
where the first drop comes with the first word of the stream.

The bench counts edges as the specification does. Its earliest W after a
core reset, N + 3 edges after the reset ends, is what the run measures
(the check of the hold packet after the core reset passes). In the copy of
run M3, four lines of the testbench move edge W and the read sample one
edge later, and soft_hold then passes in Verilator and in the four-state
simulator. The RTL and the specification therefore differ by exactly one
edge. One of them must change, and neither was changed here. soft_hold
stays in, failing, as a listed miss.

Failure on release 1.3's RTL
----------------------------

``soft-hold-other-rtl`` builds the bench on another RTL folder, by default
rtl/ of b600dac in build/bench, and passes only when soft_hold ends in
``BENCH FAIL`` with ``ERROR`` lines. Its output in T3::

    PASS soft_hold fails on build/bench/rtl_b600dac/rtl: BENCH FAIL 650 errors in run soft_hold
    ERROR 19.278 ns (cycle 27): register 00: expected de300211, got de300111
    ERROR 223.839 ns (cycle 313): soft word 154 offered while the output is held
    ERROR 224.196 ns (cycle 314): hold set: word offered at edge 313, after edge W

Release 1.3 reads revision 1 in ID, ignores bit 6, offers every word
through the hold and reads 0 in EVENTS bits 31:24. Note that soft_hold
fails on both RTLs today, so the target's verdict does not tell them apart.
The ID line does. The target was seen to fail when the run passes: in the
copy of M3 with ``OTHER_RTL=rtl`` it printed ``FAIL soft_hold did not end
in BENCH FAIL with ERROR lines on rtl: BENCH PASS`` and make exited 2.

Sign-off figures
----------------

M2 gives no coverage or mutant figure, since both checks stop on the
failing run. The figures of the copy M3 stand for what the committed
bench reaches once the one edge is settled.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (S12)
     - M2
     - M3 (uncommitted copy)
   * - Lines covered
     - 99.84%
     - none (ERROR)
     - 99.84% (1,282 of 1,284)
   * - Branches covered
     - 99.46%
     - none (ERROR)
     - 99.46% (556 of 559)
   * - Mutants caught, all modules (bar 26 of 30)
     - 30 of 30
     - none (ERROR)
     - 30 of 30, one more proved equivalent
   * - Mutants caught, control logic (bar 14 of 20)
     - 18 of 20
     - none (ERROR)
     - 19 of 20, one more proved equivalent
   * - ``rtl_simulation_s``
     - 2.27
     - 1.50
     - 1.59

The lines and branches left uncovered in M3 are the saturation of an
equalizer tap word (eq_tap.sv lines 144 and 145), as in release 1.3. The
survivor of M3 is number 103, ``state == CORRELATE`` stuck at 1 in the
calibrator's margin-failed flag, which is mutant 102 of M1 and S12 under a
new number, proved equivalent in run Q3 (Mutant check and resets alone,
Proofs of mutants 102 and 110). M3's draw holds
one mutant in the new logic, 95 (bit 6 of the CONTROL data word stuck at 1),
which reset_bus catches.

Because the draw barely reaches the new logic, five hand mutants of
cfg_registers were run in copies of M3's tree, with rtl/ itself unchanged.
soft_hold caught each of them.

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
the RTL of release 1.4, or with a temporary change in a copy of M3's tree
that was not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ID and EVENTS bits 31:24
     - release 1.3's RTL
     - BENCH FAIL, 650 errors (``register 00: expected de300211``,
       ``EVENTS while held ... expected 1b000000, got 00000000``)
   * - CONTROL bit 6 read back
     - hand mutant, core reset leaves bit 6
     - BENCH FAIL, ``register 01: expected 00000003, got 00000043``
   * - no word offered while held, word at W delivered or dropped
     - the RTL of release 1.4
     - BENCH FAIL, 17 errors
   * - soft_data at every held edge against the model's word
     - compared with the next word
     - BENCH FAIL, 542 errors
   * - stream resumes on the model's word
     - release taken one edge late by the model
     - BENCH FAIL, 6 errors (``soft word 206 offered while the output is
       held``)
   * - count after clear counters
     - clear left out of the model
     - BENCH FAIL, 5 errors
   * - count held at 255
     - limit 256 in the model
     - BENCH FAIL, 2 errors
   * - count stands in an ADC reset
     - ADC B reset left out
     - BENCH FAIL, ``EVENTS 40 cycles later in the ADC B reset: expected
       af000000, got e1000000``
   * - earliest W after the core reset
     - expected one edge early
     - BENCH FAIL, 1 error
   * - first word after the core reset dropped
     - expected one cycle early
     - BENCH FAIL, 435 errors
   * - word at W of a set delivered
     - expected one edge late
     - BENCH FAIL, ``hold set: no word delivered at edge W (314)``

The model's new checks failed with temporary changes to ``soft_hold()``:
W at the closing word's edge failed five of them, a read that includes the
drop at its own edge three, and a count without a limit one.

Not checked
-----------

* The symbol capture while held, which the specification says records
  every symbol, and a hold across a calibration, a refresh or a bus reset.
* A comparison of the two RTLs cycle by cycle (review finding E8). The run
  compares both with the model's words only.
* The exact count in an ADC reset while held. The specification gives no
  edge at the ports at which the carrier's words stop, so the run checks
  that the count stands through the reset and rises again after it.
* Gate simulation of soft_hold, since no netlist of the new RTL was built.
* reset_x is no longer one of the sign-off command's runs, which allows at
  most twelve (Testbench, Runs). It still runs in ``make -f
  tb/bench.mk bench`` and in the four-state runs of the RTL and the final
  netlist, but the command no longer runs it on netlists from random
  starts.
* The run takes the workload case to carry one word a cycle, and the first
  word after the second ADC release to come as many cycles after it as the
  first time. Both hold in T2, and the run fails on its own word checks
  if either does not.
