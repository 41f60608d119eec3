Demodulator specification
=========================

``demod`` is the joint wideband demodulator of an E-band bonded-channel
backhaul modem. Two ADC carriers, each 1.4 GS/s complex with 8-bit I and Q,
are captured, stitched into one 2.8 GS/s composite, equalized,
carrier-recovered and demapped to soft bits at one 64-QAM symbol per core
clock (1.40 GBd; 1.50 GBd at the faster speed grade, see Speed grades).
The block is built in ASAP7 as one flat level with about 82,000 placed
cells and 12 SRAM macros. The modem chip carries two copies,
one per polarization.

The ports, registers, packet formats and reset behaviour are in the
interface specification (doc/interface.rst). This document covers the
datapath arithmetic, the pipeline, the memories, the clocks and the
floorplan, and derives the main sizes and margins.

Data flow
---------

Samples flow west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - capture A, capture B
     - DDR capture of 16 lanes, one 32-bit word of two samples per ADC
       clock into an 8-entry asynchronous FIFO
     - adc_a_clk, adc_b_clk (write), core_clk (read)
   * - stitcher
     - per carrier: coarse delay, shaping filter (fractional delay and
       band edge), gain and phase, 2x interpolation, shift to the common
       baseband; then the sum of both carriers, two samples per clock
     - core_clk
   * - equalizer
     - ``EQ_TAPS`` complex taps at T/2 spacing, two samples in and one
       symbol out per clock, with the delayed-LMS tap update
     - core_clk
   * - carrier loop
     - derotator, decision-directed phase detector, PI filter, 16-bit NCO
       with sine and cosine table
     - core_clk
   * - slicer and demapper
     - 64-QAM decisions, error, six soft values per symbol
     - core_clk
   * - calibrator
     - sample capture (1,024 delayed and 1,024 shifted samples per
       carrier), symbol capture (1,024 symbols with errors), overlap-band
       correlation, stitch coefficient refresh
     - core_clk
   * - configuration and status
     - packet parser, registers, read-back of registers and capture
       memories on the status link
     - core_clk
   * - memory bus pipe
     - two bus_clk register stages on the 288-bit packet-buffer bus
     - bus_clk
   * - clocks, resets, test
     - test clock muxes, reset synchronizers, clock gates
     - all

The sizing parameter is ``EQ_TAPS`` in ``demod_pkg`` (6 to 18 accepted). It
is set once from the first synthesis and the measured growth to placement,
so that the placed cell count (standard cells after repair, without taps,
fill and decap) comes nearest 82,000. The testbench never overrides it.
The choice is recorded in runs/.

Number formats
--------------

All values are two's complement. ``a >>> n`` is an arithmetic shift right,
which truncates towards minus infinity. ``sat_N(v)`` clamps ``v`` to the
range of an N-bit signed number. Complex values have an I (real) and a Q
(imaginary) part of the same width. No rounding is applied except the
PI filter's ``rnd`` (Carrier loop), and the reference model and the RTL
agree bit for bit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Scale
   * - ADC sample, I and Q
     - 8
     - full scale 128
   * - carrier sample after shaping, gain, interpolation and shift
     - 10
     - unit gain keeps the ADC scale
   * - composite sample
     - 10
     - sum of both carriers
   * - tap word
     - 16
     - 1.0 is 16384; the multiply uses bits 15:4
   * - equalizer output and derotated symbol
     - 12
     - constellation unit A = 128; a centre tap of 1.0 gives eight times
       the composite
   * - sine and cosine table
     - 10
     - 1.0 is 512 (peak value 511)
   * - NCO and shift phases
     - 16
     - one turn is 65536; a shift phase also holds a remainder of its
       fraction (Shift to the common baseband)

Capture and FIFO
----------------

Each lane carries one bit of a 16-bit sample (I in bits 15:8, Q in bits
7:0). Sample 2n is taken on the rising edge of the ADC clock and sample
2n+1 on the following falling edge. The rising edge then writes the word
{sample 2n+1, sample 2n} (the odd sample in bits 31:16) into the FIFO. The
transfer from the falling-edge register to the word register is a
half-cycle path, and the duty-cycle allowance applies to it (see Clocks).

The FIFO has 8 words of 32 bits in flip-flops, written in the ADC domain
and read in the core domain, with 4-bit Gray pointers crossing through
two-flop synchronizers. The core side reads one word every other cycle
and presents one sample per cycle, the even sample first, so that each
carrier delivers 1.4 GS/s.

The core keeps a valid state for each carrier. A restart is a four-phase
handshake. The core side asserts a flush request, holds its read pointer
at zero and clears the carrier's valid state. The write side, on seeing
the request through its synchronizer, holds its write pointer at zero,
stops writing and raises an acknowledge. When the acknowledge arrives, the
core drops the request, and the write side drops the acknowledge and
writes again from word 0. Because each side holds its pointer at zero
until the other has confirmed, a Gray pointer never steps by more than
one code while the other side samples it. The core starts reading when
the FIFO holds 4 words and then sets the valid state. The carrier's
restart count (RESTARTS) counts each flush except the one that a core
reset starts, so it reads 0 after a core reset.

The core clears a carrier's valid state and starts a flush on any of:

* its synchronized ADC reset (the write side raises no acknowledge while
  in reset, and it holds its pointer at zero);
* a write pointer that does not step for 8 core cycles (a stopped ADC
  clock, or a write side that stopped on overflow);
* an underflow, a read that is due while the FIFO is empty;
* a core reset (the flush request is the reset state).

The write side stops writing and holds its pointer when the FIFO is full,
which the core then sees as a stopped pointer.

Stitcher
--------

The stitcher treats carriers A and B alike up to the sum. In the
equations, ``x[n]`` is the carrier's sample stream at 1.4 GS/s, counted
from the carrier's first valid sample, and ``c`` is the carrier. After a
core reset both carriers start together when their ADCs do.

