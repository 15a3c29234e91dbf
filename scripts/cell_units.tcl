# The unit of every instance of a database, for power by unit: a cell named after a unit (its
# registers, SRAMs and the cells that keep their RTL names) belongs to it, the clock cells go to the
# clock trees, and every other cell to the unit of the first named cell that its fan-in cone
# reaches, searched from the named cells' inputs backwards. Writes "instance<TAB>unit" lines.
# Usage: UNITS_DB=<odb> UNITS_OUT=<tsv> openroad -no_init -exit scripts/cell_units.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
set db_path $::env(UNITS_DB)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [file join [file dirname $db_path] views sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_db $db_path
set block [ord::get_db_block]

proc named_unit {name} {
    if {[regexp {^\\?(u_[a-z0-9_]+)[.\\\[]} $name -> unit]} { return $unit }
    return ""
}

# NAMED CELLS AND CLOCK CELLS
set units [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|sdlclkp)_\d+$} $master] \
            && ![regexp {^(wire|max_length|place|split|load_slew|rebuffer|hold|_\d)} $name]} {
        dict set units $name "clock trees"
        continue
    }
    set unit [named_unit $name]
    if {$unit ne ""} {
        dict set units $name $unit
        lappend queue [list $inst $unit]
    }
}
if {![llength $queue]} { error "no instance named after a unit in $db_path" }

# FAN-IN CONES
# Breadth first from every named cell at once, so a shared cell goes to the nearest unit.
while {[llength $queue]} {
    set next {}
    foreach entry $queue {
        lassign $entry inst unit
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            set name [$source getName]
            if {[dict exists $units $name]} continue
            dict set units $name $unit
            lappend next [list $source $unit]
        }
    }
    set queue $next
}

set handle [open $::env(UNITS_OUT) w]
set left 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name]} {
        puts $handle "$name\t[dict get $units $name]"
    } else {
        puts $handle "$name\tunassigned"
        incr left
    }
}
close $handle
puts "instances [llength [$block getInsts]] assigned [dict size $units] unassigned $left"
