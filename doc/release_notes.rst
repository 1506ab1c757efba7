Woodchuck-ATU release notes
===========================

Release 2.3
-----------

Release 2.3 mends two faults of release 2.2 in the RTL and is a new layout
from synthesis on, with the outline, macro places and pins of releases 2.1
and 2.2. Its RTL also carries the register change that release 2.2 made in
metal (SLVERR on an unmapped address, ID version 1), so the ID still reads
0x4154_0401. The release commit is 54e3d96. Its figures come from run 22,
``make signoff`` on a clean checkout of that commit with an empty build
folder, recorded in ``runs/r22_release.rst``, and the work behind them is
in ``runs/r21_bank_ready_walk_enable.rst``.

Changes since 2.2
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - A bank's ready counts the grant of the current cycle in its
       miss-queue reservation only while ready is high. A bank with k
       misses outstanding takes min(8 - k, 5) requests in every five
       cycles.
     - With seven misses outstanding a bank took no request, hits
       included, until a walk ended, because the reservation counted a
       grant that a low ready cannot give.
   * - Once CTRL[0] is 0 in the core, no walk issues its first read. Every
       miss that waits for a walk, is linked to one, sits in the walk
       request register or has been taken by a walk that has issued no
       read is answered with a translation fault that is not logged, and
       a new miss is answered so at once.
     - Misses that waited for a walker started walks after the enable was
       cleared, and a cfg reset gave the same.
   * - The register change of release 2.2 is in the RTL, model and
       testbench, and its hand mutants run on the RTL
       (``make register-mutants``). The four-state cases of each reset
       alone run from a patch to a copy of the four-state testbench
       (``make xcheck-resets``).
     - A new layout needs the change in its sources. The four-state
       testbench is a locked file.
   * - The floorplan places every signal pin from a list written from the
       release 2.1 abstract.
     - Placed afresh, the pins followed the new netlist, and a chip wired
       to the release 2.2 abstract would need new wiring.
   * - The keep-out's low-density ring is 20 um wide instead of 12 um, and
       every spare cluster stands a row and 20 sites clear of each blocked
       area.
     - Global routing ended 50 tracks over, 15 of them just south of the
       ring. Detailed placement pushed spares of the clusters beside the
       wider ring into it.

