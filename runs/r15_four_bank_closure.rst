Run 15: four banks as the design, closure and the whole sign-off
=================================================================

Commits 1f215be to 58db224. The RTL default of ``BANKS`` is 4, the locked
limits hold the four-bank outline of run 14 (``die_area_um2`` at most
51,039, four translations a cycle, a ceiling of 166,000 cells), and the
layout is built in ``build/atu`` at eight threads. Synthesis gives the
netlist of run 14 byte for byte (110,029 cells, 26,280 registers, 370
clock gates, 16,621 um2 of cells, SLVT 3.3%).

Port buffers
------------

Run 14 lost the input buffer of ``sd_cmd_valid`` in a repair, and its ECO
put one back. Placement now marks the net between each port and the buffer
that it puts there as kept from the repairs (836 port nets, of them 40 on
constant outputs that synthesis had already buffered). The repairs may still
size those buffers and add hold buffers behind them. The ECO stage still
looks for bare ports and reports their count; on this build it finds none::

    eco: 0 bare ports

Keeping the buffers moved the placement a little: global routing ended 34
tracks over, against 32 in run 14.

Global-route overflow
---------------------

The congestion report of the stage (``reports/5_1_congestion.rpt``) put 20
of the 34 tracks in one spot, on horizontal edges at x 269 to 273 um and
y 113 to 121 um, just north of the context table (x 258.9 to 275.6 um,
y 78.8 to 100.4 um), and 5 more in the middle band south of the keep-out's
ring (x 103 to 110 um, y 86 to 90 um, among the crossbar's request and
answer registers). Of the 359 nets that cross the first spot, almost all
are the walk cache's valid bits (``u_walk_cache.valid[...]``, 1,024 flops
of 256 sets by 4 ways) and the cells of their two 256-way read multiplexers
(``valid[fill_set]`` and ``valid[lookup_set]``). The cell density there is
62 to 69%, no higher than elsewhere, so it is the pin and wire demand of the
multiplexers that runs out of horizontal tracks, where the corner between
the context table, the east edge and the north walk cache pair leaves no
way round.

Each attempt was judged at global route and then taken to GDS, from the
same synthesis:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow, first and last route of the stage
     - Setup, hold at the end of the flow
   * - run 14, before the port buffers were kept
     - 39, 32
     - +15.4 ps, +8.2 ps
   * - port buffers kept (commit c3a6866)
     - 44, 34
     - +34.4 ps, +5.8 ps
   * - soft blockage at 45% over the corner north of the context table
     - 9, 3
     - +2.6 ps (-12.8 ps before the ECO), +5.4 ps
   * - the same with a 20 ps setup margin on every setup repair
     - 2, 4
     - +14.2 ps, +6.5 ps
   * - the valid flops padded by two sites on each side
     - 57, 46
     - not routed
   * - soft blockage at 55% (commit 302bc9e, kept)
     - 16, 5
     - +27.2 ps, +7.9 ps

The blockage spans from 8 um west of the context table to the core's east
edge, and from the table's north edge to the north strip. Global placement
alone reads it, as it does the ring around the keep-out. It lowered the wire
demand of the whole die from 1,932,440 to 1,852,094 tracks. At 45% the
worst path runs from ``u_walker.cache_fill_level`` through the set select of
the valid multiplexer (a 28-load net with 33.7 ps of wire) to the chip
enable of a walk cache SRAM, which the spread had pulled apart. At 55% the
blockage keeps that path within 27 ps of its target in the flow. Padding
spread only the flops, not their multiplexers, and made it worse.

The 5 tracks that remain are one track each, all with free tracks: 3 on
horizontal edges at the west edge beside port 2's input pins, among its
skid registers, their hold buffers and the shootdown engine's waiting bits,
1 at the keep-out's south-east corner and 1 in the north strip beside the
walk cache pair. The router leaves no violation. ``signoff/pending`` lists
the figure with these attempts.

