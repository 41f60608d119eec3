Carrier acquisition on the reference model
==========================================

CONTROL resets with LMS adaptation and the carrier loop both on, and the
specification gave no acquisition range or bring-up order. Run AQ1
measured both on the reference model and checked steps 3 to 5 of a
bring-up that uses only the registers as they are, with the stitch right.
Run AQ2 is the same check with the gain search left out, which must fail.

.. code-block:: sh

   python3 model/acquisition.py                       # AQ1, 121 s
   python3 model/acquisition.py --steps 1 --no-ranges  # AQ2, 37 s

Both ran at commit 8fe4113, from a clean copy of its model, on one thread.

Setup
-----

Each stream is a plain 64-QAM stream from the case generator's functions
(raised-cosine pulse of roll-off 0.1 over 8 symbols each side, noise of
0.4 LSB rms per component, the level unit at 12 ADC steps), turned by the
start phase before it is split into the two carriers. The configuration
writes the shaping pair at a DC gain of 128 and both gains at 1365 (4/3),
turned where the search turns them, then CONTROL with the stitch marked
calibrated. EQ_CONTROL (0x1002) and LOOP_CONTROL (0x0A06) keep their reset
values, and the carrier offset is 0 Hz. The model's shift arithmetic is
release 1.8's, with the carriers on its grid, which does not enter
acquisition.

A run is locked when its decisions over the last 3,000 symbols differ from
the transmitted symbols in under 1% of them, at the best lag and quarter
turn. In these runs a locked stream errs in at most 0.7% of its
symbols and one off lock in 8% to 98%.

Fixed settings
--------------

Each start phase 2 degrees apart ran 8,000 symbols with CONTROL at 0x3
(LMS and loop on, the reset value) and at 0x2 (loop alone). The table
counts the locked phases by their distance from the nearest quarter turn.

.. list-table::
   :header-rows: 1

   * - Degrees from a quarter turn
     - LMS and loop on
     - Loop alone
   * - 0 to 6
     - 28 of 28
     - 28 of 28
   * - 8
     - 6 of 8
     - 7 of 8
   * - 10
     - 6 of 8
     - 8 of 8
   * - 12
     - 1 of 8
     - 6 of 8
   * - 14 to 28
     - 0 of 64
     - 50 of 64
   * - 30 to 44
     - 0 of 64
     - 34 of 64
   * - all
     - 41 of 180
     - 133 of 180

::

    acquisition: LMS and loop on: lock from 41 of 180 start phases, every phase within 6 degrees of a quarter turn
    acquisition: loop alone: lock from 133 of 180 start phases, every phase within 6 degrees of a quarter turn

The known_channel case (1 MHz offset through its echo) locks with its own
settings and not with the reset ones or with all 64 points::

    acquisition: known_channel, its own settings: SER 0.0000 lock
    acquisition: known_channel, reset EQ_CONTROL and LOOP_CONTROL: SER 0.9250 no lock
    acquisition: known_channel, all 64 points: SER 0.9783 no lock

Bring-up
--------

Steps 3 to 5 of the order of the interface specification (Bring-up) ran
from each start phase 5 degrees apart. Both loops off, 16 trials turned
both gains by k x 5.625 degrees, each on a fresh stream at the same
phase, and scored the mean of e_i^2 + e_q^2 over 1,024 errors held to 8
bits, as the symbol capture stores them. The best turn was then written
with the loop alone on, a capture of the 1,024 symbols before symbol
3,000 judged lock against 0.4 times the largest trial score, and LMS came
on at symbol 3,000 for 10,000 more symbols.

Every start phase locked. The residual phase after the search was within
3.1 degrees of a quarter turn, the lock capture scored 0.29 of the largest
trial at most, and the error rate over the last 3,000 symbols averaged
6.9e-4 (2.3e-3 at worst, 7 of 3,000 symbols). The table gives the chosen
turn, the residual and the error rate, for the start phases in the first
column and those 90, 180 and 270 degrees on, which chose the same turn.

.. list-table::
   :header-rows: 1

   * - Start phase
     - Turn, residual
     - Error rate at +0, +90, +180, +270 degrees
   * - 0
     - 0.00, +0.00
     - 0.0017, 0.0003, 0.0003, 0.0003
   * - 5
     - 84.38, -0.62
     - 0.0017, 0.0007, 0.0007, 0.0000
   * - 10
     - 78.75, -1.25
     - 0.0013, 0.0010, 0.0007, 0.0000
   * - 15
     - 73.12, -1.88
     - 0.0007, 0.0010, 0.0007, 0.0003
   * - 20
     - 73.12, +3.12
     - 0.0007, 0.0007, 0.0003, 0.0010
   * - 25
     - 67.50, +2.50
     - 0.0007, 0.0003, 0.0003, 0.0007
   * - 30
     - 61.88, +1.88
     - 0.0007, 0.0000, 0.0007, 0.0003
   * - 35
     - 56.25, +1.25
     - 0.0007, 0.0000, 0.0007, 0.0000
   * - 40
     - 50.62, +0.62
     - 0.0010, 0.0007, 0.0003, 0.0013
   * - 45
     - 45.00, +0.00
     - 0.0013, 0.0010, 0.0003, 0.0007
   * - 50
     - 39.38, -0.62
     - 0.0010, 0.0023, 0.0003, 0.0003
   * - 55
     - 33.75, -1.25
     - 0.0010, 0.0003, 0.0003, 0.0000
   * - 60
     - 28.12, -1.88
     - 0.0007, 0.0013, 0.0007, 0.0003
   * - 65
     - 28.12, +3.12
     - 0.0007, 0.0007, 0.0010, 0.0003
   * - 70
     - 22.50, +2.50
     - 0.0010, 0.0013, 0.0020, 0.0007
   * - 75
     - 16.88, +1.88
     - 0.0010, 0.0000, 0.0007, 0.0007
   * - 80
     - 11.25, +1.25
     - 0.0003, 0.0003, 0.0003, 0.0010
   * - 85
     - 5.62, +0.62
     - 0.0010, 0.0007, 0.0003, 0.0017

::

    acquisition: bring-up SER over 3000 symbols: mean 0.00069, worst 0.0023
    acquisition: 121 s
    acquisition: the bring-up reached lock from all 72 start phases

With the search left out (AQ2, one trial at turn 0) the same order does
not lock from 21 of the 72 start phases, and the script exits 1::

    acquisition: FAILED: the bring-up did not reach lock from start phases 15, 25, 30, 40, 45, 50, 125, 130, 135, 145, 150, 190, 195, 225, 240, 250, 260, 305, 325, 335, 345

AQ2 also reports the lock capture as off lock at the phases that did lock,
because with one trial the largest trial score is the score of a stream
already near lock. Its threshold has no meaning without the search.

Not checked
-----------

* A carrier frequency offset. The search needs the phase to stand still
  while it runs, and every trial here starts at the same phase.
* Step 2 of the order: the calibration runs and the stitch phase set in
  software from their shift records. The stitch is marked calibrated, and
  the carriers add in phase by construction.
* The return to the search when the lock capture fails, since no run
  needed it.
* Other noise levels, channels or loop settings, and the lock threshold
  at them.
* The RTL. The run is on the reference model alone.
