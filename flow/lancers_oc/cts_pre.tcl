# Top clock tree preparation

source $::env(TOP_FLOW_DIR)/clock_tree.tcl

# Time clock wires on M5
# The platform's clock wire estimate is 51 ohm/um. The top's clock nets route on M5 to M7, where M5 has 19.
set_wire_rc -clock -layer M5

# Take the staging SRAMs' and the monitor's clock pins off clk
# The tree is built for the top's registers and the partitions. The tree builder reads each partition's
# insertion delay from the clock tree arcs of its view and balances the partitions' tree against the
# registers'. The SRAMs and the monitor join the registers' tree afterwards at the registers' arrival.
set detached {fakeregfile_64x64 droop_thermal_monitor}

# Treat a partition without a clock tree like an SRAM
# Its view then has no clock tree arc, and its clock pin shows the whole unbuffered clock net (302 fF on a
# bank), which the tree builder would drive as a macro sink at over a nanosecond of slew.
foreach lib_file $::env(CLOCK_VIEW_LIBS) {
  if {[top_clock_view_latency $lib_file] == 0.0} {
    lappend detached [regsub {_slow$} [file rootname [file tail $lib_file]] {}]
  }
}
top_clock_detach_macros clk $detached