The flow repeats exactly across thread counts: the final DEF of this build
at eight threads, at seven and at four has the same SHA-1 (2e56ed52).

Layout figures
--------------

=================================  ===================================
Figure                             Value
=================================  ===================================
Outline, core                      284.688 x 179.28 um, 283.824 x 178.74 um
Starting utilization               61.79%
Cell area after the ECO            20,468.7 um2 (70.1% of the free core)
Router violations                  0 after detailed routing and after the ECO
ECO rounds                         1 (one slew miss)
Setup, hold (flow, SS and FF)      +27.2 ps, +7.9 ps
=================================  ===================================

Clock report
------------

``make handoff`` wrote the clock report at each corner in a session of its
own (``build/atu/handoff/clock_report_*.txt``):

=====================================  ===========  ===========
Figure                                 SS           FF
=====================================  ===========  ===========
core_clk insertion (max), skew         269.9, 36.9  182.5, 35.2
cfg_clk insertion (max), skew          255.9, 9.4   161.9, 7.5
skew between the domains               36.9         35.2
SRAM clock pins, insertion             248.0-269.9  160.2-182.5
clock gates, enable setup / hold       +49.7 / +131.2  +377.9 / +67.8
clock slew at the gates' pins (max)    40.7         25.8
=====================================  ===========  ===========

All figures in ps. The targets are 60 ps of skew, 380 ps of insertion on
``core_clk`` and 450 ps on ``cfg_clk`` at SS.

Equivalence
-----------

``make equivalence`` on the routed netlist (four threads) ended
EQUIVALENT in 37 s. A copy of that netlist with the output buffer of
``cfg_clk_phase`` changed to an inverter ended NOT-EQUIVALENT at that port
after 4 min 24 s. The equivalence row of ``signoff/pending`` is therefore
closed, and CI runs ``make equivalence`` again, under a limit of 20 minutes.
A copy with one AND gate changed to an OR was stopped after
8 minutes without an answer, to keep memory free for the sign-off run.

Four-state check
----------------

``scripts/xcheck.sh`` now runs at four banks (the ID register reads
``41540400``): 512 cycles, none with an unknown control output, and its
self-test with an unknown input fails as it must.

Whole sign-off run
------------------

``signoff run signoff/atu.toml -j 8 --record`` on this build, with three
DRC draws of two jobs each beside it, took 56 min 23 s with a peak of
29.9 GB summed over its processes (19.2 GB in the timing check) and gave::

    PASS  bench        15 of 15 items passed, 1108 s
    PASS  slack        42 of 42 items passed, 1144 s
    PASS  power        3 of 3 items passed, 2191 s
    PASS  ir           2 of 2 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 2945 s
    PASS  mutants      2 of 2 items passed, 3181 s
    PASS  clocks       13 of 13 items passed, 3365 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main items::

    setup/func/SS  pass 0.03174 ns (at least 0), wm_arready to u_walker.walk[4][8]$_SDFF_PP0_/D
    hold/func/SS   pass 0.024862 ns (at least 0)
    hold slack at FF (func and shift)  0.006477 ns
    drop/VDD pass 1.3401 % (at most 3), 9.38 mV at clkbuf_0__028711_ (157.248, 112.86)
    drop/VSS pass 2.5694 % (at most 3), 18 mV at clkbuf_leaf_466_core_clk (200.88, 174.69)
    total pass 214.7 mW on the run test=workload,banks=4, mode func, corner TT
    all      pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)
    bench_hit_translations_per_cycle pass 4 (at least 4)
    die_area_um2 pass 51039 (at most 51039)
    slew/func/TT pass 55.527 ps (at most 60), g_bank[2].u_bank.stage3_ways[5]$_DFF_P_/CLK

