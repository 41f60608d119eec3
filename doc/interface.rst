Interface specification
=======================

This document gives what you see at the ports and registers of ``demod``:
the ports, the configuration packets, the status words, the register map,
the capture memories, and the effect of each reset. It is complete enough
to verify the block from, and the testbench follows it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - adc_a_clk
     - in
     - 1
     - (clock)
     - west, upper half
     - forwarded clock of ADC A, 700 MHz (750 MHz at the 1.50 GHz grade)
   * - adc_a_data
     - in
     - 16
     - adc_a_clk, both edges
     - west, upper half
     - one sample per edge: I in bits 15:8, Q in bits 7:0
   * - adc_a_rst_n
     - in
     - 1
     - asynchronous
     - west, upper half
     - reset of the ADC A domain, active low
   * - adc_b_clk, adc_b_data, adc_b_rst_n
     - in
     - 1, 16, 1
     - adc_b_clk
     - west, lower half
     - as ADC A
   * - core_clk
     - in
     - 1
     - (clock)
     - east
     - symbol clock, 1.40 GHz (1.50 GHz at the faster grade)
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - east
     - reset of the core domain, active low
   * - cfg_valid, cfg_data
     - in
     - 1, 32
     - core_clk
     - east
     - configuration link, word offered
   * - cfg_ready
     - out
     - 1
     - core_clk
     - east
     - configuration link, word taken when valid and ready are both 1
   * - sts_valid, sts_data
     - out
     - 1, 32
     - core_clk
     - east
     - status link, word offered
   * - sts_ready
     - in
     - 1
     - core_clk
     - east
     - status link, word taken when valid and ready are both 1
   * - soft_valid, soft_data
     - out
     - 1, 32
     - core_clk
     - east
     - soft bits of one symbol; no back-pressure; soft_valid is held at
       0 while CONTROL bit 6 is 1, and soft_data is not gated (Soft output
       hold)
   * - bus_clk
     - in
     - 1
     - (clock)
     - north
     - 800 MHz memory bus clock
   * - bus_rst_n
     - in
     - 1
     - asynchronous
     - north
     - reset of the bus domain, active low
   * - mbus_in
     - in
     - 288
     - bus_clk
     - north
     - packet-buffer bus from the DRAM controller
   * - mbus_out
     - out
     - 288
     - bus_clk
     - south
     - the same bus towards the Ethernet switch, exactly two cycles later
   * - scan_clk
     - in
     - 1
     - (clock)
     - east
     - 100 MHz scan shift clock
   * - test_mode, scan_en
     - in
     - 1, 1
     - static, scan_clk
     - east
     - test mode and scan enable, both 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - east
     - the 16 scan chains

Port timing is given in the plan (Clocks and modes). mbus_in and mbus_out
bit i sit at the same x on the north and south edges.

Configuration packets
---------------------

Configuration arrives in packets on the 32-bit valid/ready link. A packet
starts with a header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - sync
     - 0xA5
   * - 23:22
     - op
     - 0 write registers, 1 read registers, 2 read memory, 3 not used
   * - 21:20
     - count
     - number of register words minus one (1 to 4)
   * - 19:12
     - address
     - first register address
   * - 11:8
     - zero
     - 0
   * - 7:0
     - check
     - XOR of bytes 31:24, 23:16 and 15:8, inverted

A header is accepted only when sync, the zero field and check all match,
and op is not 3.

.. list-table::
   :header-rows: 1

   * - op
     - Words after the header
   * - write registers
     - count data words, then the closing check word
   * - read registers
     - the closing check word
   * - read memory
     - one parameter word, then the closing check word

The closing check word is the XOR of every earlier word of the packet,
header included. A write takes effect only after its closing check word
matches, all words of the packet in the same cycle, at consecutive
addresses from the header's. A read starts only after its closing check
word matches. A packet whose closing check word does not match has no
effect, and the block sends an error word (type 5, code 2) on the status
link, unless five error words already wait there (Status words). Register
addresses do not wrap past 0xFF. In a packet that runs past it, a write of
the addresses above 0xFF changes nothing, a read returns 0 for them, and
the end word gives the first address as usual.

The read memory parameter word is: bits 31:28 the memory (0 to 3 sample
capture A, 4 to 7 sample capture B, 8 and 9 symbol capture), bits 23:16
the first word address, bits 7:0 the number of words minus one (1 to
256), other bits zero. A read that runs past word 255 of a macro goes on
at word 0 of the same macro.

