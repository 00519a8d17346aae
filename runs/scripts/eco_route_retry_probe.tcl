# probe of the eco route's retry on DRT-1231 (flow/eco_route.tcl, flow/eco.tcl)
# first session of two: detailed_route is replaced by a stand-in that stops
# with DRT-1231 on the SI pin of a scan flop whose net the eco did not touch,
# as the first full pass of release 1.2 stopped, and flow/eco_route.tcl then
# runs as the eco stage's first attempt. the second session runs
# flow/eco_route.tcl as it stands, which is the stage's second attempt.
# written for runs/scripts/eco_route_retry_probe.sh
rename detailed_route ::probe_real_detailed_route
proc detailed_route {args} {
  utl::error DRT 1231 "Pin $::env(STOP_PIN) does not have access point."
}
source flow/eco_route.tcl
