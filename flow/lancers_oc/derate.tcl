# Staging read data derate for repair
# The staging SRAMs' read data cross the band to the east write-bus copy on wires of about 500 um. Placement's
# estimate gave such a wire 540 ps at the slow corner, the extracted layout about 750 ps, and the global route's
# estimate left the paths +0.56 ps where sign-off read -101.6 ps (run lancers_oc-11), so repair never split
# them. The flow times the delay of those nets, and of the repeater chains on them, STAGING_NET_DERATE times
# late, so that repair splits them. Sign-off reads the constraints without it.

proc top_derate_staging_nets {} {
  set nets [get_nets -quiet -of_objects [get_pins u_staging_buffer.g_sram*/rdata_out*]]
  set chain $nets

  # Follow buffers and inverters down each net
  while {[llength $chain] > 0} {
    set next {}
    foreach net $chain {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set load [get_nets -quiet -of_objects $output]
          if {$load ne ""} {
            lappend next $load
          }
        }
      }
    }
    set nets [concat $nets $next]
    set chain $next
  }
  set_timing_derate -late -net_delay $::env(STAGING_NET_DERATE) $nets
  puts "derate: [llength $nets] staging read nets timed $::env(STAGING_NET_DERATE) times late"
}

top_derate_staging_nets
