Run 17: spare cells, rail-end feeds and the survivor cases
==========================================================

Commits a4a1763 to 0ab36b4. The RTL, the outline, the macro places, the
pins and the clock structure are those of release 2.0 (commit 5ece2c5).
Synthesis gives its netlist again (110,029 cells, 26,280 registers). Three
changes went in side by side, each first built in a folder of its own at
five threads, and were then joined and built at eight threads in
``build/atu``:

- the four directed cases against the mutants that survived at four banks
  (``tb/atu_tb.sv``, ``tests/cases/directed_mutants.sh``);
- a feed at every rail end fed from one side (``flow/pdn.tcl``,
  specification, Rail end feeds);
- 518 spare cells in 37 clusters (``flow/spares.tcl``, specification,
  Spare cells), with the scan, cell-share, clock, routed and equivalence
  scripts finding them by the prefix ``spare_``.

Survivor cases
--------------

The four cases of the record of run 15 were written again from the
specification and the reference model, as a run of their own
(``+test=directed``, with its own watchdog of 30,000 cycles counted from its
start). The sign-off command takes at most twelve bench runs, and the list
already holds twelve, so the sign-off list runs the cases after the
shortest run, the starve run (``+test=starve +directed +banks=4``); the
starve part still ends at cycle 450 under the run's 40,000-cycle watchdog.
The testbench file only gained lines (414; ``git diff 5ece2c5 --
tb/atu_tb.sv`` shows no removed or changed line).

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Cycles
     - On the mutant's RTL copy
   * - ``merge_va35`` (mutant 0)
     - three misses of bank 2 on one port, the third (page A, VA[35] = 1)
       held at its leaf read; B = A with VA[35] clear and A again; B gets
       its own translation, A its own twice, each leaf is read once
     - 230
     - ``page with VA[35] clear: got ... pa 0fd4b00048, expected ... pa
       0fd4b10048``
   * - ``lru_root`` (mutant 19)
     - bank 3 set 23 filled, hits on ways 7 down to 0, a ninth page: the
       victim that the specification's pseudo-LRU gives (way 7) walks, and
       the other seven still hit
     - 603
     - ``way 3 still hits: expected a hit, but the walk master made 1
       reads``
   * - ``bypass_permission`` (mutant 26)
     - eight misses to one writable page of bank 1 share one walk; then,
       0 to 14 cycles after the walk's data, a read and a write to a new
       read-only page: every write gets a permission fault
     - 790
     - ``write 0 cycles after the walk's data: got status 0 ..., expected
       status 2``
   * - ``lru_every_set`` (mutant 92)
     - every set of bank 2 filled and touched 4, 5, 6, 7, 0, 1, 2, 3, then
       hits on ways 5 and 6 and two refills set after set; every page that
       the model keeps still hits
     - 17,854
     - ``bank 2 set 57: way 7 walked, so a refill replaced it against the
       pseudo-LRU``

All twelve bench runs pass at four banks, the starve run with the cases in
19,927 cycles, and ``+test=directed`` alone takes 19,513 cycles at four and
at two banks (at two, each case takes its bank modulo two).
``tests/cases/directed_mutants.sh`` now runs all nine directed cases on
their mutant copies and each was caught. The sign-off function group on the
same testbench (``--only lock,design,bench,coverage,mutants``) gave::

    PASS  mutants      2 of 2 items passed, 503 s
      all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
      control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
      survivor 12 (all): rtl/atu_clock_gate.sv:12: ... test_enable stuck at 1 at pin SE of u_walker.u_context_gate.u_cell
      survivor 97 (control): rtl/atu_cfg.sv:319: u_cfg.fault_clear_seen inverted

Survivors 12 and 97 keep their explanations, and no short test was added
for either. 12 holds the walker's context-read gate open; the context index
and slot are read only in the cycle after they load, so an open gate
changes no output while ``scan_en`` is 0. 97 makes the fault-log clear act
one core cycle later, still within the clear's ``cfg_clk`` cycle, and the
interface does not fix when a clear acts against a fault that arrives in
that cycle, so no test written from the specification can tell the two
apart.

Weaknesses of the cases: the netlist mutant 92 names no set, and the RTL
copy puts it in set 57 (copies at sets 0, 1, 100 and 127 were also caught
and not kept); ``lru_every_set`` relies on each set's refill following
another set's, so a mutant in the set where bank 2's miss queue rests
between refills was not tried on its own; a root bit stuck at 0 is checked
only in bank 3 set 23, every set of bank 2 and bank 1 set 118; and
``bypass_permission`` bites only if the eighth miss reaches the last
miss-queue entry, which the caught mutant shows but the case does not
check itself.