After a core reset, and after any word that fails as a header where a
header is due, the parser discards words until one passes as a header.
Each discarded word increments the DISCARDS register. The block takes
every offered word (cfg_ready high) except while a read waits for the
status link, or the block is in reset.

Status words
------------

Every status word carries its type in bits 31:28, so the controller can
tell the reset notice from data at any point of a response.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Bits 27:16
     - Bits 15:0
   * - 1
     - reset notice
     - 0x5EE
     - 0xD0D0
   * - 2
     - data, low half
     - index of the value in the response (modulo 4096)
     - value bits 15:0
   * - 3
     - data, high half
     - index
     - value bits 31:16
   * - 4
     - end of response
     - number of values sent (modulo 4096)
     - address of the first value
   * - 5
     - error
     - code: 1 discarded words, 2 closing check failed
     - DISCARDS bits 15:0

Each 32-bit value of a read goes out as a low half then a high half word,
then the response ends with one end word. A register read returns count
values. A memory read of a sample macro returns one value a word; of a
symbol macro, two values a word (bits 31:0 first).

The first status word after every core reset is the reset notice. An
error word of code 1 follows the first good header after a run of
discarded words. Words wait in the block while sts_ready is low, and a
word once offered stays on sts_data, unchanged, until it is taken.

The block never holds cfg_ready low for an error word. While the status
link is stalled it keeps up to five error words waiting and drops any
later one. The discards and check failures that a dropped error word
would report are still counted in DISCARDS and EVENTS bits 23:16. An
error word can come between the words of a response, for example between
a high half and the end word, so tell the words apart by their type.

Registers
---------

All registers are 32 bits, in the core domain. Unlisted bits read 0 and
are not written. "Pulse" bits read 0 and act once when written with 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xDE30_0400 + EQ_TAPS
     - 7:0 tap count (EQ_TAPS), 15:8 revision, 31:16 block identity
       0xDE30; the revision is 1 in release 1.3, 2 in releases 1.4 and
       1.5, which add CONTROL bit 6 and EVENTS bits 31:24, 3 in releases
       1.6 to 1.8, which add CONTROL bit 7, and 4 from release 1.9, which
       adds SHIFT_FRACTION and the calibrator's two records
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0003
     - 0 LMS adaptation enable, 1 carrier loop enable, 2 mark stitch
       calibrated (pulse), 3 start calibration (pulse), 4 start symbol
       capture (pulse), 5 clear counters (pulse), 6 hold soft output
       (reset 0; Soft output hold), 7 hold soft output on carrier loss
       (reset 0; Soft output hold)
   * - 0x02
     - COARSE_DELAY
     - RW
     - 0x0000_0000
     - 7:0 D_A, 15:8 D_B (0 to 252)
   * - 0x03
     - GAIN_A
     - RW
     - 0x0000_0400
     - 11:0 G_re, 27:16 G_im
   * - 0x04
     - GAIN_B
     - RW
     - 0x0000_0400
     - as GAIN_A
   * - 0x05
     - SHIFT
     - RW
     - 0x2492_DB6D
     - 15:0 N_A, 31:16 N_B, the integer parts of the shift steps S_A and
       S_B (1/65536 turn per composite sample)
   * - 0x09
     - SHIFT_FRACTION
     - RW
     - 0x0007_0205
     - 7:0 R_A, 15:8 R_B, 23:16 Q: the steps' fractions R_A/Q and R_B/Q,
       each counted as 0 unless it is below Q
   * - 0x06
     - EQ_CONTROL
     - RW
     - 0x0000_1002
     - 2:0 mu, 15:8 E_thr
   * - 0x07
     - LOOP_CONTROL
     - RW
     - 0x0000_0A06
     - 3:0 K_p, 11:8 K_i
   * - 0x08
     - CAL_CONTROL
     - RW
     - 0x0000_1000
     - 31:0 minimum peak estimate
   * - 0x10 to 0x17
     - SHAPE_A
     - RW
     - 128 at 0x10, else 0
     - 9:0 h_A[j], j = address - 0x10
   * - 0x18 to 0x1F
     - SHAPE_B
     - RW
     - 128 at 0x18, else 0
     - 9:0 h_B[j]
   * - 0x20
     - STATUS
     - RO
     - 0
     - 0 carrier A valid, 1 carrier B valid, 2 calibrated, 3 calibration
       busy, 4 symbol capture busy, 5 last calibration aborted, 6 last
       calibration failed its margin
   * - 0x21
     - RESTARTS
     - RO
     - 0
     - 15:0 carrier A, 31:16 carrier B (saturating)
   * - 0x22
     - DISCARDS
     - RO
     - 0
     - words discarded by the parser (saturating)
   * - 0x23
     - CAL_RESULT
     - RO
     - 0
     - 7:0 peak lag (signed), 31:8 peak estimate bits 31:8
   * - 0x24
     - EVENTS
     - RO
     - 0
     - 7:0 ignored capture requests, 15:8 calibrator writes lost to a
       configuration write, 23:16 closing check failures, 31:24 soft
       words dropped while held (each field saturates at 255)
   * - 0x25
     - LOOP_STATE
     - RO
     - 0
     - 15:0 NCO phase theta, 31:16 integrator I
   * - 0x40 + k
     - TAP[k]
     - RO
     - centre spike
     - 15:0 W_re, 31:16 W_im of tap k, for k below EQ_TAPS

