Mutant check and resets alone
=============================

No mutant run was made on this state, and no test was added. The figures
therefore stay those of the last mutant run given in the testbench notes
(Surviving mutants).

.. list-table::
   :header-rows: 1

   * - Class
     - Caught / total
     - Bar
   * - all modules
     - 27 / 30
     - 26
   * - control logic
     - 17 / 20
     - 14

The survivors 2, 25, 28 and 104 still have no test that catches them, and
102 and 110 remain undecided by the proof.

Placing the new tests
---------------------

The bench already has twelve runs, the most that the sign-off command
accepts, so every new check must go into one of the existing runs rather
than into a run of its own. The natural places are these:

* a generated case with large gains for mutant 2, read by the vector runs
* a tap-word read-back after a fixed number of updates, compared with the
  model bit for bit, in ``known_channel`` for mutant 25
* ADC A's domain clocked by scan_clk in the test-mode part of
  ``reset_bus`` for mutant 28
* a symbol-memory read during a symbol capture in ``captures`` for mutant
  104, checked against the interface specification (Where requests meet),
  which states that such a read returns each word as stored at that moment

Resets against the interface specification
------------------------------------------

The following gaps were found by reading the reset runs against the
interface specification (Resets). None of them has a test yet.

.. list-table::
   :header-rows: 1

   * - Reset
     - Not checked
   * - bus_rst_n
     - ``reset_bus`` holds both ADC domains in reset throughout, so the bus
       reset is never applied in mid-traffic of the other domains. The
       bus monitor accepts the first word after the release at any of the
       first 8 edges, so it does not check that this word is the one
       presented on mbus_in at the first bus_clk edge after the end.
   * - core_rst_n
     - The cycle in which cfg_ready rises after the release is not compared
       with the synchronizer depth, so a word offered in the first cycle
       after the reset ends is not pinned to that cycle.
   * - adc_a_rst_n, adc_b_rst_n
     - The taps are read only after both carriers are valid again, so the
       freeze during the reset is not seen, and LOOP_STATE is not read, so
       the cleared integrator is not checked.

Left open
---------

Every item above is open: the four mutant tests, the reset gaps, and a
mutant run (M1) after them.
