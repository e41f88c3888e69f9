# Scan port timing of the top without its multicycles

# Run from the project's root in openroad, with SCAN_BUILD naming the build folder that holds the routed top, its
# sign-off parasitics and the partitions' slow views. It times the top in func at SS with the multicycle lines of
# its constraints left out, and prints the setup and hold slack of the paths from scan_in and to scan_out.
set build $::env(SCAN_BUILD)
set tag "scan-port-timing:"
set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM

# Read the slow corner's Liberty, as sign-off does, and the partitions' slow views
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set file [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    if {[file exists $build/signoff_lancers_oc/liberty$file]} {
      set file $build/signoff_lancers_oc/liberty$file
    }
    read_liberty $file
  }
}
foreach file [list $libraries/fakeregfile_64x64.lib $libraries/fakeram_256x64.lib views/droop_thermal_monitor_ss.lib \
  $build/rf_bank/views/rf_bank_slow.lib $build/operand_collector/views/operand_collector_slow.lib] {
  read_liberty $file
}

# Read the layout and its parasitics
read_db $build/signoff_lancers_oc/layout/final.odb
read_spef $build/signoff_lancers_oc/parasitics/SS.spef

# Read the constraints without their multicycles
set channel [open constraints/lancers_oc/func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_multicycle_path}]
file mkdir build/scan_port_timing
set channel [open build/scan_port_timing/func.sdc w]
puts $channel [join $kept "\n"]
close $channel
set ::clock_tree_built 1
read_sdc build/scan_port_timing/func.sdc
set_propagated_clock [all_clocks]
puts "$tag func at SS, [expr {[llength $lines] - [llength $kept]}] multicycle lines left out"

# Report each way's worst setup and hold
foreach {way ports} {from scan_in to scan_out} {
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -$way [get_ports "$ports\[*\]"] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e30]
    set short 0
    foreach path $ends {
      if {[get_property $path slack] < 0} {
        incr short
      }
    }
    set worst [lindex $ends 0]
    puts [format "%s %s %s %s: worst %.1f ps, %s to %s, %d of %d endpoints short" $tag $check $way $ports \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]] $short [llength $ends]]
  }
}
