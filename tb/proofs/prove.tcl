# ------------------------------------------------------------------------------
# prove.tcl
# Prover run on the path miter graph
# ------------------------------------------------------------------------------

# tclsh tb/proofs/prove.tcl MUTANT GRAPH SECONDS
lassign $argv mutant graph seconds

# Registers that are equal in both paths are merged first. A bounded search
# of the first cycles finds a visible difference quickly, and property
# directed reachability then proves all assertions together, or runs out of
# time.
set prepare "read $graph; print_stats; strash; &get; &scorr; &put; print_stats; orpos"
catch {exec yosys-abc -c "$prepare; bmc3 -F 12 -T 120"} output
puts $output
if {[regexp {asserted in frame ([0-9]+)} $output -> frame]} {
    puts "FIGURE mutant_${mutant}_outputs_equal refuted FAIL (an assertion fails in cycle $frame)"
    exit 1
}

catch {exec yosys-abc -c "$prepare; pdr -T $seconds"} output
puts $output

if {[regexp {Property proved\.\s+Time =\s+([0-9.]+)} $output -> time]} {
    puts "FIGURE mutant_${mutant}_outputs_equal proved PASS (induction from a zero start, $time s)"
    exit 0
}
if {[regexp {asserted in frame ([0-9]+)} $output -> frame]} {
    puts "FIGURE mutant_${mutant}_outputs_equal refuted FAIL (an assertion fails in cycle $frame)"
} else {
    puts "FIGURE mutant_${mutant}_outputs_equal undecided FAIL"
}
exit 1
