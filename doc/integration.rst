Woodchuck-ATU integration notes
===============================

Each of the eight scale-up endpoints holds one copy of the ``atu`` layout, a
flat ASAP7 block timed at 1.2 GHz at the slow corner (SS, 0.63 V, 100 C),
with four TLB banks and 37 SRAMs. Releases 1.0 to 1.3 were two-bank
layouts with 21 SRAMs, in release 1.3 on an outline of 237.6 x 149.04 um,
and each is built from its own commit.

The views described here were built from the final layout of release 2.3
(run 22), made on commit 54e3d96 by ``make signoff`` from a clean checkout.
Its RTL mends two faults of release 2.2 (Woodchuck-ATU release notes,
Release 2.3) and answers an access to an unmapped register address with
SLVERR (`Register responses`_). The outline, the macro places and every
signal pin are those of releases 2.1 and 2.2, so wiring made to their
abstract needs no change (`Pins`_). The whole sign-off run on the layout
gave ``SIGNOFF PASS`` with 29 checks passed, and met the die area
(51,038.9 um2 against at most 51,039), four translations a cycle and the
7-cycle hit of the locked limits. The sign-off timer gave the slacks below.
The setup figure of the functional mode is on a path from ``wm_arready`` to
a walk address register of the walker, and that of scan shift ends at
``csr_rresp[1]``. The hold figure at FF is on a path from the input
``rq2_req_data[6]`` to a register of request port 2.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slack at SS
     - Hold slack at FF
   * - functional
     - +20.8 ps
     - +7.7 ps
   * - scan shift
     - +4,572.4 ps
     - +7.7 ps

Build the views again from the layout that you receive, as described under
`Views`_.

Outline, keep-out and corridor
------------------------------

The block is a rectangle of 284.688 x 179.28 um (51,038.9 um2) with its
origin at the south-west corner. The core stands 0.432 um inside the west
and east edges and 0.27 um inside the north and south edges, and every
shape of the block, on every layer, lies within the outline. Only the pins
reach the edge. You can abut another block or run your grid right up to the
outline.

The keep-out is a square of 24 x 24 um from x 130.344 to 154.344 um and
from y 107.52 to 131.52 um. It is centered on the vertical midline, a third
of the height down from the north edge, where the endpoint's hot spot is.
It is reserved for the endpoint's thermal and process monitor, which you
place. The block has no cell, wire or grid shape in the keep-out on any
layer, and its abstract has no obstruction there. The M8 and M9 straps stop
1.1 um short of it and of the outline, which is more than the 1 um that the
kit asks between wide shapes on those layers.

The monitor's instance overlaps the block's outline. The kit's technology
LEF defines no overlap layer, so the abstract cannot mark the keep-out as a
hole in the outline. Place the monitor as a fixed instance over the
keep-out and tell your placer and checker to allow that one overlap. The
abstract's obstructions leave the keep-out open on every layer, so the
router and DRC see it as free.

The monitor's wiring is yours as well, and reaches the keep-out through a
corridor to the north edge on M5 and M7. The block has no wire, grid shape
or pin on those two layers in the corridor, and the abstract leaves it open
on them. Under it the block keeps its cells and its wires on M1 to M4 and
M6, and the M8 and M9 mesh covers it, so route the monitor's wires on M5
and M7 only. North of the keep-out the corridor runs over an SRAM column
of bank 1, which obstructs only M1 to M4.

::

                       corridor, x 141.552 to 143.6 um
                       open on M5 and M7
                                  |
       north edge, y 179.28  -----+--+-----------------
                                  |  |
                                  |  |   2.048 um wide, 47.76 um long
                                  |  |
       y 131.52        +----------+  +----------+
                       |                        |
                       |        keep-out        |
                       |       24 x 24 um       |
                       |  open on every layer   |
                       |                        |
       y 107.52        +------------------------+
                    x 130.344                x 154.344

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Layers open in the abstract
   * - keep-out
     - 130.344 to 154.344 um
     - 107.52 to 131.52 um
     - every layer
   * - corridor
     - 141.552 to 143.6 um
     - 131.52 to 179.28 um
     - M5, M7

The corridor is 32 M7 tracks wide. With the 72 nm that a wire needs from
the abstract's obstructions beside it, 30 M7 tracks and 39 M5 tracks are
usable, against the 16 a layer that the monitor needs.

Pins
----

