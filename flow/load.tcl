# ============================================================================
# load.tcl: technology, cell views and saved stage database
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/settings/$level.tcl

set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

if {[llength [info commands ord::get_db]] && [[ord::get_db] getTech] eq "NULL"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $synth_vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
  foreach partition $partitions {
    read_lef $::env(BUILD_ROOT)/$partition/$partition.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Stages before the clock tree time the slow corner alone; later stages set
# ::flow_corners to {SS FF} so that repair sees hold at the fast corner
if {![info exists ::flow_corners]} {
  set ::flow_corners [list $synth_corner]
}
if {[llength $::flow_corners] > 1} {
  define_corners {*}$::flow_corners
}

source $platform_dir/liberty_suppressions.tcl

foreach flow_corner $::flow_corners {
  set corner_option {}
  if {[llength $::flow_corners] > 1} {
    set corner_option [list -corner $flow_corner]
  }
  foreach vt $synth_vt_list {
    # The platform's releases; a later fast SIMPLE view stands beside them
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${flow_corner}_nldm_$release.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${flow_corner}_nldm_220123.lib
  }
  # The register files have one (typical) view for every corner
  read_liberty {*}$corner_option $lib_dir/fakeregfile_64x64.lib
  read_liberty {*}$corner_option $lib_dir/fakeregfile_128x64.lib
  foreach partition $partitions {
    read_liberty {*}$corner_option $::env(BUILD_ROOT)/$partition/${partition}_$flow_corner.lib
  }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set vt_tag         [string map {VT ""} [lindex $synth_vt_list 0]]

# ----------------------------------------------------------------------------
# Placement padding and global-route layer adjustments
# ----------------------------------------------------------------------------

# Padding in sites on each side of every cell, for the legaliser of each
# stage; global placement takes the same padding as arguments (gpl_padding)
proc flow_padding {} {
  if {[info exists ::place_padding_sites] && $::place_padding_sites > 0} {
    set_placement_padding -global -left $::place_padding_sites -right $::place_padding_sites
  }
}

proc gpl_padding {} {
  if {[info exists ::place_padding_sites] && $::place_padding_sites > 0} {
    return [list -pad_left $::place_padding_sites -pad_right $::place_padding_sites]
  }
  return {}
}

# A flat adjustment over the routing layers, then one for each layer named
# in route_layer_adjustments
proc flow_layer_adjustments {} {
  set_global_routing_layer_adjustment $::route_min_layer-$::route_max_layer $::route_adjustment
  if {[info exists ::route_layer_adjustments]} {
    foreach {layer value} $::route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $value
    }
  }
}

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

set repair_max_slew_ps 320

# A level that spans more than a few hundred microns sets repair_max_wire_um:
# slew and capacitance alone left the top's configuration bus as one
# unbuffered net of about 475 um across three partitions (top 5: 1.25 ns of
# wire delay at SS, setup -418 ps)
#
# The register files' Liberty gives their pins a default limit that the timer
# does not apply to a macro's inputs, so a net into them was held to nothing:
# top 7 had one BUFx8 driving six read-address pins of bank 7 with 86 fF,
# 985 ps of slew and 435 ps of wire delay at SS (setup -74.8 ps). Repair
# holds every pin to the standard cells' own limit (their libraries'
# default_max_transition, 320 ps) for its run.
#
# Repair works on estimated parasitics, which read slews low: port 7's
# sign-off read 64 to 93 pins over 320 ps after extraction (worst 375 ps, the
# scan enable at clock-gate clones' SE pins) after a global-route repair at
# the bare limit. Repair therefore aims at 80% of the limit.
set repair_slew_margin_pct 20

proc flow_repair_design {} {
  set_max_transition $::repair_max_slew_ps [current_design]
  set options [list -slew_margin $::repair_slew_margin_pct]
  if {[info exists ::repair_max_wire_um] && $::repair_max_wire_um > 0} {
    lappend options -max_wire_length $::repair_max_wire_um
  }
  repair_design {*}$options
  if {[flow_buffer_macro_inputs] > 0} {
    repair_design {*}$options
  }
}

# Setup repair after placement keeps the buffers that repair_design put in.
# On top 8's global route it removed 95, among them two of the three that
# repeated cfg_wdata[19] along the band (place21531 and place21532 stood in
# the clock tree's database and were gone from the global route's): the
# buffers left at x 139.5 and 405.8 um drove 536 um of wire and 96 fF, and
# sign-off read 490 ps on that stretch and setup -291.9 ps into u_port7,
# while the repair's own estimate had read it as met.
proc flow_repair_setup {} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
}

# Register-file inputs whose driver stands far from them get a buffer of
# their own beside the pins. Repair sized the driver of a net from the top's
# request crossbar to six read-address pins of bank 7, 230 to 300 um away,
# up to BUFx24 and left the net whole: 86 fF, 940 ps of slew at the pins and
# 415 ps of wire delay at SS (top 8 at its global route, setup -63.5 ps),
# the path that top 6's sign-off read at -74.5 ps. With the pins' load
# behind a buffer, the long wire drives one input and repair can repeat it.
set macro_input_wire_um 60.0
set macro_input_buffer  BUFx4_ASAP7_75t_R

proc flow_buffer_macro_inputs {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $::macro_input_wire_um]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      # The kit's views declare rclk and wclk as signal pins. A buffer on the
      # clock net would become a tree sink that drives every register file
      # alone (a partition's core_clk macros at 1,022 ps at the tree stage).
      if {[[$iterm getMTerm] getName] in {rclk wclk}} {
        continue
      }
      dict lappend nets [$net getName] $iterm
    }
  }
  set count 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      incr sum_x $x
      incr sum_y $y
    }
    if {$far <= $limit} {
      continue
    }
    # West of the pins, which lie on the macros' west edges, outside the halo
    set x [expr {[ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] - 3.0}]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    incr count
    insert_buffer -buffer_cell $::macro_input_buffer -net [get_nets $name] \
      -load_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location [list $x $y] -buffer_name macro_input_$count -net_name macro_input_${count}_net
  }
  # The caller's legalisation places the buffers
  puts "REPAIR register-file input nets buffered beside their pins: $count"
  return $count
}
