# ============================================================================
# setup_guard.tcl
# The routed repair's setup guard on a repair that lost setup
# ============================================================================

source flow/setup_guard.tcl

setup_guard -0.137 -0.137
setup_guard -0.137 0.118
if {[catch {setup_guard -0.100 -0.250} message]} {
    puts "SETUP GUARD FAIL: $message"
    exit 1
}
puts "setup guard passed a repair that lost 0.15 ns"
