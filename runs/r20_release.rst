Run 20: release 2.2, make signoff of both layouts and the release run
=====================================================================

``make signoff`` ran on commit e1b8ddd, cloned afresh into a folder of its
own with an empty build folder, at eight threads, beside DRC draws of the
ECO layout and, from its own scripts on, a CI run.

Both layouts
------------

The run found 79 GB free on the build disk and went on. By the clock it
took:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - synthesis and the flow to the release 2.1 GDS
     - 01:08
     - 01:12
   * - the patched copy, its synthesis and the ECO to its GDS
     - 01:12
     - 01:15
   * - the hand-off views of the ECO layout
     - 01:15
     - 01:20
   * - ``signoff run signoff/atu.toml --record`` (35 min 24 s)
     - 01:20
     - 01:56
   * - ``signoff run signoff/atu_eco.toml --record`` (32 min 12 s)
     - 01:56
     - 02:28

Both layouts are those of earlier builds bit for bit. The release 2.1
layout has DEF SHA-1 a703a074 and GDS SHA-256 ae79ee5b, as in runs 17 and
18, so ``make final`` still builds it from the frozen RTL, constraints and
scripts. The ECO layout has DEF SHA-1 0641cf84 and GDS SHA-256 263ec510, as
in the last build of run 19. The ECO stage's log::

    spare_eco: joining spare_logic_no_and_nor.v, 754 ps estimated to the ports, 1104 um of wire
    spare_eco: 30 spares used from 9 clusters (spare_band14, spare_band15, spare_band5, spare_band6,
    spare_band7, spare_band8, spare_south2, spare_south3, spare_south4), at most 66.8 um from the
    cells that each joins
    spare_eco: 69 nets changed, 28 of them new
    netlist_diff: 28 nets new, 0 gone, 41 with other pins, 69 in all
    spare_route: 67 nets routed, 0 router violations, 0 unrouted
    spare_final: 518 spares, 30 used and 488 free

Sign-off of release 2.1 (``signoff/atu.toml``)::

    PASS  equiv        6 of 6 items passed, 338 s
    PASS  slack        42 of 42 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  mutants      2 of 2 items passed, 1756 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rebuilt check moved to the ECO's configuration with the views, so the
base has one check fewer than in run 18. Its figures equal run 18's.

