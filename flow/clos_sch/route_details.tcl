# clos_sch detailed route of a repaired database, in a session of its own

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set start_db [setting START_DB ""]
set routed_db [setting ROUTED_DB ""]
set drc_report [setting DRC_REPORT ""]

read_db $start_db
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Last resort
# A second stop on a pin without access points takes the wires off every net, and the router
# starts from the guides, as in the first detailed route.
if {[setting ROUTE_ALL 0]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "reroute: every net is routed again"
}

proc route_details {} {
    detailed_route -output_drc $::drc_report -drc_report_iter_step 5 -verbose 1
}

# The router can stop on a pin of an untouched net that has lost its access points (DRT-1231).
# That net then loses its wires too, and the caller starts the route again in a new session,
# since this session's router keeps its own copy of the wires.
set router_log [file rootname $drc_report].log
if {[catch {tee -file $router_log route_details} message]} {
    set log [open $router_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$pins eq ""} {
        error $message
    }
    set block [ord::get_db_block]
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "reroute: $pin has no access point, [$net getName] is routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    write_db $start_db
    exit 3
}
write_db $routed_db
