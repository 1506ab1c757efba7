Run 14: the four-bank trial layout
==================================

Run 14 builds the unit at four banks from the release 1.3 RTL and settings,
with ``BANKS=4`` and its own build folder (``make BANKS=4
BUILD=build/atu4 final handoff``), and runs one whole sign-off on the
routed layout (``make BANKS=4 BUILD=build/atu4 trial-signoff``). The
default of ``BANKS`` stays 2, and no limit, derate, uncertainty, port
budget or target was eased. The flow scripts are those of commit f2af763.

.. image:: r14_four_bank_trial.png
   :alt: Run 14 layout: banks 0 and 1 and a walk-cache pair in each strip, bank 1's west pair over the keep-out, the corridor on the midline

Synthesis and outline
---------------------

Synthesis at four banks gives 110,029 cells, of which 26,280 are registers
and 370 clock gates, with 11,061 inverters behind flops and 16,621 um2 of
cells (by LEF outline). With the 14,727 um2 of the 37 macros at 62% and
1.6:1 the core needs 50,562 um2, and rounded up to the site and row grids
the outline is 284.688 x 179.28 um (61.79% of the core, aspect 1.588). The
die stays above the 172.96 um at which the keep-out clears the north strip.

Floorplan
---------

An even spread of the ten macro columns put the channel of bank 1's west
pair right over the keep-out. Every wire of that channel then left through
the 2.1 um between the keep-out and the strip, and global routing ended
127 tracks over, 82 of them at the keep-out's north corners::

    GRT-9010] 112 gcell edges exceed the adjusted capacity by 127 tracks; all have free tracks.
    overflow by 10 um window: (150, 130) 57, (150, 140) 25, (250, 150) 22, (120, 130) 10

Two fixes were built to global route side by side. With bank 1's west pair
starting at the keep-out's east edge less one SRAM column, its channel
opened fully east of the keep-out, but the channels east of the split
narrowed to 15.4 um: 41 tracks over and +8.6 ps of setup. With the pair
starting at the keep-out's west edge, an SRAM column stands over most of
the keep-out and 10.6 um of the channel's mouth stays open, with channels
of 31.5 um west of the keep-out and 17.9 um east of it: 32 tracks over and
+23.6 ps. The second was kept. Of its 32 tracks, 18 lie at the west edge
of the context table, on M6.

The table compares the trial with run 12, whose layout release 1.3 keeps
(sign-off figures where the row says so, else the router's own timer).

==================================  ============================  ==========================================
figure                              run 12, two banks             run 14, four banks
==================================  ============================  ==========================================
cells synthesized (sign-off)        77,129                        109,992
cells placed (sign-off)             89,931                        127,354
cell area (sign-off)                14,542 um2                    20,375 um2
outline                             237.6 x 149.04 um             284.688 x 179.28 um
starting, placed utilization        58.9%, 67.2%                  61.8%, 69.6%
bank channel width                  16.0 um                       31.5 um west, 17.9 um east of the keep-out
setup at SS, hold at FF (sign-off)  +14.2 ps, +8.5 ps             +26.3 ps, +7.7 ps
setup placed, tree, global route    +18.8, +6.6, +11.0 ps         +21.2, +28.2, +23.6 ps
worst setup path (sign-off)         walk-cache SRAM to walk base  sd_cmd_valid to u_shootdown.sd_command
global-route overflow, first, last  23, 22 tracks                 39, 32 tracks
clock buffers of the tree           1,328                         1,612
core_clk skew, insertion at SS      34.7 ps, 246.7 ps             40.2 ps, 266.1 ps
core_clk skew, insertion at FF      29.7 ps, 166.6 ps             36.0 ps, 181.2 ps
gate enable, setup SS, hold FF      +19.2 ps, +67.7 ps            +36.0 ps, +51.9 ps
static IR drop, VDD, VSS            1.82%, 1.89%                  1.46%, 2.26%
power on the workload, of it SRAM   126.2 mW, 98.9 mW             214.7 mW, 171.8 mW
clock, sequential, combinational    10.2, 12.9, 4.2 mW            16.0, 21.0, 5.9 mW
mutants caught, all, control        28 of 30, 19 of 20            26 of 30, 18 of 20
translations a cycle, hit latency   2, 7 cycles                   4, 7 cycles
whole sign-off run                  23 min 14 s (release run)     49 min 0 s
its peak memory                     9.7 GB in one process         30.9 GB in all, 16.0 GB in one process
==================================  ============================  ==========================================

The clock figures at four banks come from the flow's clock report on the
hand-off views of the layout before the port ECO below. The drop stays under the block's 2.5% share
on both rails. The worst VSS point (15.8 mV) lies at the east edge, at
x 284.0 um, y 94.8 um, beside the context table and east of the last pad
column whose pads reach the die, and the worst VDD point (10.2 mV) lies
near it at x 277.5 um. The keep-out's hole in the grid is not the worst
spot, so no strap was added.

Bank paths
----------

``make bank-paths`` times each bank's E3 paths (the crossbar's request
register to the SRAMs of each pair and to the bank control) and E6 paths
(the bank's result registers back to the crossbar's return register), and
the paths that failed in run 01, at SS with the functional constraints.
Slack in ps:

