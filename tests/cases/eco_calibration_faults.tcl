# ECO calibration faults

# Cut a SPEF inside its 50,000th net, as an interrupted copy leaves it,
# and make two copies of a finished calibration's tables: one with an
# endpoint dropped from the stage's extraction, one with a slack record
# cut short. The calibration must refuse each of them.
lassign $argv spef tables cases
file mkdir $cases/missing_endpoint $cases/unparsed_line

# Cut the SPEF
set input [open $spef]
set output [open $cases/truncated.spef w]
set nets 0
set after 0
while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
    if {$nets == 50000 && [incr after] > 3} {
        break
    }
    puts $output $line
}
close $input
close $output
puts "eco_calibration_faults: truncated.spef cut after $nets nets"

# Copy the tables with one fault each
foreach path [glob -directory $tables *.tsv] {
    set name [file tail $path]
    foreach case {missing_endpoint unparsed_line} {
        set input [open $path]
        set output [open $cases/$case/$name w]
        set changed 0
        while {[gets $input line] >= 0} {
            if {$name eq "extraction_func_slow.tsv" && !$changed && [string match "slack\tmax\t*/D" $line]} {
                set changed 1
                if {$case eq "missing_endpoint"} {
                    puts "eco_calibration_faults: dropped [lindex [split $line \t] 3] from $case/$name"
                    continue
                }
                set line [join [lrange [split $line \t] 0 2] \t]
                puts "eco_calibration_faults: cut a slack record in $case/$name"
            }
            puts $output $line
        }
        close $input
        close $output
    }
}
