Run 12: register clock gating, the channel way compare, and sign-off of release 1.3
===================================================================================

Run 12 is ``make signoff`` on a clean checkout of commit b99243d, with an
empty build folder: synthesis, the flow to GDS, the hand-off views, a whole
``signoff run signoff/atu.toml --record`` and the project's own scripts.
It took 49 min 56 s at eight threads, while two DRC draws on the release
1.2 layout (below) shared the machine. It gave ``SIGNOFF PASS`` (29
passed, the rest not applicable), and every own script passed.

Cause
-----

Two reports called for the change. The sign-off power report of release
1.0 gave 29.5 mW sequential and 17.3 mW clock power of 149.4 mW, and the
synthesized netlist showed why: every register was a flop, an inverter and
a hold multiplexer, because the kit's flops have an inverted output and no
enable. The same cost put the four-bank unit at 129,770 cells (run 01). The
second report was the overflow row of ``signoff/pending``: 10 M6 edges over
the bank SRAMs, where the read data of the four ways facing a bank's west
channel crossed two SRAM columns to an 8-way compare in the east channel.

Changes
-------

- 315 register clock gates (``atu_clock_gate``) on the groups that the
  specification lists under "Register clock gating", with a break-even
  width of 5 bits. The enables come from flops, a gate is open while the
  reset that clears its group is asserted, and ``test_enable`` is
  ``scan_en``.
- ``atu_way_compare`` in each channel: the four ways whose pins face it,
  qualified by the set's valid bits of that half, with four match bits, the
  selected peer, frame and writable bit, and a mode that masks the page
  bits for a context scan. Ways 0 to 3 now form a bank's west pair and ways
  4 to 7 its east pair.
- Placement at a target of 0.55 (raised by the placer to 0.57) with a soft
  ring of 12 um at 40% around the keep-out, and the SRAM channel buffers
  kept through the repairs.
- The floorplan holds the starting utilization to at most the outline's
  62% target, since gating lowers the cell area at the fixed outline
  (58.9% now).

Before and after
----------------

Synthesis figures are from ``scripts/register_census.py`` on each run's
synthesized netlist. A hold multiplexer is a cell that drives a flop's D
pin and reads that flop's output, so hold logic merged deeper into the
data logic is not counted. Power is sign-off's, on the workload run at the
typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 11)
     - Release 1.3 (run 12)
   * - Synthesized cells (sign-off count)
     - 90,773
     - 77,129
   * - Registers
     - 19,251
     - 19,252
   * - Hold multiplexers
     - 8,492
     - 1,711
   * - Inverters, of them behind flops
     - 16,522, 11,722
     - 12,435, 7,996
   * - Clock gates
     - 1
     - 316
   * - Standard-cell area
     - 15,538 um2
     - 14,542 um2
   * - Placed utilization
     - 70.06%
     - 67.23%
   * - Clock-tree buffers, clock wire of the tree
     - 864, 23,173 um
     - 1,328, 58,390 um
   * - Hold buffers
     - 0.92% of cell area
     - 2.44% of cell area
   * - Power at the workload
     - 150.0 mW
     - 126.2 mW
   * - SRAM (macro) power
     - 98.9 mW
     - 98.9 mW
   * - Clock power
     - 17.8 mW
     - 10.2 mW
   * - Sequential power
     - 29.6 mW
     - 12.9 mW
   * - Combinational power
     - 3.7 mW
     - 4.2 mW
   * - Setup slack, SS, sign-off
     - +7.3 ps
     - +14.2 ps
   * - Hold slack, FF, sign-off
     - +8.1 ps
     - +8.5 ps
   * - Global-route overflow, first route / end of stage
     - 10 / 10
     - 23 / 22
   * - Routed wire length
     - 742,353 um
     - 757,678 um

Power falls by 23.8 mW (15.9%), all of it outside the SRAMs: 7.5 mW of
clock power and 16.7 mW of sequential power, which held the flops' clock
pins and the hold multiplexers. The workload's energy falls from 216.0 to
181.8 nJ. Cell area falls by 996 um2 (6.4%), less than the multiplexers
alone would give, because the repairs sized 123 of the gates up to
``ICGx8DC`` and the hold buffers grew from 143 to 355 um2. The clock tree
below the gates is longer than run 11's tree, since a gated group spreads
with its data (``runs/r12_clock_report.rst``).

Inverters behind flops
----------------------

