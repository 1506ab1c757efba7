Run 11: clock report of the hand-off
====================================

This is the clock report of the final layout of run 11 (commit 29b776f),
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
     - 30.7 ps
     - 23.1 ps
   * - Skew within ``cfg_clk``
     - 60 ps
     - 6.1 ps
     - 7.2 ps
   * - Skew between ``core_clk`` and ``cfg_clk``
     - 60 ps
     - 30.7 ps
     - 23.1 ps
   * - Insertion delay of ``core_clk``
     - 380 ps at SS
     - 236.6 ps
     - 156.1 ps
   * - Insertion delay of ``cfg_clk``
     - 450 ps at SS
     - 224.1 ps
     - 145.0 ps

Both corners end with ``Result: PASS``. The lines of the slow report::

    Skew by domain
      domain     flops  SRAMs  earliest    latest    skew  skew limit  insertion limit
      core_clk   18933     21     205.9     236.6    30.7        60.0            380.0
      cfg_clk      318      0     218.0     224.1     6.1        60.0            450.0
      between    19251     21     205.9     236.6    30.7        60.0                -
    Port timing reference
    The port budgets count from the mean clock arrival at the registers (midway between
    early and late, macros and clock gates left out), here after the core_clk port.
    The neighbours time their side of each port with this latency at this corner.
      domain       mean latency  port registers  earliest    latest
      core_clk            198.1            1734     193.2     216.4
      cfg_clk             204.2              93     203.5     205.5
    Earliest and latest pins
      core_clk  g_bank[0].u_bank.lru[340]$_SDFF_PP0_/CLK (205.9), g_bank[1].u_bank.g_way[4].u_sram.u_macro/clk (236.6)
      cfg_clk   u_context_table.context_valid[47]$_DFFE_PP_/CLK (218.0), u_cfg.csr_rdata[17]$_DFFE_PP_/CLK (224.1)
      between   g_bank[0].u_bank.lru[340]$_SDFF_PP0_/CLK (205.9), g_bank[1].u_bank.g_way[4].u_sram.u_macro/clk (236.6)

The SRAM clock pins arrive from 223.8 to 236.6 ps at SS (145.2 to 156.1 ps
at FF), against 205.9 ps for the earliest flop, so the SRAMs still set the
skew of ``core_clk``. The tree is built by the same settings as in run 10;
the figures moved with the placement.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 10
     - Run 11
   * - Skew within ``core_clk``
     - 28.8 ps
     - 30.7 ps
   * - Skew within ``cfg_clk``
     - 6.8 ps
     - 6.1 ps
   * - Insertion delay of ``core_clk``
     - 235.4 ps
     - 236.6 ps
   * - Insertion delay of ``cfg_clk``
     - 223.9 ps
     - 224.1 ps
   * - Mean latency of the ``core_clk`` port registers
     - 198.8 ps
     - 198.1 ps
