# ==============================================================================
# layout_image.tcl  Picture of a placed or routed database
# ==============================================================================

read_db $::env(IMAGE_DB)

# Supply straps hide the cells at this scale
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
gui::save_image $::env(IMAGE_PNG) \
    [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}] \
    $::env(IMAGE_WIDTH)
exit