A synthesis run of the same RTL without the setting that forbids stored
complements gave the same netlist, cell for cell (``tools/README.rst``). The register policy that the
sign-off RTL check needs keeps every register at the RTL's value, and the
flop's only output is the complement, so an inverter stays wherever the
reader needs the true value. Of the 7,996 left, 1,604 feed the flop's own
hold multiplexer (an ungated register), 2,009 another register, 410 an
output port and 3,972 other logic. Release 1.2 had 11,722, of which 7,512
fed the flop's own hold multiplexer.

Global routing, the sixth attempt
---------------------------------

The channel compare took the read data off the SRAMs: 1,210 of the 1,324
loads of the way read data lie within 20 um of their SRAM pin, against
1,568 of 2,432 in run 11 (``scripts/read_data_reach.tcl``). The first
layout with the gated registers at run 11's density of 0.65 ended global
routing 195 tracks over, nearly all in the middle band at the keep-out's
south-west corner. Without their hold multiplexers the gated registers no
longer sit by their control logic: the port's stored responses moved from
x = 48 to x = 110 um, and each large-page entry spread over 140 um, its
peer and frame bits toward the walker. Long east-west nets then meet where
the keep-out narrows the middle band.

Each trial changed placement alone and was judged at the end of global
routing. The trials before the last three ran on the RTL without the miss
queue's answer gate (314 gates).

