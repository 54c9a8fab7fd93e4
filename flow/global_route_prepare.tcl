# Global routing preparation

source $::env(FLOW_SCRIPTS)/detail_place_prepare.tcl
source $::env(FLOW_SCRIPTS)/guard_legalizer.tcl
