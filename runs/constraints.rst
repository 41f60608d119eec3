Constraint runs
===============

T1: ADC duty-cycle term
-----------------------

The functional constraints gave the 71 ps duty-cycle term to every
transfer from a falling to a rising edge of each ADC clock, as
inter-clock uncertainty. That also covered the lane ports captured on
the rising edge, whose input delay is written from the falling edge,
although their window is specified around each edge at the pins and so
moves with the edge. The rising-to-falling direction, which the 45% case
shortens, had no term.

An STA listing of the routed design of run B2 at SS
(``find_timing_paths -fall_from``/``-rise_from`` each ADC clock, one path
for each endpoint) found these half-cycle transfers inside each ADC
domain:

.. list-table::
   :header-rows: 1

   * - Direction
     - From
     - To
     - Endpoints a domain
     - Term
   * - rise to fall
     - lane ports ``adc_*_data``
     - ``fall_sample``
     - 16
     - none, window at the pins
   * - fall to rise
     - lane ports ``adc_*_data``
     - ``rise_sample``
     - 16
     - none, window at the pins
   * - fall to rise
     - ``fall_sample``
     - ``write_word[31:16]``
     - 16
     - 71 ps (55% case)
   * - rise to fall
     - ``scan_in`` port
     - ``fall_sample`` scan input
     - 1
     - none, shift path
   * - fall to rise
     - ``fall_sample``
     - next flop of the chain, scan input
     - 1
     - none, shift path

No register-to-register transfer runs from a rising to a falling edge.
The chain hops are timed in func mode only because the scan flops' scan
inputs are not cut by scan_en's case analysis. They shift on scan_clk
alone.

The constraints now give 101 ps of setup uncertainty (30 ps of the clock
and the 71 ps term) to the clock pins of the 32 ``write_word[31:16]``
flops and stop with an error if they do not find all 32. Synthesis reads
the constraints before those flops have their final names and warns that
it drops the line, so it works on that transfer with the clock's 30 ps,
on a path with more than 350 ps of slack.

.. list-table::
   :header-rows: 1

   * - Worst setup slack at SS (run B2 layout)
     - Before
     - After
   * - ADC A lanes into ``rise_sample``
     - +70.1 ps
     - +141.1 ps
   * - ADC B lanes into ``rise_sample``
     - +85.1 ps
     - +156.1 ps
   * - ADC A ``fall_sample`` to ``write_word``
     - +368.4 ps
     - +368.4 ps
   * - ADC B ``fall_sample`` to ``write_word``
     - +381.6 ps
     - +381.6 ps

The sign-off command's slack, sdc and exceptions checks pass on the B2
layout with the new constraints (``--only slack,sdc,exceptions``, 19
minutes). Hold was not given a duty-cycle term, since a half-cycle
transfer has half a period of hold margin.
