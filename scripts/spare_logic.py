#!/usr/bin/env python3
# Spare logic of the release 2.2 ECO

import re
import sys

# The ECO's logic is written from the patched slave, so that its register
# table has one source. The flops of the layout have only inverted outputs,
# so the logic takes the held addresses and the late reset inverted.
HEADER = """// Spare logic of the release 2.2 ECO
// Written by scripts/spare_logic.py from {source}; do not edit.

module atu_spare_logic (
  input  logic [9:0] read_address_n,
  input  logic [9:0] write_address_n,
  input  logic late_rst,
  input  logic read_data_0_old,
  output logic read_error,
  output logic write_error,
  output logic read_data_0
);

  logic [9:0] read_address;
  logic [9:0] write_address;

  assign read_address = ~read_address_n;
  assign write_address = ~write_address_n;

  // decode the table
  function automatic logic mapped(input logic [9:0] address);
    case (address)
{cases}: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  endfunction

  assign read_error = !mapped(read_address);
  assign write_error = !mapped(write_address);

  // Join the ID's version bit behind the reset term, because the read
  // address is 0 while the slave is in reset and the register must clear.
  assign read_data_0 = (read_address == {id_address} && !late_rst) || read_data_0_old;

endmodule
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/spare_logic.py PATCHED_SLAVE OUTPUT")
    source, output = sys.argv[1:]
    text = open(source).read()

    # take the word addresses of the register table
    addresses = re.findall(r"localparam logic \[9:0\] (ADDR_\w+) = 10'h([0-9A-Fa-f]+);", text)
    if len(addresses) < 2:
        sys.exit("spare_logic: found %d word addresses in %s" % (len(addresses), source))
    ids = [value for name, value in addresses if name == "ADDR_ID"]
    if len(ids) != 1:
        sys.exit("spare_logic: no single ADDR_ID in %s" % source)
    version = re.search(r"localparam logic \[31:0\] ID_VALUE = \{16'h4154, 8'\(BANKS\), 8'h([0-9A-Fa-f]+)\};", text)
    if not version or int(version.group(1), 16) != 1:
        sys.exit("spare_logic: the slave in %s does not read version 1" % source)

    cases = ",\n".join("      10'h%s" % value.upper() for name, value in addresses)
    open(output, "w").write(HEADER.format(source=source, cases=cases, id_address="10'h%s" % ids[0].upper()))
    print("spare_logic: %d word addresses in the table, ID at 0x%s, written to %s"
          % (len(addresses), ids[0].upper(), output))


main()
