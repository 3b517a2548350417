# ------------------------------------------------------------------------------
# pin_copy.tcl
# Signal pins taken over from an earlier release's DEF
# ------------------------------------------------------------------------------

# A later release keeps the pin shapes and order of the released block, so
# every signal pin is placed again where the given DEF has it.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set def   [open $::env(FLOW_PIN_DEF)]
set inside 0
set copied 0
set name ""
while {[gets $def line] >= 0} {
    if {[regexp {^PINS } $line]} {
        set inside 1
        continue
    }
    if {!$inside} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
        set special [string match "*SPECIAL*" $rest]
        continue
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
        if {$special} continue
        if {$orient ne "N"} {
            error "pin copy: $name has orientation $orient"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin copy: no port $name in the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        lassign $shape layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
}
close $def
puts "pin copy: $copied signal pins from $::env(FLOW_PIN_DEF)"
