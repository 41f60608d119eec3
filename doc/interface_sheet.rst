Interface sheet
===============

This sheet is for you if you own the level that instantiates ``demod``.
It gives where each pin of the block lies, the budget of each port and
the mode it is timed in, the clock arrival that the budgets count from,
and what your level must do so that those budgets hold in the chip. The
tables are generated from the final routed database with its extracted
parasitics. The block's views (``make views``) carry the same pins and
timing.

Pins
----

Signal pins lie on M4 (west and east edges) and M5 (north and south
edges). The supply pins VDD and VSS are the M9 straps over the block.
``mbus_in`` and ``mbus_out`` bit i sit at the same x on the north and
south edges.

.. begin generated pins

.. end generated pins

Port budgets
------------

Most ports are timed against the mean clock arrival at the block's own
port registers, not against the clock pin. An input delay of 320 ps
therefore means that the data must be at the pin 320 ps after the edge
reaches the average port register of that interface. The ADC lanes are
the exception. They are timed against the ADC clock pin, from both edges,
because their data comes with the ADC's own clock (see the specification,
"Clocks and modes"). In mode ``func`` the scan ports take the east-link
budgets of their chain's clock. In mode ``shift`` every port is timed
against ``scan_clk``. A mode is set by ``test_mode`` and ``scan_en``,
which are held constant in each.

.. begin generated budgets

.. end generated budgets

The resets are asynchronous. In ``func`` they are bounded from the pin to
the synchronizers without clock latency, and they have no hold check.

Clock arrivals at the port registers
------------------------------------

A port register is every register that an input port of the interface
reaches, or that reaches an output port, including the reset gate flops
of the domain. Its arrival is the midpoint of the early and late clock
latency at its clock pin, with propagated clocks and the derates of the
constraints. The mean is taken over the interface's port registers, and
the latest is the largest late latency among them. The constraints take
their reference from every register of the clock, so the means below can
differ from the reference by a few tenths of a picosecond.

.. begin generated arrivals

.. end generated arrivals

Obligations on the top level
----------------------------

The block's budgets assume that both ends of each interface are clocked
alike. You must therefore clock the registers on your side of each
interface so that, at each corner, their mean clock arrival equals the
block's mean arrival given below. Any difference comes straight off the
setup budget of one direction and adds to the hold margin of the other.
Use the FF figures for hold. Because the block's own port registers
spread around their mean, the latest of them can arrive a little later
than the mean, and the budgets already allow for that inside the block.

bus_clk is the one clock whose tree is built to a target rather than only
to a limit. Its mean arrival at SS is to be 380 ps (350 to 400 ps), the
arrival of the DRAM controller and the switch, so that both can stay on
their own clock. With a shorter tree new data would reach the switch
before its own clock edge.

.. begin generated obligations

.. end generated obligations

The ADC lanes make no such demand on your level. You must only keep
each lane and its ADC clock matched in your own wiring, because the
block's budget counts from the clock pin.

Regenerating the tables
-----------------------

Run ``make interface-sheet``. It measures the final database
(build/flow/results/asap7/demod/final/6_final.odb with 6_final.spef) at
SS and FF, each corner and mode in a session of its own, and rewrites the
tables between the ``generated`` markers. ``MEASURE_DESIGN`` and
``MEASURE_SPEF`` take another database, and ``LAYOUT_RUN`` and
``INTERFACE_RUN`` name the runs in the tables' heading. The target stops
with an error if an interface has no port register, a register is not on
the interface's clock, a constraint line cannot be parsed, or a marker is
missing. It also fails when bus_clk's mean arrival at SS lies outside 350
to 400 ps.