Every signal pin lies on the block edge. The west edge carries the request
ports 0 to 3 from north to south, and the east edge the walk master and the
shootdown port, all on M4 and M6. The south edge carries the AXI4-Lite port,
``core_clk``, the resets, ``cfg_clk_phase`` and scan, all on M5. The north
edge has no pin. Every signal pin stands where releases 2.1 and 2.2 placed
it, on the same layer and with the same width. The M6 pins reach 0.070 um
into the block, 1 nm more than in those releases.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pin centres
   * - west
     - ``rq0_*`` to ``rq3_*``, north to south
     - y 45.708 to 133.548 um
   * - east
     - ``wm_*``, ``sd_*``
     - y 45.708 to 133.548 um
   * - south
     - ``csr_*``, ``core_clk``, resets, ``cfg_clk_phase``, scan
     - x 17.196 to 267.372 um

Each request port keeps to its own quarter of the west edge. Port 0 spans
y 111.632 to 133.548 um, port 1 y 89.676 to 111.564 um, port 2 y 67.692 to
89.616 um and port 3 y 45.708 to 67.600 um. The table of every pin by edge,
with its layers and position, is the document Woodchuck-ATU pins by edge.
It is generated from ``views/atu.lef`` by ``scripts/pin_table.tcl``
(``make pin-table``), and the abstract holds the exact shapes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins
     - Width along the edge
     - Depth into the block
   * - M4
     - 455
     - 0.024 um
     - 0.084 um
   * - M5
     - 144
     - 0.024 um
     - 0.084 um
   * - M6
     - 326
     - 0.032 um
     - 0.070 um

Power
-----

The supply pins are the M9 straps of the block's mesh: 2.0 um wide over the
height of the mesh, 6.75 um apart for each net, with VSS centred at
x = 2.432 um and every 6.75 um after it, and VDD 3.375 um east of each VSS
strap, 42 straps a net. Each strap ends 1.1 um inside the north and south
edges. The four straps of each net that would cross the keep-out stop
1.1 um short of it, at y 106.42 and 132.62 um, so the abstract has 46 supply
shapes a net. Inside the block the M1 and M2 rails reach the M8 and M9 mesh
through narrow M7 straps, and the SRAMs' M4 supply bars reach it through M7
straps over each macro (Woodchuck-ATU specification, Power grid).

The static IR figure assumes the bump array below, which you must provide
above the block: 16 um pads, both nets on the same six columns, each net's
pads 54 um apart across and 50 um apart up, the two nets alternating every
25 um. A pad feeds every M9 strap of its net that lies under it, at three
points 6 um apart, which gives 189 points on VDD and 90 on VSS. The SRAMs
are taken to draw 1.2 mW for each 128x64 macro and 2.0 mW for each 256x64
macro.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad columns (x)
     - Pad rows (y)
   * - VDD
     - 20, 74, 128, 182, 236, 290 um
     - 15, 65, 115, 165 um
   * - VSS
     - 20, 74, 128, 182, 236, 290 um
     - 40, 90, 140 um

The VSS pads of the column at x = 290 um lie over no VSS strap, so the east
edge is fed on VSS from the column at x = 236 um. With these bumps the
layout drops 0.95% on VDD and 2.08% on VSS at the workload's 214.8 mW.
The limit is 3% per rail, and because the drops of the block and of the
levels above it add, the block takes 2.5% of it and your grid and bumps get
the remaining 0.5%. Both rails keep within the block's share, since every
rail end fed from one side has its own M7 feed.

Clocks
------

Drive ``core_clk`` at the middle of the south edge (M5, x 142.332 um). The
unit divides it by two for its AXI4-Lite port (``cfg_clk``, 600 MHz) through
a clock gate, so the two clocks are synchronous and every ``cfg_clk`` edge is
a ``core_clk`` edge. ``cfg_clk`` has no pin. ``cfg_clk_phase`` is high in the
core cycle that ends with a ``cfg_clk`` rising edge. If your AXI4-Lite host
runs on ``core_clk``, let it act only at the ends of core cycles in which
``cfg_clk_phase`` is 1.

Most registers take their clock from a clock gate of their own (370 gates,
with 15,556 of the 26,296 flops behind them), which the unit's tree is
balanced through. Hold ``scan_en`` high while the chains shift, because it
opens every gate, and low in functional mode.

