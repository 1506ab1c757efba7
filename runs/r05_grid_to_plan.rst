Run 05: the grid brought to the plan
====================================

Run 04 dropped 6.19% on VDD and 7.88% on VSS, against 3%, and its grid
laid M5, M6 and M7 straps over the whole core in tracks that belong to
signals. Run 05 rebuilt the grid from the rails up. The trials ran on the
run 04 database with its grid replaced and its signal wires removed, timed
by the IR script that sign-off wrote for run 04, fed at the same bump array.
The layout was then rebuilt from the floorplan (commit 4de65b8) in a scratch
build folder, and sign-off's grid, routing, power and IR checks were run on
it.

Trials
------

A via stack from the M2 rails straight to M9, with an M8 mesh, left rails
unconnected under every M8 strap: the rails alternate nets every 0.27 um,
and an M8 strap 1.6 um wide covers both, so the other net's stack would
short to it. The grid generator could not connect those rails, and gave up.
Without M8 the stacks connected, but then nothing spreads a pad's current
across the M9 straps. A vertical strap layer between the rails and M8 is
therefore needed, and M7 was taken for it, one layer, at its narrowest
strap width.

==========================================  ========  ========
Grid (M7 rail straps, M8 and M9 mesh)        VDD       worst at
==========================================  ========  ========
M7 0.288 um @ 13.5, mesh 1.6 um @ 13.5       4.62%     north SRAM strip, bank 0
M7 0.288 um @ 6.75, mesh 1.6 um @ 13.5       4.22%     north SRAM strip, bank 0
M7 0.288 um @ 6.75, mesh 2.0 um @ 10.8       3.05%     north SRAM strip
M7 0.288 um @ 6.75, mesh 1.6 um @ 6.75       1.70%
M7 0.288 um @ 6.75, mesh 2.0 um @ 6.75       1.28%
==========================================  ========  ========

Pitches are per net. VSS was not read in the trials, because the bottom
rail of the placed database could not take a via stack in the channels
between macros (placed cells block it there), which the real flow, whose
grid comes before placement, does not meet.

The drop sat in the mesh: a pad reaches only the M9 straps under it, and
with one strap a pad the current climbed the north SRAM strip on a single
1.6 um strap. At 6.75 um three straps of each net lie under every pad.

Layout
------

The first build of the new grid left 12 router violations, all south pins
on M5 shorting the via stacks at the bottom rail. The M7 straps had been
snapped to the M7 tracks, which stretched their pitch from 6.75 to 6.784
um, while the pin exclusions still followed 6.75. The pitch and offset are
now given on the tracks (6.784 and 3.024 um) and the exclusions are taken
around each strap's centre line.

::

    PASS  grid         7 of 7 items passed, 102 s
    PASS  routing      6 of 6 items passed, 813 s
    PASS  power        3 of 3 items passed, 846 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  drc          3 of 3 items passed, 1260 s

==========================  =========  =========
Figure                      Run 04     Run 05
==========================  =========  =========
IR drop VDD                 6.19%      1.36%
IR drop VSS                 7.88%      1.89%
power (workload)            149.6 mW   149 mW
global route overflow       23         365
router violations           0          0
setup after routing, SS     +12.2 ps   -5.2 ps
setup after the ECO, SS     +12.2 ps   +2.0 ps
hold, FF                    +6.6 ps    +9.3 ps
==========================  =========  =========

Timing is the router's own timer. The via stacks under the M7 straps take
M6 tracks at every rail, and global routing overflowed by 312 tracks on M6
(347 over all layers before its last pass), all on edges with free tracks,
around the walk cache and context table in the north-east. The router
cleared them.