Sign-off of release 2.2 (``signoff/atu_eco.toml``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 170 s
    PASS  frozen       11 of 11 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 414 s
    PASS  rtl          6 of 6 items passed, 525 s
    PASS  lvs          7 of 7 items passed, 538 s
    PASS  electrical   13 of 13 items passed, 755 s
    PASS  slack        42 of 42 items passed, 766 s
    PASS  routing      6 of 6 items passed, 1431 s
    PASS  ir           2 of 2 items passed, 1503 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atu_eco: 30 passed; not applicable: antenna, levels, faults, record

The mutation lines of both runs are the same::

    all      29 of 30 caught (96.7%, at least 85)
    control  19 of 20 caught (95%, at least 70)
    survivor 12 (all): rtl/atu_clock_gate.sv:12: ... test_enable stuck at 1 at pin SE of u_walker.u_context_gate.u_cell
    survivor 97 (control): rtl/atu_cfg.sv:329 of the patched copy (319 of release 2.1): u_cfg.fault_clear_seen inverted

The ECO run's draw took four mutants from the patched slave, all outside
the new lines, and no mutant of the response decoders survived. Five hand
mutants of the new lines each fail the patched register run
(``tests/cases/eco_mutants.sh``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 2.1
     - Release 2.2
   * - Setup at SS, both modes
     - +34.6 ps
     - +37.6 ps
   * - Hold at FF, both modes
     - +4.2 ps
     - +4.2 ps (+4.175 against +4.227)
   * - Hold at SS
     - +24.6 ps
     - +24.6 ps
   * - ``csr_rresp[1]`` and ``csr_bresp[1]`` at SS
     - constant, not timed
     - +134.3 and +155.6 ps
   * - ``csr_rresp[1]`` and ``csr_bresp[1]`` at FF, setup
     - constant, not timed
     - +476.1 and +485.1 ps
   * - Nets rerouted
     - none
     - 69, as derived
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Wire length
     - 1,088,316 um
     - 1,090,890 um (+2,574 um, of it +1,201 on M5 and +786 on M6)
   * - Vias
     - 1,513,636
     - 1,514,596
   * - Router violations
     - 0
     - 0
   * - Global-route overflow (own routed check)
     - 20 at the first route, 13 at the end
     - unchanged, and 0 in the ECO's route
   * - IR drop, VDD and VSS
     - 0.95% (6.64 mV) and 2.05% (14.37 mV)
     - 0.95% (6.64 mV) and 2.05% (14.37 mV)
   * - Power on the workload
     - 214.836 mW
     - 214.838 mW
   * - Core_clk skew and insertion at SS (own clock report)
     - 31.1 ps and 266.3 ps
     - 31.1 ps and 266.3 ps
   * - DRC, default draw
     - pass, 105 windows
     - pass, 105 windows

Setup at SS rose by 3.0 ps on the same path, from ``wm_arready`` to
``u_walker.walk[3][11]``, whose cells and wires the ECO does not touch.
Sign-off times an input from the clock arrival of one register at the mean,
and that register differs between the two layouts (arrival 250.1 ps in
release 2.1, 246.0 ps in 2.2), since the held address registers now start
port paths. Hold at FF is at the walk cache's SRAM write data, as in
release 2.1, and moved by 0.05 ps with the re-extracted parasitics.

Own scripts
-----------

``make signoff-own`` on the release 2.1 layout passed as in run 18, and
``make signoff-own-eco`` on the ECO layout passed every script and kept
case. The whole ``make signoff`` took 2 h 19 min (exit 0), with a peak of
15.0 GB for one process. On the ECO layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift, ECO netlist with the base's chain list
     - 16 chains of 26,276 flops, longest 1,643, all shift; the 74 spare
       flops on no chain, and the kept chain with a spare flop fails
   * - Four-state check, patched copy
     - 606 cycles, none with an unknown control output after the power-on
       reset, the cfg reset alone and the core reset alone, ``csr_rresp``
       and ``csr_bresp`` included; ID reads 41540401
   * - Clock reports, SS and FF
     - sinks as in the base (core_clk 26,036 flops and 37 SRAMs, cfg_clk
       318 flops, 74 spare flops); core_clk skew 31.1 and 30.5 ps,
       insertion 266.3 ps at SS; cfg_clk skew 10.6 and 6.6 ps, insertion
       251.6 ps (release 2.1: 10.5, 6.5 and 251.4 ps)
   * - Cell shares
     - 129,028 placed cells, 488 free spares (0.378%), the 30 used spares
       counted with the design's cells; hold buffers 2.84%, SLVT 7.41%
   * - Floorplan check on the ECO DEF
     - passed, largest row distance to a cluster 26.3 um (bound 27 um)
   * - Routed check, SS and FF
     - 0 router violations (the ECO route's report), 0 unrouted nets,
       overflow 0 in the ECO's route and the base's 20 and 13; setup
       +35.4 ps and hold +25.0 ps at SS, hold +4.5 ps at FF
   * - Spare count
     - 30 used and 488 free of 518, the used ones named; a used list
       without one spare fails as it must
   * - ``make equivalence-eco``
     - EQUIVALENT, with 518 spares of which 30 used; a netlist without
       one spare NAND fails as it must

DRC
---

The default draw of the ECO's sign-off run and the draws of seeds 21 to 33
(``signoff run signoff/atu_eco.toml --only drc --seed N -j 3``, each with
its own ``--out``, two at a time beside the runs above, 20 to 23 minutes
each) all passed, each with 14 or 15 stock rules unjudged. Together they
checked 390 distinct windows of 522 (``scripts/drc_windows.py``), as
release 2.1's draws did. The routing of the 69 changed nets crosses 73
windows, of which 55 were among them. The other 18, mostly at the south
edge beside the slave between x 170 and 280 um, were not checked::

    drc_windows: the listed nets cross 73 windows, 55 of them checked
    drc_windows: not checked: (17, 1) (17, 3) (18, 1) (19, 1) (19, 4) (22, 0) (22, 1) (23, 0)
    (23, 1) (23, 2) (23, 3) (23, 4) (24, 0) (24, 1) (24, 2) (24, 3) (27, 1) (27, 3)

The count fails on a net list that names a net the DEF lacks.

Release run
-----------

``signoff run signoff/atu_eco.toml --release -j 8 --out
build/signoff-eco-release`` on the same build, at commit e1b8ddd, took
31 min 53 s (03:32 to 04:04 by the clock, peak 15.0 GB for one process),
beside a CI run, and gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       11 of 11 items passed, 314 s
    PASS  slack        42 of 42 items passed, 637 s
    PASS  drc          3 of 3 items passed, 1709 s
    PASS  mutants      2 of 2 items passed, 1866 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atu_eco: 31 passed; not applicable: antenna, levels, faults

with the same mutation lines as above (29 of 30, 19 of 20, survivors 12 and
97) and figures equal to the recorded ones.

CI and a make fault
-------------------

CI on e1b8ddd, beside the own scripts above, passed 11 of its 12 steps in
22 min 38 s and failed the ECO's lock check, which ran alone: in a
checkout with no locked files beside it the command compares nothing and
fails a run that judges nothing. Commit a4d8642 runs the check with the
design check, after the patched copy is built, and CI on it passed all 13
steps in 21 min 33 s beside the release run (``runs/README.rst``).

The ECO's last stage copies the routed DEF, and the copy kept the routed
DEF's date, which is older than the stage's input record. Every later make
call that needed the ECO layout, such as ``make signoff-own-eco`` within
``make signoff``, therefore ran the stage again. The stage wrote the same
DEF and database each time, so the figures above stand. Commit 7d80bea
touches the DEF after the stage.
