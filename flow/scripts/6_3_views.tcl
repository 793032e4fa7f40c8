set platform $::env(FLOW_HOME)/platforms/asap7
set build build/cbf
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $build/views
# the final database, 7_2_final unless VIEW_SOURCE names another
set final [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "7_2_final"}]

# Only this corner is loaded. With both in one session, the fast view took
# the slow corner's clock-to-output, which hides hold misses above the block.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/$final.odb

# write_timing_model counts an input's driving cell, the clock's too, into
# every arc, so the constraints are read here without their drivers.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc flow/constraints/cbf_func.sdc
read_spef $build/$final.spef

file mkdir $views
set liberty $views/cbf_[string tolower $tag].lib
write_timing_model -library_name cbf_[string tolower $tag] -cell_name cbf $liberty
set written [list $liberty]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cbf.lef
    file copy -force $build/$final.sdc $views/cbf.sdc
    lappend written $views/cbf.lef $views/cbf.sdc
}

set lines {}
lappend lines [format "%-24s %s" stage 6_3_views_$corner]
lappend lines [format "%-24s %.1f ps" setup_wns [sta::worst_slack -max]]
lappend lines [format "%-24s %.1f ps" hold_wns [sta::worst_slack -min]]
foreach file $written {
    lappend lines [format "%-24s %s" view $file]
}
set out [open $build/reports/6_3_views_$corner.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
