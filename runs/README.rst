Runs
====

Each row is a run of the flow that decided something. Setup is at the
slow corner (SS), hold at the fast corner (FF), both by the router's own
timer unless the row says sign-off. Area is the standard-cell area without
macros. The records beside this file give the paths, the diagnosis and the
fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `01 <r01_trial_four_banks.rst>`_
     - 4
     - detailed placement (ideal clocks)
     - -276.9 ps
     - -675.7 ns
     - not run
     - not run
     - not run
     - 18,084 um2 (synthesis)
   * - `02 <r02_two_banks_first_route.rst>`_
     - 2
     - GDS, whole sign-off
     - +5.65 ps (sign-off +12.7 ps)
     - 0
     - +9.35 ps (sign-off +9.5 ps)
     - 0
     - 0
     - 15,505 um2
   * - `03 <r03_port_buffers.rst>`_
     - 2
     - GDS, whole sign-off
     - @R03_WNS@
     - 0
     - @R03_HOLD@
     - 0
     - 0
     - @R03_AREA@

``signoff.csv`` holds the main figures of the last whole sign-off run, for
the sign-off command's record check.
