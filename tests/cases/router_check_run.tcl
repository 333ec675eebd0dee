# Runs the final stages' marker rule on a report given on the command line.
# The router's check is left out, so the report stays as it was written.
namespace eval drt {
    proc check_drc {args} {}
}
source [file dirname [info script]]/../../flow/router_check.tcl
require_no_markers [lindex $argv 0]
