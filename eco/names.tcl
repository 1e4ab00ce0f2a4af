# Names of a routed layout that a functional change of the RTL starts from:
# registers by their RTL names, the STATUS select and the read join, and the
# nets that the change connects, kept once each in changed_nets.

# the flip-flop of an RTL register, as synthesis names it
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "${name}\$_" [db_name $inst]] == 0 && [$inst findITerm Q] ne "NULL"} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        stop "register $name: [llength $found] flip-flops carry its name"
    }
    return [lindex $found 0]
}

proc output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    stop "[db_name $inst] has no output"
}

proc q_of {register} {
    return [[[register $register] findITerm Q] getNet]
}

# The gates that read each flag directly, and the one input net that they
# share in the same AND term as the flag: the STATUS select.
set and_terms {
    a21oi {{A1 A2}} a21o {{A1 A2}} a22oi {{A1 A2} {B1 B2}} a22o {{A1 A2} {B1 B2}}
    a221oi {{A1 A2} {B1 B2}} a222oi {{A1 A2} {B1 B2} {C1 C2}}
    nand2 {{A B}} nand3 {{A B C}} nand4 {{A B C D}} and2 {{A B}} and3 {{A B C}} and4 {{A B C D}}
}

proc term_partners {iterm} {
    set inst [$iterm getInst]
    regexp {^sg13g2_([a-z0-9]+)_\d+$} [[$inst getMaster] getName] -> family
    if {![dict exists $::and_terms $family]} { return {} }
    set pin [[$iterm getMTerm] getName]
    foreach term [dict get $::and_terms $family] {
        if {$pin ni $term} continue
        return [lmap other $term {expr {$other eq $pin ? [continue] : [[$inst findITerm $other] getNet]}}]
    }
    return {}
}

# Repair can split the select into buffered copies, so that the flags' gates
# read different copies. Partners are then compared by the net ahead of
# their buffers, and the copy with the fewest loads is taken.
proc unbuffered {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} break
        set cell [liberty_cell [[$driver getInst] getMaster]]
        if {$cell eq "" || ![$cell is_buffer]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc status_select {flags} {
    set shared ""
    set copies {}
    set sources ""
    foreach flag $flags {
        set partners {}
        foreach load [loads_of [q_of $flag]] {
            if {[[$load getMTerm] getName] in {SCD D}} continue
            lappend partners {*}[term_partners $load]
        }
        set shared [expr {$shared eq "" ? $partners : [lmap net $shared {expr {$net in $partners ? $net : [continue]}}]}]
        set roots [lmap net $partners {unbuffered $net}]
        foreach net $partners root $roots { dict lappend copies $root $net }
        set sources [expr {$sources eq "" ? $roots : [lmap net $sources {expr {$net in $roots ? $net : [continue]}}]}]
    }
    if {[llength [lsort -unique $shared]] == 1} {
        return [lindex $shared 0]
    }
    if {[llength [lsort -unique $sources]] != 1} {
        stop "the gates of [join $flags { and }] share [llength [lsort -unique $sources]] nets in their AND terms, not one, also ahead of buffers"
    }
    set best ""
    foreach net [lsort -unique [dict get $copies [lindex $sources 0]]] {
        if {$best eq "" || [llength [loads_of $net]] < [llength [loads_of $best]]} { set best $net }
    }
    return $best
}

# The last gate of a read data bit's cone behind its port buffers, which must
# be a NAND, and its input with the most setup slack.
proc read_join_pin {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        set inst [$driver getInst]
        set cell [liberty_cell [$inst getMaster]]
        if {![$cell is_buffer]} break
        set net [[$inst findITerm A] getNet]
    }
    if {![regexp {^sg13g2_nand[234]_\d+$} [[$inst getMaster] getName]]} {
        stop "$port comes from [db_name $inst] ([[$inst getMaster] getName]), not from a NAND"
    }
    set best ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set slack [pin_setup_slack [pin_name $iterm]]
        note [format "%s input %s: setup slack %s ns" $port [pin_name $iterm] $slack]
        if {$slack ne "" && ($best eq "" || $slack > [lindex $best 0])} { set best [list $slack $iterm] }
    }
    return [lindex $best 1]
}

proc changed {net} {
    if {$net ne "NULL" && $net ni $::changed_nets} { lappend ::changed_nets $net }
}

proc new_net {name} {
    set block [ord::get_db_block]
    # a net never takes the name of an instance (STA-1652)
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        stop "the name $name is taken"
    }
    set net [odb::dbNet_create $block $name]
    changed $net
    return $net
}
