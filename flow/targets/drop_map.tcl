# Drop maps from a solved rail

# Write one PNG chunk
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

# Bin a rail's voltage file into a map of the worst drop per square of bin_um
# Writes map_file (x_um, y_um, drop_mV at each bin's lower left corner) and picture_file, which
# shades each bin from blue at no drop through green to red at the limit, and white above it.
# Returns the worst drop in volts and where it is.
proc drop_map {voltage_file reference width_um height_um bin_um limit_v map_file picture_file} {
  set columns [expr {int(ceil($width_um / $bin_um))}]
  set rows [expr {int(ceil($height_um / $bin_um))}]
  set bins [dict create]
  set worst 0.0
  set where {}
  set points 0
  set file [open $voltage_file]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      close $file
      error "drop map: unparsed line in $voltage_file: $line"
    }
    lassign $fields name terminal layer x y volts
    set drop [expr {abs($volts - $reference)}]
    incr points
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.1f, %.1f)" $name $x $y]
    }
    set column [expr {min($columns - 1, max(0, int($x / $bin_um)))}]
    set row [expr {min($rows - 1, max(0, int($y / $bin_um)))}]
    set key $column,$row
    if {![dict exists $bins $key] || [dict get $bins $key] < $drop} {
      dict set bins $key $drop
    }
  }
  close $file
  if {$points == 0} {
    error "drop map: no points in $voltage_file"
  }

  # Write the map
  set map [open $map_file w]
  puts $map "x_um,y_um,drop_mv"
  foreach key [lsort -dictionary [dict keys $bins]] {
    lassign [split $key ,] column row
    puts $map [format "%.2f,%.2f,%.3f" [expr {$column * $bin_um}] [expr {$row * $bin_um}] \
      [expr {1e3 * [dict get $bins $key]}]]
  }
  close $map

  # Shade the picture, north up, four pixels a bin
  set scale 4
  set image ""
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $bins $column,$row]} {
        set pixel [binary format c3 {40 40 40}]
      } else {
        set ratio [expr {[dict get $bins $column,$row] / $limit_v}]
        if {$ratio > 1.0} {
          set rgb {255 255 255}
        } elseif {$ratio > 0.5} {
          set part [expr {2.0 * ($ratio - 0.5)}]
          set rgb [list [expr {int(255 * $part)}] [expr {int(255 * (1.0 - $part))}] 0]
        } else {
          set part [expr {2.0 * $ratio}]
          set rgb [list 0 [expr {int(255 * $part)}] [expr {int(255 * (1.0 - $part))}]]
        }
        set pixel [binary format c3 $rgb]
      }
      append line [string repeat $pixel $scale]
    }
    set line "\x00$line"
    append image [string repeat $line $scale]
  }
  set width [expr {$columns * $scale}]
  set height [expr {$rows * $scale}]
  set picture [open $picture_file wb]
  puts -nonewline $picture "\x89PNG\r\n\x1a\n"
  puts -nonewline $picture [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $picture [png_chunk IDAT [zlib compress $image 9]]
  puts -nonewline $picture [png_chunk IEND ""]
  close $picture
  return [list $worst $where]
}
