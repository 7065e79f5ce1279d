# Lists a database's die area and every pin shape (name, direction, layer, rectangle in database
# units), sorted by pin name, so that the pins of two layouts can be compared with cmp or diff.
#   ODB=build/rc_tile/2_floorplan.odb OUT=pins.txt openroad -exit -no_init -no_splash scripts/pin_list.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set terms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
foreach term $terms {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [list [$term getName] [$term getIoType] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $out
