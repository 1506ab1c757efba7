Run 16: release 2.0, make signoff from a clean checkout and the release run
===========================================================================

Commit 5ece2c5, cloned afresh into a folder of its own, with an empty build
folder, alone on the machine apart from the release run below, which
started once the sign-off command of ``make signoff`` had ended.

make signoff
------------

A first start, from a checkout in a folder where the lock files could not
be reached, was stopped after about 12 minutes, once its sign-off step had begun: the
lock check had reported N/A (nothing to compare), which a release run must
not rest on. The run below started afresh in a checkout beside the others.

``make signoff`` ran synthesis, the flow to GDS, the hand-off views, the
sign-off command with ``--record`` and the project's own scripts. It ended
with exit 0 after 65 min 47 s (12:46 to 13:52 by the clock; the sign-off
command from about 13:06 to 13:46). The layout is run 15's bit for bit: the
final DEF has SHA-1 2e56ed52 and the GDS SHA-256 091c913f, as in run 15, and
``runs/signoff.csv`` was written again with the same figures, so the
checkout stayed clean.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 704 s
    PASS  ir           2 of 2 items passed, 2043 s
    PASS  drc          3 of 3 items passed, 2221 s
    PASS  mutants      2 of 2 items passed, 2351 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of the report equals run 15's, apart from the RTL simulation's
own time (3.21 against 3.23 s). The mutation lines::

    all      pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)

with survivors 0, 12, 19, 26 (all) and 92, 97 (control), which
``runs/r15_four_bank_closure.rst`` explains.

The own scripts then passed::

    FIGURE scan_chains 16
    FIGURE scan_flops 26276
    FIGURE scan_chains_failed 0
    xcheck: 512 cycles, 0 with an unknown control output
    FIGURE clock_slow_core_skew_ps 36.9
    FIGURE clock_slow_core_insertion_ps 269.9
    FIGURE clock_fast_core_skew_ps 35.2
    FIGURE hold_buffer_share_pct 2.87
    FIGURE slvt_cell_share_pct 6.87
    FIGURE global_route_overflow 16 (first route), 5 (last of 3 routes over capacity)
    FIGURE setup_slack_slow_ps 27.3
    FIGURE hold_slack_fast_ps 8.0
    floorplan-check: the four-bank die under 173 um fails as it must
    route-check: the M5 wire in the corridor fails as it must

Clock report
------------

The hand-off clock report at SS (``build/atu/handoff/clock_report_slow.txt``),
which gives each of the 37 SRAM clock pins its own line::

    Skew by domain
      domain     flops  SRAMs  earliest    latest    skew  skew limit  insertion limit
      core_clk   25962     37     233.0     269.9    36.9        60.0            380.0
      cfg_clk      318      0     246.5     255.9     9.4        60.0            450.0
      between    26280     37     233.0     269.9    36.9        60.0                -

    Gated endpoints
      domain     flops  earliest    latest    skew
      core_clk   15437     234.0     257.9    23.9
      cfg_clk      119     248.9     255.9     6.9

At FF the same tables give 35.2 ps within ``core_clk`` (147.3 to 182.5 ps),
7.5 ps within ``cfg_clk``, 35.2 ps between them and 24.8 ps over the gated
flops.

DRC draws
---------

Each draw runs the deck on 105 of the die's 522 windows. On this layout
(the GDS of run 15, which is this one bit for bit) the default draw and the
draws with seeds 21 to 32 (``signoff run --only drc --seed N``; seeds 21 to
26 with two jobs each, 42 to 53 minutes a draw beside the other runs, and
seeds 27 to 32 with four jobs each, 19 to 21 minutes a draw, three at a
time) all passed, with no marker outside the 14 to 16 rules that stock
blocks also break (84,335 to 89,963 such markers a draw, not judged).
Together they checked 382 distinct windows (``scripts/drc_windows.py``),
73.2% of the die, against release 1.3's 222 of 360 (61.7%). The default
draw with seeds 21 to 26 alone had reached 343. The other 140 windows were
not checked.

Release run
-----------

``signoff run signoff/atu.toml --release -j 8`` on the same build, started
while the own scripts of ``make signoff`` were finishing, took 36 min 0 s
(13:46 to 14:23) and gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 135 s
    PASS  slack        42 of 42 items passed, 770 s
    PASS  ir           2 of 2 items passed, 1999 s
    PASS  mutants      2 of 2 items passed, 2056 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atu: 30 passed; not applicable: frozen, antenna, levels, faults

At the release bars the mutation check counts the testbench alone::

    all      pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)

with the same survivors as the run above. The record check held the run's
figures to ``runs/signoff.csv`` of the commit (17 of 17 items).

Other runs on commit 5ece2c5
----------------------------

- CI (``.ci/run``) at four banks from a fresh checkout: 10 of 10 steps in
  24 min 49 s beside other runs, and on the commit that declares the
  release (0af1459), alone, in 20 min 41 s (``runs/README.rst`` gives the
  steps).
- ``BANKS=2 make final`` still builds the two-bank flow to GDS, in
  ``build/atu2`` from an RTL copy, in 4 min 13 s at four threads: no bare
  port, setup +6.2 ps and hold +7.7 ps in the flow, and 41 tracks over at
  the first route and 30 at the end, against 23 and 22 in run 12. The
  placement changes of this release (the kept port buffers and the corner
  north of the context table) were judged at four banks only. The
  two-bank build was not signed off.