Coarse delay
   ``x_d[n] = x[n - D_c]``, with ``D_c`` the 8-bit coarse delay of the
   carrier (0 to 252 samples). The line is a 64-word register file of four
   samples a word, written every fourth cycle and read every fourth cycle.
   A fill count keeps the output invalid until ``D_c`` samples plus the
   line's own latency have been written, so no unwritten word reaches the
   filter. A change of ``D_c`` restarts the fill count.

Shaping filter
   ``y[n] = sat_10((sum_{j=0..7} h_c[j] * x_d[n-j]) >>> 7)`` on I and Q
   alike, with ``h_c[j]`` signed 10-bit coefficients (1.0 is 128 in the
   output scale, so an impulse of 128 passes an ADC sample unchanged). The
   coefficients carry the fractional delay and the band-edge response.
   The two carriers' responses are amplitude complementary across the
   overlap band, so that a flat channel gives a flat composite. The
   default pair (a zero-delay band-edge pair) is given in the register
   table; the reference model computes it and checks the flatness.

Gain and phase
   ``g[n] = sat_10((y[n] * G_c) >>> 10)``, a complex multiply with the
   12-bit complex coefficient ``G_c`` (1.0 is 1024).

2x interpolation
   A fixed half-band filter makes two output samples for each input:
   ``u[2n] = g[n-2]`` and
   ``u[2n+1] = sat_10((9*(g[n-2] + g[n-1]) - (g[n-3] + g[n])) >>> 4)``.

Shift to the common baseband
   ``v[m] = sat_10((u[m] * (cos(phi[m]) + j*sin(phi[m]))) >>> 9)``. The
   shift step of carrier c is ``S_c = N_c + R_c/Q`` in units of 1/65536
   turn a composite sample, with the 16-bit integer part ``N_c`` from
   SHIFT and the fraction from SHIFT_FRACTION (``R_c`` counts as 0 when it
   is not below ``Q``). The phase is held exactly, as a 16-bit integer
   part ``P_c`` and a remainder ``r_c`` from 0 to ``Q - 1``, so that
   ``phi = P_c + r_c/Q``. Each composite sample advances it by the step in
   force, ``phi[m + 1] = phi[m] + S_c``: ``r_c`` grows by ``R_c``, and
   when it reaches ``Q`` it loses ``Q`` and ``P_c`` grows by ``N_c + 1``,
   else ``P_c`` grows by ``N_c``, modulo 65536. A carrier whose ``R_c``
   is not below ``Q`` (``Q`` = 0 among them) keeps ``r_c`` at 0 and
   steps by ``N_c`` alone. Every write of SHIFT_FRACTION sets both
   remainders to 0, which moves each phase by less than one unit. The
   table is addressed by ``P_c[15:8]``.

   Both phases are zero at ``m = 0``, the even sample of the first cycle
   after a core reset in which both delayed carriers are valid (n = 0
   there, so ``u[0]`` and ``u[1]`` are the first pair). From then on they
   advance by two steps in every core cycle until the next core reset,
   whether or not the carriers are valid. A carrier restart, a change of
   COARSE_DELAY or a change of SHIFT therefore leaves both phases
   continuous, and after a restart the two shifts keep the relative
   phase that they had before it. Within the first epoch after a core
   reset, ``phi[m] = m * S_c``. A write of SHIFT or SHIFT_FRACTION takes
   effect for a whole pair: the even sample advances from the odd sample
   before it by the new step, and the odd sample from the even one.

Sum
   ``s[m] = sat_10(v_A[m] + v_B[m])`` on I and Q.

The composite is valid where both delayed carriers are valid, counted
with the same n. A settle count keeps it invalid for the first 12 values
of n, so that the shaping and interpolation filters hold only valid
samples: the first valid composite pair is ``s[24]`` and ``s[25]``.

Sine and cosine table
   256 entries over one turn, built from a 64-entry quarter-wave table
   ``q[i] = round(511 * sin(2*pi*(i + 0.5)/256))`` for i = 0 to 63,
   with ``sin(a) = q[a]`` for a in 0..63, ``q[127 - a]`` for 64..127, and
   the negatives for 128..255; ``cos(a) = sin(a + 64)``. The table lies in
   rtl/sincos_table.sv, generated by model/tables.py.

Equalizer and delayed LMS
-------------------------

The tap line holds composite samples at T/2 spacing and moves by two
positions per clock. For symbol t the window is
``x_k[t] = s[2t + 1 - k]`` for k = 0 to ``EQ_TAPS - 1``. The equalizer
output is

``z[t] = sat_12((sum_k w_k[t] * x_k[t]) >>> 7)``

with ``w_k = W_k[15:4]``, the upper 12 bits of the 16-bit tap word. A
centre tap of 1.0 therefore gives eight times the composite, so that a
64-QAM level unit of 16 in the composite meets the slicer's unit of 128.
With ADC levels of 12 steps (room for the outer level and the pulse's
overshoot in 8 bits) the carrier gains are set to 4/3. After
reset, and on every reload, every tap word is zero except
``W_c = 16384`` (real) at the centre tap c = ``EQ_TAPS/2``.

A symbol is valid when all samples of its window are valid. The window
counter restarts on any invalid composite sample.

The error of symbol t (see the slicer) is rotated back into the equalizer
domain with the conjugate of the derotation phase that symbol t used,

``e_b[t] = sat_10((e[t] * (cos(theta[t]) + j*sin(theta[t]))) >>> 9)``

and quantized per component to -1, 0 or +1, with 0 where
``|e_b| <= E_thr`` (the 8-bit error threshold). The update term of tap k is

``u_k = -(e_q * conj(x_k))``, that is
``u_re = -(e_re*x_re + e_im*x_im)``,
``u_im = -(e_im*x_re - e_re*x_im)``,

which needs only selects and adds because ``e_q`` is -1, 0 or +1. Each tap
word then takes ``W_k <= sat_16(W_k + (u_k >>> mu))`` with the 3-bit step
shift ``mu``.

