Power of run B0
===============

Run B0 is the whole sign-off run (``make signoff SIGNOFF_RUN=B0``) of
today's RTL through the full flow. Its power check passed and puts the
block at 171.54 mW on the workload. The run as a whole ended SIGNOFF FAIL
on the IR check (VSS 2.19% at the SRAM clock buffer ``sram_clock10156``)
and the electrical check (eight ``cfg_data`` ports meet logic with no
buffer), which this record does not treat. The record breaks the power
figure down by class of cell, by unit, by macro and by register bank, gives
the cell area by the same classes, and names the parts that could be
recovered. It changes nothing in the design or the flow.

What the power check runs
-------------------------

The command runs the bench's workload run (``+test=workload``, the run of
``bench.plusargs`` in design.json whose name holds "workload", with
``+period_ns=0.714``) on the final netlist in Verilator, with zero cell
delays and registers starting from random values of seed 1. It counts
every pin's transitions and high time over the whole run and hands them to
OpenROAD as toggle rate and duty for each pin (``activity/activity.tcl``
of the record). The power script (``power/power.tcl``) then reads the TT
Liberty of the kit, the final database and the sign-off extraction, and
writes each instance's internal, switching and leakage power to
``power/instances.tsv``. No window is set in the configuration, so the
whole run counts, reset included. Glitches are not counted, because the
run has no cell delays.

The macros are charged in two parts. The first is their Liberty power at
the annotated activity. The macro Liberty gives 1.345 pJ for each rising
and each falling edge of every clock pin (``clk`` of a RAM, ``rclk`` and
``wclk`` of a register file), whatever the chip enable does, and 128.9 uW
of leakage. A clock pin that toggles with core_clk therefore draws 3.76 mW.
The second is ``macro_mw`` of the ``[power]`` table in the locked limits,
4 mW for each macro, which the command adds to each instance of that macro
(``signoff help layout``, power). That charge is in ``power_mw`` but not
in ``instances.tsv``, and it does not depend on the workload.

The table that opens the generated block below lists these settings as the
command's own files give them.

How the record is made
----------------------

You make the record from a finished sign-off run and its layout::

    make power-record POWER_RUN=B0 POWER_SIGNOFF=/var/cache/demod-b0/signoff/demod \
        POWER_LAYOUT=/var/cache/demod-b0/flow/results/asap7/demod/final

The target runs the workload again on the RTL in the simulator, with the
plusargs of the command's own run (``activity/run.log.cmd``), through a
harness that dumps every value of the design to ``build/power/workload.vcd``
(``scripts/power_dump.sv``). The command leaves toggle counts, not values
by cycle, so this run is the only source of the cycles in which a register
bank loads. ``scripts/power_table.py`` then writes the block between the
``begin generated power`` and ``end generated power`` lines. Both steps
together took 15 s for B0.

The generator reads the LEF of the kit and the macros for cell sizes and
pin directions, and the final DEF for the instances and their nets. It
traces every clock forward from its port through buffers, inverters, clock
gates and the test clock muxes to the register and macro clock pins, so a
register is gated when a clock gate lies on that path. A cell that is not
named after its unit (tree, repair and hold buffers) counts for the unit
that it feeds, through other such cells, and has a row of its own when it
feeds several.

The generator stops with a message and exit 1 when an input is missing,
when a line of ``instances.tsv`` or of the activity file does not parse,
when the instances of ``instances.tsv`` and of the DEF differ, and when its
sums miss report.json's ``internal_power_mw``, ``switching_power_mw``,
``leakage_power_mw`` or ``power_mw`` by more than 0.01 mW. It also stops
when a bank loads in the RTL run otherwise than its bits toggle in the
command's run. It was seen to stop on copies of B0's record with one line
of ``instances.tsv`` taken out, with that line cut after 40 characters, and
with 20 uW added to the internal power of one hold cell::

    power table: FAIL 1 components of the layout have no row in instances.tsv and 0 rows name no component, for example hold10000
    power table: FAIL .../power/instances.tsv line 86567 has 3 fields, not 6: 'hold10000\tBUFx2_ASAP7_75t_R\t8.2847193993'
    power table: FAIL the tables add up to 94.6951 mW, report.json's internal_power_mw is 94.6751 mW (0.0200 mW apart, tolerance 0.01 mW)

