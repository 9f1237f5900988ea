# Timing gap faults

# Copy the stage tables of a finished run and drop the clock records of
# the global-route table, as a session that stopped before the clock
# section would leave it. The report must refuse the copy.
lassign $argv source target
file mkdir $target
foreach stage {cts grt routed} {
    set input [open $source/$stage.tsv]
    set output [open $target/$stage.tsv w]
    set dropped 0
    while {[gets $input line] >= 0} {
        if {$stage eq "grt" && [string match "clock\t*" $line]} {
            incr dropped
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    if {$stage eq "grt"} {
        puts "timing_gap_faults: dropped $dropped clock records from $target/grt.tsv"
    }
}
