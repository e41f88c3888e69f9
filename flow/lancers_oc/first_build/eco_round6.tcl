# Kept for the record, outside the build and CI: this plan names cells of the first build's top (runs lancers_oc-15 to
# -19, RTL before commit d255abc) and runs only at commit 7ac0ee9, whose mk/top.mk has its make target
# (eco6-lancers_oc) and the ECO round files that it sources.
#
# Top ECO plan, sixth round: cells off the spots over the drop limit
# Sign-off of the fourth round's layout (run lancers_oc-18, quick pass) read 1.68% on VDD at the end of the rows
# west of the collector and 1.52% on VSS in the channel below it, against 1.5%. Its drop maps
# (ir/VDD.voltage.csv, ir/VSS.voltage.csv) show where: the row west of the collector feeds four repeaters of
# 24 to 8 uW each (rebuffer16126, 16182, 16266 and 16295, BUFx10 and BUFx24) from the last rail stack at about
# x = 155 um, and rises from 0.49% there to 1.68% at their row end; in the channels, the dispatch output
# buffers (about 3 uW each) stand in rows whose drop rises between rail stacks every 10.6 um, from under 0.7%
# at a stack to 1.5% to 1.57% halfway between two of them (VSS x = 288 to 290 um, VDD x = 320 to 322 um below
# the collector; VDD x = 343 to 344 um above it). Each move below takes a cell from such a spot to a place
# beside the nearer stack, in its own row: the repeaters to x = 145 to 150 um, where the row read 0.3% to
# 0.45%, and the output buffers to within 1.5 um of a stack. The route session legalizes each moved cell to
# the nearest free site and reroutes its nets; the repeaters' output nets, one load each over 120 to 300 um,
# and the output buffers' nets to their ports on the south edge take guides of their own (eco_guides.tcl).
# Without the latter, a first replay routed three moved buffers' port nets at 70 to 76 fF, where an unmoved
# one's took 170 um of M7 (dsp_data[272]), and setup at SS fell to -145.1 ps on dsp_data[787].

# West of the collector, VDD
eco_move rebuffer16182 147.000 138.915
eco_move rebuffer16266 148.500 139.185
eco_move rebuffer16295 145.500 138.915
eco_move rebuffer16126 149.500 138.915
eco_guide net16170
eco_guide eco_far_buffer_62_net
eco_guide net16283
eco_guide net16114

# Below the collector, VSS between the stacks at x = 283 and 294 um
eco_move output867 282.600 101.385
eco_guide {dsp_data[1099]}
eco_move output2070 283.600 101.655
eco_guide {dsp_data[79]}
eco_move output872 294.000 101.655
eco_guide {dsp_data[1102]}
eco_move output864 284.400 101.385
eco_guide {dsp_data[1096]}
eco_move output1830 295.000 101.655
eco_guide {dsp_data[583]}

# Below the collector, VDD between the stacks at x = 316 and 327 um and at x = 284 and 294.5 um
eco_move output1962 326.500 101.655
eco_guide {dsp_data[701]}
eco_move output1391 327.500 101.925
eco_guide {dsp_data[188]}
eco_move output995 316.500 101.655
eco_guide {dsp_data[1213]}
eco_move output992 317.300 101.925
eco_guide {dsp_data[1210]}
eco_move output875 294.600 101.925
eco_guide {dsp_data[1105]}
eco_move output871 293.800 101.655
eco_guide {dsp_data[1101]}
eco_move output876 285.200 101.655
eco_guide {dsp_data[1106]}

# Above the collector, VDD between the stacks at x = 338 and 349 um
eco_move output1485 339.000 169.425
eco_guide {dsp_data[272]}
eco_move output2056 339.800 169.155
eco_guide {dsp_data[787]}
eco_move output1087 348.200 169.155
eco_guide {dsp_data[1297]}
eco_move output1084 349.000 169.425
eco_guide {dsp_data[1294]}