Register banks
--------------

A bank is a register vector of the RTL: the registers of the final
netlist with one name apart from the last bit index (``word_a[22]`` belongs
to ``u_calibrator.u_sample_capture.word_a``, and ``words[0][5]`` of a FIFO
to ``words[0]``). Its load share is the share of its clock's rising edges
in the RTL run after which any of its bits holds a new value. The bench
draws its random bus words in the simulator, so the RTL run need not match
the command's netlist run bit for bit. The generator therefore holds each
bank's loads against the toggle counts of its bits in the command's run,
and stops if they disagree by more than three transitions (Results).

The clock pin figure of a register is an estimate. ``instances.tsv`` gives
an instance's internal power as one figure, not by pin. For each register
cell, the internal energy per clock transition is taken from the registers
of that cell whose other pins never toggled in the workload, so that all
their internal power is clock pin power, and it is charged to every
register of the cell at its own clock rate. The rest of a register's
internal power, and all its switching power, is data. The charge of the
clock pins themselves is switching power of the clock tree buffers.

Results
-------

.. begin generated power

.. Generated by scripts/power_table.py (make power-record), run B0, from the
   sign-off record /var/cache/demod-b0/signoff/demod, the layout
   /var/cache/demod-b0/flow/results/asap7/demod/final/6_final.def and the RTL
   run build/power/workload.vcd. Do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Item
     - Power check of run B0
   * - Verdict of the power check
     - pass: 171.5 mW on the run test=workload, mode func, corner TT
   * - Workload
     - bench run +test=workload +period_ns=0.714 on the final netlist, zero delay
   * - Window
     - the whole run, 0 to 3900 ns (workload_ns), core_rst_n asserted for 9.9 ns of it
   * - Clocks in the run
     - core_clk 0.714 ns (5,452 rising edges), adc_a_clk 1.428 ns (2,725 rising edges), adc_b_clk 1.428 ns (2,725 rising edges), bus_clk 1.25 ns (3,114 rising edges); scan_clk stopped
   * - Corner and parasitics
     - TT Liberty of the kit, TT.spef of the sign-off extraction
   * - Activity
     - 100 % (at least 95), of 358269 pins, from the toggle counts of the run (activity.tcl), glitches left out
   * - Macros
     - Liberty power of the macro models at the annotated activity, plus macro_mw of the locked limits (fakeram7_256x32 4 mW, fakeram_256x64 4 mW, fakeregfile_64x64 4 mW) on each instance, 48.00 mW for the 12 macros
   * - Command
     - ``openroad`` with power.tcl, one thread

Run B0 draws 171.54 mW on the workload: 123.54 mW of cells and macros as
instances.tsv gives them, plus the 48.00 mW that the command charges the 12
macros on top. The classes below add up to report.json's figures within 0.01
mW (internal 94.68, switching 27.17, leakage 1.69 mW). The command's own
groups give clock 9.53, sequential 28.35, combinational 31.42 and macro 102.25
mW; the clock network traced here draws 9.53 mW and the registers 28.35 mW.
The network holds the 754 cells of the command's clock group and 1 more
(``load_slew21429``).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - clock tree buffers and inverters
     - 721
     - 3.51
     - 5.94
     - 0.00
     - 9.45
     - 5.5%
   * - clock gates
     - 30
     - 0.03
     - 0.03
     - 0.00
     - 0.06
     - 0.0%
   * - clock muxes
     - 4
     - 0.01
     - 0.01
     - 0.00
     - 0.02
     - 0.0%
   * - registers, clock pins (estimate)
     - 13,018
     - 19.23
     - 0.00
     - 0.00
     - 19.23
     - 11.2%
   * - registers, data and state
     - 13,018
     - 5.70
     - 3.40
     - 0.01
     - 9.12
     - 5.3%
   * - combinational logic and repair buffers
     - 73,929
     - 12.11
     - 17.13
     - 0.13
     - 29.38
     - 17.1%
   * - hold cells
     - 10,202
     - 1.40
     - 0.64
     - 0.00
     - 2.04
     - 1.2%
   * - SRAM macros, Liberty power
     - 12
     - 52.69
     - 0.01
     - 1.55
     - 54.25
     - 31.6%
   * - SRAM macros, sign-off charge (macro_mw)
     - 12
     - 
     - 
     - 
     - 48.00
     - 28.0%
   * - tie cells
     - 138
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
   * - all
     - 98,054
     - 94.68
     - 27.17
     - 1.69
     - 171.54
     - 100.0%

