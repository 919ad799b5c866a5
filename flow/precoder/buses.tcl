# ============================================================================
# buses.tcl: worst slack of each leg of the top's buses
# ============================================================================

# Each leg is named by the pins that its paths pass; a pin's slack is that
# of the worst path through it.
set bus_legs {
    "symbols, scaler to station"          {u_station_symbol_*/D}
    "symbols, station to partition"       {u_partition_*/sym_*}
    "channels, distributor to station"    {u_station_channel_*/D}
    "channels, station to partition"      {u_partition_*/chan_valid u_partition_*/chan_first u_partition_*/chan_data*}
    "credits, partition to station"       {u_partition_*/chan_credit}
    "credits, station to distributor"     {u_station_credit_*/QN}
    "core reset, station to partition"    {u_partition_*/core_rst_n}
    "Gram gather, partition to reduce"    {u_partition_*/gram_*}
    "coefficient return, reduce to all"   {u_partition_*/inv_*}
    "samples, partition to south pins"    {u_partition_*/sample_*}
}

set report [open $out_dir/bus_slack.txt w]
foreach {leg patterns} $bus_legs {
    set worst ""
    set count 0
    foreach pin [get_pins $patterns] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e6} continue
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set line [format "%-38s %5d pins  worst %8.1f ps" $leg $count $worst]
    puts $line
    puts $report $line
}
close $report
