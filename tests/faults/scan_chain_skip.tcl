# Deliberate test bug: a scan chain that skips one flop

# Moves the SI pin of the 200th flop of chain 3 onto the net that feeds the
# 199th flop, so the chain is one flop short and scan_shift must fail.
set chain_file [open $::env(SCAN_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[lindex $line 0] eq "scan_in\[3\]"} {
    set order [lrange $line 3 end]
  }
}
close $chain_file

set block [ord::get_db_block]
set skipped [$block findInst [lindex $order 198]]
set moved [[$block findInst [lindex $order 199]] findITerm SI]
set net [[$skipped findITerm SI] getNet]
$moved disconnect
$moved connect $net
puts "scan_chain_skip: chain 3 now bypasses [$skipped getName]"
