source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set picture_stage [env_or PICTURE_STAGE place]
read_def $build_dir/$picture_stage.def

# the supply mesh hides the cells, and display controls need a window, so the picture goes without it
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -resolution [env_or PICTURE_RESOLUTION 0.1] $report_dir/$picture_stage.png
