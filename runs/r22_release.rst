Run 22: release 2.3
===================

``make signoff`` ran on a clean checkout of commit 54e3d96 with an empty
build folder (107 GB free at its start). It ran synthesis, the flow to GDS,
the hand-off views, ``signoff run signoff/atu.toml --record`` and the
project's own scripts (``make signoff-own``), in 1 h 49 min 38 s with
exit 0, beside CI and, in its last hour, the release run and two DRC
draws. The layout is the one of the development build of the same commit,
bit for bit: DEF sha1
0b92874a, GDS sha256 eeb0843f. The committed views equal the built ones
(the sign-off's ``rebuilt`` check).

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 1290 s
    PASS  routing      6 of 6 items passed, 2103 s
    PASS  drc          3 of 3 items passed, 2384 s
    PASS  ir           2 of 2 items passed, 2472 s
    PASS  mutants      2 of 2 items passed, 2600 s
    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Worst item
   * - Setup, functional, SS
     - +20.8 ps
     - ``wm_arready`` to ``u_walker.wm_araddr[42]``
   * - Setup, shift, SS
     - +4,572.4 ps
     - ``u_cfg.read_address[5]`` to ``csr_rresp[1]``
   * - Hold, both modes, FF
     - +7.7 ps
     - ``rq2_req_data[6]`` to ``g_port[2].u_port.skid_tail[6]``
   * - Hold, both modes, SS
     - +24.7 ps
     - ``g_bank[0].u_bank.stage3_request[39]`` to a miss-queue scan input
   * - Static IR drop, VDD and VSS
     - 0.95%, 2.08%
     - 6.68 mV and 14.6 mV, both at clock leaf buffers
   * - Power on the workload (estimate)
     - 214.8 mW
     - 171.8 mW in the SRAMs
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - survivors 12 and 97, as in release 2.2
   * - Coverage, lines and branches
     - 99.85%, 99.58%
     - 2 of 721 points left out (the saturating fault count)
   * - Equivalence with the synthesized netlist
     - 357 outputs, 26,296 registers, 2,742 macro inputs
     - with ``scan_en`` and ``scan_mode`` at 0

The setup path is the one of releases 2.1 and 2.2, from the walk master's
ready through the walker's address choice. It has 17 ps less than in
release 2.2, because the pins stay at release 2.1's places while the
logic behind them moved (run 21). The flow's own routed check read
+12.8 ps for it.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Figures
   * - scan shift
     - 16 chains of 1,643 or 1,644 flops (26,292), the 74 spare flops on
       no chain, no chain failed
   * - four-state check, and each reset alone
     - no control output unknown after reset, nor after the cfg reset or
       the core reset alone with an unmapped read and write after each
   * - clock report, SS and FF
     - ``core_clk`` skew 44.3 and 42.3 ps, insertion 275.9 and 187.1 ps;
       ``cfg_clk`` skew 10.1 and 7.1 ps, insertion 244.6 and 149.9 ps;
       between the clocks 44.3 ps at both; 370 clock gates, enable setup
       +18.4 ps at SS and hold +68.7 ps at FF
   * - cell shares
     - hold buffers 2.61% of cell area, SLVT 4.91% of cells (without the
       spares); 130,391 placed cells, 518 of them spares (0.40%)
   * - floorplan check
     - every item, the farthest row 26.8 um from a spare cluster (bound
       27 um), and its five kept faults each fail
   * - routed check, SS and FF
     - router violations 0, unrouted nets 0, 518 spares before the tree
       and at the end, overflow 36 and 27 (listed), and its four kept
       faults each fail

Release run and DRC
-------------------

``signoff run signoff/atu.toml --release`` on the same build took
46 min 41 s and gave ``SIGNOFF PASS atu: 30 passed``, with nothing open
in sign-off's own lists. Two more DRC draws (``--only drc --seed 21`` and
``--seed 22``, each with its own ``--out``) passed as well, with 93,134
and 97,966 markers in the 14 stock rules that are not judged. With the
default draw they checked 235 distinct windows of the 522
(``scripts/drc_windows.py``)::

    FIGURE drc_windows_checked 235
    FIGURE drc_windows_total 522

The other 287 windows were not checked.

CI
--

``.ci/run`` on commit 54e3d96, from a fresh checkout with an empty build
folder and an empty HOME, passed all 12 steps in 33 min 10 s, beside the
sign-off run above, so over the 30-minute aim. By step: routed 849 s, the
directed mutant cases 848 s, the register block's hand mutants 550 s,
function 505 s, early 407 s, flow 405 s, floorplan 132 s, the
unqualified-match case 86 s, the equivalence proof 36 s, and the
four-state checks under 1 s each. On commit 9b989a6, which holds these
records, alone on the machine, it passed all 12 steps in 35 min 51 s,
still over the aim, with the function lane setting the time (directed
mutant cases 969 s against 409 s in release 2.2, the register block's hand
mutants 567 s). On commit aeb2eba (run 21's layout D)
it failed one of 12 steps, the floorplan check, on the spares in the
keep-out's ring.
