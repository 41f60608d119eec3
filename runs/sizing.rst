Sizing: synthesis counts and EQ_TAPS
====================================

The sizing parameter EQ_TAPS was set from the synthesized and placed cell
counts, so that placed standard cells (after repair, without taps and
macros) come nearest the planned 82,000.

Synthesized cells by unit, at EQ_TAPS = 16 (run P1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - u_capture_a, u_capture_b
     - 1,321 each
   * - u_stitcher
     - 20,286
   * - u_symbol_path (equalizer, LMS, carrier loop, slicer, demapper)
     - 40,359
   * - u_calibrator
     - 6,070
   * - u_cfg_status
     - 4,297
   * - u_mbus_pipe
     - 1,457
   * - total
     - 75,184

The stitcher came to about 20,000 cells against the plan's estimate of
17,000, because every multiply of the shaping filter, the gain and the
shift is registered with its sum in the next stage. The tap multiply of
the equalizer is split into two partial products in its first stage,
since a whole 12 by 10 product missed 714 ps by 26 ps at synthesis.

Growth to placement and the choice:

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - Run
     - Synthesized
     - Placed
     - Growth
     - Distance from 82,000
   * - 16
     - P2
     - 73,161
     - 77,203
     - 5.5%
     - -4,797
   * - 17
     - P4
     - 75,689
     - 80,355
     - 6.2%
     - -1,645
   * - 18
     - P3
     - 79,091
     - 84,294
     - 6.6%
     - +2,294

Each tap costs about 3,000 synthesized cells. EQ_TAPS = 17 comes nearest
the plan, and setup after placement repair was met at all three sizes,
so 17 was chosen. An odd tap count keeps the centre tap at EQ_TAPS/2 = 8.
The testbench and the model read the value from the package.
