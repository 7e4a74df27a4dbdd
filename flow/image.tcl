# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# Draw the whole layout
if {![info exists ::env(IMAGE_STYLE)] || $::env(IMAGE_STYLE) ne "readme"} {
  save_image -width $width $::env(IMAGE_FILE)
} else {
  # Draw the README style
  # Display controls, highlights and labels only work in the GUI, so they run in
  # an offscreen GUI session. The layers stay visible because the pin markers
  # take their layer's colour and disappear with it, and only the wires are hidden.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  gui::show {
    # Hide the grid, the wires and the physical cells
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    # Draw cells below one pixel as dots
    gui::set_display_controls "Misc/Detailed view" visible true

    # Fill the SRAMs cyan and the partitions magenta
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set group [expr {[string match RM_IHPSG13_* [$master getName]] ? 2 : 3}]
      gui::highlight_inst [$inst getName] $group

      # Label each with its last indexed scope, or its whole name
      set name [string map {\\ {}} [$inst getName]]
      set label [lindex [concat $name [regexp -all -inline {\w+\[\d+\]} $name]] end]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      add_label -position [list $x $y] -anchor center -color white -size 9 $label
    }

    save_image -width $width $::env(IMAGE_FILE)
    gui::hide
  } false
}
