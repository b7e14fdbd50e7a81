# Top global route: hold between the clocks back in the constraints

# The clock tree stage leaves hold between the core clock and the register
# clock out of its constraints and of this stage's repair, since with both
# corners loaded no one source latency of the register clock times it at
# both (flow/top/post_cts.tcl). The constraints that this stage writes serve
# the routed-database ECO, whose sessions of one corner each repair it.
proc reset_hold_path {from_clock to_clock} {
  set from [sta::make_exception_from {} [get_clocks $from_clock] {} rise_fall]
  set to [sta::make_exception_to {} [get_clocks $to_clock] {} rise_fall rise_fall]
  sta::reset_path_cmd $from {} $to min
}
reset_hold_path core_clk reg_clk
reset_hold_path reg_clk core_clk
puts "post_grt: hold between core_clk and reg_clk timed again"