Delayed-LMS pairing
   The update of tap k must pair the error of symbol t with the sample
   that produced it, ``x_k[t]``. Let D be the number of cycles from the
   tap multiplier's input register to the update product's input. By the
   stage table below D = 10. In those D cycles the line has moved 2D
   places, so update cell k reads line position ``k + 2D``. The line is
   therefore ``EQ_TAPS + 2D`` positions long, and the RTL derives the
   offset from its stage constants in ``demod_pkg``, not from a typed
   number.

Loop delay
   The update from the error of symbol t is first used in the multiply of
   symbol t + 12 (``LMS_LATENCY``). Both the RTL and the reference model
   use this number.

Adaptation gating
   A tap word changes only when symbol t was valid, LMS adaptation is
   enabled, both carriers are valid and the stitch is calibrated. When a
   carrier loses its valid state the taps freeze; when both are valid
   again the taps are reloaded to their reset values.

Carrier loop
------------

The derotator turns the equalizer output back by the NCO phase:

``y[t] = sat_12((z[t] * (cos(theta[t]) - j*sin(theta[t]))) >>> 9)``

with the table addressed by ``theta[t][15:8]``.

Phase detector
   ``p[t] = y_im[t]*d_re[t] - y_re[t]*d_im[t]``, with the decision levels
   ``d`` (odd integers from -7 to 7, see the slicer). The product needs
   only shifts and adds.

PI filter
   ``I[t+1] = sat_16(I[t] + rnd(p[t], K_i))`` and
   ``f[t] = I[t] + rnd(p[t], K_p)``, a 16-bit sum that wraps, with the
   4-bit shifts ``K_i`` and ``K_p``. ``rnd(p, K) = (p + 2^(K-1)) >>> K``
   for K above 0, and p for K = 0: the shift rounds to nearest, because a
   plain arithmetic shift pulls the integrator down by half an LSB a
   symbol and walks the loop off lock. ``f[t]`` is zero, and I holds, when
   symbol t is not valid or carrier loop adaptation is off. The
   integrator is cleared at reset and whenever a carrier regains its
   valid state.

NCO
   ``theta[t+1] = theta[t] + f[t - 7]`` (16 bits, wrapping), so that the
   phase detector output of symbol t is first felt by symbol t + 8
   (``LOOP_LATENCY``). ``theta`` is zero after reset. The PI filter takes
   two stages, the rounded shifts and then the sums, because one stage
   missed 714 ps by 94 ps after placement.

Gating
   The carrier loop and the tap update run, and the demapper makes soft
   words, only while both carriers are valid and the stitch is
   calibrated. At other times ``f[t]`` is zero and I holds. A core reset
   and every carrier loss, an ADC reset among them, clear the calibrated
   flag, so after one no soft word is made, no phase step is taken and no
   tap is updated until calibration (CONTROL bit 3) or mark stitch
   calibrated (CONTROL bit 2) sets the flag again. When a carrier falls
   at edge F (interface specification, Hold on carrier loss), ``theta``
   still takes the steps of every symbol whose soft word is taken up to
   F + 1. The symbol of the word in flight, taken at F + 2, gives no
   step.

Acquisition
   The loop is decision-directed, so it pulls in only from near a quarter
   turn of the carrier phase and cannot tell the four quarter turns
   apart. The interface specification (Bring-up) gives the range and the
   order in which software enables the loops.

Slicer and demapper
-------------------

The slicer decides each component of ``y`` on the 64-QAM grid of unit
A = 128:

``d = min(7, max(-7, 2*floor(y/256) + 1))``

and the error is ``e = sat_9(y - 128*d)``.

Each component gives three soft values (positive favours bit 0):

.. list-table::
   :header-rows: 1

   * - Soft value
     - Equation
     - Width
   * - L0 (sign bit)
     - ``sat_6(y >>> 5)``
     - 6
   * - L1
     - ``sat_5((512 - |y|) >>> 5)``
     - 5
   * - L2
     - ``sat_5((256 - ||y| - 512|) >>> 5)``
     - 5

``soft_data`` packs them as {Q.L2, Q.L1, Q.L0, I.L2, I.L1, I.L0}, so that
I.L0 sits in bits 5:0 and Q.L2 in bits 31:27. The bit labels follow the
Gray mapping of levels -7 to 7 to codes 000, 001, 011, 010, 110, 111, 101,
100 per component, most significant bit first, inverted so that a
positive soft value means 0.

Pipeline and loop budgets
-------------------------

Every stage is one register stage of core_clk.

.. list-table::
   :header-rows: 1

   * - Update loop stage
     - Cycles
     - Carrier loop stage
     - Cycles
   * - sample into the tap line
     - 1
     - derotator multiply
     - 2
   * - tap multiply
     - 2
     - slicer
     - 1
   * - adder tree
     - 2
     - phase detector
     - 1
   * - derotator
     - 2
     - PI filter (shift, then sum)
     - 2
   * - slicer and error
     - 1
     - NCO phase add
     - 1
   * - error rotated back
     - 2
     - sine and cosine table
     - 1
   * - quantize and broadcast
     - 1
     -
     -
   * - update product and accumulate
     - 2
     -
     -
   * - total (limit 16)
     - 13
     - total (limit 10)
     - 8

D counts the stages from the multiplier's input to the update product's
input: tap multiply 2, adder tree 2, derotator 2, slicer 1, rotation 2
and broadcast 1, so D = 10. The spare three cycles of the update loop
allow a second broadcast stage (D = 11) or a register slice on the tap
words; either changes ``LMS_LATENCY`` in the package and the model.

Soft bits leave on ``soft_data`` one cycle after the slicer, registered.

Calibrator
----------

A calibration run starts on the CONTROL register's start bit. It waits
until both carriers have been valid for 64 consecutive cycles, counted
from the request, then takes two records of each carrier in the 1,024
consecutive cycles that start with the next cycle in which the composite
is valid, both carriers and both records starting in the same cycle:

* the delay record, 1,024 consecutive delayed samples ``x_d[n]`` as they
  enter the shaping filter, I and Q as they are, two to a word, each as
  {I, Q} with the earlier sample in bits 15:0, in macros 0 and 1 of the
  carrier (macro 0 holds samples 0 to 511 of the record);
* the shift record, 1,024 consecutive shifted samples ``v[m]`` (512
  pairs, taken in the first 512 of those cycles), I and Q cut to bits
  9:2, one pair to a word, each sample as {I, Q} with the even sample in
  bits 15:0, in macros 2
  and 3 of the carrier (macro 2 holds pairs 0 to 255).

Carrier A uses macros 0 to 3 and carrier B macros 4 to 7. When the shift
record takes the pair ``v[2k]``, ``v[2k + 1]``, the delay record takes
``x_d[k + CAL_LEAD]``, with ``CAL_LEAD`` in ``demod_pkg`` the cycles
from the shaping filter's input to the shift's output. The records must
hold one setting throughout, so a cycle in which the composite is invalid
during them, or a write of COARSE_DELAY, GAIN_A, GAIN_B, SHAPE_A,
SHAPE_B, SHIFT or SHIFT_FRACTION whose edge W ends one of their cycles,
aborts the run. A write of these registers in the last 10 cycles before
the records does not abort the run but still reaches the first pairs of
the shift record, so write them only while STATUS bit 3 is 0.

The delay record finds the lag. Before the shaping filters the two
carriers share the whole overlap band, whereas after a complementary
shaping pair they share only the narrow band in which both responses are
large, which widens the correlation peak over several lags. The
correlator turns carrier A's record to carrier B's frequency,

``r[n] = (a[n] * (cos(theta[n]) + j*sin(theta[n]))) >>> 9``, with
``theta[n] = 2 * n * (N_A - N_B)`` modulo 65536 and the table addressed
by ``theta[n][15:8]``,

and computes, for lags L = -8 to 7,

``C(L) = sum_{n=8..1015} r[n] * conj(b[n + L])``

with ``a`` and ``b`` the delay records of A and B and 32-bit complex
sums. ``r`` needs 9 bits. The magnitude estimate is
``|C| = max(|re|, |im|) + min(|re|, |im|)/2``. The peak is the lag of the
largest estimate, the first lag winning a tie. The second peak is the
largest estimate at a lag more than two from the peak, because a delay
of half a sample spreads the peak over two lags. The run succeeds when
the peak exceeds twice the second peak and the peak estimate is at least
the minimum in CAL_CONTROL, as it stands when the lag search ends.

The lag that the run applies, ``L``, is the peak lag when the peak
estimate is at least the estimate at lag 0 plus a quarter of it
(``|C(peak)| >= |C(0)| + (|C(0)| >> 2)``), and 0 otherwise. Near a
delay of half a sample the two lags either side come out about equal, so
this keeps the coarse delay from moving back and forth between runs. The
fraction of a sample is left to the shaping pair, which must be designed
for the coarse delays as they stand.

The shift record then gives the phase of the stitch as it will be once
the coarse delay of B has moved by ``L``. With ``v_A`` and ``v_B`` the
shift records,

``w[m] = (v_A[m] * (cos(alpha) + j*sin(alpha))) >>> 9``, with
``alpha = 2 * L * N_B`` modulo 65536, and

``E = sum_{m=16..1007} w[m] * conj(v_B[m + 2L])``

over even and odd samples alike, with 32-bit complex sums. Summing both
samples of each pair cancels the band edges that alias onto each other in
the even samples alone, where a stream at the symbol rate correlates them
with a sign of its own. When the run succeeds, the calibrated flag is set
at the edge before the refresh edge, and at the refresh edge:

* the coarse delay of B becomes ``D_B - L``, held to 0 to 252;
* ``G_B`` is turned by +1/64 rad if ``Im E > 0``, else by -1/64 rad, in
  three shears, each from the result of the one before:
  ``G_re <= sat_12(G_re - ((G_im + 64) >>> 7))``, then
  ``G_im <= sat_12(G_im + ((G_re + 32) >>> 6))``, then
  ``G_re <= sat_12(G_re - ((G_im + 64) >>> 7))``, with the signs of the
  three corrections swapped for the negative turn.

The negative turn undoes the positive one exactly (short of saturation),
so runs that alternate between the two leave ``|G_B|`` where it was. Both
updates start from COARSE_DELAY and GAIN_B as they stand at the refresh
edge. A write of either register that acts after the records and up to
and including the refresh edge wins over the refresh of that register,
whose value is lost and counted in EVENTS bits 15:8 (one count for each
lost value, but one for a single write of both registers at the refresh
edge itself), while the other register is refreshed as usual. The correlator uses ``N_A`` and ``N_B``
as they stood during the records, so of the other registers only
CAL_CONTROL, compared when the lag search ends, can change the run after
the records. A run that fails its margin clears the flag. A restart of
either carrier before the records start sends the run back to its
64-cycle count and does not abort it (STATUS bit 5 stays 0). Once the records
have started, any restart of either carrier aborts the capture or the
correlation and clears the flag. A configuration write that marks the
coefficients as calibrated (CONTROL bit 2) also sets the flag, for
coefficients found in software.

The refresh moves ``D_B`` alone and holds it to 0 to 252, and a run whose
correction is held there still succeeds and sets the flag. From the reset
value 0, a lag that needs carrier B earlier is therefore left
uncorrected. Before a run, set both delays to one value from 8 to 244
(for example COARSE_DELAY = 0x0808), so that ``D_B`` can move by the
largest lag either way.

Because the lag comes from the carriers before shaping and the phase from
the composite after it, a run measures the phase with the shaping pair in
place. A run takes 64 cycles, the records, 16 passes of 1,008 products
and one of 992, and the pipeline. With both carriers and the composite
valid throughout, the refresh edge is W + 18,238, with W the edge at which
the start bit acts.

