Run 11: placement density against the overflow, and sign-off of release 1.2
===========================================================================

Run 11 is ``make signoff`` on a clean checkout of commit 29b776f, with an
empty build folder: synthesis, the flow to GDS, the hand-off views, a whole
``signoff run signoff/atu.toml --record`` and the project's own scripts.
It took 65 min 42 s at eight threads, while two further DRC draws
(below) shared the machine. Against run 10 it changes one setting:
global placement aims at a density of 0.65 in place of 0.70.

Cause
-----

Run 10 ended global routing one track over on 33 gcell edges. The
congestion report of that stage (``5_1_congestion.rpt``) puts them in two
kinds of place:

- 24 edges over standard cells, spread over the die: 20 horizontal ones
  with 12 to 19 tracks left after the router's reduction, and 4 vertical
  ones with 26 or 27, between the south walk cache and the context
  table; each carries one wire more than that;
- 9 horizontal edges over the bank SRAMs, at 3 or 4 tracks each. The SRAMs
  block M1 to M4, so over them only M6 runs east to west. The wires there
  are the read data of the four ways whose pins face a bank's west
  channel, which cross the two SRAM columns between the channels to the
  way compare in the east channel, for example (run 11's layout)::

      _020068_: way 4 rd_out[48] (17.1, 14.9) -> AO32x1/B1 (69.8, 12.6), AO221x1/B2 (69.8, 15.0)

The placer's own estimate of the routes put its top 1% of gcells at 1.027
of capacity at 0.70. The cells need 63.3% of the free area (minimum
feasible density), so 0.70 packed the logic tighter than it needs in the
spots where the placer gathered it.

Trials
------

Each trial changed one thing against run 10, the last one against the
trial before it, in a scratch build folder, and was judged at global routing (first
route, after the repair's incremental route, end of the stage):

==============================================  ==============  ==============
Placement                                       Overflow        Placed HPWL
==============================================  ==============  ==============
density 0.70 (run 10)                           37 / 33 / 33    608,548 um
as run 10, routability-driven, target 1.0       not routed      608,548 um
as run 10, routability-driven, target 0.9       54 / 47 / 33    607,764 um
density 0.65                                    10 / 10 / 10    626,207 um
density 0.65, SRAM straps at 5.376 um           21 / 21 / 17    not read
==============================================  ==============  ==============

With the route's own capacity given to the placer and the routability
mode at its target of 1.0, the placer's estimate stayed under the target
(top 1% at 0.956), no cell was swollen, and the final HPWL equalled run 10's to the
hundredth of a micron, so the placement was taken as unchanged and the
trial was not routed. At a target of 0.9 the cells
swelled only after iteration 162 of 251; the wire estimate grew from 674
to 715 mm and the overflow did not fall. At a density of 0.65 every edge
over logic cleared; the placed wire length rose by 2.9% (the routed one
of run 11 came out 3.1% shorter than run 10's), and the router's setup
slack after global routing stayed within 1 ps of run 10's (+8.45 against
+9.40 ps). Halving the SRAM grid's straps on top of that (5.376 um in
place of 2.688 um) gave M6 3% more capacity but left the edges over the
SRAMs at 3 tracks and moved the logic, so that 17 edges remained; it was
not kept.

Run 11 keeps density 0.65. The 10 edges left all lie on M6 over the bank
SRAMs, where the read data of one channel cross to the other; each is one
track over on an edge with free tracks, and the router ends with no
violation. The pending row in ``signoff/pending`` now gives 10 tracks and
these five attempts.

Sign-off
--------

The layout is byte-identical to the one built in the working folder
(same final DEF and GDS). The sign-off passed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  crossings    5 of 5 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  coverage     4 of 4 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 472 s
    PASS  bench        15 of 15 items passed, 490 s
    PASS  macros       11 of 11 items passed, 519 s
    PASS  electrical   13 of 13 items passed, 643 s
    PASS  parasitics   3 of 3 items passed, 647 s
    PASS  slack        42 of 42 items passed, 652 s
    PASS  corners      11 of 11 items passed, 652 s
    PASS  rtl          6 of 6 items passed, 814 s
    PASS  routing      6 of 6 items passed, 1384 s
    PASS  gatesim      24 of 24 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 1640 s
    PASS  power        3 of 3 items passed, 1652 s
    PASS  ir           2 of 2 items passed, 1814 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  exceptions   3 of 3 items passed, 2534 s
    PASS  constrained  19 of 19 items passed, 2535 s
    PASS  clocks       13 of 13 items passed, 2535 s
    PASS  sdc          20 of 20 items passed, 2536 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` holds its figures.

Results
-------

==================================  ==========================================
Figure                              Value (run 10 in brackets)
==================================  ==========================================
setup slack, functional, SS         +7.3 ps (+14.4), ``wm_arready`` to a walker flop
hold slack, functional, FF          +10.0 ps (+10.4)
hold slack, scan shift, FF          +8.1 ps (+10.2), ``csr_rready`` input
IR drop VDD, VSS                    1.64%, 2.12% (2.04%, 2.06%)
power (workload)                    150.0 mW (149.7)
synthesized cells, cell area        90,773, 15,538 um2 (15,567)
wire length                         742,353 um (766,476)
mutants                             29 of 30, 17 of 20 in control logic
core_clk insertion, skew (SS / FF)  236.6 / 156.1 ps, 30.7 / 23.1 ps
cfg_clk insertion, skew (SS / FF)   224.1 / 145.0 ps, 6.1 / 7.2 ps
hold-buffer share, SLVT share       0.92% of cell area, 4.53% of cells
placed utilization                  70.06% (70.14%)
scan chains                         16, 1,202 to 1,203 flops, all shift
four-state check                    512 cycles, no unknown control output
global-route overflow               10 at the first route, 10 at the end (37, 33)
==================================  ==========================================

The setup slack fell by 7 ps on the same path, from the ``wm_arready``
input to a walker register, as the placement moved; it is met at every
corner in both modes. The path was not traced further. The clock report is
in ``runs/r11_clock_report.rst``.

The own scripts ran after the sign-off: the scan shift simulation through
all 16 chains, the four-state check, the clock report at SS and FF, the
cell shares, the floorplan check and the routed check at both corners, and
each passed. The kept faulty inputs failed as they must: the wrong-aspect
settings, the M5 strap, the M9 strap against the outline, the unlisted
overflow, the M7 strap past the north edge and the M5 wire in the corridor.

DRC and LVS scope
-----------------

The drc check ran the flow's KLayout deck on 72 of the die's 360 windows
and found no marker outside the rules that stock blocks also break: 59,443
markers in 17 such rules, which are not judged. Two more draws on the same
layout, ``signoff run signoff/atu.toml --only drc --seed 11`` and
``--seed 12``, each with its own ``--out``, also passed, with 59,056
markers in 14 rules and 60,939 in 15::

    note: the deck ran on 72 of the die's 360 windows; --seed draws others
    note: 60939 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL atu (not signed off): 1 passed; ...

The three draws covered 172 distinct windows (48% of the die), counted
from the centres of the window files' V1 shapes on the 24 x 15 grid of
windows. LVS traced the GDS's metal and vias to every cell pin with no
device extracted, since the kit has no LVS deck, and both SRAM kinds were
black boxes taken as their LEF pins.

Release run
-----------

On commit 4615588, which adds only documents to 29b776f, the same
checkout was brought up to date, ``make final handoff`` found nothing to
rebuild, and ``signoff run signoff/atu.toml --release`` applied the release
bars in 36 min 6 s at seven cores, while CI shared the machine (excerpt)::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 570 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  ir           2 of 2 items passed, 1452 s
    PASS  mutants      2 of 2 items passed, 1636 s
    PASS  clocks       13 of 13 items passed, 2151 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with those that run 11 wrote
to ``runs/signoff.csv``, and every one matched. The pending row of the
project's own (global-route overflow) does not enter the verdict.
