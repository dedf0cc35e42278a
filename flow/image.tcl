# ==============================================================================
# image.tcl    Placement picture of iqmc for the run records
# ==============================================================================

set stage $::env(IQMC_STAGE)
set build [expr {[info exists ::env(IQMC_BUILD)] ? $::env(IQMC_BUILD) : "build/iqmc"}]
read_db $build/$stage.odb

gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The offscreen window has no size, so the area is given: the die at 560 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 560 [file normalize $build/$stage.png]
