Run 10: sign-off of release 1.1
===============================

Run 10 is ``make signoff`` on a clean checkout of commit 07f210a, with an
empty build folder: synthesis, the flow to GDS, the hand-off views, a
whole ``signoff run signoff/atu.toml --record`` and the project's own
scripts. It took 52 min 36 s at eight threads. Against run 08's layout it
keeps the mesh 1.1 um from the outline and the keep-out, hangs each SRAM on
a register leaf of its own, leaves the south walk-cache pair unflipped and
buffers each bank's write data and address in each of its two channels.

Cause and fix
-------------

Run 08's layout failed ``clocks`` at the typical corner: the item
``slew/func/TT`` read 84.3 ps against 60, at the clock pin of
``u_clocks.u_core_reset.delay_n``. The tree builder had put both flipped south walk-cache SRAMs on one
register leaf. Flipped, their clock pins lay at the core edge, 37 um from
the nearest leaf driver, and their 25 fF each slowed the whole leaf. Each
leaf now takes one SRAM at most, and the south pair keeps MY and R0, so
its clock pins lie by the middle band. Every SRAM now joins a leaf within
22 um of its driver, and the worst clock slew is 38.1 ps.

With that change the global route ended with 57 tracks of overflow at the
first route and 43 at the end of the stage, 16 of them on M6 over the south
strip's outer row at x 60 to 70 um, y 0 to 10 um. The nets there were bank
1's write data, each driven by one buffer to all eight SRAMs::

    net3088: rebuffer3088/Y (80.8, 27.1) -> way 7 wd_in[61] (82.6, 3.3), way 6 (66.6, 3.3),
             way 5 (33.1, 3.3), way 4 (17.1, 3.3), ways 0 to 3 at y 42.7

Each bit crossed the two SRAM columns between the bank's channels on M6,
at the height of its pins, which in the outer row lie against the core
edge. After global placement, each write-data and address net of a bank
that reaches both its channels now gets a buffer in each channel at the
inner row's pins (290 buffers), so the bits cross in the middle band.

=========================================  ==============  ==============
Layout                                     First route     End of stage
=========================================  ==============  ==============
run 08, kept floorplan                     32              17
mesh clearance, one SRAM a leaf            82              73
as above, south walk cache unflipped       57              43
as above, channel buffers (run 10)         37              33
=========================================  ==============  ==============

The first two rows differ by more than their changes explain, since every
change moves the placement (run 08). The cluster over the outer row fell
from 16 edges to 3 with the channel buffers. The 33 edges left
are one track over each, spread over the die, all with free tracks, and
the router ends with no violation. They are listed in ``signoff/pending``.

Sign-off
--------

The layout is byte-identical to the one built in the working folder
(same final DEF and netlist). The sign-off passed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  crossings    5 of 5 items passed, 273 s
    PASS  macros       11 of 11 items passed, 459 s
    PASS  lvs          7 of 7 items passed, 505 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  electrical   13 of 13 items passed, 664 s
    PASS  parasitics   3 of 3 items passed, 669 s
    PASS  bench        15 of 15 items passed, 674 s
    PASS  slack        42 of 42 items passed, 675 s
    PASS  corners      11 of 11 items passed, 675 s
    PASS  coverage     4 of 4 items passed, 676 s
    PASS  rtl          6 of 6 items passed, 708 s
    PASS  power        3 of 3 items passed, 1438 s
    PASS  routing      6 of 6 items passed, 1459 s
    PASS  gatesim      24 of 24 items passed, 1502 s
    PASS  ir           2 of 2 items passed, 1632 s
    PASS  drc          3 of 3 items passed, 1655 s
    PASS  mutants      2 of 2 items passed, 1810 s
    PASS  exceptions   3 of 3 items passed, 1868 s
    PASS  constrained  19 of 19 items passed, 1868 s
    PASS  clocks       13 of 13 items passed, 1868 s
    PASS  sdc          20 of 20 items passed, 1869 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` holds its figures.

Results
-------

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup slack, functional, SS         +14.4 ps (``wm_arready`` to a walker flop)
hold slack, functional, FF          +10.4 ps
hold slack, scan shift, FF          +10.2 ps (``csr_wvalid`` input)
IR drop VDD, VSS                    2.04%, 2.06%
power (workload)                    149.7 mW
synthesized cells, cell area        90,773, 15,567 um2
wire length                         766,476 um
mutants                             29 of 30, 17 of 20 in control logic
core_clk insertion, skew (SS / FF)  235.4 / 155.2 ps, 28.8 / 23.3 ps
cfg_clk insertion, skew (SS / FF)   223.9 / 145.7 ps, 6.8 / 7.8 ps
hold-buffer share, SLVT share       0.83% of cell area, 1.58% of cells
placed utilization                  70.14%
scan chains                         16, 1,202 to 1,203 flops, all shift
four-state check                    512 cycles, no unknown control output
global-route overflow               37 at the first route, 33 at the end
==================================  ==========================================

The own scripts ran after the sign-off: the scan shift simulation through
all 16 chains, the four-state check, the clock report at SS and FF, the
cell shares, the floorplan check and the routed check at both corners, and
each passed. The kept faulty inputs failed as they must: the wrong-aspect
settings, the M5 strap, the M9 strap against the outline, the unlisted
overflow, the M7 strap past the north edge and the M5 wire in the corridor.

DRC and LVS scope
-----------------

The drc check ran the flow's KLayout deck on 72 of the die's 360 windows
and found no marker outside the 14 rules that stock blocks also break,
which held 61,757 markers and are not judged. Two more draws on the same
layout, ``signoff run signoff/atu.toml --only drc --seed 11`` and
``--seed 12``, each with its own ``--out``, also passed, with 61,364 and
62,155 markers in the same rules::

    note: the deck ran on 72 of the die's 360 windows; --seed draws others
    note: 62155 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL atu (not signed off): 1 passed; ...

The three draws covered 168 distinct windows (47% of the die), counted
from the centres of the window files' M1 shapes. LVS traced the GDS's
metal and vias to every cell pin with no device extracted, since the kit
has no LVS deck, and both SRAM kinds were black boxes taken as their LEF
pins.

Release run
-----------

On commit bc1cd1f, whose layout inputs equal those of 07f210a, the same
checkout was brought up to date, ``make final handoff`` found nothing to
rebuild, and ``signoff run signoff/atu.toml --release`` applied the release
bars in 27 min 33 s at seven cores (excerpt)::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 431 s
    PASS  clocks       13 of 13 items passed, 1403 s
    PASS  ir           2 of 2 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1642 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with those that run 10 wrote
to ``runs/signoff.csv``, and every one matched. The pending row of the
project's own (global-route overflow) does not enter the verdict.