Figures against 2.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 2.2 (run 20)
     - 2.3 (run 22)
   * - Setup at SS, sign-off
     - >= 0
     - +37.6 ps
     - +20.8 ps
   * - Hold at FF and SS, sign-off
     - >= 0
     - +4.2 ps, +24.6 ps
     - +7.7 ps, +24.7 ps
   * - Translations a cycle, hit latency
     - >= 4.0, <= 7
     - 4, 7
     - 4, 7
   * - Power on the workload, of it SRAM (estimate)
     -
     - 214.8 mW, 171.8 mW
     - 214.8 mW, 171.8 mW
   * - Static IR drop, VDD and VSS
     - 3% (block's share 2.5%)
     - 0.95%, 2.05%
     - 0.95%, 2.08%
   * - Skew and insertion of ``core_clk`` at SS
     - 60 ps, 380 ps
     - 31.1 ps, 266.3 ps
     - 44.3 ps, 275.9 ps
   * - Hold buffers, SLVT cells
     - < 7%, <= 25%
     - 2.84%, 7.41%
     - 2.61%, 4.91%
   * - Placed cells, cell area
     -
     - 129,028, 20,596.7 um2
     - 130,391, 20,619.4 um2
   * - Global-route overflow, first and last route
     - 0
     - 20, 13 tracks (release 2.1's layout)
     - 36, 27 tracks
   * - Mutants, all and control
     - 85%, 70%
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Largest distance from a row to a spare cluster
     - 27 um
     - 26.3 um
     - 26.8 um

Known limits
~~~~~~~~~~~~

- Global routing ends 27 tracks over, one track on each edge with free
  tracks, and the router ends with no violation (``signoff/pending``).
- The setup margin is smaller than release 2.2's because the pins stay at
  the places that release 2.1's netlist gave them.
- Paths through the SRAMs rest on their typical-only views, so their
  slacks are estimates. The worst hold path at FF (+7.7 ps) is an input
  port path and does not touch an SRAM.
- DRC checked 235 of the die's 522 windows in the default draw and the
  draws of seeds 21 and 22, with no marker outside the 14 stock rules that
  are not judged. The other 287 windows were not checked.

Release 2.2
-----------

Release 2.2 is a metal-only ECO on the final layout of release 2.1 (commit
0ab36b4). An access to a word address that the register table does not
hold is answered SLVERR, and ID reads version 1 (0x4154_0401), as the
interface document gives (Woodchuck-ATU interface, Responses). Every
register still answers OKAY. The change is made with 30 spare cells from
nine clusters and new wiring on M1 to M7, and the committed RTL, model,
testbench, constraints and stage scripts of release 2.1 are unchanged, so
the flow still builds the release 2.1 layout. The notes with its patches in
``eco/`` describe the ECO, which runs at commit e1b8ddd.

Against release 2.1 the base layers, every cell with its master and place,
the clock tree, the ports and the pins of the abstract stay as they are.
V7, M8, V8 and M9, which carry only the supply mesh and its pins, are
unchanged too. The hand-off views are now built from the ECO layout.

Changes since 2.1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - ``csr_rresp[1]`` and ``csr_bresp[1]`` are decoded from the held read
       and write word addresses, and the version bit joins the D input of
       ``csr_rdata[0]`` behind its reset term.
     - Software gets a bus error on a stray address and can tell the
       releases apart by ID. Both are functions of registers that already
       hold the address for the whole response, so no flop is needed, and
       the reset term keeps ``csr_rdata[0]`` clear through a cfg reset
       (review row E1).
   * - Each response bit is driven by a spare buffer from the cluster
       nearest its pin. The old port buffer keeps its tied input with its
       output open.
     - A switching port needs a buffer, and removing the old one would
       change a cell (review row E2).
   * - The patches in ``eco/`` apply to a copy of the RTL, model and
       testbench in the build folder, which is synthesized as the
       reference of the equivalence checks. ``make eco-bench`` runs the
       patched register run in CI.
     - The frozen design's sources stay as they are, so that the locked
       files still match and the base still builds.
   * - The ECO stage chooses the spares by query and an estimate of the
       port arrival, clears dont-touch only where it joins them, and routes
       only the 69 changed nets with every other net held.
     - A dont-touch spare refuses a new connection, and an ordinary route
       after the edit moves neighbours and clock trunks (review rows E3 and
       E4).
   * - The ECO has its own sign-off configuration with the locked limits
       under its own name, a frozen table that holds it to the release 2.1
       layout, and its own goals of no cell added, removed, moved or
       resized and at most 69 nets rerouted.
     - The ECO is signed off against the same limits as the base (review
       row E5).
   * - ``make handoff`` builds the views from the ECO layout, and ``make
       signoff`` builds and signs off both layouts.
     - Release 2.2 hands over the ECO layout.

Figures
~~~~~~~

The flow's figures are those of the ECO stage's own timing of the ECO
layout at the slow corner, with hold at the fast corner. The sign-off
figures are those of run 20 (Woodchuck-ATU runs, run 20), on commit
e1b8ddd.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Flow
     - Sign-off
   * - Setup at SS
     - >= 0
     - +38.2 ps
     - +37.6 ps
   * - Hold at FF
     - >= 0
     - +4.6 ps
     - +4.2 ps, as in release 2.1
   * - ``csr_rresp[1]`` slack at SS
     - >= 0
     - +99.1 ps
     - +134.3 ps
   * - ``csr_bresp[1]`` slack at SS
     - >= 0
     - +135.1 ps
     - +155.6 ps
   * - ``csr_rdata[0]`` D slack at SS
     - >= 0
     - +250.8 ps
     - +270.2 ps
   * - Nets rerouted
     - <= 69
     - 67 routed of the 69 that the netlist difference names
     - 69
   * - Cells added, removed, moved, resized
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - 3% (block's share 2.5%)
     - 
     - 0.95% and 2.05%, as in release 2.1
   * - Power on the workload (estimate)
     - 
     - 
     - 214.8 mW, as in release 2.1

DRC passed on every window that the sign-off draws checked on the ECO's
GDS. The record of run 20 gives how many of the 522 windows these were and
whether they hold every window that the ECO's new wires cross.

Known limits
~~~~~~~~~~~~

- ``csr_rresp[1]`` and ``csr_bresp[1]`` are the only outputs that are not
  driven straight from a register, because no spare flop is on
  ``cfg_clk``.
- The ECO takes 30 of the 370 combinational spares, so 488 of the 518
  spares remain for later fixes.

Release 2.1
-----------

Release 2.1 keeps the RTL, the outline, the macro places, the pins and the
clock structure of release 2.0 and changes the layout in two places and the
testbench in one: spare cells for a metal-only fix, a feed at every rail
end fed from one side, and short directed cases for the four mutants that
survived at four banks. The next job is a metal-only ECO on this database
with the base layers frozen. The release commit is 0ab36b4. Its figures
come from run 18, ``make signoff`` on a clean checkout of that commit with
an empty build folder (its own scripts run again with ``make signoff-own``
on the same build after the build disk filled up), and the release run
(``signoff run --release``) on the same build; both are recorded in ``runs/r18_release.rst``, and the work
behind them in ``runs/r17_spares_and_feeds.rst``. Releases 1.0 to 2.0 can
still be built from their commits (8534506, 07f210a, 29b776f, 088d4bb,
5ece2c5).

Changes since 2.0
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - 518 spare cells in 37 clusters (``spare_*``): one in each of the ten
       channels between macro columns and 27 on a 32 um grid over the
       middle band, each with two inverters, two buffers, NAND, NOR,
       AND-OR, OR-AND, XOR, XNOR, two scan flops and its own tie cells.
       Inputs tied, outputs open, the combinational spares dont-touch, the
       flops sinks of the ungated ``core_clk`` tree and on no chain. They
       are held in place from detailed placement on, and no cluster stands
       in the thinned corner north of the context table.
     - A later fix in metal alone needs cells within about 27 um of any
       row (specification, Spare cells; review rows S2 and S3). Left free,
       later legalizations carried clusters up to 36 um away, and a cluster
       in that corner cost the walk cache's enable paths 35 ps of setup in
       the flow.
   * - The clock-tree stage, the final stage and the routed check hold the
       spares to the list of the spares stage; the floorplan check gives
       the largest distance from a row to a cluster; the scan, clock,
       cell-share and equivalence scripts count the spares apart by their
       prefix.
     - The spares must survive every stage, and they are the one exception
       to the rules that every cell serves the function and every flop
       but the reset synchronizers is on a chain.
   * - Every rail end longer than half its net's strap pitch gets an M7
       feed with the rail straps' via stack on rails of its own net and
       their M7 to M8 via under M8 straps of its own net: 15 feeds on VDD
       and 13 on VSS.
     - Static drop on VSS was 2.57%, over the block's 2.5% share at a rail
       end fed from one side (specification, Rail end feeds; review row
       S1).
   * - The testbench gains four directed cases, run after the starve run in
       the sign-off list and alone as ``+test=directed``; the directed
       mutant script runs them on their mutant copies.
     - Mutants 0, 19, 26 and 92 survived at four banks.
   * - The routed repair keeps a 12 ps setup margin.
     - A layout that ends within the margin gets a round of repair; this
       one ended above it.
   * - ``make spare-trial`` joins a spare NAND and a spare flop to a net on
       a copy of the final layout and holds it to the final layout with
       sign-off's frozen check.
     - It shows that the spares serve a metal-only change.

Figures against 2.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 2.0 (run 16)
     - 2.1 (run 18)
   * - Setup at SS, sign-off
     - >= 0
     - +31.7 ps
     - +34.6 ps
   * - Hold at FF and SS, sign-off
     - >= 0
     - +6.5 ps, +24.9 ps
     - +4.2 ps, +24.6 ps
   * - Translations a cycle, hit latency
     - >= 4.0, <= 7
     - 4, 7
     - 4, 7
   * - Power on the workload, of it SRAM (estimate)
     -
     - 214.7 mW, 171.8 mW
     - 214.8 mW, 171.8 mW
   * - Static IR drop, VDD and VSS
     - 3% (block's share 2.5%)
     - 1.34%, 2.57%
     - 0.95%, 2.05%
   * - Skew and insertion of ``core_clk`` at SS
     - 60 ps, 380 ps
     - 36.9 ps, 269.9 ps
     - 31.1 ps, 266.3 ps
   * - Hold buffers, SLVT cells
     - < 7%, <= 25%
     - 2.87%, 6.87%
     - 2.84%, 7.41%
   * - Placed cells, cell area after the ECO
     -
     - 128,341, 20,468.7 um2
     - 129,028, 20,596.7 um2 (spares 518, 66.9 um2)
   * - Global-route overflow, first and last route
     - 0
     - 16, 5 tracks
     - 20, 13 tracks
   * - Mutants, all and control
     - 85%, 70%
     - 26 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Largest distance from a row to a spare cluster
     - 27 um
     - no spares
     - 26.3 um (bound 27 um)

What sign-off did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC ran the flow's KLayout deck on 105 of the die's 522 windows in each
  draw. The default draw and the draws with seeds 21 to 33 on the final layout checked 390 distinct windows (74.7%, against release 2.0's 382), with no marker outside the 14 to 16 stock rules that are not judged (``runs/r18_release.rst``). The other 132 windows were not checked.
- LVS traced the GDS's metal and vias to every cell pin, with no device
  extracted, since the kit has no LVS deck.
- Both SRAM kinds are black boxes, taken as their LEF pins.
- The spare cells' share of power comes from the timer's default activity,
  not the workload; sign-off's power figure holds them with the rest.

Known limits
~~~~~~~~~~~~

- Global routing ends 13 tracks over, one track on each edge with free
  tracks, and the router ends with no violation (``signoff/pending``).
  That is 8 more than in release 2.0.
- Hold at FF is +4.2 ps, 2.3 ps less than in release 2.0, at a write-data
  pin of a walk-cache SRAM, so it rests on the typical-only SRAM view.
- The testbench catches 29 of 30 drawn mutants and 19 of 20 in control
  logic. Survivors 12 and 97 keep their explanations. The sign-off command
  takes at most twelve bench runs, so the four directed cases run after
  the starve run rather than as a run of the list of their own.
- The distance bound for spares is 27 um, not the plan's 20 um. The wide
  channels west of the keep-out hold one cluster each (23.2 um to their
  corners), and the corner north of the context table holds none, so its
  middle rows lie 26.3 um from a cluster. It is a straight-line distance.
- Thirty-three M8 straps are lengthened to a feed, so the mesh is not
  exactly the plan's in those places; the M9 supply pins are unchanged.
- The SRAM views are typical-only and derated by 10% at both corners, and
  state no internal clock delay, so every timing and clock figure through
  an SRAM is an estimate. The static IR figure rests on an assumed bump
  array and assumed SRAM power.
- The grid's M7 straps with via stacks on M3 to M6, and the missing overlap
  layer for the keep-out, stand as in release 1.2.

Open items
~~~~~~~~~~

``signoff/pending`` holds the global-route overflow, a row of the project's
own that is not a sign-off check.

Release 2.0
-----------

Release 2.0 hands over the unit at four TLB banks, its one design from now
on: 37 SRAMs, four translations a cycle on conflict-free hits at the same
7-cycle hit, on the outline of the four-bank trial (284.688 x 179.28 um),
which the locked limits now hold. The release commit is 5ece2c5. Its
figures come from run 16, ``make signoff`` on a clean checkout of that
commit with an empty build folder, and the release run
(``signoff run --release``) on the same build; both are recorded in
``runs/r16_release.rst``. Run 15 (``runs/r15_four_bank_closure.rst``) gives
the closure work on the same layout. Releases 1.0 to 1.3 can still be built
from their commits (8534506, 07f210a, 29b776f, 088d4bb). ``BANKS=2``
remains a build of the flow, in ``build/atu2`` with its own outline, and is
not signed off against these limits.

Changes since 1.3
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - ``BANKS`` defaults to 4 in the RTL, the make rules, the sign-off
       description and CI; every bench run passes ``+banks=4``.
     - Register gating brought the four-bank unit to 110,029 synthesized
       cells, and its trial (run 14) completed a whole sign-off run within
       the machine's memory and time-outs.
   * - The outline is 284.688 x 179.28 um (51,038.9 um2). Each strip holds
       two banks and a walk-cache pair; bank 1's west pair starts at the
       keep-out's west edge, and the channels are 31.5 um west of the
       keep-out and 17.9 um east of it. The floorplan check holds the die
       to at least 172.96 um high.
     - The specification, Floorplan; an even spread of the columns opened
       bank 1's west channel onto the keep-out (127 tracks over).
   * - Placement keeps the net between each port and its buffer from the
       repairs, and the ECO reports bare ports (none on this layout).
     - A repair removed the input buffer of ``sd_cmd_valid`` in run 14.
   * - Global placement holds the corner north of the context table to 55%
       of cells.
     - The walk cache's valid bits and their read multiplexers crowded M6
       there (34 tracks over without it, 5 with it).
   * - The LEF and both timing models in ``views/``, and ``doc/pins.rst``,
       are rebuilt for the four-bank layout.
     - Every pin, the corridor (x 141.552 to 143.6 um) and the keep-out
       moved with the outline.
   * - CI runs the equivalence proof of the tools again, under a limit of
       20 minutes.
     - It proves the routed four-bank netlist in 37 s.

Figures against 1.3
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.3 (run 13, two banks)
     - 2.0 (run 15, four banks)
   * - Setup at SS, sign-off
     - >= 0
     - +14.2 ps
     - +31.7 ps
   * - Hold at FF, sign-off
     - >= 0
     - +8.5 ps
     - +6.5 ps
   * - Translations a cycle, hit latency
     - >= 4.0, <= 7
     - 2.00, 7
     - 4, 7
   * - Power on the workload, of it SRAM (estimate)
     -
     - 126.2 mW, 98.9 mW
     - 214.7 mW, 171.8 mW
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.82%, 1.89%
     - 1.34%, 2.57%
   * - Skew and insertion of ``core_clk`` at SS
     - 60 ps, 380 ps
     - 34.7 ps, 246.7 ps
     - 36.9 ps, 269.9 ps
   * - Hold buffers, SLVT cells
     - < 7%, <= 25%
     - 2.44%, 4.02%
     - 2.87%, 6.87%
   * - Synthesized cells, cell area after the ECO
     - 249,000 (size check)
     - 77,129, 14,542 um2
     - 110,029, 20,469 um2
   * - Die area
     - <= 51,039 um2
     - 35,411.9 um2
     - 51,038.9 um2
   * - Global-route overflow, end of stage
     - 0
     - 22 tracks
     - 5 tracks
   * - Mutants, all and control
     - 85%, 70%
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20

What sign-off did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC ran the flow's KLayout deck on 105 of the die's 522 windows in each
  draw. The default draw and the draws with seeds 21 to 32 on the same
  layout checked 382 distinct windows, with no marker outside the 14 to 16
  stock rules that are not judged (``runs/r16_release.rst``). The other 140
  windows were not checked.
- LVS traced the GDS's metal and vias to every cell pin, with no device
  extracted, since the kit has no LVS deck.
- Both SRAM kinds are black boxes, taken as their LEF pins.

Known limits
~~~~~~~~~~~~

- Global routing ends 5 tracks over, one track on each edge with free
  tracks, and the router ends with no violation (``signoff/pending``).
- Static drop on VSS is 2.57%, within the 3% limit but 0.5 mV over the
  block's 2.5% share of the drop budget at 7 points, all at the west end
  of two rows at the north edge in the channel of bank 1's east pair,
  where the rail is fed from one side; the chip's grid and bumps keep
  0.43% instead of 0.5% there. The grid is that of the trial, and no strap
  was added.
- The testbench catches 26 of 30 drawn mutants and 18 of 20 in control
  logic. Survivors 0, 19, 26 and 92 survive at four banks where the
  two-bank draws were caught; ``runs/r15_four_bank_closure.rst`` gives each
  cause and a short directed test that catches it. Survivors 12 and 97 are
  of the classes that survived at two banks.
- The SRAM views are typical-only and derated by 10% at both corners, and
  state no internal clock delay, so every timing and clock figure through
  an SRAM is an estimate. The static IR figure rests on an assumed bump
  array and assumed SRAM power.
- The grid's M7 straps with via stacks on M3 to M6, and the missing overlap
  layer for the keep-out, stand as in release 1.2.

Open items
~~~~~~~~~~

``signoff/pending`` holds the global-route overflow, a row of the project's
own that is not a sign-off check.

Release 1.3
-----------

Release 1.3 hands over the two-bank unit with register clock gating and a
way compare in each channel of a bank, at commit 088d4bb. Its figures come
from run 13, ``make signoff`` on a clean checkout of that commit with an
empty build folder: a whole ``signoff run`` gave ``SIGNOFF PASS`` (29 checks
passed, the rest not applicable), the project's own scripts passed on the
same layout, and the release run (``signoff run --release``) on the same
build gave ``SIGNOFF PASS`` (30 checks passed, the rest not applicable). Both runs are recorded in
``runs/r13_release.rst``. The layout is that of run 12 (commit b99243d),
whose RTL and flow scripts commit 088d4bb keeps, and only the testbench
changed since. Release 1.2 can still be built from commit 29b776f, release
1.1 from commit 07f210a and release 1.0 from commit 8534506.

Changes since 1.2
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - 315 register groups take their clock from their own clock gate
       instead of a hold multiplexer on every bit (the specification,
       Register clock gating).
     - The power report of release 1.0 gave 29.5 mW sequential and 17.3 mW
       clock power of 149.4 mW, because every register was a flop, an
       inverter and a hold multiplexer. The same cost held the unit at two
       banks.
   * - Each channel of a bank compares the four ways whose pins face it,
       with the valid bits of that half, and returns four match bits and
       the selected entry. Ways 0 to 3 stand in a bank's west pair.
     - The overflow row of release 1.2 lay on M6 over the bank SRAMs, where
       the read data of four ways crossed two SRAM columns to one 8-way
       compare.
   * - Placement aims at 0.55 (the placer raises it to 0.57) with a soft
       ring around the keep-out, and the SRAM channel buffers are kept
       through the repairs.
     - Without their multiplexers the gated registers settle near their
       data and crowd the middle band (run 12).
   * - The testbench holds the directed cases in the runs of their
       subject: g1, g2 and a page shootdown on VA[33] in the shootdown run,
       the way-7 tag, the pseudo-LRU after a refill and the walk cache in
       the miss run, and the 16 response slots in the conflict run.
     - At the release bars only the testbench counts for the mutation
       check, and without these cases it caught 25 of 30 mutants of the
       new RTL, under the bar of 26.
   * - The LEF and both timing models in ``views/`` are rebuilt. The pin
       positions on the edges changed, and ``doc/pins.rst`` gives the new
       ones. The outline, keep-out, corridor and grid are unchanged.
     - The pins are placed by the netlist's connections, which the
       gating changed.

Power and area gained
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.2 (run 11)
     - 1.3 (run 12)
   * - Power on the workload
     - 
     - 150.0 mW
     - 126.2 mW
   * - Clock power
     - 
     - 17.8 mW
     - 10.2 mW
   * - Sequential power
     - 
     - 29.6 mW
     - 12.9 mW
   * - Combinational power
     - 
     - 3.7 mW
     - 4.2 mW
   * - SRAM power
     - 
     - 98.9 mW
     - 98.9 mW
   * - Synthesized cells
     - 110,000
     - 90,773
     - 77,129
   * - Standard-cell area
     - 
     - 15,538 um2
     - 14,542 um2
   * - Hold multiplexers (synthesis)
     - 
     - 8,492
     - 1,711
   * - Setup slack at SS, sign-off
     - >= 0
     - +7.3 ps
     - +14.2 ps
   * - Hold slack at FF, sign-off
     - >= 0
     - +8.1 ps
     - +8.5 ps
   * - Skew within ``core_clk`` at SS
     - 60 ps
     - 30.7 ps
     - 34.7 ps
   * - Insertion delay of ``core_clk`` at SS
     - 380 ps
     - 236.6 ps
     - 246.7 ps
   * - Hold buffers
     - < 7% of cell area
     - 0.92%
     - 2.44%
   * - SLVT cells
     - <= 25% of cells
     - 4.53%
     - 4.02%
   * - Static IR drop, VDD / VSS
     - 3% (block 2.5%)
     - 1.64% / 2.12%
     - 1.82% / 1.89%
   * - Global-route overflow, first route / end of stage
     - 0
     - 10 / 10
     - 23 / 22

Power falls by 23.8 mW (15.9%), all outside the SRAMs, and cell area by
996 um2 (6.4%). The gated four-bank unit synthesizes to 110,029 cells,
still over the 110,000 of one sign-off level, so the unit stays at two
banks.

What sign-off did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC ran the flow's KLayout deck on 72 of the die's 360 windows in each
  draw. The default draw of run 13 and the draws with seeds 11 to 14 on
  the same layout checked 222 distinct windows, with no marker
  outside the 16 stock rules that are not judged. The other windows were
  not checked.
- LVS traced the GDS's metal and vias to every cell pin, with no device
  extracted, since the kit has no LVS deck.
- Both SRAM kinds are black boxes, taken as their LEF pins.

Known limits
~~~~~~~~~~~~

- Global routing ends 22 tracks over, one track on each edge: 20 over
  logic, 17 of them in the middle band, and 2 on M6 over bank 0's inner
  SRAM row. Each edge has free tracks, and the router ends with no
  violation. Six attempts are listed in ``signoff/pending``.
- The testbench catches 28 of 30 drawn mutants and 19 of 20 in control
  logic. Mutants 11 and 30 change no output as far as the analysis in
  ``runs/r12_clock_gating.rst`` goes, and 95 moves a fault-log clear by one
  core cycle within an order that the interface leaves free.
- Each register still drives an inverter where its reader needs the true
  value (7,996 in synthesis), because the flops have an inverted output
  only and registers keep the RTL's polarity for the sign-off RTL check.
- The clock tree below the gates is longer than release 1.2's tree (1,328
  buffers against 864), and hold buffers take 2.44% of cell area.
- The SRAM views are typical-only and derated by 10% at both corners, and
  state no internal clock delay, so every timing and clock figure through
  an SRAM is an estimate. The static IR figure rests on an assumed bump
  array and assumed SRAM power.
- The grid's M7 straps with via stacks on M3 to M6, and the missing overlap
  layer for the keep-out, stand as in release 1.2.

Open items
~~~~~~~~~~

``signoff/pending`` holds the global-route overflow and the equivalence
tool's miss, both rows of the project's own. Neither is a sign-off check,
and both stand open.

Release 1.2
-----------

Release 1.2 hands over the same two-bank unit with the RTL, the floorplan,
the power grid and the clock tree settings of release 1.1. Only the
placement's target density changed, from 0.70 to 0.65. Its figures come
from run 11, ``make signoff`` on a clean checkout of commit 29b776f with an
empty build folder: a whole ``signoff run`` gave ``SIGNOFF PASS`` (29 checks
passed, the rest not applicable) and the project's own scripts passed on
the same layout. With the release bars (``signoff run --release``), the
same checkout at commit 4615588, whose layout inputs are unchanged, also
gave ``SIGNOFF PASS`` (30 checks passed, the rest not applicable). Both
runs are recorded in ``runs/r11_signoff.rst``.
Release 1.1 can still be built from commit 07f210a, and release 1.0 from
commit 8534506.

Changes since 1.1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - Global placement aims at a density of 0.65 in place of 0.70.
     - Global routing of 1.1 ended one track over on 33 edges, 24 of them
       over logic where 0.70 packed the cells tighter than the 63% that
       they need. At 0.65 every edge over logic clears and 10 remain, all
       over the bank SRAMs (run 11).
   * - The timing models in ``views/`` are rebuilt from the new layout. The
       abstract, the pins, the keep-out and the corridor are unchanged.
     - The cells moved, so every port's timing moved with them.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1 (run 10)
     - 1.2 (run 11)
   * - Setup slack at SS, sign-off
     - >= 0
     - +14.4 ps
     - +7.3 ps
   * - Hold slack at FF, sign-off
     - >= 0
     - +10.2 ps
     - +8.1 ps
   * - Skew within ``core_clk`` at SS
     - 60 ps
     - 28.8 ps
     - 30.7 ps
   * - Insertion delay of ``core_clk`` at SS
     - 380 ps
     - 235.4 ps
     - 236.6 ps
   * - Hold buffers
     - < 7% of cell area
     - 0.83%
     - 0.92%
   * - SLVT cells
     - <= 25% of cells
     - 1.58%
     - 4.53%
   * - Static IR drop, VDD / VSS
     - 3% (block 2.5%)
     - 2.04% / 2.06%
     - 1.64% / 2.12%
   * - Global-route overflow, first route / end of stage
     - 0
     - 37 / 33
     - 10 / 10
   * - Routed wire length
     - 
     - 766,476 um
     - 742,353 um
   * - Standard-cell area
     - 
     - 15,567 um2
     - 15,538 um2
   * - Power on the workload
     - 
     - 149.7 mW
     - 150.0 mW
   * - DRC markers in the stock rules (72 windows)
     - not judged
     - 61,757 in 14 rules
     - 59,443 in 17 rules

Views handed over
~~~~~~~~~~~~~~~~~

The views are those of release 1.1, rebuilt from the layout of run 11 by
``make handoff``. The LEF and both timing models are committed in
``views/`` and held to the build by sign-off; the LEF is unchanged. The
clock report excerpt is in ``runs/r11_clock_report.rst``. The integration
notes (Woodchuck-ATU integration notes) give the corridor's coordinates
and how each view was checked.

What sign-off did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC ran the flow's KLayout deck, since the kit has none for sign-off, on
  72 of the die's 360 windows of 10 um that the command draws. 59,443
  markers in 17 rules that stock blocks also break are not judged. Further
  draws (``--seed`` 11 and 12) checked 172 windows in all and found no
  marker outside the stock rules (59,056 and 60,939 markers). The other
  188 windows were not checked.
- LVS traced the GDS's metal and vias to every cell pin, with no device
  extracted, since the kit has no LVS deck.
- Both SRAM kinds are black boxes, taken as their LEF pins.

Known limits
~~~~~~~~~~~~

- Global routing still ends with overflow: 10 tracks at the first route
  and at the end of the stage, one track over on each of 10 M6 edges over
  the bank SRAMs. The SRAMs block M1 to M4, so only M6 runs east to west
  over them, and the read data of the ways facing a bank's west channel
  cross there to the way compare in the east channel. Every such edge has
  free tracks, and the router clears it with no violation. Five attempts
  are listed in ``signoff/pending``.
- The unit is built at two TLB banks, so it serves two translations a
  cycle on conflict-free hits.
- The SRAM views are typical-only and derated by 10% at both corners, and
  state no internal clock delay, so every timing and clock figure through
  an SRAM is an estimate.
- The static IR figure rests on an assumed bump array and assumed SRAM
  power, and is an estimate.
- The grid has narrow M7 straps with via stacks on M3 to M6 between the
  rails and the mesh, which departs from the plan's power on M8 and M9
  alone (the specification, Power grid).
- The technology LEF defines no overlap layer, so the abstract cannot mark
  the keep-out as a hole in the outline, and the chip's placer must be told
  to allow the monitor's overlap.
- The Liberty models are pessimistic on setup and hold against the routed
  design by up to 18.9 ps, and carry the 5% derates on their checks
  but not on their clock-to-output arcs.
- One mutant of the 30 survives, as in 1.0 and 1.1: a reset value of a
  walk-cache lookup flag that lives for one cycle in which nothing reads
  it.

Open items
~~~~~~~~~~

``signoff/pending`` holds one row of the project's own, the global-route
overflow above. Every sign-off check passed.

Release 1.1
-----------

Release 1.1 hands over the same two-bank unit with the RTL unchanged. Its
figures come from run 10, ``make signoff`` on a clean checkout of commit
07f210a with an empty build folder: a whole ``signoff run`` gave
``SIGNOFF PASS`` (29 checks passed, the rest not applicable) and the
project's own scripts passed on the same layout. With the release bars
(``signoff run --release``), the same checkout at commit bc1cd1f, whose
layout inputs are unchanged, also gave ``SIGNOFF PASS`` (30 checks passed,
the rest not applicable). Both runs are recorded in
``runs/r10_signoff.rst``. Release 1.0 can still be built from
commit 8534506.

Changes since 1.0
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - The core stands 0.432 um inside the west and east edges and 0.27 um
       inside the north and south edges. Rows, SRAMs, grid and fill moved
       with it, and the pins stay on the die edge.
     - In 1.0 the edge rails reached 9 nm and the VSS M7 straps with their
       stacks 27 nm past the outline, which an abutting block or the chip's
       grid cannot be held to. A routed check now fails on any shape past
       the outline, and fails on the 1.0 layout.
   * - A corridor from the keep-out to the north edge, x 117.808 to
       119.856 um, is free of the block's wires, grid and pins on M5 and M7
       and open in the abstract (30 M7 and 40 M5 usable tracks).
     - In 1.0 every layer up to M9 was obstructed around the keep-out, so
       the monitor could be wired only from above M9.
   * - The M8 and M9 mesh keeps 1.1 um from the outline and the keep-out.
     - Its 2 um straps need 1 um to a wide shape on the same layer, which a
       neighbour or the monitor may place at the edge.
   * - The southern row of each bank strip is flipped north to south, the
       rows of a strip stand 2.184 um apart, the context table stands 8.64 um
       in from the east edge, and rows stop 2.16 um short of the keep-out.
     - Global routing of 1.0 ended with 365 tracks of overflow, most of it
       on M6 where the way compare's wires crossed the south strip's SRAMs
       (run 08).
   * - The write data and address of each bank get a buffer in each of the
       bank's two channels.
     - The write-data bits crossed two SRAMs on M6 next to the core edge and
       overflowed there (run 10).
   * - Each register leaf of the clock tree takes one SRAM clock pin at most,
       and the south walk-cache pair is no longer flipped.
     - Two SRAMs on one leaf, far from it at the core edge, broke the clock
       slew limit at the typical corner.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0 (run 06)
     - 1.1 (run 10)
   * - Setup slack at SS, sign-off
     - >= 0
     - +6.8 ps
     - +14.4 ps
   * - Hold slack at FF, sign-off
     - >= 0
     - +7.2 ps
     - +10.2 ps
   * - Skew within ``core_clk`` at SS
     - 60 ps
     - 39.6 ps
     - 28.8 ps
   * - Insertion delay of ``core_clk`` at SS
     - 380 ps
     - 245.3 ps
     - 235.4 ps
   * - Hold buffers
     - < 7% of cell area
     - 0.95%
     - 0.83%
   * - SLVT cells
     - <= 25% of cells
     - 2.51%
     - 1.58%
   * - Static IR drop, VDD / VSS
     - 3% (block 2.5%)
     - 1.36% / 1.89%
     - 2.04% / 2.06%
   * - Shapes past the outline
     - none
     - 18,222
     - none
   * - Global-route overflow, first route / end of stage
     - 0
     - 365 / 294
     - 37 / 33
   * - Monitor corridor, usable tracks M5 / M7
     - 16 each
     - none
     - 40 / 30
   * - Standard-cell area
     - 
     - 15,504 um2
     - 15,567 um2
   * - DRC markers in the stock rules (72 windows)
     - not judged
     - 62,424 in 15 rules
     - 61,757 in 14 rules

Views handed over
~~~~~~~~~~~~~~~~~

The views are those of release 1.0, rebuilt from the layout of run 10 by
``make handoff``. The LEF and both timing models are committed in
``views/`` and held to the build by sign-off. The clock report excerpt is
in ``runs/r10_clock_report.rst``. The integration notes (Woodchuck-ATU
integration notes) give the corridor's coordinates and how each view was
checked.

What sign-off did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC ran the flow's KLayout deck, since the kit has none for sign-off, on
  72 of the die's 360 windows of 10 um that the command draws. 61,757
  markers in 14 rules that stock blocks also break are not
  judged. Further draws (``--seed`` 11 and 12) checked 168 windows in
  all and found no marker outside the stock rules (61,364 and 62,155 markers in the same 14 rules).
- LVS traced the GDS's metal and vias to every cell pin, with no device
  extracted, since the kit has no LVS deck.
- Both SRAM kinds are black boxes, taken as their LEF pins.

Known limits
~~~~~~~~~~~~

- Global routing still ends with overflow: 33 tracks at the end of the
  stage (37 at the first route), one track over on each edge,
  spread over the die, on edges that have free tracks. The router clears it
  with no violation. Four attempts are listed in ``signoff/pending``.
- The unit is built at two TLB banks, so it serves two translations a
  cycle on conflict-free hits.
- The SRAM views are typical-only and derated by 10% at both corners, and
  state no internal clock delay, so every timing and clock figure through
  an SRAM is an estimate.
- The static IR figure rests on an assumed bump array and assumed SRAM
  power, and is an estimate.
- The grid has narrow M7 straps with via stacks on M3 to M6 between the
  rails and the mesh, which departs from the plan's power on M8 and M9
  alone (the specification, Power grid).
- The technology LEF defines no overlap layer, so the abstract cannot mark
  the keep-out as a hole in the outline, and the chip's placer must be told
  to allow the monitor's overlap.
- The Liberty models are pessimistic on setup and hold against the routed
  design by up to 17.9 ps, and carry the 5% derates on their checks
  but not on their clock-to-output arcs.
- One mutant of the 30 survives, as in 1.0: a reset value of a walk-cache
  lookup flag that lives for one cycle in which nothing reads it.

Open items
~~~~~~~~~~

``signoff/pending`` holds one row of the project's own, the global-route
overflow above. Every sign-off check passed.

Release 1.0
-----------

Release 1.0 hands the two-bank Woodchuck-ATU layout to chip integration.
Its figures come from run 06, a whole ``signoff run`` on commit 8534506,
built from a clean checkout by ``make signoff``. The verdict of that run
was ``SIGNOFF PASS`` (29 checks passed, the rest not applicable), and the
project's own scripts passed on the same layout. With the release bars
(``signoff run --release``), the same checkout at commit 29b857d, whose
layout inputs are unchanged, also gave ``SIGNOFF PASS`` (30 checks passed,
the rest not applicable). Both runs are recorded in ``runs/r06_signoff.rst``.

Views handed over
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~

``signoff/pending`` is empty. The one open finding is review row P5 (the
specification's review table): grid shapes on the north and south edge
rails reach 27 nm past the outline, which the abstract does not show.
Pulling the rows in needs a new layout and sign-off, so release 1.0 keeps
them, and the integration notes ask for 0.1 um of clearance at those
edges.
