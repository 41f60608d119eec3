Mutant check and resets alone
=============================

The testbench now has a test for each survivor of the earlier mutant run and
checks for every reset gap found against the interface specification. All
of them sit inside the twelve existing runs, because the sign-off command
accepts no more. Run M1 then caught every mutant of its draw over all
modules and all but one in control logic. The two control-logic mutants
that M1 did not catch, 102 and 110, were later proved equivalent to the
units they sit in (runs Q0 to Q3), and the tap check of known_channel was
run against hand mutants of the low LMS bits (run H1).

Runs
----

Both runs are ``signoff run signoff/demod.toml --only bench,coverage,mutants
--out build/so_NAME -j 4`` on a clean worktree. M0 was made on the state
before the new tests, so that today's draw and its survivors were known.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules (bar 26)
     - Control logic (bar 14)
     - Survivors
     - Bench time
   * - M0
     - 076e8bd
     - 28 / 30
     - 17 / 20
     - 2, 28 (all modules); 102, 104, 110 (control logic)
     - 1.5 s
   * - M1
     - b9cd2a3
     - 30 / 30
     - 19 / 20
     - 102 (control logic); 110 set aside
     - 2.1 s

In M1 the bench passed its 12 runs (19 of 19 items) and coverage reached
99.84% of lines and 99.46% of branches. The bench time is the command's
``rtl_simulation_s`` for all twelve runs together, against 40 s.

Note that today's draw differs from the one of the earlier record
(27 of 30 and 17 of 20) in one place. Its mutant 25 was a low bit of the
error rotated back into the equalizer, whereas number 25 in M0 and M1 is
``both_valid`` inverted in the calibrator's abort, which the refresh run
catches. That is why M0 already had 28 of 30.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Test
   * - 2, sign of the saturation in the half-band interpolator
     - workload
     - a generated case with large gains (shaping at four times its DC
       gain, GAIN_A and GAIN_B at 2047) that clips the interpolator's odd
       samples both ways in I and Q of both carriers, played after the
       workload case, every soft word and TAP[k] against the model
   * - 25 of the earlier draw, the error rotated back into the equalizer
     - known_channel
     - a second pass that plays only the first 1,500 symbols of the case,
       then zeros, and compares every TAP[k] bit for bit with the model's
       taps after exactly those updates (``early.hex``)
   * - 28, ADC A's clock in test mode held
     - reset_bus
     - in test mode, ADC A's reset pin is released with B's held, and
       STATUS, read over the configuration link on scan_clk, must show
       carrier A valid within 20 reads, which only a running ADC A write
       side can give
   * - 104, a symbol memory read during a symbol capture
     - captures
     - words 192 to 255 of memory 8 and all of memory 9 read with
       sts_ready random while the second capture runs

For mutant 104 the interface specification (Where requests meet) states
the outcome: a read takes the cycles in which the capture does not write
and returns each word as stored at that moment. The bench therefore
accepts each word read during the capture only if it is the first
capture's word or the second's, and requires the first capture's word
wherever the read was taken more than 16 cycles before the later of the
word's two symbols left the demapper. In M1 this read returned 59 words of
the first record and 5 of the second from memory 8, and the second record
throughout memory 9. The complete record is still checked after capture
busy clears, as before.

Mutant 25 of the earlier draw
-----------------------------

The draw of M0 and M1 does not hold this mutant, so it was made by hand in
patched copies of the RTL under build/hand (rtl/ itself is unchanged), each
run in workload and known_channel.

.. list-table::
   :header-rows: 1

   * - Change in the error rotation of the LMS update
     - workload
     - known_channel
   * - bit 0 of the rotated error (I) inverted
     - fails, 3,407 errors
     - fails, 1,463 errors
   * - bit 0 of the rotated error stuck at 0 or 1, I or Q (four mutants)
     - fails
     - fails
   * - bit 0 of the product of error I and cosine stuck at 0
     - passes
     - fails, 1,488 errors

The soft words of the existing runs already catch all of these, so the
new tap check of known_channel has not been shown to catch a mutant that
the other checks miss. It stays in as a bit-exact check of the taps in
mid-adaptation.

