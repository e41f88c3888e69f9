run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,slvt_pct,note
rf_bank-1,rf_bank,place,0.032,0.000,-0.061,,,8789.5,15581,54.14,30.5,first bank RTL; 180.04 x 90.18 um; 3.0 um pin channels; SLVT allowed in synthesis
rf_bank-1,rf_bank,groute,-0.057,-0.239,,6978,,8789.5,15581,54.14,30.5,overflow on M2 and M3 in and beside the SRAM pin channels
rf_bank-2,rf_bank,place,0.026,0.000,-0.045,,,9103.6,16046,56.07,15.9,bank RTL of 42a0ec0; same floorplan
rf_bank-2,rf_bank,groute,-0.134,-0.981,,7064,,9103.6,16046,56.07,15.9,overflow M2 3382 M3 3209 M4 279 M5 194
rf_bank-3,rf_bank,place,0.007,0.000,-0.044,,,9108.0,16163,55.81,0.1,SLVT barred in synthesis; 191.05 x 88.56 um; 4.2 um pin channels
rf_bank-4,rf_bank,place,-0.002,-0.003,-0.045,,,9123.8,16251,52.16,0.1,191.05 x 94.77 um
rf_bank-5,rf_bank,place,-0.022,-0.066,-0.045,,,9129.8,16239,52.19,0.0,same on 3 threads; legalization took 33 ps; floorplan check: cells in SRAM 0's channel
rf_bank-5,rf_bank,groute,-0.043,-0.645,,0,,9129.8,16239,52.19,0.0,no overflow with 4.2 um channels
rf_bank-6,rf_bank,place,0.008,0.000,-0.045,,,9121.1,16249,52.14,0.0,row halo 4.3 um; setup repair after legalization
rf_bank-6,rf_bank,groute,-0.015,-0.043,,0,,9121.1,16249,52.14,0.0,no overflow; runs/rf_bank-congestion.png
operand_collector-1,operand_collector,place,-0.006,-0.014,-0.031,,,4065.3,23363,51.43,0.5,150.01 x 55.62 um die; 147.85 x 53.46 um core
operand_collector-2,operand_collector,place,0.001,0.000,-0.031,,,4065.4,23363,51.43,0.5,setup repair after legalization
operand_collector-2,operand_collector,groute,-0.162,-29.661,,704,,4065.4,23363,51.43,0.5,overflow M2 244 M4 350 M6 110; banks 0 and 1 in halves of the north edge
operand_collector-3,operand_collector,place,0.010,0.000,-0.032,,,3993.3,22836,50.52,0.0,north and south pins in eight lane-pair columns
operand_collector-3,operand_collector,groute,0.014,0.000,,0,,3993.3,22836,50.52,0.0,no overflow; runs/operand_collector-congestion.png
rf_bank-7,rf_bank,place,0.004,0.000,-0.045,,,9121.9,16349,52.15,0.0,bank RTL 780b81e; gated registers still timed 60 ps early
rf_bank-7,rf_bank,groute,-0.071,-0.793,,0,,9121.9,16349,52.15,0.0,no overflow; rd_valid to the western SRAMs' addresses
rf_bank-8,rf_bank,place,0.010,0.000,-0.000,,,9121.9,16349,52.15,0.0,gated registers on time before the tree
rf_bank-8,rf_bank,groute,0.007,0.000,,0,,9121.9,16349,52.15,0.0,-71 ps before repair on the global routes; runs/rf_bank-congestion.png
operand_collector-4,operand_collector,groute,-0.020,-1.002,,0,,3993.3,22836,50.52,0.0,gated registers still timed 60 ps early
operand_collector-5,operand_collector,place,0.016,0.000,-0.000,,,3993.3,22836,50.52,0.0,gated registers on time before the tree
operand_collector-5,operand_collector,groute,0.002,0.000,,0,,3993.3,22836,50.52,0.0,-4 ps before repair on the global routes; runs/operand_collector-congestion.png
lancers_oc-1,lancers_oc,synth,,,,,,1969.5,14783,,20.4,top's own RTL; partitions monitor and staging SRAMs as blocks; 3295 flops
lancers_oc-1,lancers_oc,place,,,,,,,,,,placeholder abstracts; 366.2 x 241.1 um; global placement diverged at overflow 0.33 with 512 x 512 bins
lancers_oc-2,lancers_oc,place,-0.346,-198.305,-0.009,,,77218.5,19579,87.45,13.0,placeholder abstracts; 128 x 128 bins at 0.65; scan_en free at 350 ps into every scan enable
lancers_oc-3,lancers_oc,place,-0.231,-7.698,-0.405,,,,18360,85.61,10.8,partitions' abstracts; 388.3 x 257.3 um; unbuffered clock net read as their clock tree
lancers_oc-4,lancers_oc,place,0.015,0.000,-0.008,,,85380.8,17608,85.45,8.2,views without clock tree paths; scan ports on the tester's cycle in the flow
lancers_oc-5,lancers_oc,place,0.014,0.000,-0.007,,,85393.2,17837,85.46,12.1,monitor derated by 10%; early sign-off PARTIAL with no failure
rf_bank-9,rf_bank,cts,0.001,0.000,0.010,,,,,,,SRAM clocks hung on the register tree; spread 48 ps at SS and 31 ps at FF; 2059 BUFx2 hold buffers
rf_bank-9,rf_bank,groute,0.000,0.000,-0.000,0,,,,,,repair on the global routes; 224791 um
rf_bank-9,rf_bank,route,-0.028,-0.248,0.003,0,0,9576.6,21975,54.74,0.3,0 router violations after 30.7 min; write data to SRAM 1 lost 28 ps in detailed routing
rf_bank-9,rf_bank,signoff,-0.028,-0.248,0.003,0,0,9576.6,21975,54.74,0.3,FAIL on slack; SE slew; gatesim (collector assertion at 0 ns); record; IR 0.25%; 71.4 mW
rf_bank-10,rf_bank,cts,,,,,,,,,,BUFx12f for the SRAM clocks put them at 165 to 273 ps against a 210 ps mean; stopped
rf_bank-11,rf_bank,groute,0.030,0.000,-0.041,0,,,,,,30 ps setup margin left SRAM 2 addr_in[7] 41 ps short of hold; stopped
lancers_oc-6,lancers_oc,place,0.017,0.000,-0.008,,,85388.5,17814,85.46,12.1,supplies connected at every step; monitor on an M5 track
lancers_oc-6,lancers_oc,cts,-0.129,-0.859,0.005,,,,,,,placed partitions' views; SRAMs 15 to 82 ps and partitions 74 to 269 ps after the registers' mean; 1668 hold buffers
lancers_oc-6,lancers_oc,groute,,,,268481,,,,,,stopped; M6 177295; wires over the collector and the mirrored banks 1 and 3
operand_collector-6,operand_collector,cts,,,-0.009,,,,,,,RTL of ab5765a; BUFx2 hold repair stopped at RSZ-0060 after 4839 buffers
operand_collector-6,operand_collector,cts,0.001,0.000,0.010,,,,,58.36,,HB delay cells free; 5245 HB4xp67 hold cells
operand_collector-6,operand_collector,route,,,,0,,,,,,DRT-0255 on dsp_data[0] at the die's corner track; stopped
operand_collector-7,operand_collector,place,0.005,0.000,,,,,,,,dispatch columns centred 11 tracks from the corners
operand_collector-7,operand_collector,cts,0.001,0.000,0.010,,,,,,,spread 20.3 ps at SS and 14.8 ps at FF; 5195 hold cells
operand_collector-7,operand_collector,groute,0.001,0.000,,0,,,,,,repair on the global routes; 361268 um
operand_collector-7,operand_collector,route,-0.037,-0.424,0.006,0,0,4630.4,28732,58.58,0.1,0 router violations after 62.9 min; dispatch bus lost 38 ps in detailed routing
lancers_oc-6,lancers_oc,groute,,,,242417,,,,,,diagnostic: banks 1 and 3 turned to R0 and MX in place; M6 147417
operand_collector-7,operand_collector,signoff,-0.036,-0.390,0.006,0,0,4630.4,28732,58.58,0.1,FAIL on slack (dispatch outputs); slew; structure (test_mode unread); gatesim (bank SRAM assertion at 0 ns); IR 0.34%; 14.5 mW
operand_collector-8,operand_collector,place,0.002,0.000,0.000,,,3961.0,22551,51.15,0.0,clean CI clone on RTL 0042f0a; core lowered to 194 rows after 49.95% on 198 rows
rf_bank-12,rf_bank,place,0.000,0.000,-0.000,,,2835.1,16855,52.50,1.1,new pin windows at the east end; SRAMs R0; repair with 20 ps setup and 20% slew margins
rf_bank-12,rf_bank,groute,0.020,0.000,,0,,2835.1,16855,52.50,1.1,placement routed globally; -64.1 ps before repair on scan_en to SE pins
rf_bank-12,rf_bank,cts,-0.001,-0.003,-0.016,,,,,,,spread 34 ps at SS; hold left only on scan_en to SE pins
rf_bank-12,rf_bank,groute,0.003,0.000,-0.029,0,,,,,,clock branches of SRAMs 1 and 7 routed around the SRAM on M2 and M3 and 84 ps late at FF; stopped
rf_bank-13,rf_bank,place,0.000,0.000,-0.000,,,2836.6,16917,52.51,1.5,SRAMs mirrored (MX)
rf_bank-13,rf_bank,cts,-0.000,-0.001,0.001,,,,,,,SRAM clocks on BUFx12f trunks within 0 to 7 ps of the registers' mean at SS; spread 26 ps
rf_bank-13,rf_bank,groute,0.010,0.000,0.009,0,,,,,,30 ps setup margin then hold; 279497 um
rf_bank-13,rf_bank,route,0.013,0.000,0.003,0,0,3228.3,20309,54.75,4.5,0 router violations after 21.2 min; 2989 hold cells
rf_bank-13,rf_bank,signoff,0.011,0.000,0.002,0,0,3228.3,20309,54.75,4.5,FAIL only on stale pending rows; record open; IR 0.25%; 71.7 mW
operand_collector-9,operand_collector,place,0.039,0.000,0.002,,,4053.1,23667,52.38,0.3,136.08 x 59.94 um die; read windows NW/SW; dispatch SE/E/NE by lane pair; chains by clock branch
operand_collector-9,operand_collector,groute,,,,382,,4053.1,23667,52.38,0.3,stopped; M2 157 M4 168 M6 57 between x 80 and 100 um; M5 38% used
operand_collector-10,operand_collector,place,0.032,0.000,0.001,,,4053.0,23693,52.38,0.3,M4 and M6 keep 10% in global routing
operand_collector-10,operand_collector,groute,0.040,0.000,,0,,4053.0,23693,52.38,0.3,-110 ps on the dispatch bus before repair on the global routes
operand_collector-10,operand_collector,cts,0.040,0.000,0.010,,,,25260,53.82,,read-data port buffers made delay cells: hold cells 1874 -> 118
operand_collector-10,operand_collector,groute,-0.002,,,0,,4196.1,25509,54.23,,stopped over the 54% bound
operand_collector-11,operand_collector,place,0.032,0.000,0.001,,,4050.7,23675,52.35,0.4,slew margin from global routing on
operand_collector-11,operand_collector,cts,0.041,0.000,0.005,,,,25140,53.55,,select registers 31 to 33 ps early at SS; hold margin 5 ps; 17 hold cells
operand_collector-11,operand_collector,groute,0.006,,0.004,0,,4174.3,25382,53.95,,repair reached +40 ps; +6.4 ps after the incremental route
operand_collector-11,operand_collector,route,-0.019,-0.746,0.002,0,0,4174.3,24414,53.95,1.1,0 violations after 51.2 min; flow SDC with test controls free (scan_en to SE); dispatch -5.5 ps
operand_collector-11,operand_collector,signoff,-0.010,-0.070,-0.002,0,0,4174.3,24414,53.95,1.1,"FAIL on dispatch setup, slew (7 to 12 pins), rst_n hold in test modes, record; IR 0.44%; 16.48 mW"
lancers_oc-7,lancers_oc,groute,,,,86704,,,,,,"trial on placed views: new pin windows, 10 um channels"
lancers_oc-7,lancers_oc,groute,,,,60972,,,,,,"trial: write bus registered twice, 11.5 um channels, 20 um west strip; die 413.80 x 272.70 um"
lancers_oc-7,lancers_oc,groute,,,,47545,,,,,,"trial: M6/M7 adjustments, dispatch pins spread, write-bus registers along the channels"
lancers_oc-7,lancers_oc,place,0.035,0.000,-0.007,,,2944.0,20515,75.99,10.2,routed partitions' views; write-bus drivers along the channels
lancers_oc-7,lancers_oc,cts,-0.054,-3.875,0.006,,,,,,,registers 366 to 396 ps at SS (spread 30 ps); partitions' flops -11 to +31 ps from their mean; 1073 hold buffers
operand_collector-12,operand_collector,eco,0.008,,0.002,,,4175.1,24421,53.96,,placed and routed ECO stopped: incremental global route guided all 26455 nets and detailed route reached 1232637 violations
operand_collector-12,operand_collector,signoff,-0.002,-0.002,0.002,0,0,4174.3,24414,53.95,1.2,same-footprint ECO (26 Vt twins); dispatch setup -1.5 ps on one endpoint; rst_n hold met in shift and capture; slew 5 to 12 pins; IR 0.44%; LEF unchanged
lancers_oc-8,lancers_oc,groute,,,,8206,,,,,,trial: write bus by column; east copy spread over the band east of the collector (five extra iterations)
lancers_oc-8,lancers_oc,place,-0.085,-3.136,-0.008,,,3129.2,21728,76.15,8.5,write bus by column; long nets buffered again after the write-bus moves
lancers_oc-8,lancers_oc,cts,-0.057,-3.605,-0.001,,,,,,,738 hold buffers
lancers_oc-8,lancers_oc,groute,,,,13371,,,,,,five extra iterations and five more with a clock rule dropped; kept with its overflow at the collector's east corners
operand_collector-13,operand_collector,eco,,,,,81,,,,,placed and routed ECO (6 BUFx12f buffers on 6 nets); changed nets routed alone: 481 to 81 violations in four passes (57 clock non-default spacing away from the changes); reroute of the 22 named nets unfinished; no database
lancers_oc-8,lancers_oc,route,,,,,3524,,,,,detailed route stopped after its sixth pass on the kept global route; an earlier route reached 2585 after eleven
lancers_oc-8,lancers_oc,final,-0.213,-7.457,-0.092,,36401,3357.3,23631,76.36,8.0,sign-off on the corrected GDS; timing and DRC markers from sign-off (TNS of func at SS); 35870 of the markers are V6 spacing at the grid's via stacks
rf_bank-14,rf_bank,place,0.000,0.000,-0.000,,,2878.1,16640,52.75,0.7,write window at the bank's west end (1.0 to 61.5 um); netlist of rf_bank-13
rf_bank-14,rf_bank,groute,0.019,0.000,,0,,,,,,-33.1 ps before repair on SRAM 1 read data; M2 44% M4 41%; runs/rf_bank-14-congestion.png
rf_bank-14,rf_bank,cts,0.000,0.000,0.005,,,,,,,clock enters at the west window; mean 257 ps at SS; SRAMs 23 ps before to 4 ps after it; 719 hold buffers
rf_bank-14,rf_bank,groute,0.017,0.000,0.010,0,,,,,,-72.2 ps before repair; 30 ps margin not reached on the read data outputs; 327005 um
rf_bank-14,rf_bank,route,-0.000,-0.000,0.004,0,0,3254.4,19921,54.90,3.8,0 router violations after 7 iterations and 27.7 min; read data outputs lost 17 ps
rf_bank-14,rf_bank,signoff,-0.007,-0.018,0.001,0,0,3254.4,19921,54.90,3.8,FAIL on rd_data[48] output setup (4 of 564) and the record
rf_bank-14,rf_bank,eco,0.002,0.000,0.004,0,0,3254.4,19921,54.90,3.9,34 cells to faster twins of the same footprint; flow variant eco
rf_bank-14,rf_bank,signoff,-0.005,-0.005,0.001,0,0,3254.4,19921,54.90,3.9,"OPEN only on rd_data[152] output setup -4.6 ps (2 of 564), listed in signoff/pending; IR 0.25%; 72.2 mW"
lancers_oc-9,lancers_oc,place,-0.081,-2.934,-0.006,,,3426.8,23417,78.52,7.9,trial on placed views: banks' write windows at their outer ends; collector 175.77 um with its dispatch register
lancers_oc-9,lancers_oc,groute,,,,8092,,,,,,trial with signals on M2 to M7: horizontal overflow across the band (staging data)
lancers_oc-9,lancers_oc,groute,0.002,0.000,,0,,,,,,trial with signals up to M8: no overflow; -224.1 ps before repair and +1.8 ps after
lancers_oc-10,lancers_oc,place,-0.095,-2.005,-0.006,,,3435.0,23308,78.53,7.9,new grid and monitor keep-out; bank view from its clock tree; collector placed view
lancers_oc-10,lancers_oc,groute,-0.027,-0.063,,0,,,,,,no overflow with the new grid; tag-table paths to the east copy -26.5 ps after repair
lancers_oc-10,lancers_oc,cts,-0.111,-18.785,0.002,,,,,,,registers 384.0 to 538.5 ps at SS (spread 154.5 ps); TNS mostly the flow-only scan_en paths
operand_collector-14,operand_collector,place,0.030,0.000,0.006,,,5196.3,30813,52.11,1.2,dispatch register (1536 flops in 8 lane-pair gates); 175.77 x 59.94 um; 18 scan chains of at most 394
operand_collector-14,operand_collector,groute,,,,159,,5196.3,30813,52.11,,first route: M2 85 M4 51 M6 23 in the strip x 76 to 94 um at the windows' east end; 2562 nets across x = 85 um against 2245 in operand_collector-11
lancers_oc-10,lancers_oc,groute,-0.134,,0.000,0,,,,,,flow's global route stage on the tree: no overflow; worst setup on the flow-only scan_en paths to hclk registers; 1179 hold buffers
lancers_oc-10,lancers_oc,route,,,,,63,,,,,detailed route on the collector's placed view: 17128 after pass 1 and 63 after pass 13 (DRT-0199); still running when recorded
operand_collector-15,operand_collector,place,0.017,0.000,-0.005,,,5149.2,30391,51.64,1.3,crossing strip x 72 to 98 um held to 30% in global placement; eight dispatch control flops held at their pins
operand_collector-15,operand_collector,cts,-0.003,,0.005,,,,,,,registers 313.7 to 363.1 ps at SS (spread 49.4 ps)
operand_collector-15,operand_collector,groute,-0.010,-0.020,0.005,0,,,,,,M2 kept 20% in the route stage; worst dsp_data[1036]
operand_collector-15,operand_collector,route,-0.103,,-0.003,,0,,,53.95,,extracted before the timing ECO: the dispatch register's selects from bank 3's arrival flag and unit 0's slot use; 131 pins over the slew limit
operand_collector-15,operand_collector,eco,-0.052,,-0.003,,0,,,53.95,,same-footprint timing ECO; 139 pins over the slew limit
rf_bank-15,rf_bank,eco,,,,,154,,,,,"resize ECO (7 inverters to INVx2, +10.0 ps planned); detailed route of the changed nets did not converge (213/59/57 then 235/107/106 then 284/156/154); stopped; final variant stays eco"
lancers_oc-11,lancers_oc,place,-0.100,-1.396,,,,,,,,bank's final views and collector's placed views; flow-only scan_en setup exception into hclk
lancers_oc-11,lancers_oc,cts,0.005,,0.002,,,,,,,registers 455.8 to 611.0 ps at SS (spread 155.2 ps) on the bank's final view (insertion 250.5 ps)
lancers_oc-11,lancers_oc,groute,0.001,,0.002,0,,,,,,M6 16.9% M7 20.0% M8 6.3%
lancers_oc-11,lancers_oc,route,-0.130,,-0.013,,2,3776.4,26247,78.83,,sign-off timing and layout groups on the collector's placed views; 957 nets on M8 (requirements: M7); port skew 52.4 ps; 273 slew pins; 2 M5 shorts at the monitor's pins
lancers_oc-12,lancers_oc,groute,0.000,,0.002,0,,,,,,trial: M7 pairs at 5.4 um for the top's cells; detailed route not run (memory)
operand_collector-15,operand_collector,signoff,-0.051,,-0.004,,0,5380.7,31555,53.95,4.8,SIGNOFF FAIL (stale pending rows and record); open net8875 from the ECO's BUFx4f swap; port skew 62.1 ps at the control flops; 76 slew pins
rf_bank-16,rf_bank,eco,0.010,,0.001,,0,3254.5,19921,54.90,3.9,resize plan of rf_bank-15 routed in one whole-layout detailed route: 131 58 58 1 1 0 violations in 19.5 min
rf_bank-16,rf_bank,signoff,0.005,,0.001,,0,3254.5,19921,54.90,3.9,SIGNOFF PASS; output setup +5.2 ps at SS; IR 0.25%; 72.2 mW
lancers_oc-13,lancers_oc,cts,-0.011,-0.016,0.008,,,,,,,routed collector views (insertion 361.5 ps); 28 port-leaf buffers; hold buffers off macros beside their loads (-297.8 ps before)
lancers_oc-13,lancers_oc,groute,,,,137,,,,,,signals M2 to M7 with M7 pairs at 5.4 um: 137 edges over after 45 extra iterations; stopped
operand_collector-16,operand_collector,eco,-0.042,-0.726,0.002,,0,5388.2,31593,54.03,,"placed and routed ECO eco3: 139 resized, 14 far-load buffers, 3 control-clock buffers, 21 hold cells; whole-layout route 2809 252 170 7 4 4 1 0 in 44 min"
operand_collector-16,operand_collector,signoff,-0.041,,0.001,,0,5388.2,31593,54.03,,"FAIL on four stale pending rows; open on setup (-40.6 ps rst_n, -40.9 ps dsp_data[1035]) and slew (2 pins at SS); port skew 25.1 ps; IR 0.51%"
lancers_oc-14,lancers_oc,cts,-0.001,,-0.000,,,,,,,M7 pairs 10.8 um; staging read nets derated 1.4 in repair; 46 port-leaf buffers; registers 508.9 to 662.1 ps
lancers_oc-14,lancers_oc,groute,-0.013,,-0.081,0,,,,,,route stage keeps 20% of M2 to M5 and 10% of M6: 0 overflow after 25 extra iterations; 1120469 um
lancers_oc-14,lancers_oc,route,,,,0,0,3870.1,26648,78.91,9.4,0 router violations after 43 passes (1 h 37 min); no wire on M8
lancers_oc-14,lancers_oc,signoff,-0.200,-3.173,-0.030,0,188,3870.1,26648,78.91,9.4,SIGNOFF OPEN (24 passed); reset into bank 1 -199.6 ps; lr_data hold; port skew 92.9 ps; 365 slew pins; drop 1.97%/1.85%; DRC M6.W.2 185 and V7.M7.EN.1 3; flat timing fails; own-monitor passes
operand_collector-17,operand_collector,eco,-0.060,-0.427,0.004,,0,5392.2,31617,54.07,5.0,"placed and routed ECO eco4 from eco3: 14 resized on short nets, 21 far-load buffers on calibrated wire estimates (6 eco3 buffers removed), 9 hold cells; plan -13.9 ps; whole-layout route 1063 133 111 16 15 5 5 1 1 0 in 46 min; reset -16.1 ps, dsp_data[1037] -60.0 ps"
operand_collector-17,operand_collector,signoff,-0.059,,0.004,,0,5392.2,31617,54.07,5.0,"eco4 signed off in place of eco3, then eco3 restored as final: SIGNOFF FAIL on the electrical pending row (no slew pin left); open on setup (-59.1 ps dsp_data[1037], -17.1 ps rst_n, 49 endpoints; -28.4 ps TT, -12.0 ps FF); port skew 25.0 ps; IR 0.51%"
operand_collector-18,operand_collector,signoff,0.007,,0.004,,0,5392.2,31617,54.07,5.0,"eco4 under re-split budgets (dsp_* 629 ps, rst_n 300 ps) and the tester's strobe to scan_out in func: SIGNOFF PASS (26 checks); setup +7.5 ps SS, hold +4.2 ps FF, 0 slew pins, port skew 25.0 ps, drop 0.51%"
lancers_oc-15,lancers_oc,eco,-0.074,,-0.016,0,0,3885.3,26784,78.93,9.8,"ECO on the routed top (variant eco): 468 changes (322 resizes, 140 buffers incl. a BUFx12f at each partition clock pin, 4 delay cells out, a clock branch moved); grid stacks M5-M8 cut to 8 rows; whole-layout route 7858 ... 1 0 in 44 min"
lancers_oc-15,lancers_oc,signoff,-0.074,-0.207,-0.016,0,0,3885.3,26784,78.93,9.8,SIGNOFF OPEN; reset into bank 3 -73.7 ps (5 endpoints); hold FF -15.5 ps staging write data; port skew 56.0 ps; clock slew 70.8 ps TT; 170 slew pins; drop 2.00%/2.03%; DRC and levels pass; flat timing fails (-172.1 ps inject_bit1 into bank 3)
lancers_oc-16,lancers_oc,eco,-0.163,,0.003,0,0,,,,,"second ECO round (variant eco2): 647 changes (411 resizes, 234 insertions incl. 3 setup and 204 slew repeaters, 3 clock buffers, 17 hold cells); grid with doubled M5-M8 stack arrays and six-cut V5 stacks; with straps copied into the channels and rails extended the detailed route stalled at about 1,160 violations (2 DRT-1231 stops), without them 12821 578 343 45 38 37 34 34 0 in 44 min; check session setup -162.8 ps (the routed repeater chains detoured), hold +2.6 ps; not signed off"
lancers_oc-17,lancers_oc,eco,-0.067,,0.003,0,0,3912.3,27013,78.95,11.5,"third ECO round (variant eco3): the second round's 3 setup repeaters taken out; whole-layout route 149 17 4 0; check session setup -67.2 ps, hold +2.7 ps; cells, area and SLVT from the flow's final report"
lancers_oc-17,lancers_oc,signoff,-0.067,-0.305,0.003,0,0,3912.3,27013,78.95,11.5,"SIGNOFF OPEN (25 passed; open: ir, slack, clocks, electrical); setup SS -67.2 ps on test-injection nets into bank 3 (9 endpoints), reset into bank 3 -13.2 ps; hold met in every mode and corner (+2.7 ps FF); port skew 40.8 ps; clock slew 61.8 ps TT (4 pins); 38 slew pins SS; drop 1.69%/1.52%, banks 1.44%; DRC and LVS pass; flat timing fails in func only (-141.3 ps setup SS, -5.2 ps hold FF)"
lancers_oc-18,lancers_oc,eco,-0.024,,0.005,0,0,,,,,"fourth ECO round (variant eco4): 4 hold buffers off failing paths, 16 resizes (head-entry clock leaf BUFx10), 11 hold insertions, 69 nets on guides of the ECO's own (M4 to M7, seven cells wide), 45 of 54 touched nets on their old guides; route 3518 233 116 30 1 1 0 in 18.6 min (14 threads); check session setup -24.4 ps, hold +4.9 ps; guide trials before it: M6-M7 three cells wide stalled (3899 522 347 87 53), M4-M7 seven cells wide 3528 ... 0 with the 86 worst nets at 92 to 143 um"
lancers_oc-18,lancers_oc,eco,0.012,,0.005,0,0,3913.6,27027,78.95,11.5,"fifth ECO round (variant eco5, final): hold16441 off the reset, 11 resizes, 2 repeaters on the reset's 163 um wire, 3 hold cells, 3 buffers after delay cells; route 685 45 28 2 2 0 in 24.1 min; check session setup +12.0 ps, hold +5.1 ps; cells, area and SLVT from the flow's final report"
lancers_oc-18,lancers_oc,signoff,0.012,0.000,0.005,0,0,3913.6,27027,78.95,11.5,"SIGNOFF OPEN (28 passed; open: ir); setup met at every corner (+12.0 ps SS); hold +4.4 ps TT the least; clock slew 53.1 ps TT; port skew 40.7 ps; no slew pin over; drop 1.68%/1.52%; DRC and LVS pass; flat timing fails in func (-76.4 ps setup SS into bank 1's input register, -7.0 ps hold FF into the collector)"
lancers_oc-18,lancers_oc,eco,0.013,,0.005,0,0,,,,,"sixth ECO round (variant eco6, trial): 20 cells moved off the drop's spots beside rail stacks, their long nets and port nets guided (a first replay without the port guides read -145.1 ps); route 746 86 47 3 2 2 0 in 24.2 min; check session setup +12.6 ps; quick sign-off pass: drop 1.46%/1.47% passes, slack and clocks pass, 4 output buffers at 321 to 339 ps slew at SS"
lancers_oc-18,lancers_oc,eco,0.012,,0.005,0,0,,27027,,,"seventh ECO round (variant eco7, final): four output buffers given their SLVT twins of the same footprint; route 73 18 18 2 0; check session setup +12.3 ps, hold +5.1 ps"
lancers_oc-18,lancers_oc,signoff,0.012,0.000,0.005,0,0,3913.6,27027,78.95,11.6,"SIGNOFF PASS (29 passed); setup +12.3/+38.0/+47.8 ps SS/TT/FF; hold +5.1/+4.4/+5.2 ps; clock slew 53.1 ps TT; port skew 40.7 ps; no slew pin over; drop 1.46%/1.47%; DRC and LVS pass; own-flat-timing fails in func (-76.1 ps setup SS into bank 1's input register, -7.0 ps hold FF into the collector)"
operand_collector-19,operand_collector,eco,0.008,,0.004,,0,5379.2,31617,53.94,5.0,"area ECO (variant eco5, final): 193 data buffers stepped down one drive where 120 ps of setup at SS and 15 ps of hold at FF stay (eco_area.tcl); 364 nets routed again, 0 violations; check session setup +8.0 ps, hold +4.2 ps, 0 slew pins"
operand_collector-19,operand_collector,signoff,0.008,,0.004,,0,5379.2,31617,53.94,5.0,"eco5: SIGNOFF PASS (26 checks); setup +8.0/+172.9/+215.1 ps SS/TT/FF, hold +7.9/+7.4/+4.2 ps, 0 slew pins, port skew 25.0 ps, clock slew 51.9 ps TT, drop 0.51%/0.53%; own-utilization 53.94% passes"
lancers_oc-19,lancers_oc,eco,0.013,,0.005,0,0,3915.9,27050,78.95,11.5,"eighth ECO round (variant eco8), planned from flat timing: 22 east write-bus inverters to INVx6/INVx8, 3 adjacent repeaters out, inject_double far buffers larger, 26 HB1xp67 on bank 1's read data at the collector's pins; route 329 28 25 2 2 0 in 52 min (4 threads); check session setup +12.8 ps, hold +5.2 ps"
lancers_oc-19,lancers_oc,signoff,0.013,0.000,0.005,0,0,3915.9,27050,78.95,11.5,"eco8: SIGNOFF PASS (29 passed); setup +12.8/+38.3/+48.2 ps SS/TT/FF, hold +5.2/+4.5/+5.2 ps; own-flat-timing fails in func at SS only (-2.6 ps into bank 1's beat_data[188]), hold passes"
lancers_oc-19,lancers_oc,eco,0.013,,0.005,0,0,3916.5,27049,78.95,11.5,"ninth ECO round (variant eco9, final): 17 more east write-bus inverters larger, wire12353 out, net9966 guided on M4 to M7; route 121 15 14 3 3 0 in 43 min; check session setup +12.7 ps, hold +5.1 ps"
lancers_oc-19,lancers_oc,signoff,0.013,0.000,0.005,0,0,3916.5,27049,78.95,11.5,"eco9: SIGNOFF PASS (29 passed); setup +12.7/+38.2/+48.1 ps SS/TT/FF, hold +5.1/+4.4/+5.2 ps, shift/capture setup +235.4 ps; clock slew 53.1 ps TT; port skew 40.7 ps; no slew pin; drop 1.46%/1.47%; DRC and LVS pass; own-flat-timing PASS (func setup +5.0 ps SS, hold +4.2 ps FF) and every own check passes"
rf_bank-17,rf_bank,signoff,0.005,,0.001,,0,3254.5,19921,54.90,3.9,"clean build from an empty build/ (commit 33d7384, carried by make to 21e2114): the same netlist and placement database as rf_bank-16, SIGNOFF PASS (27 checks), setup +5.2 ps SS, hold +1.0 ps FF, IR 0.25%; also SIGNOFF PASS with the release bars (trial)"
operand_collector-20,operand_collector,eco,0.009,,-0.005,,,,,53.55,,"clean build: base route 1 h 10 min; first ECO -48.6 -> +9.1 ps setup SS, hold -5.0 ps FF, 104 slew pins; third round stopped at DRT-1231 in four attempts, and with the fresh-route fallback stalled at 1,830 violations (open)"
lancers_oc-20,lancers_oc,groute,-0.046,,-0.011,0,,,,,,"trial on the rewritten views (6 threads, first build's collector layout): tree -1.9/-6.4 ps after repair; 0 overflow after 26 extra iterations, 1130723 um; setup -46.1 ps, hold -11.2 ps after the global route's repair; stopped at detailed route"
lancers_oc-21,lancers_oc,eco,0.0126,,0.0048,,0,,,,,"trial of the scripted drop round (eco6) on the first build's fourth round, four threads: 36 cells moved, 47 nets guided, 0 violations in 1 h 01 min; drop 1.68% -> 1.44% VDD, 1.52% -> 1.47% VSS (power and ir only, 415.2 mW), setup +12.6 ps SS, hold +4.8 ps"
operand_collector-21,operand_collector,eco,-0.0203,,0.0022,,0,,,53.59,,"clean build, third round (eco3) in fresh sessions: two DRT-1231 stops at scan-enable pins, then every net routed afresh, 29,460 -> 0 violations in 1 h 54 min; setup -20.3 ps SS, hold +2.2 ps FF, 48 slew pins; fourth round planned at +13.3 ps"
operand_collector-21,operand_collector,eco,-0.0307,,0.0029,,0,,,53.61,,"clean build, fourth round (eco4): two DRT-1231 stops at scan-enable pins, every net routed afresh, 0 violations in 1 h 34 min; setup -30.7 ps SS where the plan estimated +13.3 ps (the full re-route moves every wire); make stopped"
operand_collector-22,operand_collector,eco,-0.0389,,0.0036,,0,,,53.59,,"clean build, third round (eco3): DRT-1231 at value[48]/SE, then pair_inverted[63]/D; third attempt without the SE and D nets' wires (7,509 nets) 19,994 -> 0 in 1 h 17 min; setup -38.9 ps SS against +10.8 ps planned, hold +3.6 ps, 32 slew pins"
operand_collector-22,operand_collector,eco,-0.0523,,0.0040,,0,,,53.60,,"clean build, fourth round (eco4) first plan: DRT-1231 at value[145]/SE, second attempt without the SE nets' wires 6,525 -> 0 in 44 min; setup -52.3 ps against +12.9 ps planned (far-load buffer on a new 110 um input wire estimated at 20 ohm/um); area round refused"
lancers_oc-22,lancers_oc,route,,,,,625,,,,,"lookahead, base detailed route on the rewritten views (8 threads, first build's collector): 23,996 -> 625 violations after 15 passes, 996 of pass 10's 1,081 under bank 0's write window where 256 hold delay cells stand; killed in pass 15 when memory ran out"
operand_collector-22,operand_collector,eco,-0.0071,,0.0040,,0,,,53.60,,"clean build, fourth round planned again with the grown-net wire floor (+12.5 ps planned): DRT-1231 at value[145]/SE, second attempt without the SE nets 6,288 -> 0 in 36 min; setup -7.1 ps SS, hold +4.0 ps FF, 3 slew pins"
rf_bank-18,rf_bank,signoff,0.0099,,0.0036,,0,3306.9,20186,55.20,5.5,"RTL with single_hit, double_hit and inject_renew (commit d255abc), laid out from an empty build/: SIGNOFF PASS (28 checks) after --record; utilization 55.20% misses 53% within 2 points; the area plan on eco2 (at most 0.055 points) refused on timing"
lancers_oc-23,lancers_oc,groute,,,,,,,,,,"trial on the RTL of d255abc with the bank of rf_bank-18 and the collector's first-ECO views, six threads: global route without overflow, then the repair's incremental route stopped with congestion (GRT-0116); earlier passes congested over the collector, x 200 to 320 um, y 96 to 156 um"
lancers_oc-24,lancers_oc,groute,-0.036,,,0,,,,,,"lancers_oc-23 repeated from its clock tree with every M7 track kept (adjustment 0.0 for 0.10): first route 0 overflow after 18 extra iterations, repair 172 setup and 17 hold buffers, incremental route without congestion; setup -36.0 ps SS after repair; 733 cells in the strip under bank 0's west write window (1,109 in lancers_oc-22)"
operand_collector-23,operand_collector,eco,0.0048,,0.0040,,0,,,53.58,,"clean build, area round (eco5) -5.0 ps SS with 3 pins over 320 ps; third timing round (eco6) with a repeater on rd_data[1538]: DRT-1231 at value[135]/SE, second attempt routed to 0; setup +4.8 ps SS, hold +4.0 ps FF"
operand_collector-23,operand_collector,signoff,0.0048,,0.0040,,0,5343.2,31474,53.58,,"eco6: SIGNOFF PASS (26 checks) after --record; setup +4.8/+68.5/+92.9 ps SS/TT/FF, hold +9.6/+8.0/+4.0 ps, clock slew 54.6 ps, port skew 31.4 ps, drop 0.55%, 24.1 mW"
lancers_oc-25,lancers_oc,groute,0.0008,,,0,,,,,,"flow build on the final views (bank rf_bank-18, collector operand_collector-23), 12 threads: first global route put the staging read data to the east write-bus copy on M2 to M4, setup -337.9 ps before repair and -309.2 ps after; with resistance-aware layer assignment (ENABLE_RESISTANCE_AWARE) the stage ends at +0.8 ps setup SS, hold met, no overflow"
rf_bank-19,rf_bank,eco,0.0094,,0.0035,,0,3204.0,20186,54.61,5.5,"area round (eco3) on eco2: 2,429 of the 2,434 delay cells between a flop and one SI pin take the smallest delay cell that keeps 10 ps of hold at slow and fast (2,219 HB1xp67, 193 HB2xp67, 17 HB3xp67), 102.9 um2 less; route 1,513 -> 0 violations in six passes, one attempt"
rf_bank-19,rf_bank,signoff,0.0099,,0.0035,,0,3204.0,20186,54.61,5.5,"eco3: first run failed only record (cell area 3,204.0 against 3,306.9 um2 recorded); setup +9.9/+52.6/+69.1 ps SS/TT/FF, hold +12.9/+12.7/+3.5 ps, clock slew 57.0 ps, port skew 21.5 ps, drop 0.25%, 72.2 mW; own-utilization passes at 54.61%"
lancers_oc-25,lancers_oc,route,,,,,133,,,,,"base detailed route restarted from the saved 5_1_grt.odb, 12 threads: 20868 6018 5179 1807 1205 817 657 522 424 358 286 217 153 147 134 127 116 408 155 133 violations in passes 0 to 19; stopped when the bank took its area round (rf_bank-19), whose views change the top's inputs"
lancers_oc-26,lancers_oc,groute,0.0102,,,0,,,,,,"flow build on the final views of rf_bank-19 and operand_collector-23, 12 threads: tree setup +0.05 ps, hold +10.0 ps after repair; global route 0 overflow, 1,072,205 um; setup -36.6 ps before repair and +10.2 ps after, 3 hold buffers"
lancers_oc-26,lancers_oc,route,,,,,249,,,,,"base detailed route, 12 threads, passes 0 to 19 at the time of the record: 19872 6142 5233 1984 1289 888 800 720 616 520 401 292 213 182 166 155 152 538 326 249; pass 15: 151 of 155 on M3, 134 shorts mostly with VDD or VSS, 102 at x 20 to 60 um, y 100 to 120 um; still running"
lancers_oc-26,lancers_oc,route,,,,,1,,,,,"base detailed route ran to pass 58 without finishing: 74 violations at pass 30, 5 at 40, one M3 short with the VSS pads of a rail via stack from pass 51 (pass 53 took 1 h 33 min); ended by the session's stop; 134 of 138 violations at pass 15 within 0.4 um of a via-stack column"
lancers_oc-27,lancers_oc,groute,0.0002,,0.0082,0,,,,,,"cells kept 0.162 um clear of the M7 straps' rail via stacks (502 placement blockages, 3,816 um2), 14 threads: tree setup -9.4 ps, hold +8.0 ps; global route 0 overflow, 1,114,574 um; setup -24.4 ps before repair and +0.2 ps after at SS, hold +8.2 ps"
lancers_oc-27,lancers_oc,route,,,,,1,,,,,"base detailed route, 14 threads, 64 passes in 2 h 22 min: 19676 5162 4075 1200 684 427 313 275 237 203 199 94 94 24 ... 7 at pass 21, 1 from pass 43; none left at the M7 straps' via stacks; ends with one M6 spacing violation between net12415 and VSS beside a staging SRAM's grid stack at x 43.36 um, y 153.80 um, which the first ECO round's route must clear"
lancers_oc-27,lancers_oc,eco,-0.6435,,0.0046,,0,,,14.322,,"first ECO round (plan with wire18235 kept in place; an earlier plan that moved it routed port skew +137.5 ps and hold -80.9 ps): route attempt 2 after DRT-1231, 0 violations; setup -643.5 ps at SS through far-load buffers whose 80 um nets took M2 and M3 guides; 221 pins over 320 ps; port skew +48.7 ps"
lancers_oc-27,lancers_oc,eco2,-0.5780,,-0.0285,,0,,,14.348,,"second ECO round (120 nets on guides of their own, five clock repeaters for late port registers; planned +10.3 ps setup, +5.0 ps hold, port skew +40.9 ps): route 17 passes to 0 violations; setup -578.0 ps at SS on lr_data[92] and [119], whose port nets carried 52.8 and 51.5 fF after their hold buffers came out; 165 pins over 320 ps; port skew +60.4 ps"
lancers_oc-27,lancers_oc,eco,-0.3438,,0.0045,,0,,,14.324,,"first ECO round, third plan (248 changes, 67 nets on guides of their own; planned -31.3 ps setup, +5.0 ps hold, port skew +54.6 ps): route attempt 2 after DRT-1231, 30 passes to 0 violations, every one from pass 8 at x 20 to 40 um, y 160 to 180 um; check setup -343.8 ps at SS (78 endpoints under 10 ps), hold +4.5 ps, 177 pins over 320 ps, port skew +50.4 ps at lr_ready"
rf_bank-20,rf_bank,signoff,0.0099,,0.0035,,0,3204.0,20186,54.61,5.5,"built again from an empty build folder (commit 869f4a3's flow, six threads): same cells, area, utilization and 2,429 resized delay cells as rf_bank-19; SIGNOFF PASS (28 checks), setup +9.9 ps SS, hold +3.5 ps FF"
lancers_oc-28,lancers_oc,groute,-0.122,,-0.019,0,,,,,,"trial on the partitions' clock-tree views, 3 threads: detour step found no driver; global route 0 overflow, 1,103,618 um, setup -122.1 ps before repair; repair_design stopped with GRT-0183 with the new repair, with slew margins, without clock NDRs and with the stock repair alike"
rf_bank-21,rf_bank,signoff,0.0099,,0.0035,,0,3204.0,20186,54.61,5.5,"built again from an empty build folder on a new machine (commit bad4b44's flow, six threads): the same cells, area, utilization and SLVT share as rf_bank-20; SIGNOFF PASS (28 checks), setup +9.9 ps SS, hold +3.5 ps FF"
lancers_oc-29,lancers_oc,groute,-0.1968,,0.0104,0,,,,,,"trial on the partitions' clock-tree views, 3 threads: the repair's GRT-0183 comes from its own buffers over macros (22 at the stop); slew repair on the platform's star estimate inside an incremental route ran, but hold cells beside the lr_data ports then drove 132 um nets: setup +40.5 ps after setup repair, -196.8 ps after hold repair and its route"
lancers_oc-29,lancers_oc,groute,0.0279,,-0.0012,0,,,,,,"trial: slew repair on the star estimate scaled 1.5 x R and 1.8 x C (1,241 buffers; 7 slew violations on the global routes), setup +40.2 ps, hold repair, 359 hold cells moved beside their loads: setup +27.9 ps, hold -1.2 ps, 6 slew violations after the route"
lancers_oc-29,lancers_oc,groute,0.0296,,-0.0012,0,,,,,,"trial of the repair's steps as a two-pass script: after the first pass (413 hold cells moved) setup +29.6 ps, hold -1.2 ps, 31 slew violations on the global routes; the second pass ended at -29.1 ps once its changes were routed, so the committed repair makes one pass"
operand_collector-24,operand_collector,eco,0.0048,,0.0040,,0,5343.2,31474,53.58,1.1,"built again from an empty build folder on a new machine (commit bad4b44's flow, six threads): eco3 -38.9 ps, eco4 -7.1 ps, eco5 -5.0 ps and eco6 +4.8 ps setup SS with hold +4.0 ps FF, each equal to operand_collector-22/23; views written; sign-off not run on this build"
