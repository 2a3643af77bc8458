# ============================================================================
# synth.tcl: Yosys synthesis to ASAP7 cells at the slow corner
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/settings/$level.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set liberty_files {}
foreach vt $synth_vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${synth_corner}_nldm_*.lib.gz]]
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${synth_corner}_nldm_220123.lib
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $synth_vt_list 0]_${synth_corner}_nldm_220123.lib
set macro_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]
set vt_tag [string map {VT ""} [lindex $synth_vt_list 0]]

# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 whose twin is SDFHx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files {*}$macro_liberty

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list --top $design_top -D SYNTHESIS --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $design_top

# OpenSTA cannot read parameters on a black-box instance, so drop them
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {-> name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# No FAx1/HAxp5 adder map and no internal ABC pass: the kit's full adders
# make slow carry chains, so ABC maps the adders for delay in one pass below.
synth -top $design_top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Register names for equivalence
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $handle "set_load 3.898"
close $handle

set abc_liberty {}
foreach file $liberty_files {
  lappend abc_liberty -liberty $file
}
abc {*}$abc_liberty {*}$dont_use_args -D $clock_period_ps -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
opt_clean -purge

check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -q -o $build_dir/synth_check.rpt check
set stat_liberty $abc_liberty
foreach file $macro_liberty {
  lappend stat_liberty -liberty $file
}
tee -q -o $build_dir/synth_stat.rpt stat {*}$stat_liberty

# Cell count and area by threshold voltage, from the mapped cell types
set counts [dict create L 0 R 0 SL 0 macro 0]
set areas  [dict create L 0.0 R 0.0 SL 0.0 macro 0.0]
set stat_json [tee -q -s result.string stat -json]
regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $stat_json -> by_type
foreach {-> cell count} [regexp -all -inline {"([^"]+)":\s+(\d+)} $by_type] {
  set area 0.0
  if {[rtlil::has_attr -mod $cell area]} {
    set area [expr {$count * [rtlil::get_attr -mod -string $cell area]}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    dict incr counts $vt $count
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
  } else {
    dict incr counts macro $count
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  }
}
set cells     [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set cell_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
set slvt_pct  [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]

set report [open $build_dir/synth_cells.rpt w]
puts $report [format "%-22s %s"    design          $design_top]
puts $report [format "%-22s %d"    cells           $cells]
puts $report [format "%-22s %d"    cells_lvt       [dict get $counts L]]
puts $report [format "%-22s %d"    cells_rvt       [dict get $counts R]]
puts $report [format "%-22s %d"    cells_slvt      [dict get $counts SL]]
puts $report [format "%-22s %.1f"  slvt_pct        $slvt_pct]
puts $report [format "%-22s %d"    macros          [dict get $counts macro]]
puts $report [format "%-22s %.1f"  cell_area_um2   $cell_area]
puts $report [format "%-22s %.1f"  macro_area_um2  [dict get $areas macro]]
close $report
log "SYNTH cells $cells slvt_pct [format %.1f $slvt_pct] cell_area_um2 [format %.1f $cell_area]"

if {$slvt_pct > $synth_slvt_max_pct} {
  error "SLVT share [format %.1f $slvt_pct]% is over $synth_slvt_max_pct%"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
