Woodchuck-ATU release 1.0
=========================

Release 1.0 hands the two-bank Woodchuck-ATU layout to chip integration.
Its figures come from run 06, a whole ``signoff run`` on commit 8534506,
built from a clean checkout by ``make signoff``. The verdict of that run
was ``SIGNOFF PASS`` (29 checks passed, the rest not applicable), and the
project's own scripts passed on the same layout. With the release bars
(``signoff run --release``), the same checkout at commit 29b857d, whose
layout inputs are unchanged, also gave ``SIGNOFF PASS`` (30 checks passed,
the rest not applicable). Both runs are recorded in ``runs/r06_signoff.rst``.

Views handed over
-----------------

``make handoff`` builds every view from the routed database of that run.
The integration notes (Woodchuck-ATU integration notes) say how each one
was checked.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - GDS
     - ``build/atu/handoff/atu.gds``
     - no, built by make
   * - LEF abstract
     - ``views/atu.lef``
     - yes, held to the build by sign-off
   * - Liberty timing model, SS and FF
     - ``views/atu_slow.lib``, ``views/atu_fast.lib``
     - yes, held to the build by sign-off
   * - Netlist
     - ``build/atu/handoff/atu.v``
     - no, built by make
   * - SPEF, SS and FF
     - ``build/atu/handoff/atu_slow.spef``, ``atu_fast.spef``
     - no, built by make
   * - SDC, functional and scan shift modes
     - ``build/atu/handoff/atu_func.sdc``, ``atu_shift.sdc``
     - no, built by make
   * - Clock report, SS and FF
     - ``build/atu/handoff/clock_report_slow.txt``, ``clock_report_fast.txt``
     - excerpt in ``runs/r06_clock_report.rst``

Known limits
------------

- The unit is built at two TLB banks, so it serves two translations a
  cycle on conflict-free hits. Four banks synthesized to 129,770 cells,
  beyond what one sign-off level fits on the build machine.
- The SRAM views are typical-only and are derated by 10% at both corners.
  Their Liberty views state no internal clock delay, so the SRAM clock pins
  count none in the skew and insertion figures. Every timing and clock
  figure that passes through an SRAM is therefore an estimate.
- The static IR figure rests on an assumed bump array (the specification,
  Bump array) and on assumed SRAM power (1.2 mW for each 128x64 and 2.0 mW
  for each 256x64), and is an estimate.
- The Liberty model is pessimistic on setup and hold by up to 18.5 ps
  against the routed design. It carries the 5% derates on its checks but not on
  its clock-to-output arcs.
- One mutant of the 30 survives: a reset value of a walk-cache lookup flag
  that lives for one cycle in which nothing reads it, so no port can show
  it.
- The abstract blocks M1 to M9 over the whole block apart from the
  keep-out, so the monitor's wiring must reach the keep-out from above M9.
- Global routing ends with 365 tracks of overflow (312 on M6), all on gcell
  edges that still have free tracks, in the channels between the
  walk-cache SRAMs. The router clears it with no violation. A trial with
  half the via stacks over the SRAMs did not lower it (run 07).

Open items
----------

``signoff/pending`` is empty. The one open finding is review row P5 (the
specification's review table): grid shapes on the north and south edge
rails reach 27 nm past the outline, which the abstract does not show.
Pulling the rows in needs a new layout and sign-off, so release 1.0 keeps
them, and the integration notes ask for 0.1 um of clearance at those
edges.
