// Channel way compare

module atu_way_compare
  import atu_pkg::*;
(
  input  atu_tlb_entry_t [3:0] way_data,
  input  logic [3:0] way_valid,
  input  logic [6:0] key_ctx,
  input  logic [47:24] key_vpn,
  input  logic match_page,
  output logic [3:0] match,
  output logic [7:0] selected_peer,
  output logic [39:16] selected_pfn,
  output logic selected_writable
);

  // match the ways of this channel
  // The valid bits are read with the set, so a way that a shootdown cleared
  // never matches on the tag that its SRAM still holds.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = way_valid[way] && way_data[way].ctx == key_ctx && (!match_page || way_data[way].vpn == key_vpn);
    end
  end

  // select the matching entry
  always_comb begin
    selected_peer = '0;
    selected_pfn = '0;
    selected_writable = 1'b0;
    for (int way = 0; way < 4; way++) begin
      selected_peer = selected_peer | (way_data[way].peer & {8{match[way]}});
      selected_pfn = selected_pfn | (way_data[way].pfn & {24{match[way]}});
      selected_writable = selected_writable | (way_data[way].writable & match[way]);
    end
  end

endmodule
