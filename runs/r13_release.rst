Run 13: release 1.3 at the release bars
=======================================

Run 13 is ``make signoff`` on a clean checkout of commit 088d4bb, with an
empty build folder, followed by ``signoff run signoff/atu.toml --release``
on the same build. Commit 088d4bb moves the directed cases into the
testbench and removes the extra bench; the RTL, constraints and flow
scripts are those of run 12 (commit b99243d).

Cause
-----

The release run of run 12 failed the mutation check. At the release bars
only the testbench counts, and it caught 25 of the 30 mutants drawn from
the release 1.3 RTL, where 26 are needed. The directed cases that caught
three more stood in an extra bench, which counts outside the release bars
only.

Change
------

The seven directed cases join the testbench runs of their subject, with
their own checks, failure messages and progress lines. No existing line of
the testbench changed (``git diff a176c94 -- tb/atu_tb.sv`` adds 400 lines
and removes none), and the run count stays at twelve.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - shootdown
     - g1 (stale way after a page shootdown), g2 (context shootdown within
       one half), a page shootdown on VA[33]
   * - miss
     - the tag bit VA[41] in way 7, the pseudo-LRU after a refill into a
       freed way, the walk-cache pointers after a shootdown
   * - conflict
     - the 16 response slots of a port

Each case empties the TLB and the walk cache with a full shootdown first,
and finds its pages through the reference model's bank and set functions,
so it holds at two and at four banks. The pseudo-LRU case lost mutant 111
in the merged bench at first, because the miss run's traffic left set
118's tree pointing at way 4; eight hits in order after the fills set the
tree whatever came before. All twelve runs pass at two and at four banks
(the sign-off command's bench check at four banks gave 15 of 15, with four
translations a cycle). The runs took 1.18 s together at two banks (1.13 s
before) and 2.05 s at four (2.04 s), built as sign-off builds them. The
miss run now takes 20,878 cycles at two banks and 36,053 at four, against
its watchdog of 40,000, so it has little room for more cases.

``tests/cases/directed_mutants.sh`` and
``tests/cases/directed_unqualified_match.sh`` now build the testbench
(``scripts/bench_runs.sh``) on a mutated copy of the RTL. Each of the five
mutants was caught by its case, and case g1 of the shootdown run failed on
the way match without its valid bit, at two and at four banks. The
unqualified match also fails the shootdown run's own sequence first, so
that case runs with the simulator's error limit raised and counts only the
failure lines that name g1.

Results
-------

``make signoff`` took 43 min 44 s at eight threads, while two DRC draws
shared the machine, with a peak of 9.2 GB in one process. The layout is
bit for bit the one of run 12 (DEF sha1 4ead55ac, GDS sha256 075487d4), so
every layout figure of run 12 stands::

    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=77129 die_area_um2=35412 cell_area_um2=14542 power_mw=126.19
             setup_slack_ns=0.014171 hold_slack_ns=0.008484

The mutation and coverage lines of that run, with the testbench alone::

    PASS  mutants      2 of 2 items passed
          all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
          survivor 11 (all): rtl/atu_clock_gate.sv:12: ...u_gate.test_enable stuck at 1 at pin SE of u_walker.u_context_gate.u_cell
          survivor 30 (all): rtl/atu_port.sv:74: the value after 'free_slot = 4'(i);' stuck at 1
          survivor 95 (control): rtl/atu_cfg.sv:319: u_cfg.fault_clear_seen inverted
    PASS  coverage     lines 99.848 % (1315 of 1317), branches 99.57 % (463 of 465)

The project's own scripts (``make signoff-own``) passed on the same
layout: scan shift over 16 chains of up to 1,203 flops, the four-state
check, both clock reports, the cell shares (hold buffers 2.44%, SLVT
4.02%), and the floorplan and routed checks.

``signoff run signoff/atu.toml --release`` then ran on the same build of
commit 088d4bb, alone but for two DRC draws, in 23 min 14 s, with a peak
of 9.7 GB in one process. The mutation check is decided by the testbench
alone there, and it passed with the same draw and survivors::

    PASS  mutants      2 of 2 items passed, 1385 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atu: 30 passed; not applicable: frozen, antenna, levels, faults

Survivors 11, 30 and 95 keep the explanations of run 12: 11 and 30 changed
no output in the analysis there, and 95 moves a fault-log clear by one
cycle within an order that the interface leaves free. No short test was
found for them in this run.

DRC draws
---------

The release 1.3 layout was drawn with further seeds, each with its own
``--out``, two at a time at two jobs each while the runs above went.
Each checked 72 windows and passed, with no marker outside the stock rules
that are not judged.

======  ===========  ==============================
seed    time         markers in the stock rules
======  ===========  ==============================
11      26 min 56 s  58,941 in 16 rules
12      25 min 21 s  59,541 in 14 rules
13      23 min 5 s   60,653 in 14 rules
14      23 min 26 s  61,405 in 15 rules
======  ===========  ==============================

``scripts/drc_windows.py`` counts 222 distinct windows of the 360 over the
default draw and these four seeds. The other 138 were not checked.
