Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with the
specification's 0.375 ns setup uncertainty and 5% derates; before the clock
tree, clocks are ideal and wires are estimated. SRAM figures rest on the
macro's typical-only model and are estimates. Each run's record is the
``.rst`` of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``mor_sector_place``
     - 5412d8c
     - ``mor_sector``
     - placement, global route probe
     - +0.794
     - 0
     - +0.265
     - 7 tracks on 6 edges
     - not run
     - die 707.48 x 361.76 um, cells 134,864 um2 (55.2% with taps)
   * - ``mor_top_place``
     - 8374764
     - ``mor_top``
     - placement, global route probe
     - +1.114
     - 0
     - +0.167
     - 67 tracks
     - not run
     - die 2,200 x 2,150 um, cells 242,071 um2 (22,769 cells)
