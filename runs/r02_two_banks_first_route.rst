Run 02: two banks, first route and first sign-off
=================================================

The first run at ``BANKS = 2`` (21 SRAMs) went from synthesis to a merged
GDS (``make final``) and then through a whole ``signoff run``.

Floorplan
---------

The synthesized netlist had 90,766 cells (12,895 um2 of cells) and 8,948.5
um2 of macros. At 62% and 1.6:1 that gives 237.43 x 148.39 um, snapped to a
core of 237.6 x 149.04 um (61.7% at the time of the outline). The keep-out
now reaches 5.8 um into the north strip, so bank 0 stands west of it and a
walk-cache pair east of it, with an 88 um gap around it. The channels
between facing pairs are 16.4 um.

Stages
------

Setup at SS, hold at FF, by the router's own timer (slow-corner hold in
brackets).

==============================  ===========  =====  ================  ========  ===  ===================
Stage                           Setup WNS    TNS    Hold WNS          Overflow  DRC  Area (with macros)
==============================  ===========  =====  ================  ========  ===  ===================
detailed placement, no repair   -20.1 ps     -344   -                 -         -    -
detailed placement, repaired    +43.4 ps     0      -                 -         -    24,167 um2, 68%
clock tree, repaired            +22.5 ps     0      +10.0 (+28.3) ps  -         -    24,471 um2, 69%
global route, repaired          +14.0 ps     0      +10.2 (+30.7) ps  0         -    24,590 um2, 69%
detailed route                  +5.9 ps      0      +9.3 (+31.3) ps   -         0    24,590 um2
final, with fill                +5.65 ps     0      +9.35 (+31.3) ps  -         0    15,505 um2 of cells
==============================  ===========  =====  ================  ========  ===  ===================

At global route 21 gcell edges were over the 75% derated capacity by one
track each and none over the real capacity. No ECO round was needed.

The project's clock report on the final layout:

====================  ========  ========  =======
Figure                SS        FF        Limit
====================  ========  ========  =======
core_clk insertion    229.9 ps  153.9 ps  380 ps
cfg_clk insertion     214.7 ps  137.6 ps  450 ps
core_clk skew         26.2 ps   21.4 ps   60 ps
cfg_clk skew          4.0 ps    5.2 ps    60 ps
skew between domains  26.2 ps   21.5 ps   60 ps
====================  ========  ========  =======

Hold buffers took 1.36% of the cell area and SLVT cells were 3.8% of the
cells. The SRAM figures rest on typical-only views and are estimates.

Sign-off
--------

The whole ``signoff run`` on this layout gave::

    PASS  slack        42 of 42 items passed, 928 s
    PASS  routing      6 of 6 items passed, 1245 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 446 s
    FAIL  electrical   12 of 13 items passed, 922 s
            fail port_buffers: 136 ports meet logic with no buffer or pad between
    FAIL  bench        0 of 1 items passed, 446 s
    ERROR power        0 of 1 items passed, 1156 s

The bench and everything that runs its workload (gate simulation,
coverage, mutants, power and IR) failed on a testbench that still expected
the identification register of four banks. The ports had no buffer of
their own.

Fix
---

Placement now gives every switching port a buffer (``buffer_ports``) before
global placement. The testbench reads the bank count from the
identification register. Run 03 repeats the flow and the sign-off.
