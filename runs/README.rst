Runs
====

Each run that decided something has a record of its own, linked from its row. Slack
is at the slow corner (1.08 V, 125 C) in mode ``func`` with 5% OCV, and area
counts standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `placement_first_pass <placement_first_pass.rst>`_, netlist ``158e35495111``
     - detailed placement
     - -1.231 (core_clk +0.258)
     - -1.231
     - -0.678 (ideal clocks)
     - 0.099 (global placement)
     - not routed
     - 1,667,374 (54.5%)
   * - Placement of netlist ``a653255f21c6``
     - detailed placement
     - +0.005
     - 0.000
     - -0.669 (ideal clocks)
     - 0.100 (global placement)
     - not routed
     - 1,667,835 (54.5%)
