Run 06: clock report of the hand-off
====================================

This is the clock report of the final layout of run 06 (commit 8534506), as
``make handoff`` writes it to ``build/atu/handoff/clock_report_slow.txt`` and
``clock_report_fast.txt``. The layout of run 06 is the layout of run 05, with
the same final DEF. The report was made by ``scripts/clock_report.tcl`` in
OpenROAD on ``6_final.def`` with the parasitics of the hand-off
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
     - 39.6 ps
     - 31.7 ps
   * - Skew within ``cfg_clk``
     - 60 ps
     - 6.2 ps
     - 8.5 ps
   * - Skew between ``core_clk`` and ``cfg_clk``
     - 60 ps
     - 39.6 ps
     - 31.7 ps
   * - Insertion delay of ``core_clk``
     - 380 ps at SS
     - 245.3 ps
     - 162.3 ps
   * - Insertion delay of ``cfg_clk``
     - 450 ps at SS
     - 225.4 ps
     - 148.1 ps

Both corners end with ``Result: PASS``. The lines of the slow report::

    Skew by domain
      domain     flops  SRAMs  earliest    latest    skew  skew limit  insertion limit
      core_clk   18933     21     205.7     245.3    39.6        60.0            380.0
      cfg_clk      318      0     219.2     225.4     6.2        60.0            450.0
      between    19251     21     205.7     245.3    39.6        60.0                -

    Earliest and latest pins
      core_clk  u_crossbar.port_answer[208]$_DFF_P_/CLK (205.7), g_bank[0].u_bank.g_way[6].u_sram.u_macro/clk (245.3)
      cfg_clk   u_cfg.ctx_base[23]$_DFFE_PP_/CLK (219.2), u_context_table.context_valid[13]$_DFFE_PP_/CLK (225.4)
      between   u_crossbar.port_answer[208]$_DFF_P_/CLK (205.7), g_bank[0].u_bank.g_way[6].u_sram.u_macro/clk (245.3)

The latest pin at both corners is way 6 of bank 0 in the north strip, as in
run 04. The SRAM clock pins arrive from 222.4 to 245.3 ps at SS, against
205.7 ps for the earliest flop, so the SRAMs set the skew of ``core_clk``.
The tree was built anew on the grid of run 05, and it is 10.2 ps wider and
13.1 ps later at SS than that of run 04.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 04
     - Run 06
   * - Skew within ``core_clk``
     - 29.4 ps
     - 39.6 ps
   * - Skew within ``cfg_clk``
     - 6.3 ps
     - 6.2 ps
   * - Insertion delay of ``core_clk``
     - 232.2 ps
     - 245.3 ps
   * - Insertion delay of ``cfg_clk``
     - 216.8 ps
     - 225.4 ps
   * - Insertion delay at the SRAMs
     - 222.5 to 232.2 ps
     - 222.4 to 245.3 ps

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
     - 196.5 ps
     - 1,734
     - 190.3 ps
     - 211.3 ps
   * - ``core_clk``
     - FF
     - 130.0 ps
     - 1,734
     - 123.4 ps
     - 140.5 ps
   * - ``cfg_clk``
     - SS
     - 203.9 ps
     - 94
     - 201.3 ps
     - 204.4 ps
   * - ``cfg_clk``
     - FF
     - 133.4 ps
     - 94
     - 129.4 ps
     - 132.8 ps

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
     - 227.6 ps
     - 149.5 ps
   * - ``g_bank[0].u_bank.g_way[1].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 224.8 ps
     - 146.7 ps
   * - ``g_bank[0].u_bank.g_way[2].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 229.0 ps
     - 151.4 ps
   * - ``g_bank[0].u_bank.g_way[3].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 228.7 ps
     - 150.6 ps
   * - ``g_bank[0].u_bank.g_way[4].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 233.2 ps
     - 155.6 ps
   * - ``g_bank[0].u_bank.g_way[5].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 233.3 ps
     - 155.6 ps
   * - ``g_bank[0].u_bank.g_way[6].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 245.3 ps
     - 162.3 ps
   * - ``g_bank[0].u_bank.g_way[7].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 243.8 ps
     - 160.7 ps
   * - ``g_bank[1].u_bank.g_way[0].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 228.7 ps
     - 151.4 ps
   * - ``g_bank[1].u_bank.g_way[1].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 228.0 ps
     - 150.2 ps
   * - ``g_bank[1].u_bank.g_way[2].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 225.4 ps
     - 147.8 ps
   * - ``g_bank[1].u_bank.g_way[3].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 222.4 ps
     - 143.5 ps
   * - ``g_bank[1].u_bank.g_way[4].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 228.9 ps
     - 151.0 ps
   * - ``g_bank[1].u_bank.g_way[5].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 228.6 ps
     - 151.3 ps
   * - ``g_bank[1].u_bank.g_way[6].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 226.8 ps
     - 150.3 ps
   * - ``g_bank[1].u_bank.g_way[7].u_sram.u_macro``
     - ``fakeram7_128x64``
     - 224.2 ps
     - 148.1 ps
   * - ``u_context_table.u_sram.u_macro``
     - ``fakeram7_128x64``
     - 231.4 ps
     - 154.4 ps
   * - ``u_walk_cache.g_way[0].u_sram.u_macro``
     - ``fakeram_256x64``
     - 237.7 ps
     - 159.8 ps
   * - ``u_walk_cache.g_way[1].u_sram.u_macro``
     - ``fakeram_256x64``
     - 237.0 ps
     - 158.6 ps
   * - ``u_walk_cache.g_way[2].u_sram.u_macro``
     - ``fakeram_256x64``
     - 227.0 ps
     - 148.3 ps
   * - ``u_walk_cache.g_way[3].u_sram.u_macro``
     - ``fakeram_256x64``
     - 227.2 ps
     - 148.3 ps

Sign-off figures
----------------

The clock check of the sign-off command extracts the parasitics afresh. Its
figures below come from the sign-off of run 05, which timed the same layout.
It passed, with every clock pin under the 60 ps slew limit (59.3 ps at
worst, at the typical corner) and the port registers of ``core_clk`` within
14.8 ps of their mean at SS. Its mean arrivals lie 1.0 to 1.6 ps later than
those of this report.

::

    pass  port_skew/func/SS/core_clk 0.014826 ns (at most 0.04165), g_port[0].u_port.slot_tag[47]$_DFFE_PP_/CLK at 0.2123, mean 0.1975; 0 of 1734 port registers over
    pass  port_skew/func/SS/cfg_clk 0.0026143 ns (at most 0.0833), u_cfg.write_data[7]$_DFFE_PP_/CLK at 0.2029, mean 0.2055; 0 of 94 port registers over
    pass  slew/func/TT 59.337 ps (at most 60), g_bank[0].u_bank.clear_ways[6]$_DFF_P_/CLK; 0 of 19251 pins over

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean latency, this report
     - Mean arrival, sign-off of run 05
   * - ``core_clk``
     - SS
     - 196.5 ps
     - 197.5 ps
   * - ``core_clk``
     - FF
     - 130.0 ps
     - 131.1 ps
   * - ``cfg_clk``
     - SS
     - 203.9 ps
     - 205.5 ps
   * - ``cfg_clk``
     - FF
     - 133.4 ps
     - 134.9 ps

Not checked
-----------

The clock check of the whole sign-off of run 06 had not finished when this
report was taken, so its figures for run 06 itself were not read. The
insertion delays at the SRAMs, and the skews that include them, count no
internal clock delay and are estimates.