instances.tsv gives each instance's internal, switching and leakage power, not
each pin's. The clock pin row is an estimate: for every register cell, the
internal energy per clock transition of the 1,129 registers whose other pins
never toggled in the workload, times each register's own clock activity. 45
registers of cells without such a register are left whole in the data row. A
register's switching power is the charge of its output net, so all of it is
data; the charge of its clock pin is in the switching power of the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Macro charge (mW)
     - Total (mW)
     - Share
   * - u_calibrator
     - 8,350
     - 38.48
     - 0.25
     - 1.30
     - 40.00
     - 80.03
     - 46.7%
   * - u_stitcher
     - 25,277
     - 27.09
     - 7.29
     - 0.30
     - 8.00
     - 42.69
     - 24.9%
   * - u_symbol_path
     - 51,254
     - 23.08
     - 15.72
     - 0.09
     - 
     - 38.88
     - 22.7%
   * - clock tree feeding several units
     - 199
     - 1.24
     - 2.03
     - 0.00
     - 
     - 3.27
     - 1.9%
   * - u_mbus_pipe
     - 4,246
     - 1.48
     - 1.21
     - 0.00
     - 
     - 2.68
     - 1.6%
   * - u_cfg_status
     - 5,480
     - 2.01
     - 0.12
     - 0.00
     - 
     - 2.14
     - 1.2%
   * - u_capture_a
     - 1,393
     - 0.60
     - 0.24
     - 0.00
     - 
     - 0.85
     - 0.5%
   * - u_capture_b
     - 1,387
     - 0.57
     - 0.23
     - 0.00
     - 
     - 0.80
     - 0.5%
   * - top level
     - 59
     - 0.09
     - 0.03
     - 0.00
     - 
     - 0.13
     - 0.1%
   * - buffers feeding several units
     - 374
     - 0.01
     - 0.04
     - 0.00
     - 
     - 0.05
     - 0.0%
   * - u_core_reset
     - 9
     - 0.01
     - 0.00
     - 0.00
     - 
     - 0.01
     - 0.0%
   * - u_bus_reset
     - 9
     - 0.00
     - 0.00
     - 0.00
     - 
     - 0.00
     - 0.0%
   * - u_adc_b_reset
     - 9
     - 0.00
     - 0.00
     - 0.00
     - 
     - 0.00
     - 0.0%
   * - u_adc_a_reset
     - 8
     - 0.00
     - 0.00
     - 0.00
     - 
     - 0.00
     - 0.0%

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Clock pins in the workload
     - Internal (mW)
     - Switching (uW)
     - Leakage (mW)
     - Charge (mW)
     - Total (mW)
     - Clock pin power at unselected edges (mW)
   * - u_calibrator.u_sample_capture.g_macro[0].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_sample_capture.g_macro[1].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_sample_capture.g_macro[2].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_sample_capture.g_macro[3].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_sample_capture.g_macro[4].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_sample_capture.g_macro[5].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_sample_capture.g_macro[6].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_sample_capture.g_macro[7].u_sram.u_macro
     - fakeram7_256x32
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_symbol_capture.g_macro[0].u_sram.u_macro
     - fakeram_256x64
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_calibrator.u_symbol_capture.g_macro[1].u_sram.u_macro
     - fakeram_256x64
     - clk: 2.00 edges a core_clk cycle, ce_in high at 0.0% of edges
     - 3.76
     - 0.0
     - 0.13
     - 4.00
     - 7.89
     - 3.76
   * - u_stitcher.u_chain_a.u_delay.u_regfile.u_macro
     - fakeregfile_64x64
     - rclk: 2.00 edges a core_clk cycle, ren_in high at 24.3% of edges; wclk: 2.00 edges a core_clk cycle, wen_in high at 24.3% of edges
     - 7.54
     - 8.0
     - 0.13
     - 4.00
     - 11.68
     - 5.69
   * - u_stitcher.u_chain_b.u_delay.u_regfile.u_macro
     - fakeregfile_64x64
     - rclk: 2.00 edges a core_clk cycle, ren_in high at 24.3% of edges; wclk: 2.00 edges a core_clk cycle, wen_in high at 24.3% of edges
     - 7.54
     - 6.3
     - 0.13
     - 4.00
     - 11.67
     - 5.69

