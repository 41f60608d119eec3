Runs
====

Every run below was started from committed files with ``make place``
(synthesis, floorplan, power grid, global and detailed placement, repair
of the placed design) and timed at SS with 5% OCV, the locked
uncertainties and ideal clocks. WNS, TNS and hold are the placement
repair step's own figures; routing figures (overflow, DRC) do not exist
before global routing. Area is the standard-cell area after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - Synthesized cells
     - Placed cells
     - WNS core / ADC A / ADC B / bus (ps)
     - TNS core (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - first full design, EQ_TAPS 16
     - placement
     - 75,184
     - 78,578
     - +11.8 / +75.4 / +75.2 / +288.7
     - 0
     - 306 buffers, worst +16 ps
     - n/a
     - n/a
     - not recorded
   * - P2
     - status link output stage
     - placement
     - 73,161
     - 77,203
     - +11.7 / +74.2 / n/r / +284.0
     - 0
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - P3
     - EQ_TAPS 18 (trial)
     - placement
     - 79,091
     - 84,294
     - +13.4 / +77.2 / +77.5 / +250.0
     - 0
     - not recorded
     - n/a
     - n/a
     - not recorded
   * - P4, P5
     - EQ_TAPS 17; P5 rebuilt from the commit
     - placement
     - 75,689
     - 80,355
     - +14.1 / +77.5 / +81.5 / +298.1
     - 0
     - not recorded
     - n/a
     - n/a
     - 15,722
   * - P6
     - flops kept at RVT through repair
     - placement
     - 75,641
     - 80,943
     - -14.8 / +73.8 / +73.4 / +268.1
     - -529.6 (112 endpoints)
     - 507 buffers
     - 0 (trial global route)
     - n/a
     - 16,160
   * - P7
     - gain multiply split over two stages, PI filter over two stages
       (LOOP_LATENCY 8)
     - placement
     - 75,203
     - 81,242
     - -17.7 / +73.7 / +73.8 / +313.1
     - -456.1 (85 endpoints)
     - 471 buffers
     - not run
     - n/a
     - 16,203

Records
-------

* sizing.rst: the first synthesis, the growth to placement and the choice
  of EQ_TAPS (P1 to P5).
* placement.rst: the placed design, its density map and timing (P5, P6).
