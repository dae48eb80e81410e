# tclsh tools/equivalence.tcl WORK_DIR TOP NETLIST PORT LIBS..
# Copies the layout netlist without the scan outputs, which the reference lacks, and writes the job file.
lassign $argv work top netlist port
set libs [lrange $argv 4 end]

set in [open $netlist]
set text [read $in]
close $in
regsub -all "\[ \t\]*output \[^;\]*\\m$port;\n" $text "" text
regsub -all "\\m$port,\\s*" $text "" text
regsub -all ",\\s*$port\\)" $text ")" text
regsub -all "\\.(\\w+)\\($port\\\[\\d+\\\]\\)" $text ".\\1()" text
regsub -all "\\.(\\w+)\\(\\\\$port\\\[\\d+\\\] \\)" $text ".\\1()" text
file mkdir $work/net
set out [open $work/net/net.v w]
puts -nonewline $out $text
close $out

set in [open tools/eqcheck.job]
set job [read $in]
close $in
set quoted [join [lmap lib $libs { string cat ' $lib ' }] ", "]
set job [string map [list @TOP@ $top @LIBS@ $quoted @THREADS@ [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]] $job]
set out [open $work/job.yaml w]
puts -nonewline $out $job
close $out
