# Outline and macros of the inflate partition

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# history banks, in name order: the first four in the west column, turned so that their pins face
# east, the rest in the east column with their pins facing west
set banks [cells_of_master $bank_master]
if {[llength $banks] != 8} { error "expected 8 history banks, found [llength $banks]" }
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set west_x [expr {$core_margin + $bank_west_strip}]
set east_x [expr {$core_margin + $core_width - $bank_east_margin - $bank_width}]
foreach bank $banks index {0 1 2 3 0 1 2 3} column {west west west west east east east east} {
    set y [expr {$core_margin + $bank_bottom + $index * ($bank_height + $bank_gap)}]
    if {$column eq "west"} {
        place_macro -macro_name [$bank getName] -location [list $west_x $y] -orientation MY
    } else {
        place_macro -macro_name [$bank getName] -location [list $east_x $y] -orientation R0
    }
}
set banks_top [expr {$core_margin + $bank_bottom + 4 * $bank_height + 3 * $bank_gap}]

# symbol tables along the north edge, west of the decoder, pins facing east
set tables [cells_of_master $table_master]
if {[llength $tables] != 2} { error "expected 2 symbol tables, found [llength $tables]" }
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set table_y [expr {$core_margin + $core_height - $table_top_margin - $table_height}]
set table_x [expr {$core_margin + $core_width - $table_decoder_width - $table_width}]
foreach table $tables {
    place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation MY
    set table_x [expr {$table_x - $table_gap - $table_width}]
}
if {$table_y < $banks_top + 2 * $macro_halo} { error "symbol tables overlap the east bank column" }

foreach macro [concat $banks $tables] { $macro setPlacementStatus FIRM }
