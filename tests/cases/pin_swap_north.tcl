# trk_valid and the last layer-A stream bit trade places on the north edge
set pins {}
foreach name {{hit_a3_data[0]} trk_valid} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend pins $name [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    [[$box getTechLayer] getName] [list [um [$box getDX]] [um [$box getDY]]]
}
lassign $pins first first_at first_layer first_size second second_at second_layer second_size
place_pin -pin_name $first -layer $second_layer -location $second_at -pin_size $second_size
place_pin -pin_name $second -layer $first_layer -location $first_at -pin_size $first_size
