source [file dirname [info script]]/load.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_verilog $build/synth.v
link_design tfi
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# area from synthesis, with every flop already counted as its scan twin, against the fixed core
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu * $dbu)}]
set macro_area 0.0
set cell_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
  }
}

# the outline is fixed at RTL freeze: the frozen netlist at 52% (doc/specification.rst, Floorplan)
set core_width 1513.44
set core_height 2271.78
set planned [expr {($macro_area + $cell_area + $scan_extra) / ($core_width * $core_height)}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, scan %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $macro_area $cell_area $scan_extra $core_width $core_height $planned]

# margins are whole numbers of sites, rows and routing pitches, so tracks stay on the cells' grid
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

odb::dbDoubleProperty_create $block floorplan_utilization $planned

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# macro column: four facing pairs, back to back in twos, centre channel at mid-height
# each pair channel holds two banks' input and read registers, and about 300 of their nets leave
# it sideways on Metal3 and Metal5, so the rows that the core leaves spare go to these channels.
# twelve rows stay above and below the column, where the south band's nets pass bank 0.
set master [[ord::get_db] findMaster $sram]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set core_rows [expr {round($core_height / $row_height)}]
set macro_rows [expr {int(ceil($macro_height / $row_height))}]
set edge_rows 12
set back_rows 2
set centre_rows 8
set pair_rows [expr {($core_rows - 8 * $macro_rows - 2 * $back_rows - $centre_rows - 2 * $edge_rows) / 4}]
set pair_channel [expr {$pair_rows * $row_height}]
set back_gap [expr {$back_rows * $row_height}]
set centre_channel [expr {$centre_rows * $row_height}]
puts [format "floorplan: pair channels %d rows, %d rows above and below the column" $pair_rows $edge_rows]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    error "no bank number in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected 8 banks of $sram, found [llength $banks]"
}

set column_height [expr {8 * $macro_height + 4 * $pair_channel + 2 * $back_gap + $centre_channel}]
set column_x [expr {$margin_x + $site_width * round(($core_width - $macro_width) / 2 / $site_width)}]
set column_y [expr {$margin_y + $row_height * round(($core_height - $column_height) / 2 / $row_height)}]

set y $column_y
foreach entry $banks {
  lassign $entry index inst
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MX
    set y [expr {$y + $macro_height + $pair_channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0
    set y [expr {$y + $macro_height}]
    if {$index == 3} {
      set y [expr {$y + $centre_channel}]
    } elseif {$index == 1 || $index == 5} {
      set y [expr {$y + $back_gap}]
    }
  }
  # next macro on a row boundary
  set y [expr {$margin_y + $row_height * ceil(($y - $margin_y) / $row_height - 1e-6)}]
}

# gaps between banks as placed, since place_macro may move a macro onto the track grid
proc gap_between {lower upper} {
  set below [[lindex $::banks $lower 1] getBBox]
  set above [[lindex $::banks $upper 1] getBBox]
  list [expr {min([$below xMin], [$above xMin])}] [$below yMax] [expr {max([$below xMax], [$above xMax])}] [$above yMin]
}

# a row's height between cell rows and the banks' long edges: abutting rows broke the wells'
# and Metal1 spacing rules there (NW.d, NW.b1, pSD.c, M1.b) and touched the banks' inner Metal1 (runs/r05)
cut_rows -halo_width_x 1.92 -halo_width_y 3.78

# keep-outs between banks that stand back to back
foreach gap [list [gap_between 1 2] [gap_between 5 6]] {
  lassign $gap x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  }
}

# the centre channel is kept for the clk_core root and the core reset synchronizer: a soft
# blockage keeps global placement from filling it, which overflowed routing over banks 3 and 4
lassign [gap_between 3 4] x1 y1 x2 y2
[odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft

repair_tie_fanout -separation 0 [get_lib_pins sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI]

# synthesis buffers go, repair_design buffers again from placement
remove_buffers

# fences for the bands, with a free strip along the column for the banks' own logic and repair buffers
source [file dirname [info script]]/bands.tcl
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
proc bank_edge {index edge} {
  expr {[[[lindex $::banks $index 1] getBBox] $edge] / double($::dbu)}
}
set column_left [bank_edge 0 xMin]
set column_right [bank_edge 0 xMax]
set column_bottom [bank_edge 0 yMin]
set centre [expr {([bank_edge 3 yMax] + [bank_edge 4 yMin]) / 2.0}]
set strip 40.32
set halo 1.92
set west_edge [expr {$column_left - $strip}]
set east_edge [expr {$column_right + $strip}]
set south_top [expr {$core_bottom + 36 * $row_height}]

# the placer takes the blockages' area off every fence (GPL-0305 on a small one),
# so the address fence is larger than tfi_addr_gen needs
set addr_width 120.0
set addr_left [expr {$column_left - $halo - $addr_width}]
set addr_low [expr {$centre - 80 * $row_height}]
set addr_high [expr {$centre + 80 * $row_height}]

set members [band_members $block]
dict for {band insts} $members {
  if {$band ne "free"} {
    puts [format "floorplan: %s band %d cells, %.0f um2" $band [llength $insts] [band_area $insts]]
  }
}
# the south band sits in the corners beside bank 0, since its nets overflowed when it lay under the column
band_fence $block south [list \
  [list $core_left $core_bottom $west_edge $south_top] \
  [list $east_edge $core_bottom $core_right $south_top]] [dict get $members south]
band_fence $block west [list \
  [list $core_left $south_top $west_edge $addr_low] \
  [list $core_left $addr_low $addr_left $addr_high] \
  [list $core_left $addr_high $west_edge $core_top]] [dict get $members west]
band_fence $block addr [list [list $addr_left $addr_low [expr {$column_left - $halo}] $addr_high]] [dict get $members addr]
band_fence $block east [list [list $east_edge $south_top $core_right $core_top]] [dict get $members east]

source [file dirname [info script]]/pins.tcl

save_stage 2_floorplan.odb