====  =================================  =======  =======  ============  =======  =========
bank  path                               placed   tree     global route  routed   two banks
====  =================================  =======  =======  ============  =======  =========
0     E3 to the west pair                262.6    281.8    298.8         293.2    310.8
0     E3 to the east pair                269.4    288.5    303.7         287.6    309.2
0     E3 to the bank control             20.5     79.6     88.7          71.5     12.6
0     E6 back to the ports               273.8    294.6    300.1         281.9    294.4
1     E3 to the west pair                186.2    258.2    275.0         240.6    242.7
1     E3 to the east pair                190.4    262.0    277.6         238.4    244.3
1     E3 to the bank control             41.6     209.1    218.4         191.9    25.5
1     E6 back to the ports               276.6    280.0    287.0         266.9    229.1
2     E3 to the west pair                236.5    289.1    297.5         272.2
2     E3 to the east pair                226.1    278.5    289.1         262.9
2     E3 to the bank control             31.1     157.9    163.0         162.4
2     E6 back to the ports               295.2    302.6    305.2         293.4
3     E3 to the west pair                234.3    224.5    247.9         223.2
3     E3 to the east pair                241.6    229.2    251.9         228.6
3     E3 to the bank control             16.6     82.7     94.6          64.2
3     E6 back to the ports               275.6    280.6    282.9         272.1
-     shootdown into the valid bits      525.0    524.9    528.4         530.3    681.2
-     walker read channel                27.2     82.9     90.7          80.5     57.2
-     walker read ready                  22.0     58.0     61.7          58.6     43.8
-     walk cache fill                    25.2     59.4     65.0          53.4     43.4
-     way read data into the valid bits  no path  no path  no path       no path  no path
====  =================================  =======  =======  ============  =======  =========

The far pairs of banks 1 and 3 keep more than 220 ps at E3, because the
SRAM's address setup leaves room, and the tightest E3 path is the crossbar
to bank 3's control (64 ps after the final route). E6 keeps 229 ps or more
in every bank at both sizes. Run 01's paths are registered now and keep
50 ps or more. No RTL change and no placement of the crossbar or return
registers near the midline was needed.

Sign-off run
------------

Two whole runs were made, each alone on the machine, with
``make BANKS=4 BUILD=build/atu4 trial-signoff`` at eight jobs.

The first run, on the layout before the port ECO, took 38 min 0 s, and 24
checks passed. Power and IR stopped, because the configuration named the
workload by its plusargs and the four-bank runs carry ``+banks=4`` in
their names; the configuration now takes the run named *workload*.
``electrical`` failed on one port: a repair had taken out the input buffer
of ``sd_cmd_valid``, which then met an AND4 cell directly. The ECO stage
now gives such a port a kept buffer at its pin (the two-bank layout has no
bare port and stays bit for bit the same). Its memory sampler put every
tool under the sign-off process, because it did not resolve the build
link; it read 27.1 GB at 7.2 minutes in all.

The second run, on the layout after the port ECO, took 49 min 0 s, with
the power and IR checks now running::

    PASS  electrical   13 of 13 items passed, 1243 s
    PASS  power        3 of 3 items passed, 1547 s
          total 214.7 mW on the run test=workload,banks=4, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1792 s
          drop/VDD 1.4564 % (at most 3), 10.2 mV at u_walk_cache.valid[838]$_SDFFE_PP0P_ (277.479, 95.04)
          drop/VSS 2.2569 % (at most 3), 15.8 mV at _195325_ (284.013, 94.77)
    PASS  mutants      all 86.667 %, 26 of 30 caught; control 90 %, 18 of 20 caught
    PASS  slack        setup/func/SS 0.026279 ns, sd_cmd_valid to u_shootdown.sd_command[17]$_SDFFE_PP0P_/D
    SIGNOFF FAIL atu (not signed off): 27 passed; failed: rebuilt, goals, record

