Run 09: the rail straps' via stacks against M6 overflow (trials)
================================================================

The M7 rail straps reach the rails through a via stack at every rail of
their net, and each stack leaves a landing pad on M3 to M6. A strap stands
every 3.392 um, so every M6 wire that crosses the core meets a pad at each
strap. These trials, on the floorplan of run 08, gave M6 back to the router
in two ways and were judged at global routing, then by the IR check of the
sign-off command (``--only ir``) on a layout taken to GDS.

===========================================  ======  ===========  =========  =============
Grid                                         M6      Overflow     Router     IR drop
                                             capa-   (first /     vio-       VDD / VSS
                                             city    end)         lations
===========================================  ======  ===========  =========  =============
M7 rail straps at 6.784 um (kept, run 08)    561.6k  32 / 17      0          2.22% / 2.20%
M7 rail straps at 13.568 um                  583.9k  64 / 41      not run    not run
M7 rail straps at 27.136 um                  593.8k  38 / 36      0          6.00% / 3.85%
M5 rail straps at 6.816 um, M7 over SRAMs    577.7k  13 / 10      100        1.73% / 2.20%
M5 rail straps, M5 straps over SRAMs         577.3k  66 / 44      0          not run
===========================================  ======  ===========  =========  =============

Capacities are the router's derated M6 tracks at the first route. The
first two trials without the keep-out halo of run 08.

Sparser M7 straps do free M6, but the drop rose to 6.0%, at a cell beside
the keep-out (132.98, 98.82 um), where the rails cut by the keep-out are
fed from one side only and the next strap was 27 um away::

    FAIL  ir   drop/VDD: 6.0037 % (at most 3), 42 mV at g_bank[0].u_bank.u_miss_queue.entry_request[308]$_DFFE_PP_ (132.975, 98.82)
               drop/VSS: 3.8499 % (at most 3), 26.9 mV at g_port[1].u_port.delay_result[303]$_DFF_P_ (101.169, 44.55)

Moving the rail straps to M5 leaves pads on M3 and M4 only, and M6 meets a
stack only where an M5 strap joins an M8 strap, every 6.75 um along it. The
first route fell from 23,629 to 19,061 tracks of overflow, the largest drop
of any trial, and the drop was within the block's 2.5%. But where an M5
strap ends beside an SRAM, its stack up to M8 landed on the cuts of the
SRAM grid's M7 strap under the same M8 strap, and detailed routing left 95
V7 cut shorts and 5 M7 spacing faults, all on VSS::

    violation type: Cut Short   srcs: net:VSS   bbox = (55.7830, 102.5290) - (55.8040, 102.5570) on Layer V7

A larger grid halo around the SRAMs, which would have kept the two apart,
is refused by the grid generator where rows lie within it (PDN-0008). With
the SRAM straps on M5 too the shorts went, but the overflow rose to 66,
since those straps take M5 over the SRAMs.

None of these was kept. Release 1.1 keeps the M7 rail straps at 6.784 um. The M5 grid
would need the SRAM grid's stacks kept clear of the rail straps' by a
script, which was not written.
