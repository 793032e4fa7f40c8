source flow/scripts/open.tcl
open_stage $build/1_synth.odb
set block [ord::get_db_block]

# outline
set utilization 0.48
set aspect 1.5
set margin 1.08
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$area / $utilization}]

# The die height solves (aspect * h - 2 * margin) * (h - 2 * margin) = core
# area. It is rounded up to a pair of rows, so that the width, 1.5 times the
# height, is a whole number of sites.
set height [expr {($margin * ($aspect + 1) + sqrt($margin ** 2 * ($aspect - 1) ** 2 + $aspect * $core_area)) / $aspect}]
set height [expr {0.54 * ceil($height / 0.54)}]
set width [expr {$aspect * $height}]

# The outline is fixed from the synthesis of the second engine's commit
# 0501c66, the RTL to be frozen, where the rule above gave 232.47 x 154.98 um. The rule's outline for this
# synthesis is printed beside it, and a synthesis that would need a larger die
# stops the stage.
set frozen_width 232.47
set frozen_height 154.98
puts [format "outline by rule %.2f x %.2f um, fixed %.2f x %.2f um" $width $height $frozen_width $frozen_height]
if {$height > $frozen_height + 1e-6} {
    error "the synthesis needs a die of $width x $height um, larger than the fixed outline"
}
set width $frozen_width
set height $frozen_height
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set middle_x [expr {$width / 2}]
set middle_y [expr {$height / 2}]

# macros, by master and instance path
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$master $pattern: [llength $found] instances"
    }
    return [lindex $found 0]
}

# A macro stands on the site grid across and on the 0.048 um M4 track grid
# upright, since its pins are on M4. Rounding moves it inwards at a core edge.
proc snap {value pitch low high} {
    set value [expr {$pitch * round($value / $pitch)}]
    if {$value < $low} {
        return [expr {$pitch * ceil($low / $pitch)}]
    } elseif {$value > $high} {
        return [expr {$pitch * floor($high / $pitch)}]
    }
    return $value
}

proc place {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [snap $x 0.054 [microns [$core xMin]] [microns [expr {[$core xMax] - [$master getWidth]}]]]
    set y [snap $y 0.048 [microns [$core yMin]] [microns [expr {[$core yMax] - [$master getHeight]}]]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set delay_buffer [find_macro fakeram_256x128 {delay_buffer}]
set report_buffer [find_macro fakeram_256x64 {report_buffer}]
foreach context {0 1} {
    set householder($context) [find_macro fakeram7_128x64 "context\\W*$context\\W.*householder"]
    set vector($context) [find_macro fakeram7_128x64 "context\\W*$context\\W.*vector"]
}

proc width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# The kit's macros have every pin on the left edge. The delay buffer is
# mirrored so that its pins face east, towards the capture logic.
place $delay_buffer $core_left [expr {$middle_y - [height $delay_buffer] / 2}] MY
place $report_buffer [expr {$core_right - [width $report_buffer]}] [expr {$middle_y - [height $report_buffer] / 2}] R0

# Each context's pair stands either side of a channel on the die's centre
# line, which takes the clock in from the south and the vector matrix's pins.
set channel 12.0
foreach {context y} [list 0 [expr {$core_top - [height $householder(0)]}] 1 $core_bottom] {
    place $householder($context) [expr {$middle_x - $channel / 2 - [width $householder($context)]}] $y R0
    place $vector($context) [expr {$middle_x + $channel / 2}] $y R0
}

# keep-out of the macros
cut_rows -halo_width_x 2.16 -halo_width_y 2.16

# pins, spread evenly between two points of an edge
proc spread_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set width [microns [[$block getDieArea] dx]]
    set step [expr {($to - $from) / [llength $names]}]
    set along [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $width $along] }
            south { set location [list $along 0] }
        }
        if {$edge eq "south"} {
            set size {0.032 0.2}
        } else {
            set size {0.2 0.032}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc bus {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# West, over the delay buffer. M1 to M4 are blocked there, so the inputs are on
# M6, with the controls in the middle of the data.
set bottom [microns [[$delay_buffer getBBox] yMin]]
set top [microns [[$delay_buffer getBBox] yMax]]
set in_data [bus in_data 128]
set west [concat [lrange $in_data 0 63] [ports in_valid] [ports in_header] [lrange $in_data 64 end]]
if {[llength $west] != [llength [ports in_*]]} {
    error "west pins: [llength $west] placed of [llength [ports in_*]]"
}
spread_pins $west west M6 $bottom $top

# east, data on M6 over the report buffer and controls on M4 above it
set bottom [microns [[$report_buffer getBBox] yMin]]
set top [microns [[$report_buffer getBBox] yMax]]
spread_pins [bus out_data 64] east M6 $bottom $top
set controls [list out_valid out_last out_drop]
spread_pins $controls east M4 [expr {$top + 3.0}] [expr {$top + 3.0 + [llength $controls]}]
if {[llength [ports out_*]] != 67} {
    error "east pins: [llength [ports out_*]] ports"
}

# South. The clock, reset and scan enable are on M7 in the centre channel. The
# scan pins are on M5 beside the context macros, chain 0 westmost, in the
# order that the chains are stitched.
spread_pins {rst_n clk scan_en} south M7 [expr {$middle_x - 3.0}] [expr {$middle_x + 3.0}]
set scan {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_end [expr {[microns [[$householder(1) getBBox] xMin]] - 4.0}]
set east_start [expr {[microns [[$vector(1) getBBox] xMax]] + 4.0}]
set free_west [expr {$west_end - $core_left}]
set free_east [expr {$core_right - $east_start}]
set west_count [expr {round(16 * $free_west / ($free_west + $free_east))}]
spread_pins [lrange $scan 0 $west_count-1] south M5 $core_left $west_end
spread_pins [lrange $scan $west_count end] south M5 $east_start $core_right

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "[$bterm getName] has no pin"
    }
}

save_stage 2_1_floorplan [list die_um [format "%.3f x %.3f" $width $height] \
    core_um [format "%.3f x %.3f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]]
