Run 06: sign-off of release 1.0
===============================

Run 06 is ``make signoff`` on a clean checkout of commit 8534506, with an
empty build folder: synthesis, the flow to GDS, the hand-off views, a
whole ``signoff run signoff/atu.toml --record`` and the project's own
scripts. The layout is byte-identical to run 05's (same final DEF and
netlist), since every stage runs at eight threads from the same inputs.
The sign-off passed::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  bench        15 of 15 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 395 s
    PASS  electrical   13 of 13 items passed, 473 s
    PASS  slack        42 of 42 items passed, 477 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  coverage     4 of 4 items passed, 702 s
    PASS  gatesim      24 of 24 items passed, 1139 s
    PASS  routing      6 of 6 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 1347 s
    PASS  mutants      2 of 2 items passed, 1497 s
    PASS  clocks       13 of 13 items passed, 1713 s
    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The whole run took 29 minutes at eight cores, and ``runs/signoff.csv``
holds its figures.

Results
-------

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup slack, functional, SS         +6.8 ps (walk-cache SRAM to its hit flop)
hold slack, functional, FF          +8.6 ps
hold slack, scan shift, FF          +7.2 ps (``csr_wdata[1]`` input)
IR drop VDD, VSS                    1.36%, 1.89%
power (workload)                    149.4 mW
synthesized cells, cell area        90,773, 15,504 um2
wire length                         777,899 um
mutants                             29 of 30, 17 of 20 in control logic
core_clk insertion, skew (SS / FF)  245.3 / 162.3 ps, 39.6 / 31.7 ps
cfg_clk insertion, skew (SS / FF)   225.4 / 148.1 ps, 6.2 / 8.5 ps
skew between the clocks (SS / FF)   39.6 / 31.7 ps
hold-buffer share, SLVT share       0.95% of cell area, 2.51% of cells
placed utilization                  69.44%
scan chains                         16, 1,202 to 1,203 flops, all shift
four-state check                    512 cycles, no unknown control output
==================================  ==========================================

The own scripts ran after the sign-off: the scan shift simulation through
all 16 chains, the four-state check, the clock report at SS and FF, the
cell shares, the floorplan check and the routed check at both corners, and
each passed.

The setup figure of the functional mode rests on the SRAM views, which are
typical-only and derated by 10%, and is an estimate.

Release run
-----------

On commit 29b857d, whose layout inputs equal those of 8534506, the same
checkout was brought up to date, ``make final handoff`` found nothing to
rebuild, and ``signoff run signoff/atu.toml --release`` applied the release
bars::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 447 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  drc          3 of 3 items passed, 1337 s
    PASS  mutants      2 of 2 items passed, 1529 s
    PASS  clocks       13 of 13 items passed, 1893 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atu: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with those that run 06 wrote
to ``runs/signoff.csv``, and every one matched.

