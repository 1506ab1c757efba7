Run 03: port buffers, and the first grid's drop
===============================================

Run 03 repeated run 02 with a buffer on every switching port and the
testbench reading two banks. The flow reached GDS with no router
violation, and a whole ``signoff run`` gave::

    SIGNOFF FAIL atu (not signed off): 23 passed; failed: mutants, gatesim,
    ir, electrical; open: goals

Results
-------

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup slack (sign-off, SS)      +10.9 ps
hold slack (sign-off, FF)       +9.4 ps
router violations, DRC, LVS     0, pass, pass
standard-cell area              15,507 um2, 69.5% placed utilization
power (workload, typical)       149.7 mW
core_clk insertion, skew (SS)   244.7 ps, 42.9 ps
cfg_clk insertion, skew (SS)    214.2 ps, 4.1 ps
hold-buffer share, SLVT share   1.17% of cell area, 4.72% of cells
scan chains                     16, longest 1,203 flops, all shift
==============================  ==========================================

Failures
--------

::

    FAIL  ir   drop/VDD: 46.935 % (at most 3), 329 mV at g_bank[0].u_bank.g_way[4].u_sram.u_macro
               drop/VSS: 30.69 % (at most 3), 215 mV at g_bank[1].u_bank.g_way[2].u_sram.u_macro
    FAIL  electrical  slew/func/SS: 1 pins over; worst hold17205/A 0.3309 ns (at most 0.32)
    FAIL  gatesim  synth/test=csr: fails from seed2, ones: BENCH FAIL port 0 answered tag 50
               that is not outstanding, at cycle 2
    FAIL  mutants  20 of 30 caught (at least 26)

The grid had M5 straps at 10.8 um, M6 and M7 at 21.6 um and M8 and M9 at
27 um, fed at one point under each bump. The cell rows far from a feed point
sat at 0.46 V of 0.7 V, so the whole grid, not only the SRAM connection, was
too sparse.

The slew miss is a hold buffer that the repair on the global routes judged
within its limit and the extracted wire did not.

The gate-level failure came from the testbench. From a random start the
outputs are cleared only a few edges after the reset pin falls, and the
bench counted a response transfer in the second cycle of reset.

Fix
---

- The grid's pitches are halved on every strap layer (M5 5.4 um, M6 and M7
  10.8 um, M8 and M9 13.5 um), and each bump is taken as a 16 um pad that
  feeds every strap of its net under it.
- The repair on the global routes keeps 20% of slew and capacitance in
  hand, and the ECO stage also runs a round when a slew or capacitance limit
  is broken.
- The testbench takes no transfer while the reset pin is low, and the
  interface states from which edge the outputs are cleared.
- The mutants are answered with better tests (see the testbench's pending
  list for what remains).