The 13,018 registers form 919 banks and draw 28.35 mW. 834 banks (27.00 mW,
95.3% of register power) sit on ungated clocks, and 268 of those load a new
value in under 10% of their clock's cycles: 2,249 registers drawing 3.83 mW,
13.5% of register power. 8 banks have no RTL signal in the run (the
synchronizer cells of the resets) and no load share. In each of the other
banks no bit of the final netlist toggled in the sign-off run more often than
the bank loads in the RTL run, and the bits toggled at least as often as it
loads, within 3 transitions.

.. list-table::
   :header-rows: 1

   * - Bank
     - Clock
     - Clock gate
     - Registers
     - Power (uW)
     - Clock pins, estimate (uW)
     - Cycles that load
   * - ``u_mbus_pipe.stage1``
     - bus_clk
     - none
     - 288
     - 467.6
     - 278.4
     - 99.8%
   * - ``u_mbus_pipe.stage2``
     - bus_clk
     - none
     - 288
     - 454.3
     - 278.4
     - 99.7%
   * - ``u_cfg_status.u_status_tx.values``
     - core_clk
     - none
     - 128
     - 216.0
     - 216.0
     - 0.3%
   * - ``u_cfg_status.u_parser.buffer``
     - core_clk
     - none
     - 104
     - 174.6
     - 174.4
     - 0.8%
   * - ``u_cfg_status.u_registers.shape_a``
     - core_clk
     - none
     - 80
     - 131.5
     - 131.4
     - 0.1%
   * - ``u_cfg_status.u_registers.shape_b``
     - core_clk
     - none
     - 80
     - 131.4
     - 131.4
     - 0.1%
   * - ``u_stitcher.u_chain_a.u_delay.write_data``
     - core_clk
     - none
     - 64
     - 129.7
     - 108.3
     - 92.1%
   * - ``u_stitcher.u_chain_b.u_delay.write_data``
     - core_clk
     - none
     - 64
     - 129.4
     - 108.3
     - 92.1%
   * - ``u_stitcher.u_chain_b.u_delay.u_regfile.read_data``
     - core_clk
     - none
     - 64
     - 117.6
     - 108.3
     - 23.0%
   * - ``u_stitcher.u_chain_a.u_delay.u_regfile.read_data``
     - core_clk
     - none
     - 64
     - 116.8
     - 108.3
     - 23.0%
   * - ``u_calibrator.rb_data``
     - core_clk
     - none
     - 64
     - 108.3
     - 108.3
     - 0.0%
   * - ``u_calibrator.u_sample_capture.address``
     - core_clk
     - none
     - 64
     - 108.3
     - 108.3
     - 0.0%
   * - ``u_symbol_path.u_equalizer.group_re[2]``
     - core_clk
     - none
     - 28
     - 90.8
     - 48.8
     - 92.2%
   * - ``u_symbol_path.u_equalizer.group_re[1]``
     - core_clk
     - none
     - 28
     - 86.9
     - 48.8
     - 91.3%
   * - ``u_symbol_path.u_equalizer.group_im[2]``
     - core_clk
     - none
     - 28
     - 86.4
     - 48.7
     - 92.2%
   * - ``u_symbol_path.u_soft_demapper.soft_data``
     - core_clk
     - none
     - 32
     - 84.7
     - 54.1
     - 92.1%
   * - ``u_symbol_path.u_equalizer.group_im[3]``
     - core_clk
     - none
     - 28
     - 84.4
     - 49.0
     - 91.5%
   * - ``u_symbol_path.u_equalizer.group_im[4]``
     - core_clk
     - none
     - 28
     - 84.1
     - 48.7
     - 91.4%
   * - ``u_symbol_path.u_equalizer.group_re[3]``
     - core_clk
     - none
     - 28
     - 82.5
     - 49.0
     - 91.5%
   * - ``u_symbol_path.u_equalizer.group_re[4]``
     - core_clk
     - none
     - 28
     - 82.5
     - 48.4
     - 91.5%
   * - ``u_symbol_path.u_equalizer.group_im[0]``
     - core_clk
     - none
     - 28
     - 81.5
     - 49.0
     - 91.2%
   * - ``u_symbol_path.u_equalizer.group_re[0]``
     - core_clk
     - none
     - 28
     - 81.0
     - 49.0
     - 91.2%
   * - ``u_symbol_path.u_equalizer.group_im[1]``
     - core_clk
     - none
     - 28
     - 79.9
     - 48.8
     - 91.3%
   * - ``u_symbol_path.u_equalizer.g_tap[12].u_tap.product_re``
     - core_clk
     - none
     - 23
     - 79.7
     - 39.8
     - 91.4%
   * - ``u_symbol_path.u_equalizer.g_tap[8].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 79.4
     - 39.9
     - 92.1%
   * - ``u_symbol_path.u_equalizer.g_tap[12].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 75.3
     - 39.9
     - 91.4%
   * - ``u_symbol_path.u_equalizer.g_tap[0].u_tap.product_re``
     - core_clk
     - none
     - 23
     - 75.2
     - 40.0
     - 91.2%
   * - ``u_symbol_path.u_equalizer.g_tap[11].u_tap.product_re``
     - core_clk
     - none
     - 23
     - 73.4
     - 39.3
     - 91.2%
   * - ``u_symbol_path.u_equalizer.g_tap[14].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 72.7
     - 39.8
     - 91.5%
   * - ``u_symbol_path.u_equalizer.g_tap[6].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 72.7
     - 39.6
     - 91.3%
   * - ``u_symbol_path.u_equalizer.g_tap[2].u_tap.product_re``
     - core_clk
     - none
     - 23
     - 72.4
     - 39.7
     - 91.2%
   * - ``u_symbol_path.u_equalizer.g_tap[4].u_tap.product_re``
     - core_clk
     - none
     - 23
     - 72.3
     - 39.8
     - 91.3%
   * - ``u_symbol_path.u_equalizer.g_tap[8].u_tap.product_re``
     - core_clk
     - none
     - 23
     - 72.2
     - 39.5
     - 92.2%
   * - ``u_symbol_path.u_equalizer.g_tap[6].u_tap.product_re``
     - core_clk
     - none
     - 23
     - 72.0
     - 39.8
     - 91.3%
   * - ``u_symbol_path.u_equalizer.g_tap[4].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 71.4
     - 39.8
     - 91.3%
   * - ``u_symbol_path.u_equalizer.g_tap[10].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 71.3
     - 39.8
     - 91.3%
   * - ``u_symbol_path.u_equalizer.g_tap[15].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 71.2
     - 39.6
     - 91.4%
   * - ``u_symbol_path.u_equalizer.g_tap[0].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 70.5
     - 40.0
     - 91.1%
   * - ``u_symbol_path.u_equalizer.g_tap[11].u_tap.product_im``
     - core_clk
     - none
     - 23
     - 70.4
     - 39.3
     - 91.4%
   * - ``u_symbol_path.tap_value``
     - core_clk
     - none
     - 32
     - 70.2
     - 53.7
     - 83.3%