==============================================================  ==========
Placement                                                       Overflow
==============================================================  ==========
density 0.65 (run 11's)                                         195
density 0.65, clock non-default rule on the root only           188
density 0.65, routability-driven                                195
density 0.65, soft ring of 8 um at 40% around the keep-out      107
density 0.60                                                    89
density 0.60, ring of 8 um                                      74
density 0.55 (raised to 0.57)                                   40
density 0.55, ring of 8 um                                      32
density 0.50, ring of 8 um (raised to 0.57, same placement)     32
density 0.55, ring of 8 um at 25%                               111
density 0.55, ring of 12 um                                     29
density 0.55, ring of 12 um, final RTL                          19
as above, channel buffers kept through the repairs              22
placer's uniform density (0.578), ring, buffers kept            37
==============================================================  ==========

With the ring at 0.55, 14 of the 19 edges lay in the south strip. The
timing repairs had rebuilt the write-data and address nets that the
placement split into one buffer per channel as single trees from the bank
control, across the SRAM columns again (``rebuffer3410`` drove all eight
``wd_in[47]`` pins from x = 101.6 um). With the split buffers and their
nets kept, hold buffers go ahead of the split, and 22 edges are left: 20
over logic, 17 of them in the middle band, and 2 on M6 over bank 0's inner
SRAM row. Each is one track over on an edge with free tracks, and the
router ends with no violation. The pending row now gives these figures and
six attempts. Zero overflow is not reached.

Clock gates and the tree
------------------------

Skew is 34.7 ps within ``core_clk`` at SS (29.7 ps at FF) and 29.3 ps over
the 12,663 gated flops; insertion is 246.7 ps (``core_clk``) and 236.9 ps
(``cfg_clk``) at SS. The worst clock-gate enable slack is +19.2 ps for
setup at SS, at a large-page entry, and +67.7 ps for hold at FF. Sign-off's
clocks and slack checks passed in both modes at every corner. The full
report is in ``runs/r12_clock_report.rst``.

Four banks
----------

The same RTL and settings at four banks (``make synth BANKS=4
BUILD=build/banks4``, synthesis only) give 110,029 cells, 26,280
registers, 370 clock gates and 16,621 um2 of cells. That is 29 cells over
the 110,000 that one sign-off level fits on the build machine, before the
tree and the repairs add about 17% (run 12 placed 89,931 cells for 77,129
synthesized). The unit stays at two banks.

Tests
-----

The locked testbench passed unchanged on the RTL and on every netlist
(bench and gatesim). The directed bench (``tb/atu_directed_tb.sv``) adds
the cases that the locked bench lacks, and sign-off runs it as an extra
bench:

================  ===========================================================
Run               Case
================  ===========================================================
``g1``            page shootdown, lookup of that page, refill into another
                  way of the same half, second lookup (review row G1)
``g2``            context shootdown over ways 0 and 2 of one half, the other
                  context's page in way 1 kept (G2)
``way7_tag``      two pages of one set differing only in VA[41], one in way 7
``shootdown_va33``  page shootdown of one of two pages differing in VA[33]
``refill_lru``    pseudo-LRU victim after a refill into a shot-down way
``walk_cache``    walk-cache set filled, then a context shootdown
``slots``         16 hits taken with ``rsp_ready`` low on every port
================  ===========================================================

``tests/cases/directed_unqualified_match.sh`` shows ``g1`` failing on the
RTL without the valid term in the channel match, and
``tests/cases/directed_mutants.sh`` shows each of the last five runs
failing on the mutant that it was written for.

The RTL edits moved sign-off's draw of mutants. With both benches the
mutation check caught 28 of 30 and 19 of 20 in control logic. The locked
bench alone catches 25 of 30 (83.3%, under the 26 that the release bar
asks) and 17 of 20; the extra bench does not count at a release. Three
mutants survive both benches:

- 11, the test pin of the walker's context-read gate stuck at 1: every
  reader samples the context index and slot at the first edge after they
  load, so an always-open gate changes no output. Sign-off's analysis of
  test-pin mutants did not finish, so it stays a survivor.
- 30, bit of the lowest-free-slot search in port 1 stuck at 1: it moves
  the slot only when all 16 slots are busy, and then no request is taken.
- 95, ``fault_clear_seen`` inverted: the fault log is cleared one core
  cycle later, still before the write response's handshake; the order of a
  fault that lands in that cycle is not specified.

Sign-off
--------

The layout is byte-identical to the one built in the working folder (DEF
sha1 4ead55ac, GDS sha256 075487d4). Excerpt::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  rtl          6 of 6 items passed, 543 s
    PASS  electrical   13 of 13 items passed, 600 s
    PASS  slack        42 of 42 items passed, 606 s
    PASS  bench        15 of 15 items passed, 703 s
    PASS  coverage     4 of 4 items passed, 861 s
    PASS  gatesim      24 of 24 items passed, 1549 s
    PASS  drc          3 of 3 items passed, 1629 s
    PASS  power        3 of 3 items passed, 1768 s
    PASS  mutants      2 of 2 items passed, 1784 s
    PASS  clocks       13 of 13 items passed, 1851 s
    PASS  ir           2 of 2 items passed, 1899 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path runs from a walk-cache SRAM's read data to the walk
cache's answer register (+14.2 ps at SS); the worst hold path is a scan
path from a port's stored response into another port's skid (+8.5 ps at
FF, both modes). Static IR drop is 1.82% on VDD and 1.89% on VSS. The own
scripts passed: the directed bench, the scan shift through 16 chains of
1,203 flops, the four-state check, the clock report at SS and FF, the cell
shares (hold buffers 2.44%, SLVT 4.02% of cells) and the floorplan and
routed checks with their kept faulty inputs.

DRC draws on the release 1.2 layout
-----------------------------------

While the layouts of this run were built, further draws ran on the release
1.2 layout (run 11, DEF sha1 ab236f3e), each as ``signoff run
signoff/atu.toml --only drc --seed N`` with its own ``--out``. Every draw
passed with no marker outside the rules that stock blocks also break:

======  ===============================
Seed    Markers in stock rules (rules)
======  ===============================
13      61,248 (16)
14      60,359 (17)
15      61,700 (15)
16      60,340 (17)
17      59,108 (17)
18      59,781 (14)
19      60,364 (17)
20      61,027 (14)
======  ===============================

With the default draw and seeds 11 and 12 of run 11, the draws have
checked 287 of the die's 360 windows (``scripts/drc_windows.py``, which
places each clip by its widest via layer; it counts 173 for the three
draws that run 11 gave as 172). The other 73 windows were not checked. On
the release 1.3 layout only the default draw ran (59,860 markers in 16
stock rules).

Release run
-----------

On the same checkout, with the figures of run 12 in ``runs/signoff.csv``,
``signoff run signoff/atu.toml --release`` took 28 min 48 s at eight
threads (excerpt)::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 595 s
    PASS  drc          3 of 3 items passed, 1465 s
    PASS  ir           2 of 2 items passed, 1465 s
    FAIL  mutants      1 of 2 items passed, 1706 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL atu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

At the release bars only the locked testbench counts, and it catches 25 of
the 30 drawn mutants. A row ``atu:mutants:all`` in ``signoff/pending`` was
tried: an ordinary run with the directed bench then failed with ``nothing
fails under the pending row atu:mutants:all: remove the row``, so the row
was taken out again. Release 1.3 is therefore not signed off at the
release bars. The record check matched every figure of run 12. On the final commit
851f1de, whose changes after b99243d are documents, CI and the pending list,
the same checkout found nothing to rebuild in ``make final handoff``, and
``signoff run --release`` gave the same verdict in 39 min 28 s at seven
threads while CI shared the machine: 29 passed, and the mutation check
failed with 25 of 30 caught.