The drop on VSS passes the 3% limit, but not the block's 2.5% share of the
drop budget (specification, Drop budget): 7 points lie over 17.5 mV, all at
x 199.5 to 202 um and y 174.7 um, the west end of two rows at the north
edge in the channel of bank 1's east pair. The rail there starts at the
SRAM halo (x 199.53 um) and is fed from one side by the VSS rail strap at
x 205.33 um, and a clock leaf buffer stands at its end. The grid is that of
the trial, which gave 2.26% on VSS in run 14, worst at the east edge beside
the context table. No strap was added in this release: a strap pair at the
channel edges would change every SRAM column's neighbourhood, and the grid,
the DRC draws and the sign-off would have to be run again.

The own scripts (``make signoff-own``) passed on the same build: scan shift
through all 16 chains (1,642 or 1,643 flops each, 26,276 in all), the
four-state check, the clock reports at both corners (above; skew over the
gated flops 23.9 ps at SS and 24.8 ps at FF), hold buffers 2.87% and SLVT
cells 6.87% of the cells, placed utilization 69.75%, the floorplan check
and its four kept cases, and the routed check at both corners with its
kept cases.

Mutants
-------

The mutation check drew its mutants on the four-bank netlist, which is not
the two-bank netlist, so its survivors are other mutants than those of run
13. Survivors 12 (a clock gate's test enable stuck at 1) and 97
(``u_cfg.fault_clear_seen`` inverted) are of the classes that survived at
two banks (11 and 95 there) and keep their explanations. The other four were
studied on RTL copies that reproduce each netlist mutant in the named bank,
run through all 12 locked runs, and with a short directed run written
against each (in a scratch copy of the testbench; the locked testbench is
unchanged):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the testbench misses it
     - Short test that catches it
     - Effect
   * - 0: bank 2, miss-queue entry 2, VA[35] stuck at 0 in the early
       page compare
     - Only the pages of "walks that start in consecutive cycles" have
       VA[35] = 1, and each is alone in its bank; no pair of pages differs
       only in VA[35]. The same mutant passes all 12 runs at two banks too.
     - Three misses of bank 2 on one port, so the third (page A, VA[35] = 1)
       takes entry 2; hold A's leaf read; send page B = A with VA[35]
       clear, and A again; release. B must get its own translation, and A's
       leaf must be read once.
     - Wrong translation for B (functional), and a second walk of A.
   * - 19: bank 3, set 23, pseudo-LRU root bit stuck at 0
     - Every checked victim in that set has the root at 0 (the hit orders
       of ``fill_set`` and ``touch_every_set`` end in ways 4 to 7); the one
       victim with root 1 is not checked. Also survives at two banks.
     - Fill ways 0 to 7 of bank 3 set 23, hit them 7 down to 0, then miss a
       ninth page: way 3 must still hit and way 7 must walk.
     - Wrong victim only (performance).
   * - 26: bank 1, ``refill_match[7]`` inverted in the refill bypass's
       writable bit
     - At two banks the write burst to a remapped read-only page after a
       shootdown meets a refill in bank 1 and is caught; four banks spread
       that burst over four banks.
     - Fill all eight entries of bank 1 with misses to one writable page,
       then for offsets 0 to 14 cycles write to a new read-only page of
       bank 1 just after its refill: every write must get a permission
       fault.
     - A write to a read-only page is allowed (functional).
   * - 92: bank 2, ``do_write`` stuck at 1 in one set's pseudo-LRU update
     - The set is not named. Only the set where the bank rests (set 0)
       would change a checked victim; in every other set the repeated
       touch falls on the way being replaced or on empty ways.
     - In every set of bank 2: fill, touch ways 4, 5, 6, 7, 0, 1, 2, 3,
       then refill twice after hits on ways 5 and 6; way 7 must still hit.
     - Wrong victim only (performance).

Each directed case passed on the clean RTL and failed on its mutant copy
(35,697 cycles for the four). Added to the miss run, they would lengthen it
by about 32,000 cycles, past its watchdog of 40,000. The testbench is
locked, so the survivors stay listed.