Rail-end feeds
--------------

The worst VSS point of release 2.0, 18.0 mV at a clock leaf buffer 1.4 um
from the tip of a 5.85 um rail end, came from the part of a rail beyond the
last M7 strap of its net, fed from one side. The grid stage now gives every
end longer than half its net's strap pitch (3.392 um) an M7 feed; the rule,
the sizes and the list of ends stand in the specification (Rail end
feeds). On this layout that is 15 feeds for 1,261 VDD ends (1,261 rail
stacks, 94 M7 to M8 vias) and 13 for 976 VSS ends (988 stacks, 74 vias),
with no via on the other net; 33 M8 straps that stopped short of a feed
were lengthened to it. The longest end left is 3.256 um on VSS and 2.604 um
on VDD. ``make floorplan-check`` holds the stage to two kept faults, a feed
stack moved onto the other net and a feed without its M8 via, and both
fail as they must.

Built alone at five threads, the feeds gave at sign-off (``--only
grid,ir,routing,lvs`` and ``--only drc``, default draw)::

    ir       drop/VDD  1.1801 % (at most 3), 8.26 mV at clkbuf_leaf_48_core_clk (150.12, 135)
    ir       drop/VSS  1.9739 % (at most 3), 13.8 mV at clkbuf_leaf_453_core_clk (263.088, 176.85)
    grid, routing, lvs, drc: PASS (drc: 0 violations in the 105 windows drawn)

Global routing ended 29 tracks over at the first route and 20 at the end
(16 and 5 in release 2.0), 6 of the 20 in the north walk cache channel
beside its two VDD feeds, and the flow at +23.2 ps of setup and +6.6 ps
of hold.

Spare cells
-----------

The spares stage places 37 clusters of 14 cells after the scan stitch: one
at 0.4 of the length of each of the ten channels from its outer end, and
27 on a 32 um grid over the middle band. The floorplan check gives the
largest distance from a row to a cluster, which it first allowed up to
25 um; the grid alone
(``tests/cases/spares_grid_only.tcl``) leaves a row 59.4 um away and fails
as it must. Built alone, the spares ended the flow at +2.0 ps of setup and
+5.5 ps of hold, with the worst path from the walker to a south walk-cache
SRAM's enable across the corner north of the context table, which held a
grid cluster.

Joining them
------------

Each attempt below is the whole flow at eight threads, from the same
synthesis, read at the end of global routing and at the end of the flow.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow, first and last route
     - Setup, hold at the end of the flow
     - Note
   * - feeds and spares, spares free after detailed placement
     - 45, 32
     - +7.0 ps, +5.7 ps
     - 24 of the 32 tracks under the keep-out's south corners; clusters
       found up to 36 um from their points in the final layout, against
       6 um after detailed placement
   * - spares held in place (``FIRM``) from detailed placement on
     - 33, 15
     - +2.8 ps, +5.2 ps
     - worst path the walk cache's SRAM enable again, 2.8 ps
   * - no cluster in the corner north of the context table, and a 12 ps
       setup margin on the routed repair (commit 8bfd104)
     - 20, 13
     - +38.1 ps, +4.6 ps
     - the ECO found no path under its margin, so the gain is the corner's;
       kept

On the first of these, sign-off's slack and IR checks gave +14.9 ps of
setup and +4.6 ps of hold, and 0.86% on VDD and 2.02% on VSS with the
spares placed. The kept layout is the one of run 18 (DEF sha1 a703a074),
built again bit for bit there from a clean checkout.

Metal-only trial
----------------

``make spare-trial`` copies the final layout, joins the first input of the
NAND of the cluster nearest the die's centre (``spare_band14_nand``) and
the data input of a flop of the same cluster to the nearest data net, with
every cell in place, routes the change incrementally and runs sign-off's
frozen check from a configuration of its own
(``build/atu/spare_trial/trial.toml``, ``keep = ["base_layers", "pins",
"outline"]``) in its own folder. A second pass that also moves the flop by
one site is the kept failing case. The figures of the final layout are in
the record of run 18.

Equivalence
-----------

``make equivalence`` on the routed netlist with the spares ended
``EQUIVALENT`` in 25 s, with the 518 spares (74 flops) counted and proved
with the rest; the count fails as it must on a netlist without one spare
NAND.
