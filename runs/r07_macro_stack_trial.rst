Run 07: fewer SRAM stacks, against the M6 overflow (trial, not kept)
====================================================================

Global routing of runs 05 and 06 ends with 365 tracks of overflow, 312 of
them on M6, all on gcell edges that still have free tracks (the overflow
is against the capacity left after the 25% held back for detailed
routing). The router clears it with no violation. The tightest area is the
16.4 um channel between the two walk-cache SRAMs of the north strip, at
(214.3, 111.7) um.

The via stacks under the M7 straps leave landing pads on M6 at every rail,
and over the SRAMs at every supply bar under the 2.688 um strap pitch. The
signals that leave the walk-cache channel east or west must cross an SRAM
on M5 to M7, so the pads over the SRAMs were taken as the likely cause.
This trial, on commit 8057b5a with only the SRAM strap pitch changed from
2.688 to 5.376 um in a scratch build folder, halved those stacks.

==========================  =====================  =====================
Figure                      Run 05 and 06          Run 07
==========================  =====================  =====================
M6 capacity                 559,895 tracks         577,017 tracks
M6 overflow                 312                    400
total overflow              365                    417
tightest area               north walk-cache       south walk-cache
                            channel, 105%          channel, 104%
setup after the ECO, SS     +1.7 ps                +3.9 ps
router violations           0                      0
==========================  =====================  =====================

M6 gained 3% of capacity, but the overflow did not fall. It sits in the
walk-cache channels themselves, where the walk cache's logic and the
SRAMs' pins meet, not over the SRAMs. The SRAM strap pitch was therefore
left at 2.688 um, and the overflow stands as a known figure of release 1.0.
Only the router's figures were read in this trial. No sign-off ran on it.
