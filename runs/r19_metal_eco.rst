Run 19: the release 2.2 metal-only ECO
=======================================

Commits 12a4a54 to the release 2.2 commit. The base is the release 2.1
layout that ``make final`` builds from commit 0ab36b4's RTL, constraints and
scripts (DEF sha1 a703a074, GDS sha256 ae79ee5b), untouched throughout. The
ECO joins spare cells for the unmapped-address decoders and the ID version
bit (specification, Metal-only ECO of release 2.2). Every attempt below
started from a copy of that database and was judged on its routed ECO
layout, timed at SS and FF by the router's own timer with extracted
parasitics, before sign-off.

Mapping and choice
------------------

The logic has 27 to 31 gates whichever mapping is used, and each cluster
holds one gate of each type. The first mappings leaned on one type (12
NAND gates, then 14 AND gates), so they spread over 12 clusters. The
slave's registers and both pins lie within 7 um of each other at the south
edge (x 205 to 212 um), and only one cluster (``south3``, 15 um north)
is near them. Every other cluster is 50 um or more away.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Choice
     - Clusters
     - ``csr_rresp[1]``
     - ``csr_bresp[1]``
     - Max slew
   * - 1
     - spare types only, each gate nearest the mean place of its drivers
     - 12
     - -54.0 ps
     - -391.9 ps
     - not read
   * - 2
     - stand-in functions (an AND-OR spare as an AND gate), all gates
       nearest the slave, longest port path first
     - 12
     - -233.6 ps
     - -279.9 ps
     - not read
   * - 3
     - as 2, then moves that lower a delay estimate, two mappings tried by
       hand; the old port buffer kept after the spare buffer
     - 9 and 10
     - +73.1 and +47.1 ps
     - +42.1 and +76.1 ps
     - not read
   * - 4
     - seven mappings planned, the best joined; the spare buffer drives the
       port
     - 9
     - +34.7 ps
     - +86.2 ps
     - 547 ps at ``spare_band4_nand/A`` (limit 320)
   * - 5
     - as 4, with a slew bound of 270 ps on each new wire in the estimate,
       and swaps
     - 10
     - +2.6 ps
     - +79.7 ps
     - met
   * - 6
     - as 5, with each port's buffer held in the cluster nearest its pin
     - 9
     - +99.1 ps
     - +135.1 ps
     - met

In attempt 4 a held address register (``u_cfg.read_address[1]``, an SDFHx1
whose only output is QN) drove wires to clusters 70 um west and 30 um east
of it, 152 um of half perimeter, and its slew reached 534 ps. The estimate
had no slew term, so the choice put first-level gates wherever the delay
estimate gained a few picoseconds. The slew bound in attempt 5 cured that,
but the moves then also carried ``csr_rresp[1]``'s spare buffer to
``band16``, 90 um from its pin, where the last wire cost 84 ps. Holding
the port buffers nearest their pins, as review row E2 asks, gave attempt 6,
which the ECO keeps.

The critical path of attempt 6 at SS, from the router's timer::

    u_cfg.read_address[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   189.9   435.1 v
    spare_band5_nand/Y (NAND2x1_ASAP7_75t_R)                   163.2   598.3 ^
    spare_band14_and_or/Y (AO21x1_ASAP7_75t_R)                 129.1   727.4 ^
    spare_band6_and_or/Y (AO21x1_ASAP7_75t_R)                  108.5   835.9 ^
    spare_south3_buffer_large/Y (BUFx4_ASAP7_75t_R)             81.5   917.3 ^
    csr_rresp[1]                                                       99.07 slack

Routing
-------

The first attempts routed the changed nets with an incremental global and
detailed route on the whole database, as the metal-only trial of release
2.1 did. A net-by-net comparison of the DEF with the base's showed that
only the listed nets had changed in those runs, so review row E4's hazard
did not occur here. The ECO still holds every other net as special wiring
in the routing session (``flow/spare_route.tcl``), because nothing in the
router keeps it from moving a neighbour, and compares the result with the
edited layout net by net. The held route of 67 nets took 10 s of detailed
routing and 27 s in all, with 0 router violations.

Sign-off of attempt 6
---------------------

A partial sign-off of the ECO configuration (``--only
frozen,structure,slack,electrical,clocks,equiv,routing,antenna,goals``) on
attempt 6 gave::

    PASS  structure    7 of 7 items passed, 57 s
    PASS  frozen       11 of 11 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  electrical   13 of 13 items passed, 420 s
    PASS  slack        42 of 42 items passed, 423 s
    PASS  routing      6 of 6 items passed, 917 s

Sign-off's timer gave ``csr_rresp[1]`` +134.3 ps and ``csr_bresp[1]``
+155.6 ps at SS, and +476.1 and +485.1 ps at FF. The whole sign-off runs of
both configurations are in the record of run 20.