The symbol capture stores 1,024 valid symbols with their errors in the two
256x64 macros: each 32-bit pair is {y_q[11:4], y_i[11:4], sat_8(e_q),
sat_8(e_i)}, two pairs a word, the earlier in bits 31:0. It records
every symbol whose window is valid, whether or not its soft word is
made or offered. Across a carrier loss it therefore records the symbols
still in the pipeline when the carrier falls, which the soft output
never offers, and the symbols made before the stitch is calibrated
again. It pauses while a carrier is invalid, and a restart does not
abort it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - coarse delay line, one per carrier
     - fakeregfile_64x64 (1R1W, four samples a word)
     - 2
     - written and read every fourth cycle, both ports on core_clk
   * - sample capture, four per carrier
     - fakeram7_256x32 (single port, two samples a word)
     - 8
     - written during a calibration, then read by the correlator or by
       read-back
   * - symbol capture
     - fakeram_256x64 (single port, two symbol and error pairs a word)
     - 2
     - written during a symbol capture, then read back

Each macro sits behind a wrapper that registers read data and holds it
until the next read. The kit's behavioural models do not serve (the
register file's has the wrong ports, and the single-port ones OR each
write into the old word and drive X on every idle cycle), so simlib/ holds
the project's own model of each macro, with the LEF's pins, a plain write,
and X out while ``ce_in`` is low. The Liberty views of these macros are
typical only, so slack through them is derated by 10% and marked as an
estimate. The macros need 50 ps of hold on every input.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - core_clk
     - 0.714 ns (1.40 GHz)
     - chip PLL, east edge
     - the datapath, the macros, the FIFO read sides
   * - adc_a_clk, adc_b_clk
     - 1.428 ns (700 MHz DDR)
     - each ADC, west edge
     - its capture flops and FIFO write side
   * - bus_clk
     - 1.25 ns (800 MHz)
     - DRAM PLL, north edge
     - the two bus stages
   * - scan_clk
     - 10 ns (100 MHz)
     - tester, east edge
     - every register, in shift mode only

The table gives the 1.40 GHz speed grade; Speed grades gives the 1.50 GHz one.
The ADC clocks share core_clk's reference but not its phase, and bus_clk
is unrelated, so all four functional clocks are asynchronous to each
other. In mode ``func`` the functional clocks run and test_mode and
scan_en are 0. In mode ``shift`` test_mode and scan_en are 1, and scan_clk
replaces every functional clock through a test clock mux at the root of
each tree. Clock gates are ICG cells whose test enable is scan_en.

ADC input delays
   The lanes are center-aligned and valid from 230 ps before to 230 ps
   after each clock edge at the pins. Following the reasoning of the forum
   discussion "Clock Skew doubt" (a source-synchronous input is described
   by the offset of its data-change window from the launching edge), data
   for the edge at time 0 was launched half a unit interval earlier and
   may change until 230 ps before the edge. With a unit interval of
   714 ps, the input delay from the previous edge is at most
   714 - 230 = 484 ps and at least 230 ps, taken against the clock pin
   from both edges. The 45 to 55% duty cycle can shorten either half
   period by 0.05 * 1428 = 71 ps. Inside each ADC domain the only
   register-to-register half-cycle transfer runs from ``fall_sample`` to
   ``write_word[31:16]`` (falling to rising edge, shortened in the 55%
   case), and its 32 capture flops take the 71 ps as setup uncertainty on
   top of the clock's 30 ps, and the clock's 8 ps as hold uncertainty
   set on the same pins, so that both checks have their value there in
   every timer. No transfer runs from a rising to a falling edge. The
   lane ports carry no duty-cycle term, because their window is specified
   around each edge at the pins and moves with it.

Lane matching
   Each lane's data path must arrive within 40 ps of the ADC clock's
   arrival at its capture flops, at SS and FF. The capture flops hang
   from one branch near the pin, and the lanes' input paths are kept to a
   pin, a buffer and a flop.

East links and memory bus
   The configuration, status and soft-bit budgets (320 ps in, 285 ps
   out) and the memory bus budgets (625 ps in and out) count from the mean
   clock arrival at their port registers. That holds in the chip only if
   the top level clocks the neighbouring registers at the same mean
   arrival, so the interface sheet gives that arrival for each clock at SS
   and FF, and states the obligation. bus_clk's mean arrival at SS has a
   target of 380 ps (350 to 400 ps), to match the neighbours, rather than
   only an upper limit: with a shorter tree, new data would reach the
   switch before its own clock edge.

Clock tree budget
   core_clk enters at the middle of the east edge. A buffered trunk takes
   it to the core centre, and two levels of large buffers at a fanout of
   about 30 feed the leaf clock gates. At SS: test mux 50 ps, trunk 70 ps,
   branches 120 ps and leaves 100 ps, about 340 ps against the 380 ps
   limit. Insertion is measured at SS without derates, skew at SS and FF,
   with at most 60 ps. Each ADC clock has a small local tree, and bus_clk
   feeds the north and south bands from the north pin.

Speed grades
------------

One layout, one GDS, serves two speed grades of core_clk. The chip's top
chooses the grade by the clocks that it gives the block; nothing in the
block selects it. The function is the same at both: one symbol per core
clock, every loop budget in cycles as in Pipeline and loop budgets, and
each ADC carrier delivering one sample per core clock, since the ADC
clocks run at half the core rate from the same reference at both grades.