Resets against the interface specification
------------------------------------------

Every reset is now applied alone while the other domains carry traffic,
with an access in the first cycle after the reset ends. The bench takes the
end of a reset to be the fourth edge of its domain after the pin rises (two
synchronizer flops, then the two plain flops of the interface
specification), and the testbench notes (Rules the bench adds) record this
reading.

.. list-table::
   :header-rows: 1

   * - Reset
     - Run
     - Now checked
   * - bus_rst_n
     - reset_bus, and the bus monitor of every run
     - both carriers and the soft stream run through all four bus resets
       (unbroken, RESTARTS 0) with a register read during each. After
       every bus reset mbus_out is zero after the second to the fifth edge
       and then holds exactly the mbus_in taken at the fifth edge, the
       first after the end; the monitor used to accept it at any of 8 edges
   * - core_rst_n
     - reset_core
     - with both ADCs and the bus running, cfg_ready is low at each of the
       four edges after the release, a header offered in the next cycle is
       taken in it and its packet acts, the bus is not interrupted and
       RESTARTS reads 0
   * - adc_a_rst_n, adc_b_rst_n
     - reset_adc
     - the adapted taps, read twice 40 cycles apart during the reset, do
       not change and are not reloaded; a STATUS read offered in the first
       core cycle after the release is taken in it and shows the carrier
       still invalid; once both carriers are valid the taps are the centre
       spike and the LOOP_STATE integrator reads 0 (it read 0xFFF1 and
       0xFFF9 before the two resets)

The design met every one of these checks, so no reset check is listed as
a miss.

Each check failing on a bad input
---------------------------------