The three failures compare the trial with the two-bank unit's files and
limits, as expected: ``rebuilt`` holds the committed two-bank views,
``goals`` the die area of 35,412 um2 (the trial is 51,039 um2), and
``record`` the two-bank figures of ``runs/signoff.csv``. The synthesized
cells (109,992 by sign-off's count, buffers and ties aside) stand within
the ``size`` check's bar of 165,000. The DRC deck ran on 105 of the trial's 522
windows, with no marker outside the stock rules.

Peak resident memory by check, summed over each check's processes and
sampled every 2 s (``build/signoff-banks4.memory.txt``). Several checks run
at once, so the total is the peak of the sum, not of the rows:

=============  =======  ===============
check folder   peak GB  at minute
=============  =======  ===============
timing         16.5     7.8
signoff        15.2     9.0
routing        9.4      16.2
activity       6.7      11.8
gatesim        5.3      10.8
grid           3.3      1.2
crossings      3.2      3.0
power          2.8      25.8
drc            2.6      22.3
ir             2.1      27.4
others         2.0 or   
               less
total          30.9     7.8
=============  =======  ===============

With the changed configuration, ``signoff run --only power,ir`` on the
two-bank layout gave the same 126.19 mW and passed IR from the same 124
and 77 feed points.

The run completed within the machine's 48 GB and every time-out, at eight
jobs and with no patience set, so the move to four banks can go ahead on
capacity. The longest checks were the single-threaded timing audits
(clocks, sdc, constrained and exceptions, about 38 minutes from the start
of the run in the first run) and the mutation check (27 to 38 minutes).

CI at four banks
----------------

``BANKS=4 .ci/run`` ran on commit 954d9a0 from a fresh checkout with an
empty build folder and an empty HOME, alone on the machine, with its
function lane (six jobs) beside its layout lane (eight threads). It took
25 min 23 s, with a peak of 9.9 GB over all its processes, and passed 10
of its 11 steps. By step: routed 551 s, function 495 s, early 423 s, flow
365 s, the directed mutant cases 322 s, the sign-off command's equivalence
check 111 s, floorplan 69 s, the unqualified-match case 61 s, and the
four-state check and its self-test under 1 s each (they run at the default
two banks). The function lane took 15 min and the layout lane 25 min, so
the layout lane sets the time; in series the steps take 40 min.

The routed step failed on a kept case, not on the layout: the M7 strap
that the outline check must catch past the north edge lay at the two-bank
die's edge, inside the four-bank die. Commit f51245a gives both kept
outline cases four-bank copies, and each fails on the trial layout with the
message that the Makefile expects::

    check_outline: FAIL 70/0 (M7): 1 shapes past the die outline, worst 27.0 nm at (213.248, 170.000) to (213.408, 179.307), north 27.0 nm
    check_outline: FAIL 50/0 (M5): 1 shapes in the corridor of M5, such as (142.564, 140.000) to (142.588, 155.000)

CI at four banks was not run again after that commit. Near the 30-minute
aim, the layout lane would gain most from running the routed and early
checks side by side, which its 9.9 GB allows.

Decision
--------

The whole sign-off run at four banks completed, so the move can go ahead.
The outline for the locked limits is 284.688 x 179.28 um, a goal of
``die_area_um2`` at most 51,039, with ``bench_hit_translations_per_cycle``
at least 4.0 and the hit latency at most 7 cycles. The synthesized cells
(109,992 by sign-off's count) sit 8 under the 110,000 that the limits plan,
against the size check's bar of 165,000, and the run's 30.9 GB leaves about
17 GB of the machine for growth.

Not checked
-----------

DRC ran on the default draw of 105 of 522 windows only. The equivalence
tool of ``tools/`` was not run at four banks. The four-state check of CI
runs at the default two banks. The hand-off views and the clock report
were not made again after the port ECO. The four-bank figures are not
against locked four-bank limits, which do not exist yet.
