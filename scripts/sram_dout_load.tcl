source $::env(ROOT)/flow/common.tcl
source $::env(ROOT)/flow/backend.tcl

# SRAM READ-DATA LOADS
# The load on each of the 224 dout1 pins (the pin's net: wire and the read-capture register's D
# pin) on the final database's extracted parasitics at ss (maximum RC) and ff (minimum RC), against
# the SRAM Liberty's 27.56 fF limit and the 90% that the specification's SRAM read-capture registers
# section aims at. It also names any buffer on a dout1 net. A report of figures, not a gate: sign-off's
# electrical check holds the limit itself. A pin without a net, or a net without parasitics, stops it.
read_db $build/final.odb
read_spef -corner ss $build/final.ss.spef
read_spef -corner ff $build/final.ff.spef
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc sram_dout_load

# Total capacitance of a net at a corner, in farads, from report_net (pF, "min-max" or one value).
proc net_load {name corner} {
    sta::redirect_string_begin
    report_net -scene $corner -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s*$} $text -> low high]} {
        error "no total capacitance for $name at $corner:\n$text"
    }
    set value [expr {$high ne "" ? $high : $low}]
    if {$value <= 0.0} { error "no load on $name at $corner" }
    return [expr {$value * 1e-12}]
}

set limit 27.56e-15
set report_file $build/reports/sram_dout_load.txt
set handle [open $report_file w]
puts $handle "dout1 loads on extracted parasitics (final.odb), limit 27.56 fF, aim 90% (24.80 fF)"
foreach corner {ss ff} {
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over_aim 0
    set buffered 0
    foreach inst [sram_instances] {
        for {set bit 0} {$bit < 32} {incr bit} {
            set iterm [$inst findITerm "dout1\[$bit\]"]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/dout1\[$bit\] has no net" }
            set net [$iterm getNet]
            set pin [get_pins "[$inst getName]/dout1\[$bit\]"]
            set load [net_load [get_full_name [get_nets -of_objects $pin]] $corner]
            incr pins
            if {$load > 0.9 * $limit} { incr over_aim }
            if {$load > $worst} {
                set worst $load
                set worst_pin [get_full_name $pin]
            }
            foreach load_iterm [$net getITerms] {
                if {$load_iterm eq $iterm} continue
                if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[[$load_iterm getInst] getMaster] getName]]} {
                    incr buffered
                }
            }
        }
    }
    puts $handle [format "%s pins %d worst_fF %.2f at %s (%.0f%% of the limit) over_90pct %d buffered %d" \
        $corner $pins [expr {$worst * 1e15}] $worst_pin [expr {100.0 * $worst / $limit}] $over_aim $buffered]
}
close $handle
puts [exec cat $report_file]