Writes to read-only or unlisted addresses are ignored, and reads of
unlisted addresses return 0.

A read of registers takes its values in order. Call T the edge that
takes the read's closing check word. Value i of the read (from 0) is the
register as it stands after edge T + 1 + i. A TAP value takes four edges
instead of one, so each TAP value before value i moves its edge three
edges later, and a TAP value shows the tap words as they stand two edges
after its own edge. LOOP_STATE shows the NCO phase and integrator
registers as they stand after its edge. RESTARTS, DISCARDS and EVENTS
are the exception. Wherever they lie in the read, they show the counts
as they stood after edge T, so a count at T is in the value and a count
at T + 1 is not. Both halves of a value come from the same edge.

Clear counters sets RESTARTS, DISCARDS and EVENTS to zero at edge W, the
second edge after the one that takes the write's closing check word
(Soft output hold), and wins over any count at that edge. If the word
taken at the edge after the clear's closing check word is discarded,
that discard counts at W and is lost to the clear, as a soft word
dropped at W is.

The default SHIFT and SHIFT_FRACTION place carrier A exactly 400 MHz
below and carrier B exactly 400 MHz above the composite centre at 1.40 GHz:
the steps are -65536/7 = 0xDB6D + 5/7 and +65536/7 = 0x2492 + 2/7 per
composite sample. Each shift keeps its phase exactly, so the two carriers
never turn against each other when their offsets lie on this grid.
The default shaping filters are a single tap of 128; the
reference model writes its complementary band-edge pair in the testbench.

Speed grades
------------

The block runs at either of two speed grades, which the chip chooses by the
clocks that it gives the block. Nothing in the block selects or reports the
grade: ID reads the same at both, so software must know the grade from the
board.

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.40 GHz grade
     - 1.50 GHz grade
   * - core_clk, symbol rate
     - 1.40 GHz, 1.40 GBd
     - 1.50 GHz, 1.50 GBd
   * - adc_a_clk, adc_b_clk
     - 700 MHz DDR, 1.4 GS/s a carrier
     - 750 MHz DDR, 1.5 GS/s a carrier
   * - bus_clk, scan_clk
     - 800 MHz, 100 MHz
     - 800 MHz, 100 MHz

Every setting that counts in samples or cycles keeps its meaning in samples,
so its meaning in hertz scales with the grade. The composite runs at twice
core_clk, so a carrier offset f needs the shift step
S = 65536 x f / (2 x f_core) = N + R/Q, written as N in SHIFT and R and Q
in SHIFT_FRACTION. The two carriers share Q, so a pair of offsets is
shifted exactly when both fractions can be written over one denominator
of 255 or less. Any other pair leaves a residual, which turns carrier B
against carrier A and which only calibration runs follow, by 1/64 rad a
run. SHIFT and SHIFT_FRACTION cannot be written in one packet, and between
the two writes the steps mix old and new parts, which turns the shifts
against each other by less than one unit a cycle. Write both before you
calibrate the stitch, and check for an ID revision of 4 before you write
SHIFT_FRACTION, since earlier releases ignore it and keep the 16-bit
steps. The defaults place the carriers exactly 400 MHz either
side of the composite centre at 1.40 GHz and 428.6 MHz at 1.50 GHz; for
exactly 400 MHz at 1.50 GHz, write SHIFT 0x2222_DDDD and SHIFT_FRACTION
0x000F_020D (steps 0xDDDD + 13/15 and 0x2222 + 2/15).

