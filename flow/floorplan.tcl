# Floorplan: outline, macro rows, keep-outs, pins, tracks, taps and scan flops
set build $::env(FLOW_BUILD)
read_db $build/results/1_synth.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# scan flops
# scan_replace does not work on ASAP7, so every DFFHQN becomes the SDFH of the same drive and
# flavour. Both hold the inverse of D, so QN keeps its meaning. SE goes to scan_en now and SI stays
# open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan flops: $swapped DFFHQN replaced by SDFH"

# outline
# The outline is release 1.0's, and later releases keep it because the LEF is the core's interface.
# Release 1.0 sized it from its synthesized cells and the macros at 46% utilization, 1.3 times as
# tall as wide with a margin of four rows: 4,228 sites by 1,102 rows.
set margin 1.08
set site_width 0.054
set row_height 0.27
set core_width [expr {4228 * $site_width}]
set core_height [expr {1102 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.2f um (utilization %.1f%%), die %.3f x %.2f um (aspect %.4f)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Signals stay on M7 and below, and the later stages read these layers from the database.
set_routing_layers -signal M2-M7 -clock M4-M7

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  if {![regexp {^u_bank([0-3])\.u_sram_(lo|hi)\.u_macro$} [$inst getName] -> bank half]} {
    error "unexpected register file macro [$inst getName]"
  }
  dict set macros $half $bank $inst
}
foreach half {lo hi} {
  for {set bank 0} {$bank < 4} {incr bank} {
    if {![dict exists $macros $half $bank]} {
      error "macro u_bank$bank.u_sram_$half.u_macro not found"
    }
  }
}
set macro_master [[dict get $macros lo 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Along a row from west to east: bank 0 facing east, channel A, bank 1 facing west, a gap
# without rows, bank 2 facing east, channel B, bank 3 facing west, and the east band.
set channel 22.0
set gap 4.0
set east_band [expr {$core_width - 4 * $macro_width - 2 * $channel - $gap}]
puts [format "row sum: 4 x %.2f + 2 x %.1f + %.1f + east band %.2f = %.2f um, core width %.2f um" \
  $macro_width $channel $gap $east_band \
  [expr {4 * $macro_width + 2 * $channel + $gap + $east_band}] $core_width]
if {$east_band < 30.0} {
  error "east band of $east_band um is too narrow for the swizzle and output registers"
}
set macro_x [list $margin \
  [expr {$margin + $macro_width + $channel}] \
  [expr {$margin + 2 * $macro_width + $channel + $gap}] \
  [expr {$margin + 3 * $macro_width + 2 * $channel + $gap}]]

# South band, south row, center channel, north row, north band. The three bands share the
# height that the rows leave, on whole rows.
set band [expr {floor(($core_height - 2 * $macro_height) / 3.0 / $row_height) * $row_height}]
set south_y [expr {$margin + $band}]
set north_y [expr {$south_y + $macro_height + $band}]
puts [format "column: south band %.2f, rows %.2f, center channel %.2f, north band %.2f um" \
  $band $macro_height $band [expr {$core_height - 2 * $macro_height - 2 * $band}]]

# Pins sit on the macro's west edge with the control pins at its top, so R0 faces west and MY
# east in the south row, and MX and R180 bring the control pins down to the center channel.
set orientation {lo {MY R0 MY R0} hi {R180 MX R180 MX}}
foreach half {lo hi} y [list $south_y $north_y] {
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [dict get $macros $half $bank]
    place_macro -macro_name [$inst getName] \
      -location [list [lindex $macro_x $bank] $y] \
      -orientation [lindex [dict get $orientation $half] $bank]
    $inst setPlacementStatus FIRM
  }
}

# keep-outs
# A halo keeps cells 2 um off every macro edge, clear of the pins' access. Between two macros, or
# a macro and the core edge, a strip under 14 um would hold rows too short for taps, so it is
# blocked whole.
set halo 2.0
set core [$block getCoreArea]
set narrow [um 14.0]
set all_macros [concat [dict values [dict get $macros lo]] [dict values [dict get $macros hi]]]
foreach inst $all_macros {
  $inst setHalo [um $halo] [um $halo] [um $halo] [um $halo] 0
}
set blocked 0
foreach inst $all_macros {
  set box [$inst getBBox]
  set east_limit [$core xMax]
  foreach other $all_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] >= [$box xMax]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set east_limit [expr {min($east_limit, [$other_box xMin])}]
    }
  }
  set width [expr {$east_limit - [$box xMax]}]
  if {$width > 0 && $width < $narrow} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] $east_limit [$box yMax]
    incr blocked
  }
  set north_limit [$core yMax]
  foreach other $all_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] >= [$box yMax]
        && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      set north_limit [expr {min($north_limit, [$other_box yMin])}]
    }
  }
  set height [expr {$north_limit - [$box yMax]}]
  if {$height > 0 && $height < $narrow} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $north_limit
    incr blocked
  }
  set west_gap [expr {[$box xMin] - [$core xMin]}]
  if {$west_gap > 0 && $west_gap < $narrow} {
    odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]
    incr blocked
  }
  set south_gap [expr {[$box yMin] - [$core yMin]}]
  if {$south_gap > 0 && $south_gap < $narrow} {
    odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]
    incr blocked
  }
}
puts "placement blockages in narrow gaps: $blocked"

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Requests enter the west edge at the center channel, writeback the north edge, operands leave
# the east edge with lanes 0 to 7 beside the south row and 8 to 15 beside the north row, and
# APB, test, reset and clock pins use the south edge with core_clk at its middle.
proc bus_bits {port msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}
proc pin_span {edge from to pins} {
  set_io_pin_constraint -region "$edge:[format %.3f $from]-[format %.3f $to]" -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $pins
}

