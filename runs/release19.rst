Release 1.9 layout trials
=========================

Release 1.9 changes the stitcher and the calibrator (the specification's
Shift to the common baseband and Calibrator): exact fractional shift
steps with SHIFT_FRACTION, shift phases that run on from the first epoch
after a core reset, the delay and shift records with a lag search before
shaping and a phase sum over both samples of each pair, and a refresh and
turn of G_B that start from the registers at the refresh edge. Every trial
below ran the full flow at the 1.50 GHz grade in a build folder of its own
with four threads, from committed files, and then the scan chain check and
the shift simulation on the final DEF. The figures are the flow's own
timing of the final database with extracted parasitics at SS, 666 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, change
     - Synthesized cells
     - Setup core_clk at SS
     - Hold at FF
     - Result
   * - FS1
     - 43e1aa3, release 1.8's RTL and flow, the scan checks on the final DEF
     - 83,784
     - as FG1
     - as FG1
     - SCAN CHECK PASS and SCAN SHIFT PASS on the final DEF (16 chains,
       13,011 scan flops, 8 non-scan), 11 min 15 s with the flow
   * - FS2
     - c9b84d7, the RTL of the first specification change, flow release 1.8
     - 86,293
     - +2.5 ps after routing
     - not reached
     - the held ECO's route stopped: ``No access point`` for the D and SI
       pins of ``u_equalizer.line_re[29][1]``, which the ECO had sized up
       to SDFHx2 and the legalizer had moved under the held wires
   * - FS3
     - the same RTL, flow release 1.9 (registers kept at their size in the
       held ECO)
     - 86,293
     - +3.4 ps
     - +10.0 ps
     - through GDS in 18 min 11 s; 13,500 registers kept; SLVT 17.90%;
       scan checks pass on the final DEF
   * - FS4
     - cf4a21b, the RTL of the reviewed specification
     - 87,220
     - -10.0 ps, 3 endpoints
     - +10.0 ps
     - the three misses are configuration port paths, below
   * - FS5
     - 2a71741, the parser's word register without its enable
     - 88,067
     - +11.2 ps
     - +10.2 ps
     - SLVT 22.00% after the logic VT step; scan checks pass on the final
       DEF

FS2's ECO sized a register up in place. The held legalizer moves only the
cells that changed, so the larger flop went to a free site, where the
wires of the held nets cover its D and SI pins, and the router found no
access point. Flow release 1.9 sets ``ECO_HELD_KEEP_REGISTERS``, which marks
every register dont_touch for the held repair and lifts the mark before
legalization, so only data cells are sized or added. FS3 shows that this
leaves the ECO its effect: it moved setup from +2.5 to +3.4 ps with the
registers kept.

FS4's three failing endpoints were input port paths of the configuration
link, which start at 320 ps of the 666 ps period::

    cfg_valid -> word[30]      -10.0 ps  the enable of 34 word flops, 75 ps of buffers,
                                         and 76 ps of shift-mode hold cells
    cfg_data[9] -> check_of_read -2.5 ps  header decode
    cfg_data[30] -> cfg_ready    -1.6 ps  check-word decode

The parser reads ``word`` only in the cycle after a word is taken, while
``word_valid`` is 1, so the register can load every cycle. Without the
enable, cfg_valid drives ``word_valid`` alone. FS5 takes the word
register's enable out and ends at +11.2 ps, with the decode paths met by
the repair. The whole bench passed on that RTL (13 of 13 runs).
