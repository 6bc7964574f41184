# Constraint gaps, as check_constraints finds them, but for what is untimed on purpose:
# - the forwarded clock port, whose generated clock is its constraint
# - the scan ports and the scan inputs that they feed, which only shift mode times
# - the synchronizers behind the PLL's lock pin, which has no arc in the PLL's view
proc check_top_constraints {report} {
    check_setup -verbose > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel

    set untimed {^(\[\S+ .*|Warning: There (is|are) \d+ .*|  core_clk_out|  scan_(in|out)\[\d+\]|  \S+/(scan_in\[\d+\]|SI)|)$}
    set gaps [lsearch -all -inline -not -regexp $lines $untimed]
    set behind_lock {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "smb_pll"} continue
        set nets [list [[$inst findITerm lock] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                } else {
                    lappend behind_lock "  [$load getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    set gaps [lmap line $gaps { if {$line in $behind_lock} continue; set line }]
    if {[llength $gaps]} {
        error "constraints have gaps ([lindex $gaps 0] and [expr {[llength $gaps] - 1}] more), see $report"
    }
}
