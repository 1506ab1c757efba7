Run 01: trial netlist at four banks
===================================

The first full synthesis built the planned four banks (37 SRAMs) and took
the netlist through the floorplan, scan swap, placement, stitching and
detailed placement, with ideal clocks at the slow corner.

Results
-------

=============================  ===============================
Figure                         Value
=============================  ===============================
synthesized cells              129,770 (18,084 um2 of cells)
registers                      25,564
placed cells                   138,568
placed utilization             67.2%
outline                        291.168 x 181.44 um
setup WNS (SS, ideal clocks)   -276.9 ps
setup TNS                      -675.7 ns, 6,033 endpoints
=============================  ===============================

The worst path groups after detailed placement::

    u_shootdown.sd_command -> g_bank[*].u_bank.valid[*]    -277 ps  (about 4,100 endpoints)
    wm_arready -> u_walker.old_walks                       -284 ps  (27 levels)
    u_walker.cache_fill_vpn -> u_walk_cache.valid[*]       -185 ps
    fakeram rd_out -> g_bank[*].u_bank.valid[*]             -83 ps

Diagnosis
---------

The cell count is 1.56 times the planned 83,000. Most of the excess is
register cost: ASAP7 flops have an inverted output only and no enable, so
each register brings an inverter (the netlist keeps the RTL's polarity) and
a hold multiplexer. The sign-off command fits about 110,000 synthesized
cells in one level on the build machine, and this netlist would not fit.

The long paths were in the RTL. The bank cleared its valid bits from the
shootdown engine's command register across the die, and from the SRAM
output through the way compare, in one cycle. The walker used the late
``wm_arready`` deep in its state logic.

Fix
---

``BANKS`` was set to 2, the accepted size nearest to the plan (about 92,000
synthesized cells, 21 SRAMs). The bank now copies the command locally,
registers the scan's way match before the clear, and chooses its refill
victim from a registered copy of the set's bits. The walker registers its
read-channel inputs first. The next run is run 02.

Not checked in this run: clock tree, routing, hold and sign-off.