.. list-table::
   :header-rows: 1

   * - Clock or budget
     - 1.40 GHz grade
     - 1.50 GHz grade
   * - core_clk
     - 714 ps (1.40 GHz)
     - 666 ps (1.50 GHz, 666.7 ps taken down to the picosecond)
   * - adc_a_clk, adc_b_clk
     - 1,428 ps (700 MHz DDR, lanes at 1.4 Gb/s)
     - 1,333 ps (750 MHz DDR, lanes at 1.5 Gb/s)
   * - bus_clk, scan_clk
     - 1,250 ps, 10 ns
     - 1,250 ps, 10 ns (unchanged)
   * - lane valid window at the pins
     - 230 ps either side of each edge
     - 206 ps either side of each edge
   * - lane input delay, both edges, against the pin
     - 230 to 484 ps
     - 206 to 461 ps
   * - duty-cycle term of the half-cycle captures
     - 71.4 ps (setup uncertainty 101.4 ps)
     - 66.65 ps (setup uncertainty 96.65 ps)
   * - ADC to core crossings, each way
     - at most 714 ps
     - at most 666 ps
   * - east links in and out, memory bus in and out
     - 320, 285, 625, 625 ps
     - unchanged
   * - Gray pointer spread, reset pins to synchronizers
     - 500 ps, 300 ps
     - unchanged

Uncertainties (core 20, ADC 30, bus 35, scan 300, hold 8 ps), derates,
skew (60 ps) and insertion (380 ps) limits, the SLVT share (25%), the
static drop budget (2% a rail, each SRAM at 4 mW), the routing layers and
the frozen outline are the same at both grades.

Derivation of the 1.50 GHz ADC budgets
   The ADC's output uncertainty is the same at both rates: at 1.4 Gb/s
   half a unit interval is 357 ps and the valid window 230 ps, so the ADC
   takes 127 ps on each side of a bit. At 1.5 Gb/s the unit interval is
   1333 / 2 = 666.5 ps, half of it 333.25 ps, and 333.25 - 127 = 206.25 ps
   is taken down to a valid window of 206 ps either side of each edge.
   The window is given at the block's pins, so the chip's routing from
   the ADC to the block must match each lane to its clock within the
   ADC's own uncertainty (Speed grades in the integration notes). As
   at 1.40 GHz (ADC input delays), data for an edge was launched half a
   unit interval earlier and may change until the window opens, so the
   input delay from the previous edge is at most 666.5 - 206 = 460.5 ps,
   taken up to 461 ps, and at least 206 ps, against the clock pin from
   both edges. At the capture flops the lane then has 666.5 - 461 - 30 =
   175.5 ps of setup budget and 206 - 8 = 198 ps of hold budget, shared
   with the lane's offset from its clock (at most 40 ps, Lane matching),
   against 200 and 222 ps at 1.40 GHz.

Duty cycle at 750 MHz
   The 45 to 55% duty cycle can shorten either half period by
   0.05 x 1333 = 66.65 ps: the short half period is 599.85 ps against a
   nominal 666.5 ps. The half-cycle transfer from ``fall_sample`` to
   ``write_word[31:16]`` keeps its 32 capture flops' setup uncertainty at
   the clock's 30 ps plus that term, 96.65 ps, so the path has
   666.5 - 96.65 = 569.85 ps less its clock skew. The constraints compute
   the term as 5% of the ADC period at both grades (71.4 ps at 1.40 GHz,
   where it was taken down to 71 ps before release 1.8). The lanes carry
   no duty-cycle term at either grade, since the specification gives
   their window around each edge at the pins, so the ADC meets it at
   either end of the duty-cycle range.

Crossing bounds
   Each word that crosses between an ADC domain and the core is held
   while it is read, so one core period of the grade bounds each path:
   666 ps at 1.50 GHz. The Gray pointers' 500 ps spread and the reset
   pins' 300 ps bound do not follow the period and stay. A pointer
   changes at most once in 1,332 ps at its source (a write pointer once
   an ADC period, a read pointer every other core cycle), so a spread of
   500 ps still lets at most one bit be in flight when the other side
   samples it. The synchronizers' resolution time falls by 48 ps on the
   core side and 95 ps on the ADC side; the kit's Liberty gives no
   resolution constant, so their mean time between failures is not
   derived at either grade.

Port budgets inside the block
   The port budgets count from the mean clock arrival, as at 1.40 GHz
   (East links and memory bus). With the core period 48 ps shorter the
   block keeps 666 - 320 - 20 = 326 ps for an east input's path to its
   register at SS (374 ps at 1.40 GHz), and 666 - 285 - 20 = 361 ps from
   a register to an east output (409 ps). The memory bus keeps its budget,
   since bus_clk does not change.

One layout, both grades
   Every constraint of the 1.40 GHz grade is at least as loose as the same
   constraint of the 1.50 GHz grade: each period, half period and
   crossing bound is longer, and each lane's window is wider on both
   sides. Same-edge hold checks do not depend on the period. The layout
   is therefore closed at 1.50 GHz (setup at SS, and hold at SS, TT and
   FF in both modes) and signed
   off at both grades. Power is the exception: the same cells draw less
   at 1.40 GHz, but the 1.40 GHz limit leaves less room (see Power and
   static drop at 1.50 GHz). Each grade has its own sign-off configuration on
   the same build, and each script that depends on the clocks (the
   capture report, the interface sheet, the timing views and their
   read-back, the worst paths) runs once for each grade.

Function at the 1.50 GHz grade
   Every register of a domain sees the same sequence at both grades,
   since the ratio of the ADC clocks to core_clk is the same. The
   testbench holds the ADC half period at the 1.40 GHz core period and
   takes the core period as an argument, so run at 666 ps alone it
   starves the capture FIFOs (45 of 3,044 soft words arrived in the
   workload). The 1.50 GHz grade's sign-off therefore runs a copy of the
   bench whose only change is that half period, set to 666 ps, generated
   from the committed bench at each build (scripts/grade_bench.py); the
   committed bench and its cases stay as they are.

