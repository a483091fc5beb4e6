# Fill, final database, netlist, DEF, parasitics and GDS of blaj_bsa

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]

set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}

read_db [file join $stage_dir eco.odb]
set block [ord::get_db_block]

# Every row is filled and the taps stay. Only plain fillers go in: decaps
# beside routed wires can break their spacing. The placer fills beside each
# cell with its own flavour, so that the implant layers stay continuous.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# global_connect passes over dont-touch cells, which are the clock tree's
# buffers, so they are freed while it runs.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

write_db [file join $stage_dir final.odb]
write_def [file join $stage_dir final.def]

# The netlist leaves out the cells that have no logic: fill and taps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $stage_dir final.v]

# Parasitics, after the database and the DEF are written, because
# extraction drops the router's patches. The platform's RC file gives the
# via resistances, which the rules lack, in the units of the Liberty read
# before it. The kit has one set of rules, so the slow, fast and typical
# files are one extraction.
read_timing_views SS
source [file join $platform_dir setRC.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $stage_dir final_ss.spef]
foreach corner {ff tt} {
  file copy -force [file join $stage_dir final_ss.spef] [file join $stage_dir final_$corner.spef]
}

# GDS, streamed from the DEF by KLayout with the cells' and macros' layout and
# the layer map of the platform's technology file.
# The technology file names its LEF files relative to the DEF's folder, or
# the stream loses its signal vias with warnings only.
set lef_files [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
foreach flavor $vt_flavors {
  lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach master $memory_masters {
  lappend lef_files [file join $platform_dir lef $master.lef]
}
set gds_files {}
foreach flavor $vt_flavors {
  lappend gds_files [file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds]
}
set channel [open [file join $platform_dir KLayout asap7.lyt]]
set technology [read $channel]
close $channel
set lef_entries ""
foreach lef $lef_files {
  set relative [exec realpath --relative-to=$stage_dir $lef]
  append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set technology_file [file join $stage_dir final.lyt]
set channel [open $technology_file w]
puts -nonewline $channel $technology
close $channel

# The memories have abstracts only: their cells stay empty in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=blaj_bsa -rd in_def=[file join $stage_dir final.def] \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
  -rd out_file=[file join $stage_dir final.gds] -rd tech_file=$technology_file \
  -r [file join $::env(FLOW_HOME) util def2stream.py] >@ stdout 2>@ stderr