The clock report of each layout is written by ``make handoff`` to
``build/atu/handoff/clock_report_slow.txt`` and ``clock_report_fast.txt``. It
gives the insertion delay to each of the 37 SRAM clock pins and the skew of
each clock over flops and SRAM clock pins, and lists every clock gate with
its fanout and enable slack. The figures below are those of the release
2.3 layout (run 22), with the 74 spare flops among the ``core_clk`` sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Skew within ``core_clk``
     - 60 ps
     - 44.3 ps
     - 42.3 ps
   * - Skew within ``cfg_clk``
     - 60 ps
     - 10.1 ps
     - 7.1 ps
   * - Skew between the two clocks
     - 60 ps
     - 44.3 ps
     - 44.3 ps
   * - Insertion delay of ``core_clk``
     - 380 ps at SS
     - 275.9 ps
     - 187.1 ps
   * - Insertion delay of ``cfg_clk``
     - 450 ps at SS
     - 244.6 ps
     - 149.9 ps
   * - Insertion delay at the SRAMs
     - 
     - 247.8 to 275.9 ps
     - 159.9 to 187.1 ps
   * - Worst clock-gate enable slack, setup and hold
     - >= 0
     - +18.4 ps, +144.2 ps
     - +370.7 ps, +68.7 ps
   * - Worst slew at the flops behind a gate
     - 
     - 46.8 ps
     - 25.8 ps

Latency of your port registers
------------------------------

The port budgets count from the mean clock arrival at the unit's registers,
not from the ``core_clk`` pin. Clock the registers at the far end of each
port at the time that the clock reaches the ``core_clk`` pin plus this mean
latency, at each corner. The range that your port timing must match is
therefore 146.5 to 224.0 ps on ``core_clk`` and 135.8 to 219.8 ps on
``cfg_clk``, from FF to SS. These are the figures of the hand-off clock
reports of the release 2.3 layout (run 22).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean latency
     - Unit's port registers
   * - ``core_clk``
     - SS
     - 224.0 ps
     - 216.7 to 237.5 ps
   * - ``core_clk``
     - FF
     - 146.5 ps
     - 137.5 to 157.5 ps
   * - ``cfg_clk``
     - SS
     - 219.8 ps
     - 215.6 to 223.4 ps
   * - ``cfg_clk``
     - FF
     - 135.8 ps
     - 132.8 to 138.3 ps

The mean is taken midway between the early and the late arrival, with the
SRAMs and clock gates left out. Check hold at the abutting DMA engines over
the whole range, because the unit's minimum input delay is 0.

Port budgets
------------

Each budget is the share of the cycle that your side of a port may use. An
input delay is the time from your launching clock edge to the data at the
pin, and an output delay is the time that your side needs from the pin to
your capturing edge. Every input is driven by a ``BUFx2_ASAP7_75t_R`` in
the budgets, and every output drives the load given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Load
   * - ``rq<p>_*``
     - ``core_clk``
     - 333 ps
     - 4 fF
   * - ``wm_*``, ``sd_*``
     - ``core_clk``
     - 417 ps
     - 10 fF
   * - ``csr_*``
     - ``cfg_clk``
     - 833 ps
     - 4 fF
   * - ``cfg_clk_phase``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 417 ps
     - 4 fF

The minimum input and output delay is 0 on every port. The resets carry no
budget. Each must reach the unit's reset synchronizers within one core cycle
(833 ps), and its release is retimed inside. In scan shift mode the budgets
are 3 ns on the scan ports, 4 ns on the request ports and 5 ns on the others,
on a 10 ns ``core_clk``.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer in its own domain, and the logic behind it sees the
release two edges of its clock after the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - both together, at power-on
     - 24 ``core_clk`` cycles
     - everything
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - every translation structure, the walker and the shootdown engine
   * - ``cfg_rst_n`` alone
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - the AXI4-Lite slave, the registers, the context valid bits and the
       fault log

At power-on, run ``core_clk`` and hold both resets low together for at least
24 core cycles. While both are low, ``cfg_clk`` runs at the core rate,
``cfg_clk_phase`` is 0 and the divider takes a known phase. The divided
clock starts two core cycles after the first of the two synchronizers
releases. Either reset can be pulsed alone afterwards, and neither stops
``cfg_clk`` or changes its rate.

From the fourth edge of its clock after a reset falls until it rises, the
readies and valids behind it are low. Before that edge they keep their
state, which at power-on is arbitrary, so take no transfer while a reset pin
is low. The readies rise within 8 cycles of their clock after the release.
Reset the fabric port behind the walk master together with ``core_rst_n``,
and your AXI4-Lite host with ``cfg_rst_n`` only. The interface document
(Woodchuck-ATU interface, section Resets) gives what each reset keeps and how
a context command meets a reset.