Power and static drop at 1.50 GHz
   Dynamic power follows the clock at the same activity per cycle. Of
   release 1.7's 120.01 mW at 1.40 GHz (whole run AL1), 48 mW is the
   4 mW per SRAM that the sign-off command adds to each macro and 1.68 mW
   leakage; the other 70.33 mW scale by 1500 / 1400 to 75.35 mW, so the
   same netlist would draw about 125.0 mW at 1.50 GHz. The 1.40 GHz limit
   binds first. It leaves 122.8 - 120.01 = 2.79 mW for what closing the
   faster grade adds, which is about 2.99 mW of dynamic power at
   1.50 GHz, so the layout must stay under about 128 mW at 1.50 GHz
   against that grade's own limit of 130 mW. Added leakage counts in full
   at both grades. Each whole run signs off the power of both grades on
   the same layout. Static drop follows the current: 1.23% on VSS in AL1
   (the grid of release 1.5 onwards; run G7's 1.96% was an earlier grid)
   becomes about 1.28% at 125 mW, within the 2% budget, and the project's
   own check (make ir-check, each SRAM at 4 mW) scales alike from 1.21%.
   Both are measured on the closed layout at each grade.

Closing the 1.50 GHz grade
   Release 1.7's layout, timed at 666 ps by the sign-off command (run
   SG0), misses setup at SS by 31.0 ps on 1,945 of 26,712 endpoints (the shaping filters' product-to-sum
   paths first), against +17.0 ps at 714 ps. The grade is closed first by
   the layout: placement and macro or region changes, sizing, and
   threshold voltage by slack within the 25% share. Clock skew scheduling
   would have to stay inside the 60 ps skew and 380 ps insertion limits,
   which hold for every register, and cannot help a one-cycle loop, so
   it is the last resort, and never on the registers at ports, the
   capture flops or the synchronizers. The RTL changes only where a
   report shows a path that these cannot fix, and only so that the soft
   words, the link and status handshakes and the memory bus keep their
   sequence and their cycle at every port in core_clk and bus_clk cycles,
   every loop keeps its budget, and both grades are signed off again.
   Release 1.8 closed the grade by the layout alone: synthesis and every
   repair at 666 ps, the lanes' nets barred from repair, and SLVT logic
   cells taken to LVT by slack on the routed database, down to 22% of the
   cells. Whole run FG1 reads +12.4 ps of setup at 1.50 GHz and +19.2 ps
   at 1.40 GHz (the speed grade record).

Resets
------

Each domain has its own active-low reset (core_rst_n, adc_a_rst_n,
adc_b_rst_n, bus_rst_n). Each is asserted asynchronously into a two-flop
synchronizer (DFFASRHQNx1) and released synchronously. Two plain flops on
the same clock follow the synchronizer, and the domain's control
registers and port gates use the last of them as a synchronous reset.
Assertion therefore also reaches the ports only from a clock edge, within
the output budget. In test_mode each synchronizer is bypassed and the
domain's reset comes straight from its pin, which the tester controls.
The synchronizer flops are the only non-scan flops. Datapath registers
are not reset, except the loop state: tap words, PI integrator, NCO phase,
and both bus stages.

Floorplan
---------

The outline is a 1.5:1 rectangle, long side east-west, sized from the
synthesized netlist so that standard cells (with scan flops) plus macros
fill 62% of the core. Scan flops are counted at 1.3 times the area of the
plain flop they replace, for every flop but the eight synchronizer flops.
At EQ_TAPS = 17 (run P6 in runs/) the cells come to 12,054 um2 with scan
flops and the macros to 4,682 um2, so the core needs
16,735 / 0.62 = 26,993 um2, which at 1.5:1 gives 201.2 by 134.2 um on the
site and row grid.

The RTL is frozen, and so is the outline: a core of 201.258 by 134.190 um
(3,727 sites by 497 rows) with a margin of 1.08 um, so a die of 203.418 by
136.350 um and 27,736 um2. After the freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit. Signals route on M1 to M7. The columns are sized to
about 62% each.

.. list-table::
   :header-rows: 1

   * - Region (x from the west core edge, at the planned 200 um width)
     - Contents
   * - 0 to 12 um
     - capture A (upper) and capture B (lower), each beside its lanes, the
       ADC clock pin in the middle of its 16 lanes, the FIFO just east
   * - 12 to 47 um
     - stitcher, A above B, the sum on the centre line; the two register
       files flush with the north and south core edges
   * - 47 to 114 um
     - equalizer, tap slices west to east; bus stage 1 in a band under
       the north pins, bus stage 2 in a band over the south pins
   * - 114 to 200 um
     - north and south macro rows of two back-to-back 256x32 pairs and one
       256x64 each, flush with the core edges; between them the
       calibrator, carrier loop, slicer, demapper and configuration; the
       east port registers along the east edge

The columns scale with the core width once the outline is frozen.

Power
-----

The grid has M1 and M2 rails, M5 straps at 2.7 um, M6 straps at 5.4 um,
M7 straps at 10.8 um, and M8 and M9 as a mesh, since signals stop at M7.
M9 has 1.6 um straps at a 5.2 um pitch. M8 has 2.0 um straps at 6.25 um,
a pitch that divides the 50 um bump pitch, placed so that each bump row
lies over an M8 strap of both rails. Over every SRAM a macro grid adds M5 straps of
0.216 um at 1.08 um, M6 straps at 1.35 um and M7 straps at 2.7 um down to
the macro's M4 pins, tied to M8. The
supply pins are on M9. The static IR drop budget is 2% of the supply on
each rail. The chip-level share is not part of this block; the block's own
drop, fed at points on the M9 straps where the chip's bumps land, must stay
within 2%. Each SRAM is modelled at 4 mW for IR analysis.

The budget of 14 mV a rail is split from the bump down as follows. The
figures are planned shares, and only the totals are measured.

.. list-table::
   :header-rows: 1

   * - Path
     - Share of the drop
   * - M9 and M8 mesh, from a bump point to the nearest via stack
     - 6 mV
   * - M7 to M5 straps and their vias
     - 4 mV
   * - M5 to M2 via stacks and the M1 and M2 rails to the cells
     - 4 mV

On the layout of run G7 the worst drop is 13.2 mV on VDD (1.89%) and
13.7 mV on VSS (1.96%), at cells on the north edge beside the RAM column,
with the macros charged as the sign-off command charges them. Cells
within 3 um of a bump point dropped 4.1 to 7.1 mV on the grid of run G3,
so the share planned for the mesh is spent where each bump's current
enters M9 (runs/grid.rst). The grid of run S1 (M8 and M9 at a
21.6 um pitch, no M6 or M7 over the macros) gave 101 mV, with an average of
67 mV, so the mesh between the bumps took most of it.

