Runs
====

Each row is a run of the flow that decided something. Setup is at the
slow corner (SS), hold at the fast corner (FF), both by the router's own
timer unless the row says sign-off. Area is the standard-cell area without
macros. The records beside this file give the paths, the diagnosis and the
fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Banks
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `01 <r01_trial_four_banks.rst>`_
     - 2fef43c
     - 4
     - detailed placement (ideal clocks)
     - -276.9 ps
     - -675.7 ns
     - not run
     - not run
     - not run
     - 18,084 um2 (synthesis)
   * - `02 <r02_two_banks_first_route.rst>`_
     - ea843d0
     - 2
     - GDS, whole sign-off
     - +5.65 ps (sign-off +12.7 ps)
     - 0
     - +9.35 ps (sign-off +9.5 ps)
     - 0
     - 0
     - 15,505 um2
   * - `03 <r03_port_buffers.rst>`_
     - 83ae382
     - 2
     - GDS, whole sign-off
     - +2.2 ps (sign-off +10.9 ps)
     - 0
     - +9.2 ps (sign-off +9.4 ps)
     - 0
     - 0
     - 15,507 um2
   * - `04 <r04_halved_grid.rst>`_
     - 53989cf
     - 2
     - GDS; sign-off power, IR and electrical only
     - +12.2 ps
     - 0
     - +6.6 ps
     - 0
     - 0
     - 15,600 um2 (router's figure)
   * - `05 <r05_grid_to_plan.rst>`_
     - 4de65b8
     - 2
     - GDS; sign-off grid, routing, power, IR and DRC only
     - +1.7 ps
     - 0
     - +9.3 ps
     - 365
     - 0
     - 15,641 um2 (router's figure)
   * - `06 <r06_signoff.rst>`_
     - 8534506
     - 2
     - GDS, whole sign-off, SIGNOFF PASS
     - +1.7 ps (sign-off +6.8 ps)
     - 0
     - +9.3 ps (sign-off +7.2 ps)
     - 365
     - 0
     - 15,504 um2
   * - `07 <r07_macro_stack_trial.rst>`_
     - 8057b5a, trial
     - 2
     - GDS (trial, not kept); router's figures only
     - +3.9 ps
     - 0
     - +9.7 ps
     - 417
     - 0
     - not read
   * - `08 <r08_floorplan_overflow.rst>`_
     - d70c4a9
     - 2
     - global-route trials; the kept floorplan to GDS and a whole sign-off
       (``clocks`` failed)
     - sign-off +68.2 ps
     - 0
     - sign-off +7.1 ps
     - 32 at the first route, 17 at the end
     - 0
     - not read
   * - `09 <r09_grid_stack_trials.rst>`_
     - d70c4a9, trials
     - 2
     - global-route trials; two to GDS, sign-off IR only
     - not read
     - not read
     - not read
     - 13 to 66 at the first route
     - 0, or 100 with M5 rail straps
     - not read
   * - `10 <r10_signoff.rst>`_
     - 07f210a
     - 2
     - GDS, whole sign-off, SIGNOFF PASS
     - +4.0 ps (sign-off +14.4 ps)
     - 0
     - +10.7 ps (sign-off +10.2 ps)
     - 37 at the first route, 33 at the end
     - 0
     - 15,567 um2
   * - `11 <r11_signoff.rst>`_
     - 29b776f
     - 2
     - placement trials at global route; the kept density to GDS and a
       whole sign-off, SIGNOFF PASS
     - +5.5 ps (sign-off +7.3 ps)
     - 0
     - +10.0 ps (sign-off +8.1 ps)
     - 10 at the first route, 10 at the end
     - 0
     - 15,538 um2
   * - `12 <r12_clock_gating.rst>`_
     - b99243d
     - 2
     - register clock gating and the channel way compare; placement trials
       at global route; the kept layout to GDS and a whole sign-off,
       SIGNOFF PASS (clock report in `r12_clock_report.rst
       <r12_clock_report.rst>`_)
     - +4.7 ps (sign-off +14.2 ps)
     - 0
     - +8.9 ps (sign-off +8.5 ps)
     - 23 at the first route, 22 at the end
     - 0
     - 14,542 um2
   * - `13 <r13_release.rst>`_
     - 088d4bb
     - 2
     - the directed cases in the testbench; make signoff from a clean
       checkout, SIGNOFF PASS, and the release run, SIGNOFF PASS; the
       layout of run 12
     - +4.7 ps (sign-off +14.2 ps)
     - 0
     - +8.9 ps (sign-off +8.5 ps)
     - 23 at the first route, 22 at the end
     - 0
     - 14,542 um2
   * - `14 <r14_four_bank_trial.rst>`_
     - f2af763
     - 4
     - four-bank trial: outline from the gated synthesis, floorplan trials
       at global route, the kept layout to GDS and two whole sign-off runs
       against the two-bank limits
     - +15.4 ps (sign-off +26.3 ps)
     - 0
     - +8.2 ps (sign-off +7.7 ps)
     - 39 at the first route, 32 at the end
     - 0
     - 20,375 um2
   * - `15 <r15_four_bank_closure.rst>`_
     - 302bc9e
     - 4
     - four banks as the design: port buffers kept, trials at global route
       against the overflow north of the context table, the kept layout to
       GDS and a whole sign-off, SIGNOFF PASS
     - +27.2 ps (sign-off +31.7 ps)
     - 0
     - +7.9 ps (sign-off +6.5 ps)
     - 16 at the first route, 5 at the end
     - 0
     - 20,469 um2
   * - `16 <r16_release.rst>`_
     - 5ece2c5
     - 4
     - release 2.0: make signoff from a clean checkout, SIGNOFF PASS, and
       the release run, SIGNOFF PASS; the layout of run 15
     - +27.2 ps (sign-off +31.7 ps)
     - 0
     - +7.9 ps (sign-off +6.5 ps)
     - 16 at the first route, 5 at the end
     - 0
     - 20,469 um2
   * - `17 <r17_spares_and_feeds.rst>`_
     - 8bfd104
     - 4
     - GDS: rail-end feeds, 518 spare cells held in place, no cluster in
       the corner north of the context table; the survivor cases in the
       testbench
     - +38.1 ps
     - 0
     - +4.6 ps
     - 20 at the first route, 13 at the end
     - 0
     - 20,597 um2
   * - `18 <r18_release.rst>`_
     - 0ab36b4
     - 4
     - release 2.1: make signoff from a clean checkout, SIGNOFF PASS, and
       the release run; the layout of run 17. A first attempt on a43ee26
       passed sign-off and failed the own floorplan check's 25 um bound
     - +38.1 ps (sign-off +34.6 ps)
     - 0
     - +4.6 ps (sign-off +4.2 ps)
     - 20 at the first route, 13 at the end
     - 0
     - 20,597 um2
   * - `19 <r19_metal_eco.rst>`_
     - d708738
     - 4
     - ECO on the release 2.1 layout: 30 spares joined, 69 nets rerouted
       with every other net held; six choices of spares, from -391.9 ps to
       +99.1 ps at the response ports
     - +38.2 ps (the response ports +99.1 ps)
     - 0
     - +4.6 ps
     - the base's; 0 in the ECO's route
     - 0
     - 20,597 um2
   * - `20 <r20_release.rst>`_
     - e1b8ddd
     - 4
     - release 2.2: make signoff of both layouts from a clean checkout,
       SIGNOFF PASS on both configurations, and the ECO's release run
     - +38.2 ps (sign-off +37.6 ps, the response ports +134.3 ps)
     - 0
     - +4.6 ps (sign-off +4.2 ps)
     - the base's; 0 in the ECO's route
     - 0
     - 20,597 um2
   * - `21 <r21_bank_ready_walk_enable.rst>`_
     - aeb2eba
     - 4
     - the bank's ready and the walk enable mended in the RTL, a new
       layout: the keep-out ring at 20 um, the pins at release 2.1's
       places, sign-off PASS; the floorplan check failed on spares in the
       ring
     - +12.5 ps (sign-off +22.5 ps)
     - 0
     - +9.2 ps (sign-off +7.8 ps)
     - 42 at the first route, 22 at the end
     - 0
     - 20,608 um2
   * - `22 <r22_release.rst>`_
     - 54e3d96
     - 4
     - release 2.3: the spares kept off blocked areas; make signoff from a
       clean checkout, SIGNOFF PASS, and the own scripts
     - +12.8 ps (sign-off +20.8 ps)
     - 0
     - +8.5 ps (sign-off +7.7 ps)
     - 36 at the first route, 27 at the end
     - 0
     - 20,619 um2

The commit is the one whose RTL and flow scripts built the run's layout.

The trial of the halved grid (between runs 03 and 04, scratch build, only
``power`` and ``ir`` run) gave::

    FAIL  ir   drop/VDD: 6.5041 % (at most 3), 45.5 mV at g_bank[1].u_bank.g_way[4].u_sram.u_macro (8.36, 10.8)
               drop/VSS: 12.942 % (at most 3), 90.6 mV at g_bank[1].u_bank.g_way[4].u_sram.u_macro (8.36, 10.416)

Both worst points sit at the SRAM in the south-west corner, the farthest
from a pad of the first bump array. Run 04 uses pads of both nets on the
same five columns.

``signoff.csv`` holds the main figures of the last whole sign-off run of
each configuration, ``atu`` (run 22) and ``atu_eco`` (run 20), for the
sign-off command's record check.

CI (``.ci/run``) on commit 54e3d96, the release 2.3 commit, at four banks,
from a fresh checkout with an empty build folder and an empty HOME, passed
all 12 steps in 33 min 10 s, over the 30-minute aim, beside the whole
``make signoff`` of run 22 (``runs/r22_release.rst``). The three steps of
the release 2.2 ECO left CI with its build, and the register block's hand
mutants and the four-state cases of each reset alone joined it. On commit
9b989a6, which holds the records, alone on the machine, CI passed all 12
steps in 35 min 51 s, still over the aim. Its function lane sets the time:
function 512 s, the directed mutant cases 969 s (409 s in release 2.2),
the unqualified-match case 102 s, the register block's hand mutants 567 s
and the four-state checks under 1 s each; the layout lane ended with
routed 871 s and the equivalence proof 38 s. Why the directed mutant cases
take twice as long was not analysed; bringing CI back within 30 minutes is
open.

CI (``.ci/run``) on commit a4d8642, after the release 2.2 commit, at four
banks, from a fresh checkout with an empty build folder and an empty HOME,
passed all 13 steps in 21 min 33 s, within the 30-minute aim, beside the
ECO's release run. By step: routed 598 s, the directed mutant cases 409 s,
function 344 s, the ECO's hand mutants 317 s, early 306 s, flow 264 s,
floorplan 103 s, the patched register run 54 s, the unqualified-match case
43 s, the equivalence proof 22 s, the ECO's lock and design check 5 s, and
the four-state check and its self-test under 1 s each. On the release
commit e1b8ddd, CI had failed one of its 12 steps: the ECO's lock check ran
alone, and in a checkout with no locked files beside it the command
compares nothing, judges nothing and fails. Commit a4d8642 runs it with the design check,
after the patched copy is built (``runs/r20_release.rst``). CI on commit
dc2ba8a, which holds the records of run 20, passed all 13 steps again in
21 min 16 s, alone on the machine.

CI (``.ci/run``) on commit 0ab36b4, the release 2.1 commit, at four banks,
from a fresh checkout with an empty build folder and an empty HOME, passed
all 10 steps in 23 min 58 s, within the 30-minute aim, beside a whole
``make signoff`` and two DRC draws. By step: routed 628 s, the directed
mutant cases (nine) 433 s, function 387 s, flow 355 s, early 325 s,
floorplan 104 s, the unqualified-match case 47 s, the equivalence proof
24 s, and the four-state check and its self-test under 1 s each
(``runs/r18_release.rst``).

In release 2.0, CI (``.ci/run``) on commit 0af1459, at four banks, from a fresh checkout
with an empty build folder and an empty HOME, passed all 10 steps in
20 min 41 s, within the 30-minute aim, with its function lane (six jobs)
beside its layout lane (eight threads), alone on the machine. By step:
routed 483 s, function 445 s, early 370 s, flow 303 s, the directed mutant
cases 263 s, floorplan 56 s, the unqualified-match case 50 s, the
equivalence proof (``make equivalence``) 29 s, and the four-state check and
its self-test under 1 s each. Its largest process took 2.9 GB.

On commit 5ece2c5 CI also passed all 10 steps, in 24 min 49 s, while two
DRC draws of two jobs each and the own scripts of run 15 ran beside it
(function 501 s, routed 498 s, early 475 s, flow 424 s, equivalence 26 s).

At two banks, CI on commit 954d9a0, from a fresh checkout with an empty
build folder and an empty HOME, passed all 10 steps in 18 min 31 s at two
banks, with its function lane (six jobs) beside its layout lane (eight
threads), alone on the machine. By step: routed 382 s, function 363 s,
early 330 s, the directed mutant cases 295 s, flow 272 s, the sign-off
command's equivalence check 74 s, the unqualified-match case 64 s,
floorplan 48 s, and the four-state check and its self-test under 1 s
each. At four banks (run 14) it took 25 min 23 s, and its routed step failed on a kept case that commit f51245a then moved to the four-bank die. Earlier runs took 29 min 33 s in series (commit
851f1de, with a release run on the machine), 17 min 48 s (commit
4615588), 19 min 1 s (commit bc1cd1f), 18 min 30 s (commit 8057b5a) and
20 min 25 s (commit b9ee082).