set center_bottom [expr {$south_y + $macro_height}]
set center_top $north_y
set request_pins [concat req_valid req_ready [bus_bits req_warp 3 0] \
  [bus_bits req_src0 5 0] [bus_bits req_src1 5 0] [bus_bits req_src2 5 0] \
  [bus_bits req_swizzle 23 0] [bus_bits req_lane_mask 15 0] [bus_bits req_tag 7 0]]
pin_span left $center_bottom $center_top $request_pins

# The write queues serve all four banks and sit around the gap between banks 1 and 2, which is
# the middle of the macro rows. The writeback control pins enter there, 6 um wide, and the data
# lanes share the rest of the north edge in order on both sides.
set writeback_middle [expr {[lindex $macro_x 2] - $gap / 2.0}]
set writeback_control [concat wb_valid wb_ready [bus_bits wb_warp 3 0] [bus_bits wb_reg 5 0]]
pin_span top [expr {$writeback_middle - 3.0}] [expr {$writeback_middle + 3.0}] $writeback_control
set west_lane [expr {($writeback_middle - 3.0 - $margin) / 8.0}]
set east_lane [expr {($die_width - $margin - $writeback_middle - 3.0) / 8.0}]
for {set lane 0} {$lane < 16} {incr lane} {
  set pins [concat [bus_bits wb_half_mask [expr {2 * $lane + 1}] [expr {2 * $lane}]] \
    [bus_bits wb_data [expr {32 * $lane + 31}] [expr {32 * $lane}]]]
  if {$lane < 8} {
    set from [expr {$margin + $lane * $west_lane}]
    set to [expr {$from + $west_lane}]
  } else {
    set from [expr {$writeback_middle + 3.0 + ($lane - 8) * $east_lane}]
    set to [expr {$from + $east_lane}]
  }
  pin_span top $from $to $pins
}

set operand_control [concat opnd_valid [bus_bits opnd_tag 7 0] [bus_bits opnd_lane_mask 15 0]]
pin_span right $center_bottom $center_top $operand_control
set south_lane [expr {($center_bottom - $margin) / 8.0}]
set north_lane [expr {($die_height - $margin - $center_top) / 8.0}]
for {set lane 0} {$lane < 16} {incr lane} {
  set pins {}
  foreach operand {opnd_src0 opnd_src1 opnd_src2} {
    lappend pins {*}[bus_bits $operand [expr {32 * $lane + 31}] [expr {32 * $lane}]]
  }
  if {$lane < 8} {
    set from [expr {$margin + $lane * $south_lane}]
    set to [expr {$from + $south_lane}]
  } else {
    set from [expr {$center_top + ($lane - 8) * $north_lane}]
    set to [expr {$from + $north_lane}]
  }
  pin_span right $from $to $pins
}

set middle [expr {$die_width / 2.0}]
set apb_pins [concat apb_clk apb_rst_n [bus_bits apb_paddr 11 0] apb_psel apb_penable apb_pwrite \
  [bus_bits apb_pwdata 31 0] [bus_bits apb_prdata 31 0] apb_pready apb_pslverr]
pin_span bottom $margin [expr {$middle - 4.0}] $apb_pins
pin_span bottom [expr {$middle - 2.0}] [expr {$middle + 2.0}] {core_rst_n core_clk}
set test_pins [concat test_mode scan_en [bus_bits scan_in 16 0] [bus_bits scan_out 16 0] \
  test_bist_start test_bist_done test_bist_fail]
pin_span bottom [expr {$middle + 4.0}] [expr {$die_width - $margin}] $test_pins

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance [expr {2 * $margin}]

write_db $build/2_floorplan.odb
