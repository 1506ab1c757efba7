Run 12: clock report of the hand-off
====================================

This is the clock report of the final layout of run 12 (commit b99243d),
as ``make handoff`` writes it to ``build/atu/handoff/clock_report_slow.txt``
and ``clock_report_fast.txt``. It was made by ``scripts/clock_report.tcl``
in OpenROAD on ``6_final.def`` with the parasitics of the hand-off
(``atu_slow.spef``, ``atu_fast.spef``) and the functional SDC. A latency is
the late arrival of the rising edge after the ``core_clk`` pin, with the 5%
derates of the SDC. From this release the report also lists every clock
gate and the flops behind the register gates.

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
     - 34.7 ps
     - 29.7 ps
   * - Skew within ``cfg_clk``
     - 60 ps
     - 12.5 ps
     - 13.6 ps
   * - Skew between ``core_clk`` and ``cfg_clk``
     - 60 ps
     - 34.7 ps
     - 29.7 ps
   * - Skew over the gated flops of ``core_clk``
     - 60 ps
     - 29.3 ps
     - 29.7 ps
   * - Insertion delay of ``core_clk``
     - 380 ps at SS
     - 246.7 ps
     - 166.6 ps
   * - Insertion delay of ``cfg_clk``
     - 450 ps at SS
     - 236.9 ps
     - 153.5 ps
   * - Worst clock-gate enable slack, setup
     - >= 0
     - +19.2 ps
     - +382.6 ps
   * - Worst clock-gate enable slack, hold
     - >= 0
     - +131.4 ps
     - +67.7 ps

Both corners end with ``Result: PASS``. The lines of the slow report::

    Skew by domain
      domain     flops  SRAMs  earliest    latest    skew  skew limit  insertion limit
      core_clk   18934     21     212.0     246.7    34.7        60.0            380.0
      cfg_clk      318      0     224.4     236.9    12.5        60.0            450.0
      between    19252     21     212.0     246.7    34.7        60.0                -

    Gated endpoints
    Flops behind a register clock gate, against the whole domain above.
      domain     flops  earliest    latest    skew
      core_clk   12663     212.0     241.3    29.3
      cfg_clk      119     227.7     236.0     8.3

    Port timing reference
    The port budgets count from the mean clock arrival at the registers (midway between
    early and late, macros and clock gates left out), here after the core_clk port.
    The neighbours time their side of each port with this latency at this corner.
      domain       mean latency  port registers  earliest    latest
      core_clk            206.9            1726     198.2     222.9
      cfg_clk             211.5              94     206.5     211.7

    Earliest and latest pins
      core_clk  g_bank[1].u_bank.write_way[0]$_DFF_P_/CLK (212.0), g_bank[1].u_bank.g_way[7].u_sram.u_macro/clk (246.7)
      cfg_clk   u_cfg.write_data[8]$_DFFE_PP_/CLK (224.4), u_context_table.context_valid[108]$_DFFE_PP_/CLK (236.9)
      between   g_bank[1].u_bank.write_way[0]$_DFF_P_/CLK (212.0), g_bank[1].u_bank.g_way[7].u_sram.u_macro/clk (246.7)

    Result: PASS

Clock gates
-----------

The layout holds 316 clock gates: the ``cfg_clk`` divider and 315 register
gates. The divider drives the 199 ``cfg_clk`` flops that have no gate of
their own, and 119 sit behind a second gate. The largest register group,
a bank's stage 4 registers, has 103 flops behind one gate, and the
smallest, a response slot's tag, has 8. The tree builder places buffers
below a gate where its group needs them, and the repairs sized the gates
from ``ICGx1`` up to ``ICGx8DC`` (100 ``ICGx2``, 123 ``ICGx8DC``).

The enables with the least setup slack at SS are those of the large-page
cache entries, whose enable is the refill of the entry that matches the
answer, a 26-bit compare after flops (lines of the slow report)::

    gate                                         cell        fanout    setup     hold out slew pin slew
    g_port[2].u_port.g_large[11].u_gate.u_cell   ICGx2       46       19.2    314.0     18.0     19.1
    g_port[0].u_port.g_large[2].u_gate.u_cell    ICGx8DC     46       23.0    284.3     44.5     19.5
    g_port[2].u_port.g_large[2].u_gate.u_cell    ICGx2       46       24.9    264.1     17.4     14.1
    g_port[1].u_port.g_delay[0].u_gate.u_cell    ICGx8DC     54       27.7    236.2     44.1     15.3

The worst slew at a gate output is 54.8 ps at SS (``g_port[2]``'s delay
stage 2), and the worst at a flop behind a gate is 38.1 ps at SS. Sign-off
holds every clock pin to 60 ps at the typical corner.

Against run 11
--------------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 11
     - Run 12
   * - Skew within ``core_clk``
     - 30.7 ps
     - 34.7 ps
   * - Skew within ``cfg_clk``
     - 6.1 ps
     - 12.5 ps
   * - Insertion delay of ``core_clk``
     - 236.6 ps
     - 246.7 ps
   * - Insertion delay of ``cfg_clk``
     - 224.1 ps
     - 236.9 ps
   * - Mean latency of the ``core_clk`` port registers
     - 198.1 ps
     - 206.9 ps
   * - Clock gates
     - 1
     - 316
   * - Clock buffers of the tree
     - 864
     - 1,328
   * - Clock wire of the tree
     - 23,173 um
     - 58,390 um

The gated groups spread over the middle band with their data, so the tree
below the gates is longer than run 11's tree over the same flops. The SRAM
clock pins still arrive last (234.9 to 246.7 ps at SS, 152.4 to 165.3 ps at
FF) and set the skew of ``core_clk``.