Register responses
------------------

The unit answers an access to a word address that the register table does
not hold with SLVERR (2'b10 on ``csr_rresp`` or ``csr_bresp``). Such a read
returns 0, and such a write is ignored, whatever its strobes. Every register
in the table answers OKAY, a write to a read-only register (ignored) and a
read of CTX_CMD (0) included. The interface document lists the unmapped
addresses (Woodchuck-ATU interface, Responses).

The SLVERR response came with release 2.2, and release 2.1 answered every
access OKAY. Read ID at address 0x000 to tell them apart. Its low byte is
the version, and releases 2.2 and 2.3 read the same ID.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - Version
     - Access to an unmapped address
   * - 2.1
     - 0x4154_0400
     - 0
     - OKAY
   * - 2.2, 2.3
     - 0x4154_0401
     - 1
     - SLVERR

If your software reads or writes outside the table, for example to probe
for registers, it must accept SLVERR.

Scan
----

The unit has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The two
pins of a chain sit together on the south edge, below the slice of the core
that the chain covers. To shift, hold ``scan_mode`` and ``scan_en`` at 1 and
clock ``core_clk`` at up to 100 MHz. Every clock gate is then open, so the
whole design is one domain. In functional mode hold both at 0, and
``scan_out`` carries no meaning. The reset synchronizers are on no chain.

Every stage is a scan flop that drives the next one from its inverted
output, so a chain with an odd number of flops inverts the data that it
shifts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Polarity
   * - 3, 7, 11, 15
     - 1,644 each
     - not inverting
   * - the other twelve
     - 1,643 each
     - inverting

The stitching step writes the chain list to ``build/atu/scan_chains.txt``,
one line for each flop with its chain, its position (0 next to ``scan_in``)
and its instance. The lengths and polarities above are those of the release
2.3 layout (run 22), where the 74 spare flops stand on no chain. Take them
from the chain list of the layout that you receive, because each layout is
stitched anew.

Spare cells
-----------

The layout holds 518 spare cells in 37 clusters for fixes made in metal
alone: one cluster in each of the ten channels between SRAM columns and 27
on a 32 um grid over the middle band (Woodchuck-ATU specification, Spare
cells). Every cluster stands at least a row and 20 sites clear of each
blocked area: the macro halos, the keep-out and the 20 um ring around it,
the corner north of the context table and the monitor's corridor. No spare
is used in this layout, so all 518 are free. Each cluster has two
inverters, two buffers, a NAND, a NOR, an AND-OR, an OR-AND, an XOR, an
XNOR, two scan flops and its own tie-high and tie-low cells. Every spare
is named ``spare_<cluster>_<kind>``. Their inputs are tied, their outputs are open,
and they serve no function, so the netlist that you receive has cells that
drive nothing; do not sweep them. The two flops of each cluster are sinks
of the ungated ``core_clk`` tree, with D, SI and SE tied low and on no scan
chain, so a fix that takes one into the logic changes no clock sink. They
are counted in the clock figures and their clock pins in the power figure.

A metal-only fix on this layout keeps every cell where it stands: cut a
spare's input from its tie cell, join the nets that the fix needs, and
route only those nets. ``make spare-trial`` shows it on a copy of the final
layout.

Views
-----

``make handoff`` builds every view from the final layout into
``build/atu/handoff/``. ``make views`` copies the abstract and the two timing
models into ``views/``, where they are committed, and sign-off then holds the
committed copies to the ones just built. The GDS, netlist and parasitics are
built by make and never committed. After a new layout, run ``make handoff``,
then ``make views`` and ``make pin-table``, and commit ``views/`` and
``doc/pins.rst`` with it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - Checked against
   * - layout
     - ``atu.gds``
     - ``make final`` (merged from the final DEF and the cells' GDS),
       copied by ``make handoff``
     - sign-off DRC and LVS in run 22, within the scope given under
       `What sign-off checked in the layout`_
   * - abstract
     - ``atu.lef``, ``views/atu.lef``
     - ``make handoff``
     - ``scripts/check_abstract.tcl`` against the final DEF and the layout
       settings (``make abstract-check``)
   * - timing models
     - ``atu_slow.lib``, ``atu_fast.lib``, ``views/``
     - ``make handoff``, one corner a session
     - every port against the routed layout (``make model-check``), see
       `Timing model`_
   * - netlist
     - ``atu.v``
     - ``make final``, copied by ``make handoff``
     - the sign-off's equivalence checks in run 22, against the synthesized
       netlist and against the RTL
   * - parasitics
     - ``atu_slow.spef``, ``atu_fast.spef``
     - ``make handoff``
     - read by the clock report and the model check
   * - constraints
     - ``atu_func.sdc``, ``atu_shift.sdc``
     - ``make handoff``
     - not checked apart from ``constraints/``, which sign-off reads
   * - clock reports
     - ``clock_report_slow.txt``, ``clock_report_fast.txt``
     - ``make handoff``
     - the skew and insertion targets, see `Clocks`_

The abstract has the outline, every signal pin where the layout places it,
the supply pins on M9, and obstructions over the whole die on every routing
and cut layer from M1 to M9, apart from the keep-out, the corridor on M5
and M7, and a spacing around each pin on its own layer. Implant and well layers are left out. The check
compares each pin with the layout and the edge that the settings give its
port, and the supply pins with the M9 straps. It checks the obstruction
layers, and that no obstruction enters the keep-out or a pin while the rest
of each layer is covered, that the corridor is open on M5 and M7 with at
least 16 usable tracks on each, and blocked on the other layers. It was
seen to fail on four faulty copies, with the keep-out covered on M5, a pin
moved to M7, the corridor covered on M7 and M3 left open
(``tests/cases/abstract_faults.sh``).

The parasitics are extracted with the platform's rules, which hold a single
RC corner, so the two files carry the same values.

The constraints are the committed ``constraints/atu_func.sdc`` and
``atu_shift.sdc`` as the timer reads them on the routed layout. Each port
budget names the register that stands for the mean clock arrival
(``-reference_pin``), so the files need no procedure of their own. The reasons for
the exceptions stand in the committed files.

What sign-off checked in the layout
-----------------------------------

The sign-off command gave DRC and LVS as passed in run 22. Read those
verdicts with their scope.

- The kit has no sign-off DRC deck. The sign-off command runs the flow's
  KLayout deck on a sample of the die: of its 522 windows of 10 x 10 um it
  checks 105, which it draws anew with each ``--seed``. In run 22 the
  default draw found 95,078 markers in 14 rules that stock blocks of the
  kit also break. Those rules are not judged, and no rule outside them had
  a marker. The draws of seeds 21 and 22 also passed, so 235 distinct windows
  (45.0%) were checked, and the other 287 were not.
- The kit has no LVS deck. LVS holds each cell's layout to its library's
  and traces the GDS's metal and vias to every cell pin and port, supplies
  included, for opens, shorts and ports. No device is extracted, so the
  devices inside the cells are taken as the library draws them.
- The SRAMs have no layout. Both kinds (``fakeram7_128x64`` and
  ``fakeram_256x64``) are black boxes, taken as their LEF pins, so wiring
  that meets their pins is checked and nothing inside them is.

Run DRC with the chip's own deck on the merged layout before tape-out.

Timing model
------------

Each model is one cell, ``atu``, with one clock pin, ``core_clk``. It has
setup and hold at every input, clock to output at every output and the
insertion delay of the clock (``min_clock_tree_path`` and
``max_clock_tree_path``). Its area is the outline, 51,038.865 um2. The early
clock-to-output times stand in the timing groups that carry
``sdf_cond : "1'b1"``, and the late ones in the groups beside them.

Read the model as follows.

- The arcs count from the ``core_clk`` pin, and the models were written
  without input driving cells. Your clock driver and your input drivers are
  timed by your own constraints.
- The ``csr_*`` arcs are also related to ``core_clk``, with the clock gate of
  the divider inside them. Their registers capture only at ``cfg_clk`` edges,
  so time the paths between your host and ``csr_*`` as two-cycle paths of
  ``core_clk`` (a multicycle of 2 for setup and 1 for hold).
- The setup and hold figures already hold the block's 5% derates. The
  clock-to-output arcs do not, so apply your 5% derate to the cell delays of
  the instance and none to its checks.

The models of release 2.3 (run 22) were compared with their routed layout
at each corner by ``scripts/compare_model.tcl``, as ``make model-check``
runs it. The routed side is the final netlist timed flat in OpenROAD's
``sta``, with the same SPEF and with the clocks, derates and loads of the
functional SDC. Both sides take every port delay as 0 on ``core_clk`` and
no clock uncertainty, so each figure is the pin's own. The sign-off
command's own extraction was not used. The report gives, for each
interface, the port with the largest setup and hold and the latest and
earliest clock to output, in ps, with the model's pessimism over the routed
figure. At SS::

      interface  figure     port                    model   routed  pessimism
      csr        hold       csr_wdata[0]            142.1    141.7        0.4
      csr        output_max csr_rresp[1]            634.0    632.7        1.3
      csr        output_min csr_awready             316.1    316.2        0.1
      csr        setup      csr_arvalid             109.5    109.1        0.4
      other      hold       scan_in[13]             168.8    168.7        0.0
      other      output_max scan_out[13]            478.2    477.7        0.5
      other      output_min scan_out[14]            308.9    309.1        0.2
      other      setup      scan_in[12]               1.2      1.2       -0.0
      request    hold       rq2_req_data[35]        160.3    160.3       -0.0
      request    output_max rq0_rsp_data[47]        523.6    524.1       -0.5
      request    output_min rq3_rsp_data[52]        327.6    327.8        0.2
      request    setup      rq2_rsp_ready           176.7    174.0        2.6
      shootdown  hold       sd_cmd_data[25]         162.4    162.2        0.1
      shootdown  output_max sd_cmd_ready            459.4    459.1        0.3
      shootdown  output_min sd_ack_valid            362.8    363.1        0.3
      shootdown  setup      sd_cmd_valid             59.7     59.3        0.4
      walk       hold       wm_rvalid               165.4    165.3        0.0
      walk       output_max wm_araddr[35]           535.0    534.7        0.3
      walk       output_min wm_araddr[0]            344.5    344.8        0.3
      walk       setup      wm_rid[0]               126.9    125.7        1.3

At FF::

      interface  figure     port                    model   routed  pessimism
      csr        hold       csr_wdata[0]            101.1    100.9        0.2
      csr        output_max csr_rresp[1]            341.2    340.9        0.3
      csr        output_min csr_rdata[31]           180.8    180.8        0.0
      csr        setup      csr_arvalid              23.5     23.3        0.1
      other      hold       scan_in[0]              120.9    120.9        0.0
      other      output_max scan_out[13]            271.7    271.2        0.4
      other      output_min scan_out[14]            186.7    186.7        0.0
      other      setup      scan_in[12]             -39.5    -39.4       -0.1
      request    hold       rq2_req_data[36]        118.7    118.6        0.1
      request    output_max rq0_rsp_data[34]        286.6    286.6        0.0
      request    output_min rq3_rsp_data[52]        195.7    195.7        0.0
      request    setup      rq2_rsp_ready            75.8     72.9        2.9
      shootdown  hold       sd_cmd_data[18]         116.7    116.6        0.1
      shootdown  output_max sd_cmd_ready            271.9    271.6        0.3
      shootdown  output_min sd_ack_valid            220.8    221.0        0.2
      shootdown  setup      sd_cmd_valid             12.2     12.1        0.1
      walk       hold       wm_rvalid               114.7    114.6        0.1
      walk       output_max wm_araddr[35]           288.9    288.4        0.4
      walk       output_min wm_araddr[0]            205.0    205.2        0.1
      walk       setup      wm_arready               50.5     50.5       -0.0

Over all ports, the model is never more than 0.6 ps optimistic. Clock to
output agrees within 1.3 ps, the most at ``csr_rresp[1]`` at SS. Setup and
hold can be pessimistic by up to 3.7 and 15.2 ps at SS and 4.0 and 7.8 ps
at FF, the largest at ``csr_bready`` and ``rq1_req_valid`` for setup and at
the shootdown command input ``sd_cmd_data[59]`` for hold. In run 04 the
largest of these were traced to ports whose input buffer drives a long
net, on which the router's timer, which wrote the model, reckons a larger
wire delay than ``sta``. The ports of this layout were not traced. The
check fails on a figure more than 2 ps optimistic or more than 25 ps
pessimistic, and on these models it failed as it must with the slow model
standing in at the fast corner (1,300 figures out of bounds).

Estimates
---------

The SRAM views have a typical corner only. They stand in at both corners
with a 10% derate in place of the cells' 5%, so every figure that rests on
them is an estimate. These are the timing of the paths into and out of the
SRAMs inside the block, and the SRAM clock figures of the clock report. The
port paths start and end at flops, so the arcs of the timing models do not
rest on the SRAM views.

The SRAM views state no internal clock delay, so the clock report counts
0 ps of it at each SRAM clock pin. The insertion delays at the SRAMs and the
skews that include them are estimates for that reason too.

The static IR figure rests on the assumed bump array and on assumed SRAM
power (1.2 mW for each 128x64 and 2.0 mW for each 256x64 macro), and is an
estimate.
