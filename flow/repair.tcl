# Cells that drive nothing
# Timing repair can leave the inverter of a rebuffered net with no load (rebuffer25535
# of the start's routed layout). After every repair such cells go, with the nets that
# they alone drove, and so do the cells that fed only them.
proc remove_loadless_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
                continue
            }
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set loaded 1
                }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                        set loaded 1
                    }
                }
            }
            if {$outputs > 0 && !$loaded} {
                lappend found $inst
            }
        }
        if {[llength $found] == 0} {
            break
        }
        foreach inst $found {
            puts "removed loadless [[$inst getMaster] getName] [$inst getName]"
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                foreach other [$net getITerms] {
                    odb::dbInst_destroy [$other getInst]
                }
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}
