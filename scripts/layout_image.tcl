# Layout picture

# Read the views and the design
# LAYOUT_LEFS names the technology and cell views, LAYOUT_DEF the design,
# LAYOUT_IMAGE the PNG and LAYOUT_IMAGE_WIDTH its width in pixels. The
# congestion map goes to LAYOUT_CONGESTION_IMAGE if that is set.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

proc draw_picture { } {
  # Show cells, memories, blockages and the pins on their layers
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Nets/Signal" visible true
  foreach layer {M4 M5 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }

  # Colour the units of both lanes alike
  set group 0
  foreach unit {u_quantizer u_sorter u_record_store u_builder u_encoder u_arbiter u_regs} {
    select -type Inst -name "*${unit}*" -highlight $group
    incr group
  }
  gui::clear_selections

  # Size the picture from the die's width
  set block [ord::get_db_block]
  set width_um [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
  set resolution [expr { $width_um / $::env(LAYOUT_IMAGE_WIDTH) }]
  gui::fit
  save_image -resolution $resolution $::env(LAYOUT_IMAGE)
  puts "Picture: $::env(LAYOUT_IMAGE) at [format %.3f $resolution] um a pixel"

  # Draw the estimated routing congestion over the memories where asked
  if { [info exists ::env(LAYOUT_CONGESTION_IMAGE)] } {
    gui::clear_highlights -1
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -resolution $resolution $::env(LAYOUT_CONGESTION_IMAGE)
    puts "Picture: $::env(LAYOUT_CONGESTION_IMAGE)"
  }
}

gui::show draw_picture false