The ungated banks that load in under 10% of cycles, largest 15 by the clock
pin power spent in the cycles in which they keep their value:

.. list-table::
   :header-rows: 1

   * - Ungated bank
     - Clock
     - Registers
     - Power (uW)
     - Clock pins, estimate (uW)
     - Cycles that load
   * - ``u_cfg_status.u_status_tx.values``
     - core_clk
     - 128
     - 216.0
     - 216.0
     - 0.31%
   * - ``u_cfg_status.u_parser.buffer``
     - core_clk
     - 104
     - 174.6
     - 174.4
     - 0.77%
   * - ``u_cfg_status.u_registers.shape_a``
     - core_clk
     - 80
     - 131.5
     - 131.4
     - 0.11%
   * - ``u_cfg_status.u_registers.shape_b``
     - core_clk
     - 80
     - 131.4
     - 131.4
     - 0.11%
   * - ``u_calibrator.rb_data``
     - core_clk
     - 64
     - 108.3
     - 108.3
     - 0.00%
   * - ``u_calibrator.u_sample_capture.address``
     - core_clk
     - 64
     - 108.3
     - 108.3
     - 0.02%
   * - ``u_cfg_status.u_status_tx.errors``
     - core_clk
     - 34
     - 57.6
     - 57.5
     - 0.00%
   * - ``u_cfg_status.u_registers.min_peak``
     - core_clk
     - 32
     - 54.6
     - 54.6
     - 0.02%
   * - ``u_cfg_status.u_readback.upper``
     - core_clk
     - 32
     - 54.2
     - 54.1
     - 0.00%
   * - ``u_cfg_status.u_status_skid.skid_data``
     - core_clk
     - 32
     - 54.2
     - 54.1
     - 0.00%
   * - ``u_cfg_status.u_parser.discards``
     - core_clk
     - 32
     - 54.2
     - 54.1
     - 0.02%
   * - ``u_cfg_status.u_registers.held_restarts``
     - core_clk
     - 32
     - 54.1
     - 54.1
     - 0.02%
   * - ``u_cfg_status.u_registers.held_discards``
     - core_clk
     - 32
     - 54.1
     - 54.1
     - 0.02%
   * - ``u_cfg_status.u_registers.held_events``
     - core_clk
     - 32
     - 54.1
     - 54.1
     - 0.02%
   * - ``u_cfg_status.u_readback.value_data``
     - core_clk
     - 32
     - 54.1
     - 54.1
     - 0.31%

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of cell area
   * - clock tree buffers and inverters
     - 721
     - 138.6
     - 1.0%
   * - clock gates
     - 30
     - 7.9
     - 0.1%
   * - clock muxes
     - 4
     - 0.7
     - 0.0%
   * - registers
     - 13,018
     - 4,785.1
     - 34.8%
   * - combinational logic and repair buffers
     - 73,929
     - 8,107.4
     - 59.0%
   * - hold cells
     - 10,202
     - 707.2
     - 5.1%
   * - tie cells
     - 138
     - 6.0
     - 0.0%
   * - fill, decap and tap cells
     - 85,826
     - 7,808.9
     - 
   * - standard cells without fill, decap and taps
     - 98,042
     - 13,752.9
     - 100.0%
   * - all standard cells
     - 183,868
     - 21,561.8
     - 
   * - SRAM macros
     - 12
     - 4,681.6
     - 

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - How it is counted
   * - SRAM clock edges in cycles that do not select the macro
     - 49.00
     - the Liberty clock pin energy times the edges at which the enable (ce_in, ren_in, wen_in) was low in the RTL run; 52.65 mW is charged to the macro clock pins in all
   * - Hold cells
     - 2.04
     - all 10,202 hold cells; the share that timing lets go is not measured on this layout
   * - Clock pins of ungated banks that load in under 10% of cycles
     - 3.80
     - the clock pin estimate of 268 banks times the cycles in which they keep their value, before the cost of a clock gate and its enable
   * - SRAM charge of the command
     - 48.00
     - fixed by the locked limits, whatever the activity

