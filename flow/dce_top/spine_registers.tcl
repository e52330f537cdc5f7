# Spine register placement

source $::env(TOP_FLOW)/ring.tcl
source $::env(TOP_FLOW)/region.tcl
