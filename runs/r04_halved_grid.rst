Run 04: halved grid, pads for bumps, status reset
=================================================

Run 04 rebuilt the layout from synthesis with the response status cleared
from reset, the halved grid pitches, the routed repair's slew margin and
bump pads of both nets on the same five columns. The router left no
violation and the router's timer gave +12.2 ps of setup at SS and +6.6 ps
of hold at FF. The routed netlist was proved equal to the RTL. Only the
power, IR and electrical checks of the sign-off were run on it::

    PASS  electrical   13 of 13 items passed, 315 s
    PASS  power        3 of 3 items passed, 571 s
    FAIL  ir           0 of 2 items passed, 720 s
            fail drop/VDD: 6.1864 % (at most 3), 43.3 mV at g_bank[1].u_bank.g_way[4].u_sram.u_macro (8.36, 10.8)
            fail drop/VSS: 7.8811 % (at most 3), 55.2 mV at g_bank[1].u_bank.g_way[5].u_sram.u_macro (41.496, 10.416)

===========  ========  ========  ========
Rail         Run 03    Trial     Run 04
===========  ========  ========  ========
VDD          46.9%     6.5%      6.19%
VSS          30.7%     12.9%     7.88%
===========  ========  ========  ========

The slew miss of run 03 is gone. The worst drop now sits at the SRAMs of
bank 1 in the south-west corner, whose M4 supply bars reach the grid
through the M5 macro grid alone. The next step is a denser macro grid over
the SRAMs and a finer bump pitch. The whole sign-off was not repeated on
this layout, so every other figure in the README is from run 03.
