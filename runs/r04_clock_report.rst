Run 04: clock report of the hand-off
====================================

This is the clock report of the final layout of run 04, as ``make handoff``
writes it to ``build/atu/handoff/clock_report_slow.txt`` and
``clock_report_fast.txt``. It was made by ``scripts/clock_report.tcl`` in
OpenROAD on ``6_final.def`` with the parasitics of the hand-off
(``atu_slow.spef``, ``atu_fast.spef``) and the functional SDC. A latency is
the late arrival of the rising edge after the ``core_clk`` pin, with the 5%
derates of the SDC. No whole sign-off has run on this layout, so the
sign-off command's own clock figures for it are not known.

The SRAM views state no internal clock delay, so every SRAM clock pin counts
0 ps of it. The SRAM views are typical-only and carry a 10% derate at both
corners, so the SRAM figures below are estimates.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Skew within ``core_clk``
     - 60 ps
     - 29.4 ps
     - 24.8 ps
   * - Skew within ``cfg_clk``
     - 60 ps
     - 6.3 ps
     - 6.5 ps
   * - Skew between ``core_clk`` and ``cfg_clk``
     - 60 ps
     - 29.4 ps
     - 24.8 ps
   * - Insertion delay of ``core_clk``
     - 380 ps at SS
     - 232.2 ps
     - 153.6 ps
   * - Insertion delay of ``cfg_clk``
     - 450 ps at SS
     - 216.8 ps
     - 139.0 ps

Both corners end with ``Result: PASS``. The lines of the slow report::

    Skew by domain
      domain     flops  SRAMs  earliest    latest    skew  skew limit  insertion limit
      core_clk   18933     21     202.8     232.2    29.4        60.0            380.0
      cfg_clk      318      0     210.5     216.8     6.3        60.0            450.0
      between    19251     21     202.8     232.2    29.4        60.0                -

    Earliest and latest pins
      core_clk  u_walk_cache.valid[31]$_SDFFE_PP0P_/CLK (202.8), g_bank[0].u_bank.g_way[6].u_sram.u_macro/clk (232.2)
      cfg_clk   u_context_table.context_valid[59]$_DFFE_PP_/CLK (210.5), u_cfg.command_base[18]$_DFFE_PP_/CLK (216.8)

The latest pin at both corners is an SRAM of bank 0 in the north strip. The
SRAM clock pins arrive from 222.5 to 232.2 ps at SS, against 202.8 ps for
the earliest flop. Run 03 had 42.9 ps of skew and 244.7 ps of insertion on
``core_clk`` at SS.

Port timing reference
---------------------

The port budgets count from the mean clock arrival at the registers, taken
midway between early and late, without the SRAMs and clock gates. The report
gives it after the ``core_clk`` pin, with the spread of the registers that
sit on port paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean latency
     - Port registers
     - Earliest
     - Latest
   * - ``core_clk``
     - SS
     - 193.1 ps
     - 1,735
     - 187.9 ps
     - 206.7 ps
   * - ``core_clk``
     - FF
     - 126.5 ps
     - 1,735
     - 121.8 ps
     - 137.5 ps
   * - ``cfg_clk``
     - SS
     - 196.3 ps
     - 94
     - 195.2 ps
     - 198.0 ps
   * - ``cfg_clk``
     - FF
     - 126.0 ps
     - 94
     - 124.6 ps
     - 127.9 ps

Insertion delay at each SRAM
----------------------------

Every SRAM is on ``core_clk``. The internal delay is 0 ps in each row, so the
insertion equals the latency at the clock pin.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - SS
     - FF
   * - ``g_bank[0].u_bank.g_way[0].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 224.5 ps
     - 148.2 ps
   * - ``g_bank[0].u_bank.g_way[1].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 225.2 ps
     - 149.0 ps
   * - ``g_bank[0].u_bank.g_way[2].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 227.5 ps
     - 149.5 ps
   * - ``g_bank[0].u_bank.g_way[3].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 228.4 ps
     - 150.0 ps
   * - ``g_bank[0].u_bank.g_way[4].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 227.5 ps
     - 150.7 ps
   * - ``g_bank[0].u_bank.g_way[5].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 229.3 ps
     - 152.8 ps
   * - ``g_bank[0].u_bank.g_way[6].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 232.2 ps
     - 153.6 ps
   * - ``g_bank[0].u_bank.g_way[7].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 231.3 ps
     - 153.1 ps
   * - ``g_bank[1].u_bank.g_way[0].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 223.6 ps
     - 145.9 ps
   * - ``g_bank[1].u_bank.g_way[1].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 223.2 ps
     - 145.2 ps
   * - ``g_bank[1].u_bank.g_way[2].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 226.5 ps
     - 147.8 ps
   * - ``g_bank[1].u_bank.g_way[3].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 224.0 ps
     - 145.4 ps
   * - ``g_bank[1].u_bank.g_way[4].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 225.6 ps
     - 147.6 ps
   * - ``g_bank[1].u_bank.g_way[5].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 224.7 ps
     - 146.5 ps
   * - ``g_bank[1].u_bank.g_way[6].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 224.6 ps
     - 145.3 ps
   * - ``g_bank[1].u_bank.g_way[7].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 223.1 ps
     - 143.9 ps
   * - ``u_context_table.u_sram.u_macro``
     - ``fakeram7_128x64``
     - 222.5 ps
     - 145.9 ps
   * - ``u_walk_cache.g_way[0].u_sram.u_macro``
     - ``fakeram_256x64``
     - 224.9 ps
     - 147.3 ps
   * - ``u_walk_cache.g_way[1].u_sram.u_macro``
     - ``fakeram_256x64``
     - 225.5 ps
     - 148.5 ps
   * - ``u_walk_cache.g_way[2].u_sram.u_macro``
     - ``fakeram_256x64``
     - 225.2 ps
     - 146.4 ps
   * - ``u_walk_cache.g_way[3].u_sram.u_macro``
     - ``fakeram_256x64``
     - 222.6 ps
     - 144.8 ps

Not checked
-----------

The report reads the flow's own extraction. Sign-off extracts the
parasitics afresh, and its figures for this layout were not taken.
