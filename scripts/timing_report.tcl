# Timing report reader

# Read one report_checks JSON document
# Every line must be one that the writer makes, so that a changed format
# stops the run instead of leaving fields empty.
proc read_checks {path} {
    need_file $path
    set channel [open $path]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set check_keys {type path_group path_type startpoint endpoint source_clock source_clock_edge
        target_clock target_clock_edge data_arrival_time crpr margin required_time slack}
    set list_keys {source_clock_path source_path target_clock_path}
    set pin_keys {instance cell verilog_src pin net x y arrival capacitance slew}
    set checks {}
    set state top
    foreach line $lines {
        set text [string trim $line]
        switch -regexp -matchvar match -- $text {
            {^\{"checks": \[$} {
                set state checks
            }
            {^\{$} {
                if {$state eq "checks"} {
                    set check [dict create]
                    set state check
                } elseif {$state eq "list"} {
                    set element [dict create]
                    set state element
                } else {
                    fail "$path: unexpected '\{'"
                }
            }
            {^"([a-z_]+)": \[\],?$} {
                dict set check [lindex $match 1] {}
            }
            {^"([a-z_]+)": \[$} {
                if {$state ne "check" || [lindex $match 1] ni $list_keys} {
                    fail "$path: unexpected list '$text'"
                }
                set list_key [lindex $match 1]
                set elements {}
                set state list
            }
            {^"([a-z_]+)": (.*?),?$} {
                set key [lindex $match 1]
                set value [string trim [lindex $match 2] \"]
                if {$state eq "check" && $key in $check_keys} {
                    dict set check $key $value
                } elseif {$state eq "element" && $key in $pin_keys} {
                    dict set element $key $value
                } else {
                    fail "$path: unexpected field '$text'"
                }
            }
            {^\},?$} {
                if {$state eq "element"} {
                    lappend elements $element
                    set state list
                } elseif {$state eq "check"} {
                    lappend checks $check
                    set state checks
                } elseif {$state eq "done"} {
                    set state closed
                } else {
                    fail "$path: unexpected '\}'"
                }
            }
            {^\],?$} {
                if {$state eq "list"} {
                    dict set check $list_key $elements
                    set state check
                } elseif {$state eq "checks"} {
                    set state done
                } else {
                    fail "$path: unexpected '\]'"
                }
            }
            {^No paths found\.$} {
                if {$state ne "top"} {
                    fail "$path: unexpected '$text'"
                }
                set state closed
            }
            {^$} {}
            default {
                fail "$path: unparsed line '$text'"
            }
        }
    }
    if {$state ne "closed"} {
        fail "$path: report ends inside a path"
    }
    return $checks
}
