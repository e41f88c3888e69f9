# Collector hooks before global placement: the crossing strip's blockage and the dispatch controls' flops
set collector_hooks [file dirname [info script]]
source $collector_hooks/place_strip.tcl
source $collector_hooks/place_controls.tcl
