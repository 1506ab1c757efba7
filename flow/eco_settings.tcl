# Release 2.2 ECO settings

# Spare logic
# The combinational spare types that the mapping may use, and the spare type
# that drives each switched port from the cluster nearest its pin.
set eco_spare_kinds {inverter_small inverter_large buffer_small buffer_large nand nor and_or or_and xor xnor}
set eco_port_buffer_kind buffer_large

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