The shaping filters' band edges and the bandwidths that the loop gains
K_p and K_i and the LMS step mu set move alike, by 15/14, so
coefficients computed for a channel plan at one grade must be computed
again for the other.

Bring-up
--------

CONTROL resets with LMS adaptation and the carrier loop both on. With
both on, the decision-directed loop acquires a 64-QAM stream only from
near a quarter turn of the carrier phase. In the reference model, at the
reset EQ_CONTROL and LOOP_CONTROL and with no carrier frequency offset,
it locked from every start phase within 6 degrees of a quarter turn,
from 13 of 24 between 8 and 12 degrees, and from none further off. With
the loop alone it locked from 133 of 180 start phases 2 degrees apart,
among them every phase within 6 degrees, but stayed off lock from phases
scattered from 8 to 44 degrees off. A link starts at an unknown phase,
so bring the block up in this order:

1. After the core reset, write CONTROL with bits 0 and 1 at 0, and with
   bit 6 at 1 in this and every later write of the order if the
   deframer must not see words yet. Write the shaping filters, GAIN_A,
   GAIN_B, SHIFT and SHIFT_FRACTION, and COARSE_DELAY with both delays
   at one value from 8 to 244, for example 0x0808 (specification,
   Calibrator).
2. Once STATUS bits 0 and 1 read 1, start a calibration (CONTROL bit 3)
   and wait until STATUS bit 3 reads 0. Start it again if bit 2 then reads
   0, or if the run changed COARSE_DELAY. The stitch phase starts anywhere
   after a core reset, since the shift phases start again, and a run that
   moves D_B by L turns it by 2 L N_B / 65536 of a turn, while a run turns
   G_B by 1/64 rad only. So set the stitch phase in software: from the run
   that left COARSE_DELAY unchanged, read the shift records (memories 2,
   3, 6 and 7; specification, Calibrator), write GAIN_B as it stood before
   that run, turned by the angle of the sum of ``v_A[m] * conj(v_B[m])``
   over m = 16 to 1007, and write mark stitch calibrated (CONTROL bit 2).
   For coefficients found in software, write them and mark stitch
   calibrated instead of the runs.
3. Turn GAIN_A and GAIN_B together from their calibrated values by
   k x 5.625 degrees, for k = 0 to 15. At each turn take a symbol
   capture (CONTROL bit 4), wait until STATUS bit 4 reads 0, read
   memories 8 and 9, and sum e_i^2 + e_q^2 over the 1,024 errors. Keep
   the turn with the smallest sum.
