# Release 2.2 ECO settings

# Spare logic
# The logic is mapped onto these functions, and each gate then takes a free
# spare that can stand in for it: its own type, or another type with the
# unused inputs left on the cluster's ties (an AND-OR spare whose OR input
# stays low is an AND gate, a NAND spare whose second input stays high an
# inverter). Each entry names the spare kind and the gate's pin on each of
# its pins.
set eco_functions {
  INVx1_ASAP7_75t_R   {inverter_small {A A} inverter_large {A A} nand {A A} nor {A A} xnor {A A}}
  BUFx2_ASAP7_75t_R   {buffer_small {A A} buffer_large {A A} xor {A A}}
  NAND2x1_ASAP7_75t_R {nand {A A B B}}
  NOR2x1_ASAP7_75t_R  {nor {A A B B}}
  AND2x2_ASAP7_75t_R  {and_or {A A1 B A2} or_and {A A1 B B}}
  OR2x2_ASAP7_75t_R   {or_and {A A1 B A2} and_or {A A1 B B}}
  AO21x1_ASAP7_75t_R  {and_or {A1 A1 A2 A2 B B}}
  OA21x2_ASAP7_75t_R  {or_and {A1 A1 A2 A2 B B}}
  XOR2x2_ASAP7_75t_R  {xor {A A B B}}
  XNOR2x2_ASAP7_75t_R {xnor {A A B B}}
}

# The logic is mapped once with every function and once without each of
# these sets, and the stage joins the mapping that its delay estimate
# favours.
set eco_mappings {
  all {}
  no_and {AND2x2_ASAP7_75t_R}
  no_and_or {AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R}
  no_and_nor {AND2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_R}
  no_and_and_or {AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R}
  no_and_or_and {AND2x2_ASAP7_75t_R OA21x2_ASAP7_75t_R}
  no_nand {NAND2x1_ASAP7_75t_R}
}

# The choice keeps each new wire's estimated slew under this bound in ps,
# below the cells' 320 ps limit, as the registers and the smallest spares
# drive the longest wires.
set eco_slew_limit 270

# Each decoder ends in a spare buffer from the cluster nearest its pin.
set eco_port_buffer_kinds {buffer_large buffer_small}

# Register taps
# The spare logic's inputs are the inverted outputs of these registers of the
# slave, and its outputs drive the D input of csr_rdata[0] and the two
# switched response bits.
set eco_slave u_cfg
set eco_read_address read_address
set eco_write_address write_address
set eco_late_reset late_rst_n
set eco_read_data csr_rdata\[0\]
set eco_ports {read_error csr_rresp[1] write_error csr_bresp[1]}

# Routing
# Only the changed nets are routed, with every other net held as special
# wiring. The seed is that of the flow's detailed routing.
set eco_route_seed 1
