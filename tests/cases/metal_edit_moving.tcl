# ------------------------------------------------------------------------------
# metal_edit_moving.tcl
# Bad input: an edit of a metal-only change that moves a spare cell
# ------------------------------------------------------------------------------

proc metal_name {name} {
    string map {"\[" "\\\[" "\]" "\\\]"} $name
}
set inst [[ord::get_db_block] findInst spare_receive_g000_nand2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
