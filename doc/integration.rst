Woodchuck-ATU integration notes
===============================

Each of the eight scale-up endpoints holds one copy of the ``atu`` layout.
These notes tell you what the endpoint must provide around it.

Views
-----

``make handoff`` builds the views that the endpoint reads. They are
written under ``build/atu/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``atu.gds``
   * - abstract
     - ``atu.lef``
   * - timing models
     - ``atu_slow.lib``, ``atu_fast.lib`` (one corner a session)
   * - netlist
     - ``atu.v``
   * - parasitics
     - ``atu.spef``
   * - constraints
     - ``atu_func.sdc``, ``atu_shift.sdc``

The timing models are written from an SDC without the input driving cells,
so that the endpoint's own drivers are timed against them.

Clock
-----

Drive ``core_clk`` at the middle of the south edge. The unit divides it by
two for its AXI4-Lite port and reports the phase on ``cfg_clk_phase``. If your
AXI4-Lite host runs on ``core_clk``, let it act only at the ends of core
cycles in which ``cfg_clk_phase`` is 1.

The port budgets count from the mean clock arrival at the unit's registers.
Give your side of each port a clock latency within the range that the clock
report of the signed-off layout states for each corner, and check hold at the
abutting DMA engines over that whole range, because the unit's minimum input
delay is 0.

Resets
------

Assert both resets together at power-on for at least 24 core cycles. Each
reset can be pulsed alone afterwards (8 core cycles for ``core_rst_n``, 8
``cfg_clk`` cycles for ``cfg_rst_n``). Reset the fabric port behind the walk
master together with ``core_rst_n``, and reset your AXI4-Lite host with
``cfg_rst_n`` only.

Power
-----

The unit's supply pins are on M9. The static IR figure assumes the bump
points listed in the sign-off configuration, and the unit's own drop adds to
the drop of the levels above it, so the 3% limit is shared between them.

Scan
----

The 16 chains enter on ``scan_in`` and leave on ``scan_out`` on the south
edge. Hold ``scan_mode`` and ``scan_en`` at 0 in functional mode. A chain can
invert the data that it shifts, so take each chain's polarity from the
stitched chain list (``build/atu/scan_chains.txt``).