Threshold voltages
------------------

At most 25% of the standard cells (taps, fill, decap and macros left out)
may be SLVT, and the flow aims under 23%, so that the last ECOs have room.

* Registers are RVT, or LVT where a path needs it, never SLVT. Synthesis
  and placement bar every flop but RVT, and the scan swap maps each flop
  to its RVT scan twin; the setup repairs after the clock trees may size a
  scan flop or give it LVT, and bar SLVT (CTS_DONT_USE_FLOPS). In run S12,
  3,100 of the 13,001 registers are LVT and none SLVT. Before run D1 that
  repair ran without a don't-use list, and S10 had 1,328 SLVT registers.
* Clock tree buffers are LVT (595 of the 634 clock cells in S12), since
  RVT ones would not keep core_clk's insertion under 380 ps at SS.
* Logic is mapped by synthesis in RVT, LVT and SLVT against its estimate of
  the layout, which puts about 28% of its cells in SLVT (run V1). Repair
  after placement, after the clock trees and on the routed database then
  sizes and buffers in all three. The hold buffers are almost all RVT
  (9,143 of 9,188 in S12).
* The routed design of S12 has 13.19% SLVT (12,797 of 96,993 cells):
  17.2% of its logic cells and none of its registers. Figures by unit and
  by kind of cell are in the runs (the SLVT share record).

A recovery stage on the routed database, which swaps SLVT data cells for
their LVT twins in small batches with timing after each, was tried twice
(run V2, and run A4 after a high-effort synthesis) and is not part of the
flow, because the flow's share is under the aim without it.

Functional ECO of release 1.4
-----------------------------

Release 1.4 adds the soft output hold, the dropped-word count and the
revision in ID (Registers and Soft output hold in the interface
specification) as an engineering change on the routed layout of release
1.3. Every cell of release 1.3 stays where it is; new cells go into free
sites; the change and a set of spare cells are routed incrementally.

RTL change
   cfg_registers gains the hold bit (CONTROL bit 6), the 8-bit saturating
   count of dropped words and EVENTS bits 31:24, and the new ID. The count
   increments on a word that the demapper offers (the soft_valid register
   of the symbol path) while the hold bit is 1. The top-level port gate of
   soft_valid, which already closes it during a core reset, also closes it
   while the hold bit is 1. The symbol path, the capture, the stitcher,
   the calibrator and the memory-bus pipe do not change, and soft_valid
   keeps its register and its one gate in front of the port.

Start of the ECO
   Release 1.3's final routed database is rebuilt from the checkout: the
   RTL of release 1.3 is the new RTL with the ECO's RTL patch taken back
   (eco/), built by the same synthesis, floorplan, placement, trees,
   routing and timing ECO as the main flow, in a build folder of its own.
   The rebuild must give the same synthesized netlist and the same final
   DEF as the whole run S12 (their SHA-256 sums are kept in eco/), or the
   ECO stops. The rebuilt netlist is the old side of the comparison.

Patch
   The new RTL is synthesized with the same script. Every register input,
   output port and macro input of the new netlist in a unit whose RTL
   changed (the configuration unit and the top level) is compared with the
   netlist that release 1.3 was built from, by name, with registers, input
   ports and macro outputs as cut points and the new registers as free
   inputs. Random patterns on the cut points find most differences. A point
   that they cannot tell apart but whose cone differs in structure goes to
   a SAT solver, and only its proof of equality leaves the point unchanged;
   an undecided point counts as changed. The patch copies the fan-in cones
   of the changed and new points from the new netlist into the database,
   joins their leaves to the nets of the registers, ports and macros of the
   same names, and drives each changed point from its new cone at the head
   of the buffers in front of it, which keeps its hold buffers. Only the
   old cones of the changed points are swept for gates that then drive
   nothing. The list of changed points and new registers is committed in
   eco/, and the ECO stops if a new comparison gives another list. Units
   whose RTL did not change are not compared, and the equivalence check of
   the final netlist against the new RTL's netlist decides whether that
   was right.

New cells
   Each new cell goes to the free sites nearest the mean of the pins that
   it connects to; only new cells are legalized, with every release 1.3
   cell locked. Fill cells are taken out where new cells land and put back
   elsewhere. New registers are scan flops, stitched into the chain of the
   nearest release 1.3 register of the same clock, next to it, with their
   scan enable from the nearest scan_en net. Their clock comes from the
   nearest core_clk leaf net that clocks ungated registers of the
   configuration unit, the branch of the CONTROL register. Timing repair
   may add and size only new cells, and may buffer only nets that new
   cells drive; every release 1.3 cell and every clock net is barred from
   it. The new gate in front of soft_valid is placed next to the port. Only the touched nets are routed again, incrementally, then
   the layout is filled and streamed out.

Spares
   In the same ECO, a script places clusters of spare cells on a grid of
   about 20 x 20 um over the core, away from the macros, in free sites that
   it finds by query. Each cluster holds NAND2, NOR2, INV, BUF, AOI22,
   OAI22, MUX2, XOR2 and a scan flop with a synchronous reset gate in front
   of its data input (ASAP7 has no scan flop with a reset pin). Inputs are
   tied through tie cells, outputs are left open, and the spares are barred
   from repair and sizing.

Sign-off of the ECO layout
   A configuration of its own includes the locked limits unchanged and
   adds a frozen comparison with the rebuilt start: ports, pins, pin order,
   outline and placement, with cells_moved = 0 and a ceiling on
   cells_added from the patch's own count, the spares with their tie cells
   and a stated allowance for repair buffers. Removed dead gates and the fill
   cells that give way to new cells are the only listed exceptions. Every
   project check runs on the ECO layout, with the scan chains as the patch
   leaves them.