.. end generated power

Where the power goes
--------------------

The macros take 102.25 mW, 59.6% of the total: 54.25 mW of Liberty power
and the 48 mW charge. Nearly all of the Liberty part is clock edges. The ten
RAMs of the calibrator (eight sample memories and two symbol memories) see
a full-rate clock and no access in the whole workload (``ce_in`` never
high), yet each is charged 3.76 mW for its clock pin, so the calibrator,
whose memories this run never uses, is the largest unit at 80.03 mW. The two register files of
the stitcher are enabled at 24.3% of edges and draw 7.54 mW each for their
two clock pins.

The registers draw 28.35 mW, and by the estimate 19.23 mW of that is the
clock pins. The clock network adds 9.53 mW, 5.94 mW of it switching power
of the tree, which charges the register clock pins and the wires to them.
Only 1,770 of the 13,018 registers sit behind one of the 30 clock gates (the
equalizer tap words, the capture and correlator gates and the RAM read
registers), so 834 of 919 banks and 95.3% of register power are on
ungated clocks. The largest banks, the two memory-bus stages (0.92 mW
together) and the equalizer's group and product words, load in 90% of
cycles or more. The largest banks of configuration and status registers
load in under 1%.

Combinational logic and the repair buffers draw 29.38 mW, more than half of
it (about 16 mW) in the symbol path. The 10,202 hold cells draw 2.04 mW and take 707 um2, 5.1% of
the standard-cell area. The layout of B0 has no spare cells.

