# PLANNED BUFFER TREES
# Buffer trees for the high-fanout nets (scan enable, test_mode, resets), sourced by the placement
# and detailed placement stages. The loads are split by place, alternately at the median x and y,
# into groups of at most 24 under a buf_4 at each group's centre, whose inputs are grouped again in
# twelves under a buf_8, until at most twelve buffers hang on the original driver. The nets inside a
# tree are dont-touch; the specification's High-fanout nets section derives the sizes.

proc split_groups {members size} {
    if {[llength $members] <= $size} { return [list $members] }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

# One level: each group of ITERMS (with their places) gets a buffer of CELL at its centre, on a new
# dont-touch net; returns the buffers' inputs with their places.
proc buffer_level {net members size cell level} {
    set inputs {}
    set index 0
    foreach group [split_groups $members $size] {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
        set name "[$net getName]_tree${level}_$index"
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] ${name}_buffer]
        set output [odb::dbNet_create [block] $name]
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $output setDoNotTouch 1
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] [expr {int($x)}] [expr {int($y)}]]
        incr index
    }
    return $inputs
}

proc plan_tree {net} {
    set members {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set loads [llength $members]
    set members [buffer_level $net $members 24 sky130_fd_sc_hd__buf_4 1]
    set levels [list [llength $members]]
    for {set level 2} {[llength $members] > 12} {incr level} {
        set members [buffer_level $net $members 12 sky130_fd_sc_hd__buf_8 $level]
        lappend levels [llength $members]
    }
    puts "[$net getName]: $loads loads under a planned tree of [join $levels { + }] buffers"
}

# Every tree in the block as {root_net_name {buffer instances}}, from the buffers' names.
proc planned_trees {} {
    set trees [dict create]
    foreach inst [[block] getInsts] {
        if {![regexp {^(.*)_tree[0-9]+_[0-9]+_buffer$} [$inst getName] -> root_name]} continue
        dict lappend trees $root_name $inst
    }
    return $trees
}

# Takes a tree apart: every load goes back on the root net, and the tree's buffers and nets go.
proc remove_tree {root_name buffers} {
    set root_net [[block] findNet $root_name]
    if {$root_net eq "NULL"} { error "no root net $root_name for its planned tree" }
    set loads {}
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        $output setDoNotTouch 0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[lsearch -exact $buffers [$iterm getInst]] >= 0} continue
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    return [llength $loads]
}