4. Write both gains at that turn and enable the carrier loop alone
   (CONTROL bit 1). At least 2,000 symbols later, take one more capture.
   The loop is locked if its sum is below 0.4 times the largest sum of
   step 3 (the model's locked captures reached 0.29). Otherwise turn the
   loop off and go back to step 3.
5. Enable LMS adaptation as well (CONTROL bits 0 and 1), then release
   the hold.

Lock is to one of the four quarter turns, and the block cannot tell
which, so the deframer must resolve it. A carrier loss clears the
calibrated flag, and the loops start again from the reloaded taps and
the held NCO phase as soon as it is set, so after a loss go back to step
2 with CONTROL bits 0 and 1 at 0. The search relies on the carrier phase
standing still while it runs, since with both loops off the NCO phase
holds. Run AQ1 (runs/acquisition.rst) checked steps 3 to 5 on the
reference model with the stitch right (marked calibrated, the carriers in
phase by construction) and no carrier frequency offset, from 72 start
phases 5 degrees apart. Every one locked, with a symbol error rate of
6.9e-4 on average and 2.3e-3 at worst over the last 3,000 symbols, about
10,000 symbols after LMS was enabled. Step 2 and acquisition with a
carrier frequency offset were not checked.

Soft output hold
----------------

CONTROL bit 6 stops the soft-bit stream without a reset, for instance
while the deframer downstream re-acquires frame lock. A soft word is the
32 bits of one symbol, offered for one cycle: the neighbour takes it at
the core_clk edge that ends the cycle in which soft_valid is 1. While the
bit is 1 the block offers no soft word: soft_valid stays 0, and every word
that the demapper makes meanwhile is dropped whole and counted in EVENTS
bits 31:24. The demapper, the equalizer and the carrier loop run on as
before; only the offer is withheld.

A write of CONTROL takes effect at one core_clk edge for all its fields:
the second edge after the one that takes the packet's closing check word,
because the parser registers each word before it checks it. Call it edge
W. Every write of CONTROL sets the hold to the written bit 6, so a
write that pulses another bit during a hold must carry bit 6 at 1.
Software must read an ID revision of 2 before it writes bit 6 as 1,
because release 1.3 ignores the bit.

A hold set at W lets the word taken at W through whole, because
soft_valid was already 1 in the cycle before W. Every later word is
dropped, the first being the one that would have been taken at the edge
after W. A release at W drops and counts the word that would have been
taken at W, and offers every later word, starting with the next whole
one. No dropped word is offered later. soft_data keeps showing the
demapper's register while the output is held, and during resets.

The count rises by one at the edge that drops a word, and stops at 255.
Clear counters (CONTROL bit 5) and a core reset set it to 0. A clear acts
at its edge W and wins over any count at that edge, so a word dropped at W
is not counted. A packet that sets the hold and clears the counters
together leaves the count at 0 after W and at 1 after the first dropped
word. A read of EVENTS shows the count as it stood after edge T, the
edge that takes the read's closing check word (Registers), so a drop at
T is in the value and a drop at T + 1 is not. At one word per cycle the
count saturates about 255 cycles after the hold starts, so after a long
hold it mainly tells you that words were dropped.

A core reset sets the bit to 0, so the stream comes back after a reset
without a write. When a carrier falls (an ADC reset or an outage), the
symbol path can still make the one word that was in flight, at the edge
after the one at which the valid state falls, and a hold drops and
counts it. After that edge the symbol path's soft_valid register stays
0 while either carrier is invalid (Resets), so no word is made, dropped
or counted. Hold on carrier loss gives the edges. The symbol capture
records symbols whether or not the output is held.

The earliest W after a core reset comes with a packet offered in the
first cycle in which cfg_ready is high again. With N data words, W is then
N + 4 edges after the edge at which the reset ends. Words that the block
makes before W are offered, so the deframer must accept the words that
come before its first write. The hold does not survive a core reset.

With the steps of release 1.3 (SHIFT 0x2492_DB6E and SHIFT_FRACTION 0)
and no SHIFT write or carrier restart after the first epoch, soft_valid
equals that of release 1.3 in every cycle while CONTROL bit 6 is 0 and is
0 while it is 1, and soft_data equals that of release 1.3.

Hold on carrier loss
~~~~~~~~~~~~~~~~~~~~

CONTROL bit 7 lets a carrier loss set the hold, so that after an outage
no soft word reaches the deframer until software has seen the loops
settle and released the output. Software must read an ID revision of 3
before it writes bit 7, because releases 1.3 to 1.5 ignore it. Every
write of CONTROL sets bit 7 to the written value, as it does bit 6, so a
write that pulses another bit (clear counters, start calibration) must
carry bit 7 as 1 to keep it on. A core reset sets bit 7 to 0.

A carrier is invalid while its valid state is 0: STATUS bit 0 for
carrier A, bit 1 for carrier B. The valid state falls at the core_clk
edge at which the core sees an ADC reset (Resets) or an outage, and rises
when the carrier's FIFO has restarted. Call an edge E a loss edge when
bit 7 was 1 and either valid state was 0 in the cycle that ends at E,
both as the registers stood before E. At every loss edge the hold (bit 6)
becomes 1, whatever a write of CONTROL at E carries in bit 6. At any
other edge the hold changes only by a write of CONTROL (it takes the
written bit 6). A core reset wins over both: while the logic is in
reset, bits 6 and 7 are 0 at every edge. So the hold that a loss sets
stays on until software writes bit 6 as 0 at an edge that is not a loss
edge. CONTROL bit 6 reads the hold as it stands, whoever set it, and bit
7 reads the bit as written. A read of CONTROL shows both as they stand
after the value's own edge (Registers), so a loss edge at or before that
edge shows in bit 6.

Call F the edge at which a valid state falls. F itself is no loss edge,
because the valid state was still 1 before it, and F + 1 is the first
loss edge of the outage. Every edge after F up to and including the
edge at which the last invalid carrier's valid state rises is a loss
edge. The carrier loop and the equalizer see both valid states through
one more register, so the symbol path can make one more word at F + 1,
the word that was in flight when the carrier fell. That word is offered
in the cycle after F + 1. With bit 7 at 1 the hold is 1 from F + 1, so
the word is dropped and counted at F + 2, as it is with a hold that
software set in release 1.5. From F + 2 on, the symbol path makes no word
while either carrier is invalid, so nothing more is dropped or counted
until both carriers are valid and the stitch is calibrated again. An ADC
reset clears the calibrated flag, so after one the words come back only
as Resets gives.

The cases, with W the edge of a CONTROL write as defined above:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - bit 7 written as 1 while a carrier is invalid (the write's W after
       F, or W at the edge at which a valid state rises)
     - bit 7 is 0 before W, so W is no loss edge and the hold takes the
       written bit 6 at W. W + 1 is a loss edge if a carrier was still
       invalid in the cycle before it, which includes a carrier whose
       valid state rises at W + 1, so the hold is 1 from W + 1 and stays
       on after the carriers are valid again
   * - bit 7 written as 1 at F
     - the hold takes the written bit 6 at W = F, and F + 1 is a loss
       edge, so the hold is 1 from F + 1
   * - a write that clears bit 7 at a loss edge
     - the loss wins: the hold is 1 after W, whatever bit 6 the write
       carries, and bit 7 is 0 after W, so later edges set nothing. The
       hold stays on until a later write of bit 6 as 0
   * - a release (bit 6 written as 0, bit 7 as 1) at a loss edge
     - the loss wins: the hold stays 1
   * - a release at F, bit 7 at 1
     - F is no loss edge, so the hold is 0 after F and 1 again from
       F + 1. A word offered in the cycle after F is taken at F + 1
   * - a release while a carrier is invalid (after F, up to the edge at
       which the valid state rises), bit 7 at 1
     - every such edge is a loss edge, so the hold stays 1. Software
       releases after it has read both STATUS bits as 1
   * - an ADC reset alone, bit 7 at 0
     - as in release 1.5: the hold keeps its value. With the hold at 1,
       the word in flight is dropped and counted at F + 2, then no word
       is made until both carriers are valid and the stitch is
       calibrated again, and from then on every word is dropped and
       counted until the release
   * - an ADC reset alone, bit 7 at 1
     - the hold is 1 from F + 1. The word in flight is dropped and
       counted at F + 2, no word is made while the carrier is invalid,
       and once both carriers are valid and the stitch is calibrated
       again the words are dropped and counted until software writes
       bit 6 as 0
   * - a core reset, bit 7 at 1, during an outage or not
     - bits 6 and 7 are 0 from the reset on (their reset values), even
       at edges that would be loss edges, so the stream comes back after
       the reset without a write, and a loss after the reset sets
       nothing until bit 7 is written as 1 again
   * - clear counters (CONTROL bit 5) at a loss edge
     - the clear acts at W and the loss sets the hold at W. The count is
       0 after W and counts the words dropped after W
   * - the dropped-word count (EVENTS bits 31:24) during and after a loss
     - one word, the one in flight at F, is dropped and counted at
       F + 2. No other word is made or counted while a carrier is
       invalid. Once both carriers are valid and the stitch is
       calibrated, every word made while the hold is on is dropped and
       counted, as for a hold that software set

With bit 7 at 0, the soft output hold behaves as in release 1.5 in every
cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a calibration capture, a correlator read and a read-back on one
       sample macro
     - the capture writes the shift record's macros every cycle and the
       delay record's every other cycle, and owns every sample macro until
       it ends; the correlator reads next; a read-back takes the cycles
       that neither uses, and the status link waits for it
   * - read-back of a sample macro during a capture
     - waits until the capture has ended
   * - read-back of a symbol macro during a symbol capture
     - takes the cycles in which the capture does not write, and returns
       the word as stored at that moment, which the capture may not have
       reached yet; read after capture busy clears for a complete record
   * - a configuration write of COARSE_DELAY or GAIN_B that acts after a
       calibration's records and up to and including its refresh edge
     - the configuration write wins; the calibrator's value for that
       register is lost and EVENTS bits 15:8 count it, and the other
       register is refreshed (specification, Calibrator)
   * - a write of COARSE_DELAY, GAIN_A, GAIN_B, SHAPE_A, SHAPE_B, SHIFT or
       SHIFT_FRACTION that acts during a calibration's records
     - the run is aborted (STATUS bit 5) and the calibrated flag cleared
   * - COARSE_DELAY written while a calibration run waits for its 64 cycles
       or correlates
     - while it waits, the fill restart delays the records, but a write
       in the last 13 cycles of the wait can let them start before the
       composite falls, and the gap then aborts the run; while it
       correlates, the write wins over the refresh as above
   * - CAL_CONTROL written while a calibration run is busy
     - the run compares its peak with CAL_CONTROL as it stands when the
       lag search ends (specification, Calibrator)
   * - a register written while it is read back
     - packets act in link order: a read returns the values after every
       earlier packet's writes and before any later one's
   * - reads arriving while the status link is stalled
     - the parser holds cfg_ready low at the read's closing check word
       until the previous response has been fully taken
   * - a calibration or symbol capture request while one of its kind runs
     - ignored, and EVENTS bits 7:0 count it
   * - mark calibrated (CONTROL bit 2) while a calibration runs
     - sets the flag at once; the run still ends and sets or clears it
   * - clear counters (CONTROL bit 5) while the soft output is held
     - the dropped-word count is 0 after the clear's edge and counts on
       from the next dropped word; the hold stays on unless the same write
       sets bit 6 to 0
   * - the dropped-word count at 255 while the output stays held
     - the count stays at 255; words are still dropped
   * - the hold set while either carrier is invalid (ADC reset or outage)
     - no word is made, so none is dropped or counted. Once both carriers
       are valid and the stitch is calibrated again, the words are
       dropped and counted until the hold is cleared
   * - the hold set by the first packet after a core reset
     - takes effect at that packet's edge W like any other write; before
       it the block offers the words that it makes

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n
     - clears the parser (it then discards words until a header checks),
       the registers to their reset values, the carriers' valid states
       (a flush of both FIFOs follows, which RESTARTS does not count), the
       calibrated flag, the loop state
       (taps, integrator, NCO phase), the shift phases (they start again
       at the first cycle in which both delayed carriers are valid) and
       any capture or read; cfg_ready,
       sts_valid and soft_valid are 0 from the second core_clk edge after
       the reset asserts until it ends; the first status word after it is
       the reset notice
   * - adc_a_rst_n (or adc_b_rst_n)
     - stops that carrier's FIFO writes and holds its write pointer at
       zero; the core sees the synchronized reset, clears the carrier's
       valid state and calibrated flag, aborts a calibration, freezes the
       taps and drops soft_valid; after the reset ends the FIFO restarts
       by the flush handshake, RESTARTS counts it, and the taps are
       reloaded and the integrator cleared once both carriers are valid
       again; the shift phases run on through it, so mark stitch
       calibrated restores the stitch as it was when the carrier's samples
       reach the core with the same latency as before
   * - core_rst_n, adc_a_rst_n or adc_b_rst_n
     - leaves the calibrated flag (STATUS bit 2) at 0, as every carrier
       loss does. The carrier loop and the tap update run, and soft words
       are made, only while both carriers are valid and the stitch is
       calibrated, so after the reset no soft word is offered, no phase
       step is taken and no tap is updated until calibration (CONTROL
       bit 3) or mark stitch calibrated (CONTROL bit 2) sets the flag
       again
   * - bus_rst_n
     - clears both bus stages; mbus_out is zero from the second bus_clk
       edge after the reset asserts, and the first word on mbus_out after
       it ends is the one presented on mbus_in at the first bus_clk edge
       after the end, two cycles later

Each reset is asserted asynchronously into its synchronizer and released
at a clock edge of its domain. Two plain flops follow the synchronizer,
so the domain sees the reset from the second clock edge after it asserts
(the first edge may find the synchronizer output changing). The reset
ends for the logic behind it at the fourth clock edge of its domain after
the pin rises (two synchronizer stages and the two plain flops), and the
table above counts "after it ends" from that edge. No port
accepts or offers a transfer while the logic behind it is in reset:
cfg_ready, sts_valid, soft_valid and mbus_out are gated by that delayed
reset, which changes only at a clock edge. A word taken on the
configuration link before the gate closes is lost with the rest of its
packet, and the reset notice tells the controller to send it again. A
word offered in the first cycle in which cfg_ready is high again is
taken, and the parser takes it as a possible header. After a core reset
the controller must therefore start with a header and offer no word of
the cut packet. A word of it still on offer would be taken there, and
because the closing check word of a read equals its header, the check
word of a cut read would start that read again.

Memory bus
----------

mbus_out in cycle n equals mbus_in sampled two bus_clk edges earlier. The
bus carries no valid bit; the block passes every word.