What could be recovered
-----------------------

All figures here are estimates from B0's tables, and none of the changes
was tried.

* SRAM clock edges in cycles that do not select the macro, 49.0 mW: a
  clock gate on each macro clock pin, enabled by ``ce_in``, ``ren_in`` or
  ``wen_in``, would drop 37.6 mW of the idle RAMs and 11.4 mW of the
  register files by the macros' Liberty, which charges every edge whatever
  the enable does. What a real macro draws at an unselected edge is not
  known here. The RAM wrappers gate only their read-data registers today.
  The drop would also ease the IR check, whose worst point in B0 is at an
  SRAM clock buffer.
* Register clock pins of the 268 ungated banks that load in under 10% of
  cycles, 3.80 mW: 2,249 registers, most of them configuration, status and
  read-back registers of the configuration unit and the calibrator's
  read-back and address words. The figure leaves out the leaf buffers that
  a gate would also stop, and the cost of the gates and their enables (the
  30 gates of B0 draw 0.06 mW in all).
* Hold cells, up to 2.04 mW. On release 1.3's layout 6,865 of 9,188 hold
  cells would have met hold at 0 ps without them (Hold cells of run S12,
  Causes by path class). At that share about 1.5 mW of B0's would go, but
  their timing was not taken on B0.

The 48 mW charge of the command does not move with any of these, since the
locked limits add it to every macro at any activity, although the
specification models each SRAM at 4 mW when active.

Not measured
------------

Only the command's corner (TT) and mode (func) were read, on its own
activity, and glitch power is not in it. The clock pin split of the
registers is an estimate from registers that held still, and 45 registers
of cells with no such register stay whole in the data row. The load shares
come from the RTL run in the simulator, not from the command's netlist run,
which leaves no values by cycle. The eight reset synchronizer registers have
no RTL signal and no share. The recoverable figures were not checked by a
changed layout, and no gate, macro clock gate or hold cell removal was
tried. The IR and electrical failures of B0 are left to the record of that
run.
