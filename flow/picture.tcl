source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach path $macro_lefs {
  read_lef $path
}
read_def [env_or PICTURE_DEF $results_dir/7_place_detail.def]

# macros, cells, signal wires and pins; the supply grid would hide the rest
set options {}
foreach control {Layers/Metal1 Layers/Metal4 Layers/Metal5 Layers/Via1 Layers/Via2 Layers/Via3
  Layers/Via4 Layers/TopVia1 Layers/TopMetal1 Misc/Instances/Pins Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image {*}$options -resolution [expr {$width_um / [env_or PICTURE_WIDTH 1000]}] [file normalize [env_or PICTURE_FILE doc/layout.png]]