Each new check was seen to fail once with a temporary change, which was
not committed. The mutant rows use the bench built from M0's mutated
netlist with today's testbench and ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1

   * - Check
     - Temporary change
     - Result
   * - captures, read during the capture
     - first record passed as the second one for memory 9
     - BENCH FAIL, 256 errors ("is neither the old record ... nor the new")
   * - captures, read during the capture
     - mutant 104
     - BENCH FAIL, 88 errors (neither record, and not the old record
       where read before the capture could write it)
   * - reset_bus, ADC A in test mode
     - ADC A's reset pin left low; mutant 28
     - BENCH FAIL, "carrier A never valid on scan_clk after its reset pin
       rose", in both
   * - workload, saturation case
     - one word of ``soft.hex`` and one of ``taps.hex`` changed; mutant 2
     - BENCH FAIL, 2 errors; with the mutant, 1,992 errors
   * - known_channel, taps after 1,500 symbols
     - TAP[2] of ``early.hex`` changed
     - BENCH FAIL, "TAP[2] after 1514 samples: expected 7fadff55, got
       ffadff55"
   * - bus monitor, first word after a bus reset
     - end of the reset taken as the third edge
     - BENCH FAIL in reset_bus, 6 errors ("still zero, not mbus_in of edge
       4 after the release")
   * - reset_core, first access after the reset
     - cfg_ready checked to the third edge and the header offered one
       cycle early
     - BENCH FAIL, "taken in cycle 864, not 863"
   * - reset_adc, taps, access and integrator
     - frozen taps compared with those before the reset, access expected a
       cycle late, integrator expected 1
     - BENCH FAIL, 38 errors, each of the three checks among them

Proofs of mutants 102 and 110
-----------------------------

Neither survivor can be seen at the ports. Both are now proved
sequentially equivalent to the unit they sit in, and you can repeat the
proofs with ``make prove-mutants`` (``scripts/prove_mutant.py``).

The script copies the unit's RTL twice and puts the mutant into the second
copy. Yosys joins the two copies in a miter that compares every output and
writes it as AIGER, and ABC's ``dprove`` decides whether any sequence of
inputs makes an output differ. ``clk2fflogic`` keeps the latch of the clock
gate's simulation model, so the clock is a free input as well. Only
"equivalent" or "different" as expected passes. An undecided result, a run
out of time or a miter that cannot be built fails the target.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Free inputs
   * - calibrator
     - cal_control, the correlator, the clock gate and the read-back
       routing
     - the sample capture and symbol capture are cut out, so the memory
       words, ``capture_done`` and the symbol capture's outputs are free
       and shared by both copies, and all that the calibrator drives into
       them is compared
   * - cfg_status
     - parser, registers, read-back sequencer, status transmitter and
       output stage
     - every port of the unit

Free inputs cover whatever the memories and the rest of the design could
deliver, so a proof over them holds in the design as well. Carrier loss,
link restarts, calibration requests, mark calibrated and the core reset
reach the calibrator only as the free inputs ``both_valid``,
``link_restart``, ``cal_start``, ``mark_calibrated`` and ``rst``, in any
timing. Both copies start with every register at zero, and the reset is
free in every cycle after that. Registers that no reset sets therefore
start equal in the two copies, not at independent values.

Without help, ``dprove`` ended undecided on both units (Q0, Q2). The
calibrator's difference needs ``done`` outside CORRELATE, and excluding it
takes an invariant over the whole correlation of 16 lags of 2,032 samples.
The script therefore adds helper invariants to the unmutated copy as one
more output, which must stay 1 in every cycle. They are proved together
with the equivalence, so a wrong helper makes the proof fail, and cannot
make it pass.

* Calibrator: the correlator issues or holds a valid sample only while
  cal_control is in CORRELATE, its start comes in CORRELATE with the
  pipeline empty, and nothing is issued or in flight behind the final
  sample of the last lag. ``done`` therefore comes only in CORRELATE, where
  the term that mutant 102 replaces is 1 anyway.
* cfg_status: while the read-back sequencer is out of IDLE, the parser's
  read busy flag is set and no end word is on its way to the link. At most
  one end word is on its way, and busy is clear only with the sequencer in
  IDLE and no end word on its way. cfg_ready is high at a read's closing
  check word only with busy clear. ``read_start`` therefore never meets a
  busy sequencer, and ``state == IDLE`` is 1 whenever mutant 110 would use
  it.

This is the behaviour that the interface specification (Where requests
meet) gives for reads arriving while the status link is stalled: the parser
holds cfg_ready low at the read's closing check word until the previous
response has been fully taken. Back-to-back reads, a read offered while
sts_ready holds a response back and a core reset during a response
(which clears the parser and the sequencer together) all leave the
sequencer in IDLE before the next ``read_start``. No test was added for
either mutant, since no port sequence reaches them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - Q0
     - uncommitted trials
     - mutant 102 without helpers, with the clock gate's latch, with the
       gate taken as an enable, and with the correlator's results cut
       free; a control with ``~abort`` left out of the margin-failed flag
     - all undecided, after 278, 80 and 204 s; the control undecided
       after 383 s, since its difference needs a whole correlation of
       over 32,000 cycles
   * - Q1
     - 7aea94f
     - ``make prove-mutants``: 102 and 102-capture
     - both as expected, 4.5 s and 0.1 s
   * - Q2
     - 7aea94f
     - ``python3 scripts/prove_mutant.py 110 110-busy --budget 600``,
       without helpers for cfg_status (110-busy leaves ``response_done``
       out of the parser's busy flag)
     - both undecided, after 414 and 437 s
   * - Q3
     - 8d2cf25
     - ``make prove-mutants``: the four entries below
     - 4 of 4 as expected

.. list-table::
   :header-rows: 1

   * - Entry
     - Mutant
     - Expected
     - Q3
   * - 102
     - ``state == CORRELATE`` stuck at 1 in the margin-failed flag
     - equivalent
     - equivalent, 4.4 s
   * - 102-capture
     - ``state == CAPTURE`` stuck at 1 in the abort
     - different
     - different, an output differs in frame 0
   * - 110
     - ``state == IDLE`` stuck at 1 where the read-back sequencer starts
       a read
     - equivalent
     - equivalent, 10.1 s
   * - 110-registers
     - the same term read as ``state == REGISTERS``
     - different
     - different, in frame 9

In Q3 the calibrator's miter held 3,488 latches and 27,143 AND nodes, and
the cfg_status miter 4,621 latches and 28,214 AND nodes, with every flop
counted twice by ``clk2fflogic``. ABC's log lines for 102 and 110 in Q3::

    Latch-corr (I= 38):   Latches =  1576. Nodes =  12119. Time =     0.31 sec
    K-step (K= 1,I= 65):  Latches =     0. Nodes =      0. Time =     3.87 sec
    Networks are equivalent.  Time =     4.28 sec

    Latch-corr (I= 33):   Latches =  4517. Nodes =  27753. Time =     0.30 sec
    K-step (K= 1,I= 85):  Latches =     0. Nodes =      0. Time =     5.57 sec
    Networks are equivalent.  Time =     8.51 sec

Each part was seen to fail once on a bad input, with temporary changes
that were not committed. A calibrator helper that claims the calibrator is
never busy made entry 102 end "different" in frame 1. A cfg_status helper
that claims no end word is ever on its way made entry 110 end "different"
in frame 9. A budget of 1 s made entry 102 end undecided, and the script
exit 1. The two control entries stay in the target as its standing check.

The proofs do not cover a power-up state other than all zeros, and they
do not involve the synthesized netlist.

Tap read-back against hand mutants (run H1)
-------------------------------------------

The tap check of known_channel (TAP[k] against ``early.hex`` after the
first 1,514 samples) was run against hand mutants of the low LMS bits in
patched copies of the RTL under build/hand3, with rtl/ unchanged. Each was
run twice: in all twelve runs with the testbench as committed, and in
known_channel with a scratch copy of the testbench in which the soft-word
comparison is switched off (not committed). The scratch copy passed
known_channel on the unchanged RTL. With the soft words off, the run still
compares every TAP[k] against ``taps.hex`` at the end of the case, and
then every TAP[k] after 1,514 samples.

.. list-table::
   :header-rows: 1

   * - Hand mutant
     - Committed testbench, twelve runs
     - Soft words off, taps at the end
     - Soft words off, taps after 1,514 samples
   * - bit 0 of the product of error I and cosine stuck at 0 (mutant 25
       of the earlier draw)
     - known_channel fails (1,770 errors), the other eleven pass
     - 17 of 17 differ
     - 17 of 17 differ
   * - bit 0 of the centre tap's real step stuck at 0
     - workload (4,044 errors) and known_channel (1,834) fail
     - 17 of 17 differ
     - 17 of 17 differ
   * - bit 0 of the centre tap's real word cleared after each update
     - workload (4,044) and known_channel (1,834) fail
     - 17 of 17 differ
     - 17 of 17 differ
   * - bit 0 of tap 0's real step stuck at 0
     - workload (4,026) and known_channel (1,960) fail
     - 17 of 17 differ
     - 17 of 17 differ
   * - bit 0 of tap 0's imaginary step stuck at 0
     - workload (4,057) and known_channel (1,999) fail
     - 17 of 17 differ
     - 17 of 17 differ

The tap check after 1,514 samples fails on its own for every one of these
mutants. The soft words and the tap check at the end of the case catch
each of them as well, so the check is still not shown to catch a mutant
that the other checks miss. Note that the two centre-tap mutants gave the
same error counts. An example line from the first mutant with the soft
words off::

    ERROR 8909.292 ns (cycle 12478): TAP[2] after 1514 samples: expected ffadff55, got ffbdff51

Survivors that remain
---------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why it survives
   * - 102
     - ``state == CORRELATE`` stuck at 1 in the calibrator's margin-failed
       flag
     - proved equivalent to the calibrator (Q3), so no test can catch it;
       the sign-off command's own proof cuts the correlator out and still
       counts it as a survivor
   * - 110
     - ``state == IDLE`` stuck at 1 where the read-back sequencer starts a
       read
     - proved equivalent to the configuration and status unit (Q3); in M1
       the command set it aside by its rule, without proof, and redrew it

Review draws
------------

Three further draws of the mutant check (``--seed 1``, ``2`` and ``3``)
caught fewer than 26 of 30 mutants over all modules on release 1.6's RTL.
Each survivor that a port sequence can reach now has a test, derived from
the interface specification and the specification (the plan) rather than
from the mutant's line, and placed in one of the twelve runs. The RTL did
not change. A fourth draw (``--seed 4``) was run once, after the tests were
final, and no test was tuned on it.

Every run is ``signoff run signoff/demod.toml --only mutants -j 4 --seed N
--out build/so_NAME``. RD1 to RD3 were made on d375bbb, RD4 to RD7 on the
testbench of 14147c8.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Commit
     - All modules (bar 26)
     - Control logic (bar 14)
     - Mutant check
   * - RD1
     - 1
     - d375bbb
     - 25 / 30, 2 proved equivalent
     - 15 / 20
     - 530 s
   * - RD2
     - 2
     - d375bbb
     - 25 / 30
     - 19 / 20
     - 375 s
   * - RD3
     - 3
     - d375bbb
     - 23 / 30
     - 14 / 20
     - 478 s
   * - RD4
     - 1
     - 14147c8
     - 26 / 30, 2 proved equivalent
     - 19 / 20
     - 453 s
   * - RD5
     - 2
     - 14147c8
     - 27 / 30
     - 19 / 20
     - 388 s
   * - RD6
     - 3
     - 14147c8
     - 26 / 30
     - 16 / 20
     - 460 s
   * - RD7
     - 4
     - 14147c8
     - 27 / 30, 2 proved equivalent
     - 18 / 20
     - 396 s

Before a draw was run again, each test was tried on the draw's mutant
bench, rebuilt under build/ with the working testbench and run by hand
with ``+signoff_mutant=N`` in each of the twelve runs (not committed).
Each new check failed there on its mutant, with the ``ERROR`` line below,
and passes on the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run and check
     - First ``ERROR`` line
   * - seed 1, 12
     - ``~write_step`` inverted in carrier B's stall detector
     - adc_stop, adc_b_clk at one word every 12 core cycles
     - STATUS 00000003, expected carrier 1 invalid and carrier 0 valid
   * - seed 1, 96
     - carrier A's write side acknowledges a flush during its ADC reset
     - reset_core, both ADCs released together after a core reset
     - STATUS 00000001, read closed 23 edges after both ADCs were
       released: one carrier valid alone
   * - seed 1, 100
     - carrier A's stall counts only while running, not while filling
     - adc_stop, adc_a_clk at one word every 12 core cycles
     - STATUS 00000003, expected carrier 0 invalid and carrier 1 valid
   * - seed 1, 101
     - the correlator keeps issuing reads after an abort
     - calibration, read-back after an abort in the correlation
     - read of sample memory 0 after the aborted correlation took 1544
       cycles, 1543 with no calibration
   * - seed 1, 109
     - carrier B's stall counter restarts at 1, so 7 idle cycles stall
     - adc_stop, adc_b_clk at one word every 8 core cycles
     - TAP[0]: expected 00000000, got fd28000c (taps not reloaded)
   * - seed 2, 25
     - bit 0 of carrier A's synchronized read pointer stuck at 1 on the
       write side
     - adc_stop, drift until restart
     - FIFO restarts after A gained 1 and lost 4 words, B gained 2 and
       lost 4
   * - seed 2, 28
     - bit 3 of carrier A's write pointer stuck at 0
     - adc_stop, drift until restart
     - FIFO restarts after A gained 2 and lost 3 words, B gained 2 and
       lost 4
   * - seed 3, 9
     - the error word buffer's read pointer inverted
     - packets, error words at varied spacing
     - error word, code 1: expected 50010008, got 50020007
   * - seed 3, 21
     - bit 8 of carrier A's I by G_re product inverted in the gain's sum
     - calibration, equal complex gains
     - sample word 1 of memory 7 against memory 3: expected 07160be9, got
       06160be9
   * - seed 3, 23
     - carrier B's overflow flag not cleared by the flush request
     - adc_stop, drift until restart
     - STATUS 00000001, waited 400 cycles for bits 00000003
   * - seed 3, 109
     - a capture request while busy restarts the capture at its last
       symbol
     - captures, second request around the end of a capture
     - request 1024 edges after the first, counted as ignored, yet STATUS
       00000017 shows a capture still busy
   * - seed 3, 111
     - the core reset keeps its synchronizer in test mode
     - reset_bus, core reset in test mode
     - test mode: cfg_ready 0 before scan edge 3 after core_rst_n rose

The survivors of RD4 to RD7 and the reason for each are listed in the
testbench README (Surviving mutants). Seed 4's five survivors (RD7) lie in
the LMS error rotator's saturation, the integrator's negative limit, a
sample macro's held read word, the correlator's side lobe estimate and the
parser's check flag, and got no test, as the draw was made to measure the
final tests.

The checks of seed 3's mutant 107 (a read of the last sample macros at
the start of the correlation, timed against an idle read) and of the first
capture's start with an ignored request did not catch their mutants, and
stay in as checks of the specification. The read at the start of the
correlation first failed on the unchanged RTL because it was issued before
the capture began, and so waited for the whole capture. It now waits 200
cycles into the calibration, as the older read of memories 3 and 7 does.

Proofs of review survivors
--------------------------

Run Q4 put five survivors into copies of their units with the method of
``make prove-mutants``, from a scratch script under build/ that adds units
and maps small arrays to flops (not committed, and not part of ``make
prove-mutants``, since scripts/ lies outside this change). Each unit had a
control that must end "different", and each control did.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Q4
   * - seed 3, 8 (bit 3 of ``512 - magnitude`` stuck at 0 in the sign
       test of the soft demapper)
     - soft_demapper
     - equivalent, 0.2 s; the control (sign bit stuck at 0) different in
       frame 1
   * - seed 1, 7 (bit 8 of the negative saturation value of the rotated
       error)
     - lms_error
     - equivalent, 11.7 s; the control (the quantizer's limit test read as
       below) different in frame 1
   * - seed 3, 25 (bit 9 of the rotated error's magnitude stuck at 0)
     - lms_error
     - equivalent, 18.4 s
   * - seed 2, 1 (bit 4 of the equalizer's scaled sum inverted in the
       positive saturation test)
     - equalizer
     - undecided after 150 s; the control (bit 11 inverted there)
       different in frame 1
   * - seed 2, 107 (the end word's address kept at every edge but that of
       end_push)
     - cfg_status, with the helper invariants of mutant 110
     - undecided after 228 s

The patches of the three mutants that are not in ``make prove-mutants``
alter both components where the sign-off command's mutant alters one, so
an "equivalent" covers the single one as well. Seed 1's mutant 7 (and seed
4's mutant 1, the positive limit of the same rotator) cannot act because
the error is at most 256 in each part and the table at most 511, so the
rotated error stays within 362 of zero. These entries are not in ``make
prove-mutants``, so no standing check repeats them.

Default draw and coverage (run RD8)
-----------------------------------

``signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/so_function`` on the testbench of 14147c8 (what ``make
function`` runs) passed every check it ran: lock 2 of 2, design 14 of 14,
bench 19 of 19 items with all twelve runs in 4.09 s of simulation,
coverage 99.845% of lines (1,286 of 1,288) and 99.465% of branches (558 of
561), and mutants 30 of 30 over all modules and 19 of 20 in control logic,
each with one proved equivalent, in 612 s. Its one survivor, 103, is M1's
102, proved in Q3.

Not run
-------

The checks added for the review draws have run only in Verilator, in the
runs above and in the mutant benches under build/. The gate simulation, the
four-state run and a whole sign-off run were not made on 14147c8.

The new checks of M1 have run only in Verilator, in M0, M1 and the runs
above. The gate simulation, the four-state run and a whole sign-off run
were not made on this state. No test and no RTL changed for the proofs or
for H1, so the mutant check was not run again at that state. The twelve
runs of the committed testbench passed once more at 8d2cf25 (run T1,
``make -f tb/bench.mk bench``).
