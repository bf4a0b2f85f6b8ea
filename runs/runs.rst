Runs
====

One row per run that reached a stage worth recording. Setup and hold are at
the slow and fast corners with the derates and uncertainty of the
constraints. Before the clock tree the clocks are ideal, so hold is not yet
meaningful. Area is the placed standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - trial-1
     - 2602214
     - detailed placement
     - +0.812
     - 0.000
     - -0.690 (ideal clocks)
     - not routed
     - not routed
     - 636,838

Records
-------

- :doc:`trial-1`: first full-size synthesis, the choice of ``LANES`` and the
  first placement.
