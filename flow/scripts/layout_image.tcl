# Markeb-TXF layout picture

source [file join [file dirname [info script]] load.tcl]
set database [file join $build $::env(IMAGE_STAGE).odb]
set picture [file join $build layout_full.png]
read_db $database
set block [ord::get_db_block]

# Take the power straps and signal wires out of this session's copy
# The dense grid above M4 hides the cells, so the picture shows the SRAMs, cells, bump pads and
# pins only. Nothing is written back.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] != [$box getDY]} {
          odb::dbSBox_destroy $box
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Draw the whole die 3,200 pixels wide
# The standard cells are drawn only at this scale. Make scales the picture down to 800 pixels,
# where they show as a grey texture.
save_image -width 3200 $picture
puts "image: wrote $picture from $database"
