Run 10: clock report of the hand-off
====================================

This is the clock report of the final layout of run 10 (commit 07f210a),
as ``make handoff`` writes it to ``build/atu/handoff/clock_report_slow.txt``
and ``clock_report_fast.txt``. It was made by ``scripts/clock_report.tcl``
in OpenROAD on ``6_final.def`` with the parasitics of the hand-off
(``atu_slow.spef``, ``atu_fast.spef``) and the functional SDC. A latency is
the late arrival of the rising edge after the ``core_clk`` pin, with the 5%
derates of the SDC.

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
     - 28.8 ps
     - 23.3 ps
   * - Skew within ``cfg_clk``
     - 60 ps
     - 6.8 ps
     - 7.8 ps
   * - Skew between ``core_clk`` and ``cfg_clk``
     - 60 ps
     - 28.8 ps
     - 23.3 ps
   * - Insertion delay of ``core_clk``
     - 380 ps at SS
     - 235.4 ps
     - 155.2 ps
   * - Insertion delay of ``cfg_clk``
     - 450 ps at SS
     - 223.9 ps
     - 145.7 ps

Both corners end with ``Result: PASS``. The lines of the slow report::

    Skew by domain
      domain     flops  SRAMs  earliest    latest    skew  skew limit  insertion limit
      core_clk   18933     21     206.5     235.4    28.8        60.0            380.0
      cfg_clk      318      0     217.2     223.9     6.8        60.0            450.0
      between    19251     21     206.5     235.4    28.8        60.0                -
    Port timing reference
    The port budgets count from the mean clock arrival at the registers (midway between
    early and late, macros and clock gates left out), here after the core_clk port.
    The neighbours time their side of each port with this latency at this corner.
      domain       mean latency  port registers  earliest    latest
      core_clk            198.8            1734     194.6     211.2
      cfg_clk             203.6              93     203.1     204.8
    Earliest and latest pins
      core_clk  g_bank[0].u_bank.valid[430]$_SDFF_PP0_/CLK (206.5), g_bank[1].u_bank.g_way[6].u_sram.u_macro/clk (235.4)
      cfg_clk   u_context_table.context_valid[116]$_DFFE_PP_/CLK (217.2), u_context_table.context_valid[8]$_DFFE_PP_/CLK (223.9)
      between   g_bank[0].u_bank.valid[430]$_SDFF_PP0_/CLK (206.5), g_bank[1].u_bank.g_way[6].u_sram.u_macro/clk (235.4)

The SRAM clock pins arrive from 225.1 to 235.4 ps at SS (146.2 to 155.2 ps
at FF), against 206.5 ps for the earliest flop, so the SRAMs still set the
skew of ``core_clk``. Every SRAM now hangs on a register leaf of its own,
within 22 um of the leaf's driver, and the skew at SS is 10.8 ps smaller
than in run 06.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 06
     - Run 10
   * - Skew within ``core_clk``
     - 39.6 ps
     - 28.8 ps
   * - Skew within ``cfg_clk``
     - 6.2 ps
     - 6.8 ps
   * - Insertion delay of ``core_clk``
     - 245.3 ps
     - 235.4 ps
   * - Insertion delay of ``cfg_clk``
     - 225.4 ps
     - 223.9 ps
   * - Mean latency of the ``core_clk`` port registers
     - 196.5 ps
     - 198.8 ps
