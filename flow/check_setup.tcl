source $::env(FLOW_DIR)/common.tcl
read_stage 4_global_place
read_constraints $::env(SDC)

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} {
  error "check_setup: the constraints leave problems"
}
puts "check_setup: every endpoint constrained, every register clocked"
