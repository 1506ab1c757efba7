# Layout settings

# Paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/atu
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set sdc_file constraints/atu_func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# Libraries at the slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_128x64.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set liberty_files {}
foreach flavour {RVT LVT SLVT} {
  lappend liberty_files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
}
lappend liberty_files \
  $platform_dir/lib/NLDM/fakeram7_128x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Libraries at the fast corner
# Each fast view is the twin of a slow one, because the kit also ships a
# later SIMPLE_RVT_FF view that the other corners lack. The SRAM views have
# a typical corner only and stand in at both corners.
set fast_liberty_files [lmap liberty $liberty_files {string map {_SS_ _FF_} $liberty}]

# Name a stage's checkpoints
# make passes STAGE_INPUT and STAGE_OUTPUT; without them a stage reads and
# writes its usual files in the build folder.
proc stage_file {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $::build_dir/$default
}

# Read technology, cells and macros
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

# Read technology, cells and macros at both corners
proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach liberty $::liberty_files {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::fast_liberty_files {
    read_liberty -corner fast $liberty
  }
}

# Report failing paths by module
# A path is named by the modules of its start and end, with the bank or port
# index kept, so that one long path through many bits counts as one group.
proc path_module {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set parts [split $name .]
  if {[llength $parts] == 1} {
    return port
  }
  if {[string match g_* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}
proc report_path_groups {delay {count 12}} {
  set groups {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key "[path_module [$path startpoint]] -> [path_module [$path endpoint]]"
    dict lappend groups $key [expr {[$path slack] * 1e12}]
  }
  set rows [lmap {key slacks} $groups {
    list $key [tcl::mathfunc::min {*}$slacks] [llength $slacks] [tcl::mathop::+ {*}$slacks]
  }]
  puts "failing $delay paths by module (worst, endpoints, total ps):"
  foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
    lassign $row key worst endpoints total
    puts [format "  %-44s %8.1f %6d %10.1f" $key $worst $endpoints $total]
  }
}

# Floorplan outline
# Each outline comes from that size's synthesized cell area (by LEF outlines)
# and its macros at 62% and 1.6:1. The width is rounded up to 0.432 um (site
# and M5 pitch) and the height to 2.16 um (row and M4 pitch).
#   BANKS = 4: 110,029 gated cells of 16,621 um2 and 37 macros of 14,727 um2
#   need 50,562 um2, or 284.43 x 177.77 um, rounded up to 284.688 x 179.28 um
#   (61.79% of the core, aspect 1.588).
#   BANKS = 2: 90,705 cells of 12,895 um2 and 21 macros of 8,949 um2 need
#   35,232 um2, or 237.43 x 148.39 um, rounded up to 237.6 x 149.04 um
#   (61.68%, aspect 1.594).
set banks 4
if {[info exists ::env(BANKS)]} {
  set banks $::env(BANKS)
}
set outlines {
  4 {284.688 179.28}
  2 {237.6 149.04}
}
if {![dict exists $outlines $banks]} {
  puts "settings: no outline for BANKS = $banks"
  exit 1
}
lassign [dict get $outlines $banks] die_width die_height
set target_utilization 0.62
set site_name asap7sc7p5t

# Core margin
# The edge rails reach 9 nm past the outer rows, and the widest spacing of
# a layer whose shapes meet the edge is 40 nm (M8 and M9). The 49 nm that
# this needs is rounded up to the grids that count from the die's origin:
# 0.432 um in x (sites, M3 and M5 tracks) and one row in y (rows and M2
# tracks).
set core_margin_x 0.432
set core_margin_y 0.27
set core_x [expr {$core_margin_x}]
set core_y [expr {$core_margin_y}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

# Keep-out for the thermal and process monitor
set keepout_size 24.0
set keepout_center_x [expr {$die_width / 2}]
set keepout_center_y [expr {$die_height - $die_height / 3}]

# Rows stop 2.16 um short of the keep-out, where the routes that turn
# around its corners crowd.
set keepout_halo 2.16

# Corridor for the monitor's wiring
# The corridor runs from the keep-out to the north edge on the two upper
# north-south signal layers. It is 32 M7 tracks wide, twice the 16 that the
# monitor needs, and lies centred between the two M7 rail straps on either
# side of the midline (corridor_x, after the grid below).
set corridor_layers {M5 M7}
set corridor_width 2.048

# Macro strips
# The first half of the banks fills the north strip, the rest the south
# strip. Where the keep-out reaches into the north strip, the banks are packed
# from the west edge and stop 7 um short of it, so that routes from the middle
# band can pass around it to the logic north of it. The channel width then
# follows from that limit, snapped to the M5 pitch, and must not fall under
# 15 um, which holds the 8-way compare of a pair and about five hold buffers
# on each SRAM input.
set way_master fakeram7_128x64
set walk_cache_master fakeram_256x64
set bank_macro_pattern {g_bank\[%d\].u_bank.*}
set walk_cache_pattern {u_walk_cache.*}
set context_table_pattern {u_context_table.*}
set bank_indices [lrange {0 1 2 3} 0 [expr {$banks - 1}]]
set north_banks [lrange $bank_indices 0 [expr {$banks / 2 - 1}]]
set south_banks [lrange $bank_indices [expr {$banks / 2}] end]
set keepout_clearance 7.0
set min_channel_width 15.0
set channel_grid 0.432

# The two rows of a bank strip face each other with their read data pins,
# and the gap between them is a routing channel for the way compare, which
# joins the read data of both pairs of a bank across the SRAMs. It is the
# two macro halos, so that it holds no row, plus the 24 nm by which a
# flipped row stands off the M4 track grid of the other.
set bank_row_gap 2.184

# The context table stands 8.64 um in from the east edge, so that the walk
# master and shootdown pins spread over the whole middle band and their
# wires pass east of it.
set context_table_inset 8.64
set macro_halo_x 1.08
set macro_halo_y 1.08

# Pins
set pin_horizontal_layers {M4 M6}
set pin_vertical_layers {M5}
# The pins stay where release 2.1 placed them, so that a chip that was
# wired to that abstract needs no change. The list names every signal pin
# with its layer, centre and size. Left empty, the floorplan places the pins
# from the side constraints below.
set pin_places_file flow/pin_places.txt
set west_ports {rq0_* rq1_* rq2_* rq3_*}
set east_ports {wm_* sd_*}
set south_ports {core_clk core_rst_n cfg_rst_n csr_* cfg_clk_phase scan_*}

# Taps
# A tap every 25 um along each row keeps every cell within the 30 um limit.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Straps are given as width, pitch per net and offset of the first VSS
# strap's centre line, in um. The mesh figures are derived in the
# specification (Power grid). M7 holds the narrowest straps of its width
# table that take two cuts a via, only to bring the rails up to the mesh.
# M7 wires must lie on its tracks (0.016 um plus a multiple of 0.064 um), so
# its pitch is a multiple of two tracks and its first strap, 1.376 um from
# the core edge, lies on a track. Two of its straps then stand 1.696 um on
# either side of the corridor's centre. Offsets count from the core edge.
set power_layers {M8 M9}
# The mesh keeps mesh_clearance from the outline and the keep-out: the wide
# spacing of M8 and M9 for shapes of 1 um and more. The grid generator keeps
# that spacing from narrow blockages of mesh_band along both.
set mesh_clearance 1.0
set mesh_band 0.1
set rail_width 0.018
set m7_strap {0.16 6.784 1.376}
set strap_step [expr {[lindex $m7_strap 1] / 2}]
set strap_west [expr {$core_x + [lindex $m7_strap 2] + floor(($die_width / 2 - $core_x - [lindex $m7_strap 2]) / $strap_step) * $strap_step}]
set corridor_centre [expr {$strap_west + $strap_step / 2}]
set corridor_x [list [format %.3f [expr {$corridor_centre - $corridor_width / 2}]] \
  [format %.3f [expr {$corridor_centre + $corridor_width / 2}]]]
set m8_strap {2.0 6.75 2.0}
set m9_strap {2.0 6.75 2.0}
set macro_m7_strap {0.288 2.688 0.528}

# Rail end feeds
# A rail end past the last M7 strap of its net is fed from one side. Longer
# than half the net's strap pitch, it drops more than the middle of a span
# fed from both sides (specification, Drop budget), so it gets a feed: an M7
# strap of the rail straps' width at the end, with their via stacks. A feed
# keeps the spacing of wide M7 wires from every other M7 shape.
set feed_end_limit [expr {[lindex $m7_strap 1] / 2}]
set feed_width [lindex $m7_strap 0]
set feed_spacing 0.072

# Scan
# The reset synchronizers' two asynchronous stages stay plain flops.
set scan_chain_count 16
set scan_keep_patterns {u_clocks.u_*_reset.first_n* u_clocks.u_*_reset.second_n*}
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Placement
set signal_layers {M2 M7}
set clock_wire_layer M5
set signal_wire_layers {M3 M4}
# The target density spreads the cells beyond what they need, so that no
# spot of logic crowds the horizontal layers. With the ungated registers,
# 0.70 left 33 edges over at global routing and 0.65 left 10 (run 11). The
# gated registers lose the hold multiplexers that tied them to their
# control, drift toward their data and meet in the middle band, where 0.65
# left 195 edges over (run 12). The placer raises a target of 0.55 to 0.57,
# which left 40 there, and 23 with the ring below and the channel buffers
# kept. Its own uniform setting took 0.578 and left 37.
set placement_density 0.55
# Every east-west route of the middle band passes south of the keep-out or
# through the strip gap north of it, so a ring around its west, south and
# east sides is held to 40% of cells by a soft blockage. With a ring of
# 12 um, 29 edges were left over (run 12). The cells that it turns away
# gather just south of it, under the keep-out, where 12 um left 15 edges
# over at the end of global routing (run 21); 20 um spreads them and left
# none there.
set keepout_ring 20.0
set keepout_ring_density 40
# At four banks 34 tracks were left over at the end of global routing, 20 of
# them on M6 over the walk cache's valid bits and their read multiplexers
# just north of the context table. A soft blockage over that corner at 45%
# left 3, but the walk cache's enable paths, which read the valid bits, lost
# 32 ps of setup; at 55% it leaves 5 and setup keeps 27 ps in the flow.
set valid_corner_margin 8.0
set valid_corner_density 55
# A bank's SRAM write data and address, which reach both its channels, get
# a buffer in each. The repairs keep these buffers and their nets, since they
# rebuilt them as single trees across the SRAM columns (run 12).
set sram_split_buffer BUFx4_ASAP7_75t_R
set sram_split_pins {wd_in* addr_in*}

# Spare cells
# The reserve for metal-only fixes, placed after the scan stitch. The pitch,
# the channel depth and the distance bound are derived in the specification
# (Spare cells). Each channel between macro columns gets one cluster at
# spare_channel_depth of its length from the outer end, and the middle band
# a square grid of spare_grid_pitch. Every input is tied to the value that
# lets the gate's other inputs through, so that a fix cuts only the inputs
# that it uses. The flops are of the design's most common scan type, found
# by query.
set spare_prefix spare_
set spare_grid_pitch 32.0
set spare_channel_depth 0.4
set spare_distance_limit 27.0
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_cells {
  inverter_small INVx1_ASAP7_75t_R   {A low}
  inverter_large INVx4_ASAP7_75t_R   {A low}
  buffer_small   BUFx2_ASAP7_75t_R   {A low}
  buffer_large   BUFx4_ASAP7_75t_R   {A low}
  nand           NAND2x1_ASAP7_75t_R {A high B high}
  nor            NOR2x1_ASAP7_75t_R  {A low B low}
  and_or         AO21x1_ASAP7_75t_R  {A1 high A2 high B low}
  or_and         OA21x2_ASAP7_75t_R  {A1 low A2 low B high}
  xor            XOR2x2_ASAP7_75t_R  {A low B low}
  xnor           XNOR2x2_ASAP7_75t_R {A low B low}
  flop_0         scan_flop           {D low SI low SE low}
  flop_1         scan_flop           {D low SI low SE low}
}

# Clock tree
# BUFx12f in SLVT keeps the insertion under 380 ps at SS over 19,000 flops.
# Clock wires are estimated and routed on M5 to M7, where their resistance is
# about a third of the kit's default figure.
set clock_layers {M5 M7}
set macro_clock_pin clk
set divider_gate_master ICGx1_ASAP7_75t_R
set divider_gate_name *u_divider*
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 24
set cts_cluster_diameter 40
set hold_margin 10

# Routing
# A quarter of each signal layer is held back at global routing, as in the
# kit's own flow.
set routing_adjustment 0.25
set route_slack_limit -40

# ECO
# The routed repair keeps a setup margin in ps, so that a layout that ends
# within it gets a round of repair. With the spares in, the flow ended at
# +3 to +7 ps on the walk cache's SRAM enable paths before the corner north
# of the context table was kept free of clusters.
set eco_rounds 2
set eco_setup_margin 12

# Fill
# Rows hold cells of three threshold voltages, and each gap is filled with
# cells of its neighbours' implant.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Electrical margins of the routed repair
set slew_margin 20
set cap_margin 20
