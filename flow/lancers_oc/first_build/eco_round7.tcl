# Kept for the record, outside the build and CI: this plan names cells of the first build's top (runs lancers_oc-15 to
# -19, RTL before commit d255abc) and runs only at commit 7ac0ee9, whose mk/top.mk has its make target
# (eco7-lancers_oc) and the ECO round files that it sources.
#
# Top ECO plan, seventh round: four output buffers over the slew limit
# Sign-off of the sixth round's layout (run lancers_oc-18, quick pass) read four dispatch output buffers driving
# their port nets at 320.98 to 339.38 ps at SS against 320 ps: output2053, output2060, output1087 (moved by the
# sixth round) and output1094. Each takes the SLVT twin of its BUFx2, which has the same footprint, so that no
# cell moves and every net keeps its wires' guides.
eco_resize output2053 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
eco_resize output2060 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
eco_resize output1087 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
eco_resize output1094 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
