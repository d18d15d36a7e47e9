source [file dirname [info script]]/load_layout.tcl
set block [load_design def]

# a track is taken where a wire of the layer's width on it would come closer to a strap than
# the layer's spacing, whether the strap runs the whole length of the track or only part of it
set tech [ord::get_db_tech]
set results {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "no layer $layer_name" }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "no tracks on $layer_name" }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    if {![llength $tracks]} { error "no [expr {$horizontal ? "horizontal" : "vertical"}] tracks on $layer_name" }
    set reach [expr {[$layer getWidth] / 2.0 + [$layer getSpacing]}]

    set taken {}
    set straps 0
    set across 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set along [expr {$horizontal ? [$box getDX] >= [$box getDY] : [$box getDY] >= [$box getDX]}]
                if {!$along} {
                    incr across
                    continue
                }
                incr straps
                set low [expr {($horizontal ? [$box yMin] : [$box xMin]) - $reach}]
                set high [expr {($horizontal ? [$box yMax] : [$box xMax]) + $reach}]
                foreach track $tracks {
                    if {$track > $low && $track < $high} { dict set taken $track 1 }
                }
            }
        }
    }
    if {!$straps} { error "no supply straps on $layer_name" }
    if {$across} { puts "note: $across supply shapes on $layer_name run across its direction and are not counted" }
    set share [expr {100.0 * [dict size $taken] / [llength $tracks]}]
    puts [format "%s: %d straps take %d of %d tracks" $layer_name $straps [dict size $taken] [llength $tracks]]
    lappend results $layer_name $share
}

set failed {}
foreach {layer_name share} $results {
    puts [format "FIGURE strap_[string tolower $layer_name]_pct %.2f" $share]
    if {$share > 25.0} { lappend failed $layer_name }
}
if {[llength $failed]} {
    puts "FAIL straps take over a quarter of the tracks on $failed"
    exit 1
}
puts "PASS straps take at most a quarter of the M6 and M7 tracks"
