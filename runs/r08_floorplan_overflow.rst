Run 08: the floorplan against global-route overflow
===================================================

Release 1.0 ended global routing with 365 tracks of overflow against the
capacity that is left once a quarter of each layer is held back, 312 of
them on M6. All were on edges with free tracks, and the router cleared
them. Run 07 halved the via stacks over the SRAMs and did not help. Release
1.1 had to move the core inside the die anyway, so the overflow was read
again before the new floorplan was fixed.

Cause
-----

The global route of run 06 was repeated on its clock-tree database, and
each overflowing edge and its nets were read from the congestion report
and the routing guides. Of the 339 edges, 230 lay in the south strip over
the SRAMs of bank 1 (x 30 to 70 um, y 0 to 20 um), and only a few in the
walk-cache channels, where the single tightest gcell was.

::

    71 60 0   43 30 0   39 50 0   38 60 10   25 40 0    (edges per 10 um bin)
    _072537_ 2 :: _154428_/C (OR4x1) @68,1  _144018_/Y (AO32x1) @31,0
    _020121_ 4 :: g_bank[1]...g_way[5]...u_macro/rd_out[37] @33,0  _093104_/B2 @73,4 ...

The nets were those of the way compare and of the write data. A bank's
eight ways stand in two facing pairs, each around its own channel, and the
compare joins the read data of both pairs: and-or terms in one channel
feed the or gates in the other, 37 um away, across two SRAM columns. Over
an SRAM only M6 runs east to west (the SRAMs obstruct M1 to M4), and the
read data pins of the outer row lie at the die edge, so these wires
crowded M6 over the outer row.

Trials
------

Each trial is a scratch build folder with the run 06 netlist, taken to the
end of global routing (the flow is deterministic: the same trial at three and
at eight threads gave the same figures). Every trial has the core margin and
the corridor of release 1.1. Overflow is given at the first route and at the
end of the stage, after the repairs and their incremental routes.

========================================================  ============  ==========
Floorplan                                                 First route   End
========================================================  ============  ==========
run 06 (release 1.0)                                      365           294
margin and corridor only                                  140           88
flipped southern rows, rows 0.264 um apart                1,895         385
flipped rows, 2.184 um row gap                            74            54
as above, context table 8.64 um in from the east edge     67            55
as above, row gap 4.344 um                                94            75
as above with 2.184 um, walk-cache channel 4.32 um wider  213           136
gap 2.184 um, inset, keep-out halo 2.16 um (kept)         32            17
========================================================  ============  ==========

Flipping the southern row of each strip brings the read data of all four
SRAMs of a pair to the middle of the strip, but with the rows abutting it
made matters worse, since the compare's wires then met where no capacity
was added. A gap between the rows, with no row in it, gives them M2, M4
and M6 tracks at that height, and with both changes the overflow left the
bank strips. A wider gap, or a wider walk-cache channel, moved the
placement more than it added room. The context table, flush with the east
edge, had cut the walk master's and shootdown's pins out of 21.6 um of the
edge and squeezed their wires north and south of it. Standing 8.64 um in,
it leaves the pins the whole middle band. The rows that ran up to the
keep-out crowded the routes that turn around its corners, and a halo of
2.16 um around it cleared those edges.

The figures of neighbouring trials differ by more than their changes
explain, since every change moves the placement: small edits gave between
35 and 70 tracks. Only the trends above were taken as results.

Result
------

The kept floorplan ends global routing with 32 tracks of overflow at the
first route and 17 at the end of the stage, against 365 and 294 in run 06,
on the same netlist. What is left sits on M6 at the pin edges of the SRAMs
in the south strip's outer row (x 63 to 66 um, y 0 to 10 um, 3 tracks of
capacity an edge), where the write data cross the SRAMs. Run 09 tries the
grid, and run 10 the write data.

This layout also went through a whole sign-off. Every check passed but
``clocks`` and ``record`` (the run wrote no record): at the typical corner a leaf that took both flipped south
walk-cache SRAMs, whose clock pins lay at the core edge, reached 84.3 ps of
clock slew against 60. Run 10 changes that, which moves the placement and
with it the overflow.
